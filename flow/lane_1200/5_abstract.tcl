source [file join [file dirname [info script]] common.tcl]

# Every layer that the placed lane uses, M1 to M6, is blocked over the whole
# die, pins aside, as in the routed lane's abstract.
read_db $build_dir/5_dpl.odb
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
