# The lane with its lane_ready pin moved onto the part_valid net, a path from
# pin to pin without a register
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ready [$block findBTerm lane_ready]
set valid [$block findBTerm part_valid]
if {$ready eq "NULL" || $valid eq "NULL"} {
  error "no lane_ready or part_valid pin in $::env(DATABASE)"
}
$ready disconnect
$ready connect [$valid getNet]
write_db $::env(OUTPUT)
