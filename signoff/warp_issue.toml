include = ["signoff/warp_issue.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# about 95,000 placed cells and 1.1 million fillers: every tool's time-out is tripled
patience = 3

# results of the flow; a trial in another build folder takes -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/warp_issue/base/1_2_yosys.v"
odb = "$flow/results/asap7/warp_issue/base/final.odb"
gds = "$flow/results/asap7/warp_issue/base/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are replaced by scan flops after synthesis, and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["ring.config_request", "ring.config_acknowledge", "ring.count_request", "ring.count_acknowledge", "ring.ring_hold"]
reason = "toggle handshake flags between clk and ring_clk, and the ring's crossing hold, each sampled by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring.config_snapshot", "ring.count_snapshot"]
reason = "snapshots held from the request toggle until the acknowledge returns, captured on the synchronized request"
