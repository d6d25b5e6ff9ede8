# Mestre-CDU current deposition subsystem, 1.2 GHz grade: the spine, its ports and registers, and eight lanes.
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each lane holds 1%

[routing]
top_layer = "M7"               # the top routes M1 to M7; M8 and M9 carry power

[timing]
max_delay_ns = 0.833           # one clk period: bound on the register-port handshake crossings and the reset inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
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

# Outline of the 1.0 GHz grade's top: the grade fits the same slot in the chip
[[goal]]
figure = "die_area_um2"
max = 134000
