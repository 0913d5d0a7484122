# Fill, final database and netlist of tse
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/6_eco.odb
kit_read_liberty
set ::clock_tree_built 1
read_sdc $flow_sdc
kit_set_rc

# Filler cells
# The kit's fillers carry only rails, so they go in after routing without touching a signal wire
filler_placement $final_fill_cells
global_connect
check_placement -verbose

# Cells with supply pins alone stay out of the netlists
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical $build/6_final_pg.v
