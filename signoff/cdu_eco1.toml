# Release 1.1: the top after the functional ECO on release 1.0's routed database
include = ["signoff/cdu.limits.toml", "signoff/cdu.timing.toml", "signoff/cdu.power.toml"]
design = "designs/cdu_eco1.json"
patience = 3

[files]
synth = "build/cdu_eco1/1_synth.v"
def = "build/cdu_eco1/9_eco.def"
gds = "build/cdu_eco1/9_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "cdu_lane"
lef = "build/cdu_lane/cdu_lane.lef"
gds = "build/cdu_lane/9_final.gds"
lib = { slow = "build/cdu_lane/cdu_lane_ss.lib", typical = "build/cdu_lane/cdu_lane_tt.lib", fast = "build/cdu_lane/cdu_lane_ff.lib" }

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
