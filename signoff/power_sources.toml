# written by scripts/power_sources.py; do not edit
[power]
sources.VDD = [["M9", 20.08, 21.00], ["M9", 20.08, 29.00], ["M9", 26.48, 21.00], ["M9", 26.48, 29.00], ["M9", 71.28, 21.00], ["M9", 71.28, 29.00], ["M9", 77.68, 21.00], ["M9", 77.68, 29.00], ["M9", 122.48, 21.00], ["M9", 122.48, 29.00], ["M9", 128.88, 21.00], ["M9", 128.88, 29.00], ["M9", 173.68, 21.00], ["M9", 173.68, 29.00], ["M9", 180.08, 21.00], ["M9", 180.08, 29.00], ["M9", 218.48, 21.00], ["M9", 218.48, 29.00], ["M9", 224.88, 21.00], ["M9", 224.88, 29.00], ["M9", 20.08, 71.00], ["M9", 20.08, 79.00], ["M9", 26.48, 71.00], ["M9", 26.48, 79.00], ["M9", 71.28, 71.00], ["M9", 71.28, 79.00], ["M9", 77.68, 71.00], ["M9", 77.68, 79.00], ["M9", 122.48, 71.00], ["M9", 122.48, 79.00], ["M9", 128.88, 71.00], ["M9", 128.88, 79.00], ["M9", 173.68, 71.00], ["M9", 173.68, 79.00], ["M9", 180.08, 71.00], ["M9", 180.08, 79.00], ["M9", 218.48, 71.00], ["M9", 218.48, 79.00], ["M9", 224.88, 71.00], ["M9", 224.88, 79.00], ["M9", 20.08, 121.00], ["M9", 20.08, 129.00], ["M9", 26.48, 121.00], ["M9", 26.48, 129.00], ["M9", 71.28, 121.00], ["M9", 71.28, 129.00], ["M9", 77.68, 121.00], ["M9", 77.68, 129.00], ["M9", 122.48, 121.00], ["M9", 122.48, 129.00], ["M9", 128.88, 121.00], ["M9", 128.88, 129.00], ["M9", 173.68, 121.00], ["M9", 173.68, 129.00], ["M9", 180.08, 121.00], ["M9", 180.08, 129.00], ["M9", 218.48, 121.00], ["M9", 218.48, 129.00], ["M9", 224.88, 121.00], ["M9", 224.88, 129.00], ["M9", 20.08, 171.00], ["M9", 20.08, 179.00], ["M9", 26.48, 171.00], ["M9", 26.48, 179.00], ["M9", 71.28, 171.00], ["M9", 71.28, 179.00], ["M9", 77.68, 171.00], ["M9", 77.68, 179.00], ["M9", 122.48, 171.00], ["M9", 122.48, 179.00], ["M9", 128.88, 171.00], ["M9", 128.88, 179.00], ["M9", 173.68, 171.00], ["M9", 173.68, 179.00], ["M9", 180.08, 171.00], ["M9", 180.08, 179.00], ["M9", 218.48, 171.00], ["M9", 218.48, 179.00], ["M9", 224.88, 171.00], ["M9", 224.88, 179.00], ["M9", 20.08, 221.00], ["M9", 20.08, 229.00], ["M9", 26.48, 221.00], ["M9", 26.48, 229.00], ["M9", 71.28, 221.00], ["M9", 71.28, 229.00], ["M9", 77.68, 221.00], ["M9", 77.68, 229.00], ["M9", 122.48, 221.00], ["M9", 122.48, 229.00], ["M9", 128.88, 221.00], ["M9", 128.88, 229.00], ["M9", 173.68, 221.00], ["M9", 173.68, 229.00], ["M9", 180.08, 221.00], ["M9", 180.08, 229.00], ["M9", 218.48, 221.00], ["M9", 218.48, 229.00], ["M9", 224.88, 221.00], ["M9", 224.88, 229.00], ["M9", 20.08, 271.00], ["M9", 20.08, 279.00], ["M9", 26.48, 271.00], ["M9", 26.48, 279.00], ["M9", 71.28, 271.00], ["M9", 71.28, 279.00], ["M9", 77.68, 271.00], ["M9", 77.68, 279.00], ["M9", 122.48, 271.00], ["M9", 122.48, 279.00], ["M9", 128.88, 271.00], ["M9", 128.88, 279.00], ["M9", 173.68, 271.00], ["M9", 173.68, 279.00], ["M9", 180.08, 271.00], ["M9", 180.08, 279.00], ["M9", 218.48, 271.00], ["M9", 218.48, 279.00], ["M9", 224.88, 271.00], ["M9", 224.88, 279.00]]
sources.VSS = [["M9", 48.88, 46.00], ["M9", 48.88, 54.00], ["M9", 55.28, 46.00], ["M9", 55.28, 54.00], ["M9", 93.68, 46.00], ["M9", 93.68, 54.00], ["M9", 100.08, 46.00], ["M9", 100.08, 54.00], ["M9", 106.48, 46.00], ["M9", 106.48, 54.00], ["M9", 144.88, 46.00], ["M9", 144.88, 54.00], ["M9", 151.28, 46.00], ["M9", 151.28, 54.00], ["M9", 196.08, 46.00], ["M9", 196.08, 54.00], ["M9", 202.48, 46.00], ["M9", 202.48, 54.00], ["M9", 48.88, 96.00], ["M9", 48.88, 104.00], ["M9", 55.28, 96.00], ["M9", 55.28, 104.00], ["M9", 93.68, 96.00], ["M9", 93.68, 104.00], ["M9", 100.08, 96.00], ["M9", 100.08, 104.00], ["M9", 106.48, 96.00], ["M9", 106.48, 104.00], ["M9", 144.88, 96.00], ["M9", 144.88, 104.00], ["M9", 151.28, 96.00], ["M9", 151.28, 104.00], ["M9", 196.08, 96.00], ["M9", 196.08, 104.00], ["M9", 202.48, 96.00], ["M9", 202.48, 104.00], ["M9", 48.88, 146.00], ["M9", 48.88, 154.00], ["M9", 55.28, 146.00], ["M9", 55.28, 154.00], ["M9", 93.68, 146.00], ["M9", 93.68, 154.00], ["M9", 100.08, 146.00], ["M9", 100.08, 154.00], ["M9", 106.48, 146.00], ["M9", 106.48, 154.00], ["M9", 144.88, 146.00], ["M9", 144.88, 154.00], ["M9", 151.28, 146.00], ["M9", 151.28, 154.00], ["M9", 196.08, 146.00], ["M9", 196.08, 154.00], ["M9", 202.48, 146.00], ["M9", 202.48, 154.00], ["M9", 48.88, 196.00], ["M9", 48.88, 204.00], ["M9", 55.28, 196.00], ["M9", 55.28, 204.00], ["M9", 93.68, 196.00], ["M9", 93.68, 204.00], ["M9", 100.08, 196.00], ["M9", 100.08, 204.00], ["M9", 106.48, 196.00], ["M9", 106.48, 204.00], ["M9", 144.88, 196.00], ["M9", 144.88, 204.00], ["M9", 151.28, 196.00], ["M9", 151.28, 204.00], ["M9", 196.08, 196.00], ["M9", 196.08, 204.00], ["M9", 202.48, 196.00], ["M9", 202.48, 204.00], ["M9", 48.88, 246.00], ["M9", 48.88, 254.00], ["M9", 55.28, 246.00], ["M9", 55.28, 254.00], ["M9", 93.68, 246.00], ["M9", 93.68, 254.00], ["M9", 100.08, 246.00], ["M9", 100.08, 254.00], ["M9", 106.48, 246.00], ["M9", 106.48, 254.00], ["M9", 144.88, 246.00], ["M9", 144.88, 254.00], ["M9", 151.28, 246.00], ["M9", 151.28, 254.00], ["M9", 196.08, 246.00], ["M9", 196.08, 254.00], ["M9", 202.48, 246.00], ["M9", 202.48, 254.00], ["M9", 48.88, 296.00], ["M9", 48.88, 304.00], ["M9", 55.28, 296.00], ["M9", 55.28, 304.00], ["M9", 93.68, 296.00], ["M9", 93.68, 304.00], ["M9", 100.08, 296.00], ["M9", 100.08, 304.00], ["M9", 106.48, 296.00], ["M9", 106.48, 304.00], ["M9", 144.88, 296.00], ["M9", 144.88, 304.00], ["M9", 151.28, 296.00], ["M9", 151.28, 304.00], ["M9", 196.08, 296.00], ["M9", 196.08, 304.00], ["M9", 202.48, 296.00], ["M9", 202.48, 304.00]]
