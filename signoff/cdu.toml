include = ["signoff/cdu.limits.toml", "signoff/cdu.timing.toml", "signoff/cdu.power.toml"]
design = "designs/cdu.json"
patience = 3

[files]
synth = "build/cdu/1_synth.v"
def = "build/cdu/8_drt.def"
gds = "build/cdu/9_final.gds"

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
files = ["tb/cdu_clock_gating_rules.sv", "tb/cdu_lane_rules.sv", "tb/cdu_top_rules.sv", "tb/cdu_tb.sv"]
defines = ["CDU_RULES"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=sorted", "+test=match +seed=2", "+test=r5", "+test=rst +seed=4", "+test=regrst +seed=6", "+test=resets +seed=7 +verilator+rand+reset+2", "+test=idle +verilator+rand+reset+2", "+test=clear", "+test=backlog"]
