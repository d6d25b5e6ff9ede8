# Mestre-CDU deposition lane, a hardened partition placed eight times in the subsystem.
# The lane's port budgets are derived in the plan and kept in the lane's own configuration.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop per rail; the top holds 2%

[power]
macro_mw.fakeregfile_128x64 = 3.0   # every SRAM counts 3 mW

[routing]
top_layer = "M5"               # lanes route M1 to M5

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

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 13100                    # 53% utilization: 6,510 um2 of cells, scan twins, hold padding and nine
                               # banks need a 12,384 um2 core, 158.976 x 82.08 um with margins on the grid
