# written by scripts/power_sources.py; do not edit
[power]
sources.VDD = [["M9", 23.28, 21.00], ["M9", 23.28, 29.00], ["M9", 31.28, 21.00], ["M9", 31.28, 29.00], ["M9", 71.28, 21.00], ["M9", 71.28, 29.00], ["M9", 79.28, 21.00], ["M9", 79.28, 29.00], ["M9", 119.28, 21.00], ["M9", 119.28, 29.00], ["M9", 127.28, 21.00], ["M9", 127.28, 29.00], ["M9", 175.28, 21.00], ["M9", 175.28, 29.00], ["M9", 225.28, 21.00], ["M9", 225.28, 29.00], ["M9", 23.28, 71.00], ["M9", 23.28, 79.00], ["M9", 31.28, 71.00], ["M9", 31.28, 79.00], ["M9", 71.28, 71.00], ["M9", 71.28, 79.00], ["M9", 79.28, 71.00], ["M9", 79.28, 79.00], ["M9", 119.28, 71.00], ["M9", 119.28, 79.00], ["M9", 127.28, 71.00], ["M9", 127.28, 79.00], ["M9", 175.28, 71.00], ["M9", 175.28, 79.00], ["M9", 225.28, 71.00], ["M9", 225.28, 79.00], ["M9", 23.28, 121.00], ["M9", 23.28, 129.00], ["M9", 31.28, 121.00], ["M9", 31.28, 129.00], ["M9", 71.28, 121.00], ["M9", 71.28, 129.00], ["M9", 79.28, 121.00], ["M9", 79.28, 129.00], ["M9", 119.28, 121.00], ["M9", 119.28, 129.00], ["M9", 127.28, 121.00], ["M9", 127.28, 129.00], ["M9", 175.28, 121.00], ["M9", 175.28, 129.00], ["M9", 225.28, 121.00], ["M9", 225.28, 129.00], ["M9", 23.28, 171.00], ["M9", 23.28, 179.00], ["M9", 31.28, 171.00], ["M9", 31.28, 179.00], ["M9", 71.28, 171.00], ["M9", 71.28, 179.00], ["M9", 79.28, 171.00], ["M9", 79.28, 179.00], ["M9", 119.28, 171.00], ["M9", 119.28, 179.00], ["M9", 127.28, 171.00], ["M9", 127.28, 179.00], ["M9", 175.28, 171.00], ["M9", 175.28, 179.00], ["M9", 225.28, 171.00], ["M9", 225.28, 179.00], ["M9", 23.28, 221.00], ["M9", 23.28, 229.00], ["M9", 31.28, 221.00], ["M9", 31.28, 229.00], ["M9", 71.28, 221.00], ["M9", 71.28, 229.00], ["M9", 79.28, 221.00], ["M9", 79.28, 229.00], ["M9", 119.28, 221.00], ["M9", 119.28, 229.00], ["M9", 127.28, 221.00], ["M9", 127.28, 229.00], ["M9", 175.28, 221.00], ["M9", 175.28, 229.00], ["M9", 225.28, 221.00], ["M9", 225.28, 229.00], ["M9", 23.28, 271.00], ["M9", 23.28, 279.00], ["M9", 31.28, 271.00], ["M9", 31.28, 279.00], ["M9", 71.28, 271.00], ["M9", 71.28, 279.00], ["M9", 79.28, 271.00], ["M9", 79.28, 279.00], ["M9", 119.28, 271.00], ["M9", 119.28, 279.00], ["M9", 127.28, 271.00], ["M9", 127.28, 279.00], ["M9", 175.28, 271.00], ["M9", 175.28, 279.00], ["M9", 225.28, 271.00], ["M9", 225.28, 279.00]]
sources.VSS = [["M9", 44.08, 46.00], ["M9", 44.08, 54.00], ["M9", 52.08, 46.00], ["M9", 52.08, 54.00], ["M9", 100.08, 46.00], ["M9", 100.08, 54.00], ["M9", 148.08, 46.00], ["M9", 148.08, 54.00], ["M9", 156.08, 46.00], ["M9", 156.08, 54.00], ["M9", 205.08, 46.00], ["M9", 205.08, 54.00], ["M9", 44.08, 96.00], ["M9", 44.08, 104.00], ["M9", 52.08, 96.00], ["M9", 52.08, 104.00], ["M9", 100.08, 96.00], ["M9", 100.08, 104.00], ["M9", 148.08, 96.00], ["M9", 148.08, 104.00], ["M9", 156.08, 96.00], ["M9", 156.08, 104.00], ["M9", 205.08, 96.00], ["M9", 205.08, 104.00], ["M9", 44.08, 146.00], ["M9", 44.08, 154.00], ["M9", 52.08, 146.00], ["M9", 52.08, 154.00], ["M9", 100.08, 146.00], ["M9", 100.08, 154.00], ["M9", 148.08, 146.00], ["M9", 148.08, 154.00], ["M9", 156.08, 146.00], ["M9", 156.08, 154.00], ["M9", 205.08, 146.00], ["M9", 205.08, 154.00], ["M9", 44.08, 196.00], ["M9", 44.08, 204.00], ["M9", 52.08, 196.00], ["M9", 52.08, 204.00], ["M9", 100.08, 196.00], ["M9", 100.08, 204.00], ["M9", 148.08, 196.00], ["M9", 148.08, 204.00], ["M9", 156.08, 196.00], ["M9", 156.08, 204.00], ["M9", 205.08, 196.00], ["M9", 205.08, 204.00], ["M9", 44.08, 246.00], ["M9", 44.08, 254.00], ["M9", 52.08, 246.00], ["M9", 52.08, 254.00], ["M9", 100.08, 246.00], ["M9", 100.08, 254.00], ["M9", 148.08, 246.00], ["M9", 148.08, 254.00], ["M9", 156.08, 246.00], ["M9", 156.08, 254.00], ["M9", 205.08, 246.00], ["M9", 205.08, 254.00], ["M9", 44.08, 296.00], ["M9", 44.08, 304.00], ["M9", 52.08, 296.00], ["M9", 52.08, 304.00], ["M9", 100.08, 296.00], ["M9", 100.08, 304.00], ["M9", 148.08, 296.00], ["M9", 148.08, 304.00], ["M9", 156.08, 296.00], ["M9", 156.08, 304.00], ["M9", 205.08, 296.00], ["M9", 205.08, 304.00]]
