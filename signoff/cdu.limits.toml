# Mestre-CDU current deposition subsystem: the spine, its ports and registers, and eight lanes.
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each lane holds 1%

[routing]
top_layer = "M7"               # the top routes M1 to M7; M8 and M9 carry power

[timing]
max_delay_ns = 1.0             # bound on the register-port handshake crossings and the reset inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
period_ns = 10.0               # asynchronous 100 MHz register clock, in both modes
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["p_*"]
modes = ["func"]
input_ns = [0.0, 0.5]          # the pusher is across the network
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["c_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]        # 40% of the register clock's period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]                   # scan ports, and every port in scan shift
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lane_points_per_cycle"   # FIGURE lane_points_per_cycle, from the sustained workload
min = 3.0                      # nine planned; three to nine accepted

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 134000                   # eight lanes at their 53% outline (158.976 x 82.08 um) beside a 40 um
                               # spine, channels under 10 um, a 10 um clock band: 362.3 x 368.6 um
