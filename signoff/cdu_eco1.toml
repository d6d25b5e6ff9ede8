# Release 1.1: the top after the functional ECO on release 1.0's routed database
include = ["signoff/cdu.limits.toml", "signoff/cdu.timing.toml", "signoff/cdu.power.toml"]
design = "designs/cdu_eco1.json"
patience = 3

[files]
synth = "build/cdu_eco1/1_synth.v"
def = "build/cdu_eco1/9_eco.def"
gds = "build/cdu_eco1/9_final.gds"

# Release 1.0's routed top is the start. The patch's own cells are new, and the
# cells of the old count and ID logic that no longer drive anything are removed.
# Fill gives way to the new cells and comes back in the same places elsewhere.
# The except list is written from build/cdu_eco1/cells_removed.txt, which the
# patch stage makes (flow/eco1/2_patch.tcl).
[frozen]
start = "build/cdu/8_drt.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_14338_", "_14349_", "_15145_", "_15177_", "_15179_", "_15182_", "_15186_", "_15188_", "_15192_", "_15196_", "_15197_", "_15201_", "_15204_", "_15151_", "_15238_", "_15240_", "_15243_", "_15246_", "_15249_", "_15252_", "_15256_", "_15258_", "_15261_", "remap7699", "_15155_", "_15266_", "_15268_", "_15157_", "_15160_", "_15162_", "_15166_", "_15168_", "_15171_", "_15173_", "_14336_", "_14348_", "_15144_", "_15176_", "_15178_", "_15181_", "_15185_", "_15191_", "_15194_", "_15200_", "_15203_", "_15242_", "_15245_", "_15244_", "_15251_", "_15254_", "_15255_", "_15260_", "_15262_", "remap7698", "_15154_", "_15267_", "_15156_", "_15158_", "_15161_", "_15165_", "_15167_", "_15169_", "_15172_", "_14327_", "_14347_", "_15170_", "_15180_", "_15184_", "_15189_", "_15195_", "_15237_", "_15253_", "_15148_", "remap7670", "_14319_", "load_slew2682", "_14339_", "_14346_", "_14343_", "_15175_", "_15236_", "_15250_", "_15146_", "remap7660", "remap7669", "_14341_", "_15164_", "_15202_", "remap7631", "_14173_", "remap7659", "_15159_", "remap7587", "remap8076", "remap7630", "_15153_", "_15193_", "remap7586", "remap7612", "remap7550", "remap7549", "_15174_", "_15163_", "_15152_"]
reason = "the removed cells are the old count and ID logic that the patch leaves without loads"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "cdu_lane"
lef = "build/cdu_lane/cdu_lane.lef"
gds = "build/cdu_lane/9_final.gds"
lib = { slow = "build/cdu_lane/cdu_lane_ss.lib", typical = "build/cdu_lane/cdu_lane_tt.lib", fast = "build/cdu_lane/cdu_lane_ff.lib" }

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

# Internal rules
# The lane's internal assertions and the clock-gating rules are bound into the
# design's modules, which the main bench must not do, so they run as a second
# bench with every run of the first.
[[extra_bench]]
top = "cdu_tb"
files = ["build/cdu_eco1/tree/tb/cdu_clock_gating_rules.sv", "build/cdu_eco1/tree/tb/cdu_lane_rules.sv", "build/cdu_eco1/tree/tb/cdu_top_rules.sv", "build/cdu_eco1/tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=sorted", "+test=match +seed=2", "+test=r5", "+test=rst +seed=4", "+test=regrst +seed=6", "+test=resets +seed=7 +verilator+rand+reset+2", "+test=idle +verilator+rand+reset+2", "+test=clear", "+test=backlog"]

# DROPPED preset
# The saturate run reaches 0xFFFFFFFF only with the count preset, which is bound
# into the registers, so it runs here as a second bench with the internal rules.
# The mutants check simulates a flattened copy with no cdu_registers to bind
# to, where the run keeps to the port checks, so the wrapping count is caught
# by a fault below instead.
[[extra_bench]]
top = "cdu_tb"
files = ["build/cdu_eco1/tree/tb/cdu_clock_gating_rules.sv", "build/cdu_eco1/tree/tb/cdu_lane_rules.sv", "build/cdu_eco1/tree/tb/cdu_top_rules.sv", "build/cdu_eco1/tree/tb/cdu_dropped_preset.sv", "build/cdu_eco1/tree/tb/cdu_tb.sv"]
defines = ["CDU_RULES", "CDU_PRESET"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate"]

# Faults of the ECO
# Each damages the patched copy. The wrapping count shows only with the preset,
# so its fault runs the preset bench in the simulator. Its build makes the copy
# first, so that the copy is not rebuilt over the damage.
[[fault]]
name = "eco1_old_id"
build = "sed -i 's/4344_5502/4344_5501/' build/cdu_eco1/tree/rtl/cdu_registers.sv"
fails = "bench"

[[fault]]
name = "eco1_dropped_wraps"
build = "make eco1-tree && sed -i 's/end else if (dropped != 32.hFFFF_FFFF) begin/end else begin/' build/cdu_eco1/tree/rtl/cdu_registers.sv"
command = "make eco1-sim-preset"
says = "eco1-sim-preset: FAIL"

# Targets of the ECO
# The patch's cone is 174 cells: the copied gates of the new count and ID
# logic and the inverters that join them to reused nets (build/cdu_eco1/cone.txt).
# Repair may size those cells but add no more than a few buffers, and no cell of
# release 1.0 moves or changes size. The router redraws the 372 nets whose pins
# changed and some of their neighbours, about four nets for each.
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 104

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1600
