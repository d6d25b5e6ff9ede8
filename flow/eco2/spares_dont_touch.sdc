
# Spare cells of release 1.2
# The spare and tie cells and the tie nets stay as placed and connected until
# a metal-only fix takes a spare into use.
set_dont_touch [get_cells spare_g*]
set_dont_touch [get_nets spare_g*_low_*]
