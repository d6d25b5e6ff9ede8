# Release 1.2: the lane with its spare groups, on release 1.0's routed lane
include = ["signoff/cdu_lane.limits.toml", "signoff/cdu_lane.timing.toml"]
design = "designs/cdu_lane.json"

# The function is release 1.0's, so equiv compares with its routed netlist.
[files]
synth = "build/cdu_lane/9_final.v"
def = "build/cdu_lane_eco2/9_eco.def"
gds = "build/cdu_lane_eco2/9_final.gds"

# Release 1.0's routed lane is the start. Fill gives way to the spares and
# comes back around them.
[frozen]
start = "build/cdu_lane/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_g*_dff_*"]
reason = "each spare flop joins its nearest ungated leaf of the clock tree, so that a metal-only fix that uses it needs no new clock buffer"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# Scan
# Release 1.0's routed netlist has the chains too, so equiv compares them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the scan flops are swapped after the floorplan and the four chains stitched after global placement; the spare flops stay off the chains"

# Lane test pin
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer or test mux for test_mode to select; its clock gates open on scan_en, and the port keeps the lane's pin list equal to the top's"

# Internal rules
# The lane's internal assertions and the clock-gating rules are bound into the
# design's modules, which the main bench must not do, so they run as a second
# bench with every run of the first.
[[extra_bench]]
top = "cdu_lane_tb"
files = ["tb/cdu_clock_gating_rules.sv", "tb/cdu_lane_rules.sv", "tb/cdu_lane_tb.sv"]
defines = ["CDU_RULES"]
timescale = "1ns/1ps"
plusargs = ["+test=basic", "+test=faces", "+test=same_cell", "+test=flush_behind", "+test=empty_flush", "+test=credits +seed=3", "+test=reset +seed=5"]

# Targets of the insertion
# Twelve groups of 21 spares and two tie cells (flow/eco2/spares.json and the
# design specification, section "Spare cells"). No released cell moves,
# changes size or goes.
[[goal]]
figure = "cells_added"
max = 276

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins changed are the 24 tie nets and the 10 clock leaves
# that the spare flops joined (build/cdu_lane_eco2/nets_touched.txt). The router
# redraws some of their neighbours too: about four nets for each in release
# 1.1's ECO, and 2.9 in the lane and 4.8 at the top in this insertion's first
# whole sign-off (100 for 34 nets, 177 for 37). The bound is five for each.
[[goal]]
figure = "nets_rerouted"
max = 170
