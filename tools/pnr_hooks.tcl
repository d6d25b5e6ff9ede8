# laypnr's own options for the repair steps of flow/lane_1200/repair.tcl

# SLVT swaps a few cells at a time, each timed. A whole pass took a global
# route of the lane from -4.8 to +9.5 ps with 2,397 SLVT cells, where -few_cells
# reached +9.6 ps with 5.
dict set repair_options slvt -few_cells

# The ECO's setup repair moves no other cell to make room.
dict set repair_options small {-few_cells -skip_cell_moves}

# Hold repair pads only the ends that miss the margin. Without this option it
# also pads ends that meet it narrowly (RSZ-9495), up to 0.6 % of the area at
# every stage, which took the lane from 1,563 hold buffers to 2,541.
dict set repair_options hold -hold_missed_only
