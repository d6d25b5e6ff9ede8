# Added to release 1.0's constraints for the synthesis of the ECO: less time
# for the dropped-particle count. In the routed top its cone hangs behind the drop
# decision, which arrives late, and its registers take the clock about 60 ps
# before the tile stage's, so synthesis must leave that much more.
set count_registers [get_cells -quiet {*u_registers.dropped*}]
puts "eco1 synthesis: [llength $count_registers] count registers"
set_max_delay 700 -to $count_registers
