# Trial of a metal-only fix on release 1.2's lane; not a release
# Two spare inverters of one control group are put in series in front of one
# logic input (flow/eco2/7_trial.tcl, make eco2-trial). The function stays
# release 1.0's, and only metal may change. Run with --only on the checks
# that such a fix touches; the whole lane is signed off as cdu_lane_eco2.
include = ["signoff/cdu_lane.limits.toml", "signoff/cdu_lane.timing.toml"]
design = "designs/cdu_lane.json"

[files]
synth = "build/cdu_lane/9_final.v"
def = "build/cdu_lane_eco2/trial/7_trial.def"
gds = "build/cdu_lane_eco2/trial/7_trial.gds"

# Release 1.2's routed lane is the start. Nothing but wires may change.
[frozen]
start = "build/cdu_lane_eco2/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the scan flops are swapped after the floorplan and the four chains stitched after global placement; the spare flops stay off the chains"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer or test mux for test_mode to select; its clock gates open on scan_en, and the port keeps the lane's pin list equal to the top's"

# A metal-only fix adds, removes, moves and resizes no cell. The nets whose
# pins changed are the fixed input's net, the inverters' tie nets and the two
# new nets; the bound is five rerouted nets for each of at most five.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25
