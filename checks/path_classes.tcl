# Worst paths of one level by class, in one corner and mode

# Classes
# A path takes the class of the first row of its level whose start and end
# patterns both match it. Cells are matched as INSTANCE/PIN and ports as
# port:NAME. A class may take several rows.
set classes {
  {cdu_lane reset          {reset_n$*}                         {*}                                  "lane reset register to its loads"}
  {cdu_lane clock_gates    {*}                                 {*u_icg/*}                           "enables of the clock gates"}
  {cdu_lane inputs         {port:*}                            {*}                                  "input pins to the port registers"}
  {cdu_lane outputs        {*}                                 {port:*}                             "output registers to the output pins"}
  {cdu_lane fifo           {port_data* port_valid*}            {u_fifo.*}                           "port registers and the particle FIFO"}
  {cdu_lane fifo           {u_fifo.*}                          {*}                                  "port registers and the particle FIFO"}
  {cdu_lane flush          {u_flush.* port_credit*}            {*}                                  "flush engine and current credits"}
  {cdu_lane flush          {*}                                 {u_flush.*}                          "flush engine and current credits"}
  {cdu_lane setup_g        {u_setup.difference* u_setup.charge* u_setup.scaled*}
                           {u_setup.scaled* u_setup.sixth*}                                         "setup: charge times difference, then one sixth (G)"}
  {cdu_lane setup_h        {u_setup.term_*}                    {u_setup.product_*}                  "setup: cross-term products (T)"}
  {cdu_lane setup_slot     {u_setup.product_* u_setup.sixth*}  {u_setup.g_slot*}                    "setup: row sum, rounding and slot registers (H, G)"}
  {cdu_lane setup_terms    {u_setup.*}                         {u_setup.*}                          "setup: shape vectors, operand select and sequencing"}
  {cdu_lane plane_operands {*}                                 {u_plane.operand_*}                  "plane: slot select and grid points into the operands"}
  {cdu_lane plane_products {u_plane.operand_*}                 {u_plane.product_*}                  "plane: G times H and the memory map"}
  {cdu_lane plane_crossbar {u_plane.product_*}                 {g_bank*}                            "plane: rounding and crossbar into the banks' read stage"}
  {cdu_lane plane_other    {u_plane.*}                         {*}                                  "plane: sequencer and valid bits"}
  {cdu_lane bank_sram_in   {*}                                 {g_bank*.u_sram.u_array/*}           "bank registers to the SRAM pins"}
  {cdu_lane bank_add_read  {g_bank*.u_sram.u_array/*}          {g_bank*.u_bank.write_data*}         "bank: SRAM read data through the add to the write register"}
  {cdu_lane bank_add_fwd   {g_bank*}                           {g_bank*.u_bank.write_data*}         "bank: forwarded word, half select and increment through the add"}
  {cdu_lane bank_beat      {g_bank*}                           {cur_data* cur_valid*}               "bank read data and select to the output register"}
  {cdu_lane bank_control   {g_bank*}                           {g_bank*}                            "bank: address compares and stage registers"}
  {cdu_lane other          {*}                                 {*}                                  "everything else"}

  {cdu      resets         {port:rst_n port:reg_rst_n u_foot.u_reset_sync.* u_foot.u_reg_reset_sync.*
                            u_foot.spine_reset_n* u_station_*.reset_out_n*}
                           {*}                                                                      "reset synchronizers and the spine's reset registers"}
  {cdu      c_ready_gate   {port:c_ready}                      {*u_icg/*}                           "c_ready to the port register's clock gate"}
  {cdu      c_ready        {port:c_ready}                      {*}                                  "c_ready to the port register and the FIFO read"}
  {cdu      clock_gates    {*}                                 {*u_icg/*}                           "enables of the clock gates"}
  {cdu      crossings      {u_foot.u_register_port.request_held* u_foot.u_register_port.held_*
                            u_foot.u_register_port.acknowledge$* u_foot.u_register_port.read_data*}
                           {u_foot.u_register_port.u_request_sync.* u_foot.u_register_port.access_*
                            u_foot.u_register_port.u_acknowledge_sync.* u_foot.u_register_port.reg_rdata*}
                                                                                                    "register handshake between reg_clk and clk"}
  {cdu      register_read  {*}                                 {u_foot.u_register_port.read_data*}  "register read: address decode and read mux"}
  {cdu      register_port  {port:reg_* u_foot.u_register_port.* spare_g*} {*}                      "register port: accesses into the foot"}
  {cdu      register_port  {*}                                 {u_foot.u_register_port.* spare_g*}  "register port: accesses into the foot"}
  {cdu      particle_port  {port:p_*}                          {*}                                  "particle port pins to the head and skid registers"}
  {cdu      scan_ports     {port:scan_*}                       {*}                                  "scan inputs and outputs"}
  {cdu      scan_ports     {*}                                 {port:scan_*}                        "scan inputs and outputs"}
  {cdu      outputs        {*}                                 {port:*}                             "registers to the other output pins"}
  {cdu      tile_stage     {u_foot.u_particle_port.*}          {u_foot.u_tile_stage.*}              "foot: midpoint, tile and window check (stage 1)"}
  {cdu      stall          {u_foot.u_tile_stage.* u_foot.u_dispatch.* u_foot.u_particle_port.*}
                           {u_foot.u_particle_port.* u_foot.u_tile_stage.*}                         "foot: stall back to the tile stage and the particle port"}
  {cdu      dispatch       {*}                                 {u_foot.u_dispatch.*}                "foot: TILE match, credits and dispatch register (stage 2)"}
  {cdu      registers      {*}                                 {u_foot.u_registers.*}               "foot: drop count, busy and flush mask"}
  {cdu      spine_foot_mid {u_foot.*}                          {u_station_mid.*}                    "spine: foot to the mid station"}
  {cdu      spine_mid_pair {u_station_mid.*}                   {u_station_pair*}                    "spine: mid station to the pair stations"}
  {cdu      spine_pair_lane {u_station_pair*}                  {u_lane*}                            "spine: pair stations to the lanes' pins"}
  {cdu      spine_lane_pair {u_lane*}                          {u_station_pair*}                    "spine: lanes' pins through the merge gates to the pair stations"}
  {cdu      spine_pair_mid {u_station_pair*}                   {u_station_mid.*}                    "spine: pair stations to the mid station"}
  {cdu      spine_mid_foot {u_station_mid.*}                   {u_foot.*}                           "spine: mid station to the foot"}
  {cdu      stations       {u_station_*}                       {u_station_* u_lane*}                "inside a station"}
  {cdu      current_merge  {u_foot.u_current_path.merge_*}     {*}                                  "current path: merge register to the FIFO and the port register"}
  {cdu      current_fifo   {u_foot.u_current_path.g_entry* u_foot.u_current_path.read_*}
                           {*}                                                                      "current path: FIFO read to the port register"}
  {cdu      current_grant  {*}                                 {u_foot.u_current_path.*}            "current path: grant, credits and FIFO positions"}
  {cdu      other          {*}                                 {*}                                  "everything else"}
}

proc fail {message} {
  puts "path_classes: FAIL $message"
  exit 1
}

# Inputs
foreach name {LEVEL DATABASE SPEF SDC CORNER MODE PLATFORM_DIR OUTPUT REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
if {$corner ni {SS TT FF}} { fail "corner $corner is not SS, TT or FF" }
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set swap_paths [expr {[info exists ::env(SWAP_PATHS)] ? $::env(SWAP_PATHS) : 0}]
set rows [lsearch -all -inline -index 0 $classes $level]
if {![llength $rows]} { fail "no classes for level $level" }
foreach file [list $::env(DATABASE) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Layout and libraries of the corner
# A DEF lets the sign-off's own timer, which cannot read the layout tool's
# databases, run this same script.
if {[file extension $::env(DATABASE)] eq ".def"} {
  if {![info exists ::env(LEFS)]} { fail "a DEF needs LEFS" }
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level eq "cdu_lane"} {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
} else {
  if {![info exists ::env(LANE_LIB)] || ![file readable $::env(LANE_LIB)]} { fail "the top needs LANE_LIB, the lane's view of $corner" }
  read_liberty $::env(LANE_LIB)
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Nets without parasitics are tie nets and the like. Many more than those would
# mean that the SPEF and the layout do not match.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set drivers 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output"} { incr drivers }
}
if {$drivers == 0 || $unannotated > 0.05 * $drivers} { fail "$unannotated of $drivers drivers have no parasitics" }
set period [get_property [get_clocks clk] period]
puts "path_classes: $level $corner $mode, clk $period ps, $unannotated of $drivers drivers without parasitics"

proc key_of {pin} {
  if {[get_property $pin is_port]} { return "port:[get_full_name $pin]" }
  return [get_full_name $pin]
}

proc class_of {start end} {
  foreach row $::rows {
    lassign $row - name from to
    set hit 0
    foreach pattern $from { if {[string match $pattern $start]} { set hit 1; break } }
    if {!$hit} continue
    foreach pattern $to { if {[string match $pattern $end]} { return $name } }
  }
  return unclassified
}

proc vt_of {cell} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} { return [dict get {R RVT L LVT SL SLVT} $vt] }
  return macro
}

# Every endpoint's worst path
# A path found by the timer is read at once: the next query may free it. Only
# the endpoint's pin is kept, and a path is found again from it when needed.
set ends {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set key [key_of $pin]
  set slack [expr {1e12 * [$end slack]}]
  if {[dict exists $ends $key] && [lindex [dict get $ends $key] 0] <= $slack} continue
  dict set ends $key [list $slack [key_of [get_property $end startpoint]] $pin]
}
if {![dict size $ends]} { fail "no timed endpoint" }

set by_class {}
dict for {key value} $ends {
  lassign $value slack start pin
  dict lappend by_class [class_of $start $key] [list $slack $start $key $pin]
}

# Every endpoint's slack, for comparing sessions
if {[info exists ::env(ENDPOINTS)]} {
  set channel [open $::env(ENDPOINTS) w]
  dict for {class paths} $by_class {
    foreach path $paths {
      lassign $path slack start key
      puts $channel [format "%s\t%.2f\t%s\t%s" $key $slack $class $start]
    }
  }
  close $channel
}

proc worst_to {pin} {
  lindex [find_timing_paths -path_delay $::delay -to $pin -group_path_count 1 -endpoint_path_count 1] 0
}

set output [open $::env(OUTPUT) w]
set report [open $::env(REPORT) w]
set fields "level=$level\tcorner=$corner\tmode=$mode\tperiod=$period\tdelay=$delay"

# Whole level
set total 0.0
set failing 0
set worst {}
dict for {class paths} $by_class {
  foreach path $paths {
    set slack [lindex $path 0]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
}
puts $output [format "level\t%s\tendpoints=%d\tfailing=%d\twns=%.1f\ttns=%.1f\ttool_wns=%.1f\ttool_tns=%.1f" $fields \
  [dict size $ends] $failing $worst $total \
  [expr {1e12 * [sta::worst_slack_cmd $delay]}] [expr {1e12 * [sta::total_negative_slack_cmd $delay]}]]
puts [format "path_classes: %s %s %s: wns %.1f ps, tns %.1f ps, %d of %d endpoints failing" \
  $level $corner $mode $worst $total $failing [dict size $ends]]

# Composition of a path: logic depth, cell and wire delay, clock latencies
# and the cell delay by threshold voltage. The launching register's clock to
# output counts as cell delay.
proc composition {pin} {
  set end [worst_to $pin]
  set points {}
  foreach point [get_property $end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }
  set capture [expr {1e12 * [$end target_clk_delay]}]
  set check [expr {1e12 * [$end margin]}]

  # Every set_max_delay of both levels ignores clock latency, so such a path
  # starts at the launching register's clock pin with no latency.
  set latency [expr {![$end is_path_delay]}]

  lassign $points start_pin start_delay
  set launch -
  set by_vt [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macro 0.0]
  set cells {}
  set cell_delay 0.0
  if {![get_property $start_pin is_port]} {
    set start_cell [get_cells -of_objects $start_pin]
    foreach clock_pin [get_pins -of_objects $start_cell -filter "is_clock==1"] {
      if {$latency} { set launch [get_property $clock_pin arrival_${::delay}_rise] } else { set launch 0.0 }
    }
    if {$launch ne "-"} {
      set start_delay [expr {$start_delay - $launch}]
      set cell_delay $start_delay
      set vt [vt_of [get_property $start_cell ref_name]]
      dict set by_vt $vt [expr {[dict get $by_vt $vt] + $start_delay}]
    }
    lappend cells $start_cell
  }
  set wire_delay 0.0
  set hold_delay 0.0
  set depth 0
  set previous_cell ""
  set previous_arrival [lindex $points 1]
  foreach {pin arrival} [lrange $points 2 end] {
    set step [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      set wire_delay [expr {$wire_delay + $step}]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set vt [vt_of [get_property $cell ref_name]]
    dict set by_vt $vt [expr {[dict get $by_vt $vt] + $step}]
    set cell_delay [expr {$cell_delay + $step}]
    # hold repair names its buffers hold<number>
    if {[regexp {^hold\d+$} [get_full_name $cell]]} { set hold_delay [expr {$hold_delay + $step}] }
    # a second output of one cell, such as a full adder's sum after its carry
    if {$cell ne $previous_cell} { incr depth }
    set previous_cell $cell
    lappend cells $cell
  }
  return [list depth $depth cell $cell_delay wire $wire_delay hold $hold_delay start $start_delay launch $launch \
    capture $capture check $check by_vt $by_vt cells [lsort -unique $cells]]
}

proc percent {part whole} {
  if {$whole <= 0} { return 0 }
  format %.0f [expr {100.0 * $part / $whole}]
}

# Classes
foreach row $rows {
  set name [lindex $row 1]
  if {[info exists described($name)]} continue
  set described($name) [lindex $row 4]
}
set described(unclassified) "matched by no row"
set sorted {}
dict for {class paths} $by_class {
  dict set sorted $class [lsort -real -index 0 $paths]
}
foreach class [lsort [dict keys $sorted]] {
  set paths [dict get $sorted $class]
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [lindex $path 0]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  lassign [lindex $paths 0] worst start end end_pin
  set line [format "class\t%s\tclass=%s\tendpoints=%d\tfailing=%d\tworst=%.1f\ttns=%.1f\tstart=%s\tend=%s\tdescription=%s" \
    $fields $class [llength $paths] $failing $worst $total $start $end $described($class)]

  # The worst path in full, whose clock pessimism removal the composition takes
  set start_pin [get_property [worst_to $end_pin] startpoint]
  set from [expr {[get_property $start_pin is_port] ? $start_pin : [get_cells -of_objects $start_pin]}]
  sta::redirect_string_begin
  report_checks -path_delay $delay -from $from -to $end_pin -format full_clock_expanded -digits 1
  set text [string trimright [sta::redirect_string_end]]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} { fail "no report of the worst path of $class" }
  puts $report "Class $class ($described($class)): worst of [llength $paths] endpoints, $failing failing"
  puts $report "$text\n"

  if {$delay eq "max"} {
    set crpr 0.0
    regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr
    set parts [composition $end_pin]
    set by_vt [dict get $parts by_vt]
    set launch [dict get $parts launch]
    append line [format "\tdepth=%d\tcell=%.1f\twire=%.1f\thold_buffers=%.1f\tstart_delay=%.1f\tlaunch=%s\tcapture=%.1f\tcrpr=%.1f\tcheck=%.1f" \
      [dict get $parts depth] [dict get $parts cell] [dict get $parts wire] [dict get $parts hold] [dict get $parts start] \
      [expr {$launch eq "-" ? "-" : [format %.1f $launch]}] [dict get $parts capture] $crpr [dict get $parts check]]
    foreach vt {RVT LVT SLVT macro} {
      append line "\t[string tolower $vt]_pct=[percent [dict get $by_vt $vt] [dict get $parts cell]]"
    }
  }
  puts $output $line
}

# Lane port groups
# What the lane uses of the cycle at each group: the period less the budget
# less the group's worst slack, uncertainty and library check included.
if {$level eq "cdu_lane"} {
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    regsub {\[\d+\]$} [get_full_name $port] {} group
    dict lappend groups $group $port
  }
  foreach group [lsort [dict keys $groups]] {
    set ports [dict get $groups $group]
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [lindex [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
      puts $output "port\t$fields\tgroup=$group\tdirection=$direction\tpins=[llength $ports]\ttimed=no"
      continue
    }
    set slack [expr {1e12 * [$end slack]}]
    set far [key_of [expr {$direction eq "input" ? [$end pin] : [get_property $end startpoint]}]]
    puts $output [format "port\t%s\tgroup=%s\tdirection=%s\tpins=%d\ttimed=yes\tslack=%.1f\tfar=%s" \
      $fields $group $direction [llength $ports] $slack $far]
  }
}

# Threshold voltage alone
# The cells of the worst path to each failing endpoint of a class, up to
# SWAP_PATHS endpoints and the launching register's among them, are swapped
# in place to LVT, then to SLVT, and the class is timed again. Every cell
# goes back before the next class, so the classes are estimated apart.
# Macros, clock cells and the capturing registers keep their masters.
if {$delay eq "max" && $swap_paths > 0} {
  set db [ord::get_db]
  foreach class [lsort [dict keys $sorted]] {
    set paths {}
    foreach path [dict get $sorted $class] {
      if {[lindex $path 0] >= 0 || [llength $paths] >= $swap_paths} break
      lappend paths $path
    }
    if {![llength $paths]} continue
    set cells {}
    foreach path $paths {
      set cells [concat $cells [dict get [composition [lindex $path 3]] cells]]
    }
    set original {}
    foreach cell [lsort -unique $cells] {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[regexp {_ASAP7_75t_(R|L)$} $master]} { dict set original $inst $master }
    }
    set pins [lmap path $paths { lindex $path 3 }]
    set before [lindex $paths 0 0]
    set line "swap\t$fields\tclass=$class\tpaths=[llength $paths]\tbefore=[format %.1f $before]"
    foreach {target from} {LVT {R} SLVT {R L}} {
      set swapped 0
      dict for {inst master} $original {
        regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt
        if {$vt ni $from} continue
        set new [$db findMaster ${base}[dict get {LVT L SLVT SL} $target]]
        if {$new eq "NULL"} { fail "no $target twin of $master" }
        $inst swapMaster $new
        incr swapped
      }
      set after {}
      foreach pin $pins {
        set slack [expr {1e12 * [[worst_to $pin] slack]}]
        if {$after eq "" || $slack < $after} { set after $slack }
      }
      # The class's other endpoints, as far as one of them could still be its worst
      set class_worst $after
      foreach path [lrange [dict get $sorted $class] [llength $paths] end] {
        if {[lindex $path 0] > $class_worst + 5} break
        set slack [expr {1e12 * [[worst_to [lindex $path 3]] slack]}]
        if {$slack < $class_worst} { set class_worst $slack }
      }
      set tag [string tolower $target]
      append line [format "\t%s_cells=%d\t%s_after=%.1f\t%s_class=%.1f" $tag $swapped $tag $after $tag $class_worst]
    }
    dict for {inst master} $original {
      $inst swapMaster [$db findMaster $master]
    }
    puts $output $line
    puts "path_classes: $line"
  }
}

close $report
close $output
puts "path_classes: PASS $level $corner $mode, [dict size $sorted] classes"
