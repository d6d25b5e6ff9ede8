# Modes and port budgets of the lane, 1.2 GHz grade

[[mode]]
name = "func"
sdc = ["flow/sdc/cdu_lane_1200.sdc"]
vars = { SDC_PORT_DRIVERS = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/cdu_lane_1200.sdc"]
vars = { SDC_PORT_DRIVERS = "1" }

# Every input is captured near its pin and every output leaves a register, so
# one budget holds in all eight places of the lane.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.6]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
