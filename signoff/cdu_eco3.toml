# Release 1.3: metal-only fix of release 1.2's top on its spare cells
include = ["signoff/cdu.limits.toml", "signoff/cdu.timing.toml", "signoff/cdu.power.toml"]
design = "designs/cdu_eco3.json"
patience = 3

# equiv proves the metal fix against the resynthesized patched RTL.
[files]
synth = "build/cdu_eco3/1_synth.v"
def = "build/cdu_eco3/9_eco.def"
gds = "build/cdu_eco3/9_final.gds"

# Release 1.2's routed top is the start. Only metal and vias may change.
[frozen]
start = "build/cdu_eco2/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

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
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the seventeen chains are stitched after global placement; the RTL ties the lanes' scan inputs low, and the chains drive them; the spare flops, the flag's among them, stay off the chains"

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
files = ["build/cdu_eco3/tree/tb/cdu_clock_gating_rules.sv", "build/cdu_eco3/tree/tb/cdu_lane_rules.sv", "build/cdu_eco3/tree/tb/cdu_top_rules.sv", "build/cdu_eco3/tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=sorted", "+test=match +seed=2", "+test=r5", "+test=rst +seed=4", "+test=regrst +seed=6", "+test=resets +seed=7 +verilator+rand+reset+2", "+test=idle +verilator+rand+reset+2", "+test=clear", "+test=backlog", "+test=late_tile"]

[[extra_bench]]
top = "cdu_tb"
files = ["build/cdu_eco3/tree/tb/cdu_clock_gating_rules.sv", "build/cdu_eco3/tree/tb/cdu_lane_rules.sv", "build/cdu_eco3/tree/tb/cdu_top_rules.sv", "build/cdu_eco3/tree/tb/cdu_dropped_preset.sv", "build/cdu_eco3/tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES", "CDU_PRESET"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate"]

# Faults of release 1.3 (LATE_TILE_WRITE, ID 0x43445503)
# Each damages the patched copy, which its build makes first, so that the copy
# is not rebuilt over the damage. The bench's late_tile run catches each; the
# ID fault fails every run that reads ID.
[[fault]]
name = "eco3_old_id"
build = "make eco3-tree && sed -i 's/4344_5503/4344_5502/' build/cdu_eco3/tree/rtl/cdu_registers.sv"
fails = "bench"

[[fault]]
name = "eco3_flag_never_set"
build = "make eco3-tree && sed -i 's/late_tile_write <= 1.b1;/late_tile_write <= late_tile_write;/' build/cdu_eco3/tree/rtl/cdu_registers.sv"
fails = "bench"

[[fault]]
name = "eco3_flag_not_cleared"
build = "make eco3-tree && sed -i '/access_address == 8.h03)) begin/,/end else if/s/late_tile_write <= 1.b0;/late_tile_write <= late_tile_write;/' build/cdu_eco3/tree/rtl/cdu_registers.sv"
fails = "bench"

# Targets of the fix
# No cell is added, removed, moved or resized. The nets whose pins change are
# the ten new nets of the used spares, the twelve existing nets that gain or
# lose a load (the ten reused ones and the two hold-term inputs that move from
# the old cells to the new ones), and the six tie nets of groups 01, 02 and 04
# that the used spares leave: 28 (build/cdu_eco3/nets_touched.txt). The bound is five rerouted nets for
# each, set from that plan before the first whole run.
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
max = 140
