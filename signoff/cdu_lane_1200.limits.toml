# Mestre-CDU deposition lane, 1.2 GHz grade: release 1.3's function in the chip slot of the 1.0 GHz grade.
# The lane's port budgets are derived in the plan and kept in the lane's own configuration.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop per rail; the top holds 2%

[power]
macro_mw.fakeregfile_128x64 = 3.6   # 3 mW per SRAM at 1.0 GHz, scaled to the 1.2 GHz clock

[routing]
top_layer = "M5"               # lanes route M1 to M5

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

# Outline in the chip slot
[[goal]]
figure = "die_area_um2"
max = 13393                    # the largest lane in the 1.0 GHz grade's slot: its width, 158.976 um, and 39 rows
                               # of 2.16 um (84.24 um), leaving channels of 2.16 um between stacked lanes
