# Release 1.2: release 1.1's top with its spare groups and eight lanes of release 1.2
include = ["signoff/cdu.limits.toml", "signoff/cdu.timing.toml", "signoff/cdu.power.toml"]
design = "designs/cdu_eco1.json"
patience = 3

# The function is release 1.1's, so equiv compares with its routed netlist.
[files]
synth = "build/cdu_eco1/9_eco.v"
def = "build/cdu_eco2/9_eco.def"
gds = "build/cdu_eco2/9_final.gds"

# Release 1.1's routed top is the start. Fill gives way to the spares and
# comes back around them.
[frozen]
start = "build/cdu_eco1/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_g*_dff_*"]
reason = "each spare flop joins its nearest ungated leaf of the clock tree, so that a metal-only fix that uses it needs no new clock buffer"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "cdu_lane"
lef = "build/eco2_view/cdu_lane/cdu_lane.lef"
gds = "build/cdu_lane_eco2/9_final.gds"
lib = { slow = "build/eco2_view/cdu_lane/cdu_lane_ss.lib", typical = "build/eco2_view/cdu_lane/cdu_lane_tt.lib", fast = "build/eco2_view/cdu_lane/cdu_lane_ff.lib" }
report = "build/signoff/cdu_lane_eco2/report.json"

# Scan
# Release 1.1's routed netlist has the chains too, so equiv compares them.
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped after the floorplan and the seventeen chains are stitched after global placement; the RTL ties the lanes' scan inputs low, and the chains drive them; the spare flops stay off the chains"

[[allow]]
what = "constant_output"
names = ["c_data[142]", "c_data[143]", "c_data[144]", "c_data[145]", "c_data[146]", "c_data[147]", "c_data[148]", "c_data[149]", "c_data[150]", "c_data[151]", "c_data[152]", "c_data[153]", "c_data[154]", "c_data[155]", "c_data[156]", "c_data[157]", "c_data[158]", "c_data[159]"]
reason = "reserved bits of the current beat's address, zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]"]
reason = "no register has a writable bit 30 (TILE uses bits 29:0 and 31), so the register port's capture flop for it is removed by synthesis"

# Internal rules and the DROPPED preset, as for release 1.1
[[extra_bench]]
top = "cdu_tb"
files = ["build/cdu_eco1/tree/tb/cdu_clock_gating_rules.sv", "build/cdu_eco1/tree/tb/cdu_lane_rules.sv", "build/cdu_eco1/tree/tb/cdu_top_rules.sv", "build/cdu_eco1/tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=sorted", "+test=match +seed=2", "+test=r5", "+test=rst +seed=4", "+test=regrst +seed=6", "+test=resets +seed=7 +verilator+rand+reset+2", "+test=idle +verilator+rand+reset+2", "+test=clear", "+test=backlog"]

[[extra_bench]]
top = "cdu_tb"
files = ["build/cdu_eco1/tree/tb/cdu_clock_gating_rules.sv", "build/cdu_eco1/tree/tb/cdu_lane_rules.sv", "build/cdu_eco1/tree/tb/cdu_top_rules.sv", "build/cdu_eco1/tree/tb/cdu_dropped_preset.sv", "build/cdu_eco1/tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES", "CDU_PRESET"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate"]

# Targets of the insertion
# Fourteen groups of 21 spares and two tie cells (flow/eco2/spares.json and the
# design specification, section "Spare cells"). No released cell moves,
# changes size or goes.
[[goal]]
figure = "cells_added"
max = 322

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins changed are the 28 tie nets and the 9 clock leaves
# that the spare flops joined (build/cdu_eco2/nets_touched.txt). The router
# redraws some of their neighbours too: about four nets for each in release
# 1.1's ECO, and 2.9 in the lane and 4.8 at the top in this insertion's first
# whole sign-off (100 for 34 nets, 177 for 37). The bound is five for each.
[[goal]]
figure = "nets_rerouted"
max = 185
