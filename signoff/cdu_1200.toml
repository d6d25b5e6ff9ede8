# 1.2 GHz grade of the top. The slot, and so the bumps, are the 1.0 grade's.
include = ["signoff/cdu_1200.limits.toml", "signoff/cdu_1200.timing.toml", "signoff/cdu.power.toml"]
design = "designs/cdu_1200.json"
patience = 3

# The final layout is the routed top after its ECO stage and fill.
[files]
synth = "build/cdu_1200/1_synth.v"
def = "build/cdu_1200/10_final.def"
gds = "build/cdu_1200/10_final.gds"

# The slot
# The grade takes release 1.3's place in the chip floorplan, so its top keeps
# release 1.3's outline, ports, pins and pin order.
[frozen]
start = "build/cdu_eco3/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade fills release 1.3's slot in the chip floorplan, so that integration can place either grade"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "cdu_lane"
lef = "build/cdu_lane_1200/cdu_lane.lef"
gds = "build/cdu_lane_1200/9_final.gds"
lib = { slow = "build/cdu_lane_1200/cdu_lane_ss.lib", typical = "build/cdu_lane_1200/cdu_lane_tt.lib", fast = "build/cdu_lane_1200/cdu_lane_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the seventeen chains are stitched after global placement; the RTL ties the lanes' scan inputs low, and the chains drive them"

[[allow]]
what = "constant_output"
names = ["c_data[142]", "c_data[143]", "c_data[144]", "c_data[145]", "c_data[146]", "c_data[147]", "c_data[148]", "c_data[149]", "c_data[150]", "c_data[151]", "c_data[152]", "c_data[153]", "c_data[154]", "c_data[155]", "c_data[156]", "c_data[157]", "c_data[158]", "c_data[159]"]
reason = "reserved bits of the current beat's address, zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]"]
reason = "no register has a writable bit 30 (TILE uses bits 29:0 and 31), so the register port's capture flop for it is removed by synthesis"

# Internal rules and the DROPPED preset, as for releases 1.1 and 1.3
# CDU_GRADE_1200 gives the gating rules the grade's current port. The four
# current-port runs also stand here one by one, under the rules, beside the
# main bench's current_port run that calls them in turn.
[[extra_bench]]
top = "cdu_tb"
files = ["build/cdu_1200_tree/tb/cdu_clock_gating_rules.sv", "build/cdu_1200_tree/tb/cdu_lane_rules.sv", "build/cdu_1200_tree/tb/cdu_top_rules.sv", "build/cdu_1200_tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES", "CDU_GRADE_1200"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=sorted", "+test=match +seed=2", "+test=r5", "+test=rst +seed=4", "+test=regrst +seed=6", "+test=resets +seed=7 +verilator+rand+reset+2", "+test=idle +verilator+rand+reset+2", "+test=clear", "+test=backlog", "+test=late_tile", "+test=sustained", "+test=ready_pattern", "+test=ready_edges", "+test=first_cycle"]

[[extra_bench]]
top = "cdu_tb"
files = ["build/cdu_1200_tree/tb/cdu_clock_gating_rules.sv", "build/cdu_1200_tree/tb/cdu_lane_rules.sv", "build/cdu_1200_tree/tb/cdu_top_rules.sv", "build/cdu_1200_tree/tb/cdu_dropped_preset.sv", "build/cdu_1200_tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES", "CDU_PRESET", "CDU_GRADE_1200"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate"]

# Faults of the current port
# Each plants a broken port of tb/faults/cdu_fault.sv around the real top in
# the copy: rtl/cdu.sv gets the name cdu_true, and the wrapper, with its fault
# set, follows it in the same file as cdu. No file of the port itself is
# touched, so the faults hold whichever file the grade's list names for it.
# The grade's bench tree is made first, from the clean sources. The main
# bench's current_port run catches both.
[[fault]]
name = "port_beat_and_gap"
build = "make grade-1200-tree && sed -i 's/^module cdu [(]/module cdu_true (/' rtl/cdu.sv && sed 's/PlantedFault = 0;/PlantedFault = 11;/' tb/faults/cdu_fault.sv >> rtl/cdu.sv"
fails = "bench"
says = "cycles without a beat between its beats"

[[fault]]
name = "port_last_beat_again"
build = "make grade-1200-tree && sed -i 's/^module cdu [(]/module cdu_true (/' rtl/cdu.sv && sed 's/PlantedFault = 0;/PlantedFault = 12;/' tb/faults/cdu_fault.sv >> rtl/cdu.sv"
fails = "bench"
says = "beat shown with every expected beat taken"
