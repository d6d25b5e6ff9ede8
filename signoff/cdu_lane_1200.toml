# 1.2 GHz grade of the lane
include = ["signoff/cdu_lane_1200.limits.toml", "signoff/cdu_lane_1200.timing.toml"]
design = "designs/cdu_lane_1200.json"

[files]
synth = "build/cdu_lane_1200/1_synth.v"
def = "build/cdu_lane_1200/9_final.def"
gds = "build/cdu_lane_1200/9_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and the four chains stitched after global placement"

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
