include = ["signoff/warp_issue.limits.toml", "signoff/warp_issue_eco.limits.toml", "signoff/power_sources.toml"]
name = "warp_issue_eco"
design = "design.json"
# about 95,000 placed cells and 1.1 million fillers: every tool's time-out is tripled
patience = 3

# the base's flow and the revision's own folder
[vars]
flow = "build/flow"
eco = "build/eco"

# equivalence is proved against the frozen synthesized netlist of the base
[files]
synth = "$flow/results/asap7/warp_issue/base/1_2_yosys.v"
odb = "$eco/results/final.odb"
gds = "$eco/results/final.gds"

[frozen]
start = "$flow/results/asap7/warp_issue/base/final.odb"
keep = ["logic", "clock_tree", "outline", "ports"]
reason = "the load-return pins move to the west edge (pins, pin_order), and on the paths through them buffers are added and cells resized and moved (netlist, placement, base_layers)"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["$eco/func.sdc"]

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
reason = "toggle handshake flags between clk and ring_clk, each sampled by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring.config_snapshot", "ring.count_snapshot"]
reason = "snapshots held from the request toggle until the acknowledge returns, captured on the synchronized request"
