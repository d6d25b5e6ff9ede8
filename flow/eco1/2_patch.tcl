# ECO stage 2: the changed cones enter release 1.0's routed top

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(START_DB)
set block [ord::get_db_block]

# New cells and nets
source $::env(PATCH_TCL)

# Changed registers
# Hold buffers between a register and its old cone stay on the path, so the
# new cone takes the place of the old one ahead of them.
set released {}
set touched {}
foreach pair $eco_changed_registers {
  lassign $pair name new_net
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "register $name is not in the database"
  }
  set pin [$register findITerm D]
  while 1 {
    set net [$pin getNet]
    set drivers [eco_drivers $net]
    if {[llength $drivers] != 1 || [llength [eco_loads $net]] != 1 || [llength [$net getBTerms]]} break
    set driver [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set pin [$driver findITerm A]
  }
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $new_net
  lappend released [$old_net getName]
  lappend touched [$old_net getName] [$new_net getName]
}

# Dead gates
# Starting from the nets that lost a load, a logic cell whose outputs drive
# nothing is removed, and so are nets left with no pin.
set removed {}
set removed_nets {}
set worklist $released
while {[llength $worklist]} {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if {$net eq "NULL"} continue
  if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
  foreach driver [eco_drivers $net] {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILLER|DECAP)} [$master getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]]} {
        set live 1
      }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend touched [$input getName]
      lappend worklist [$input getName]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets [$net getName]
    set touched [lsearch -all -inline -not -exact $touched [$net getName]]
    odb::dbNet_destroy $net
  }
}

# Nets that gained a load from the new cells
foreach inst $eco_instances {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
set touched [lsearch -all -inline -not -regexp $touched {^$}]

# Records
set added {}
foreach inst $eco_instances {
  lappend added "[$inst getName] [[$inst getMaster] getName]"
}
eco_write_list $::env(BUILD_DIR)/cells_added.txt $added
eco_write_list $::env(BUILD_DIR)/cells_removed.txt $removed
eco_write_list $::env(BUILD_DIR)/nets_removed.txt $removed_nets
eco_write_list $::env(BUILD_DIR)/nets_touched.txt $touched
puts "eco1 patch: [llength $added] cells added, [llength $removed] removed, [llength $removed_nets] nets removed, [llength $touched] nets touched"

write_db $::env(BUILD_DIR)/2_patch.odb
