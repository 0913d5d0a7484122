# Power grid of tse
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 straps are centred on unreserved M7 tracks, and their pitch is a whole number of reserved-track periods,
# so every M5-to-M8 via stack, one cut wide, lands on an M7 track that the top does not use.
set tech [[ord::get_db] getTech]
set m7_grid [$block findTrackGrid [$tech findLayer $floorplan_reserved_layer]]
set m7_origin [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set m7_pitch [expr {([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / double($dbu)}]
set period [expr {$m7_pitch * $floorplan_reserved_every}]
if {abs($pdn_m5_pitch / $period - round($pdn_m5_pitch / $period)) > 1e-6} {
  error "pdn: the M5 pitch $pdn_m5_pitch is no multiple of the reserved-track period $period"
}
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_strap [expr {$m7_origin + $m7_pitch}]
while {$first_strap - $pdn_m5_width / 2 < $core_llx + 1.0} {
  set first_strap [expr {$first_strap + $period}]
}
set m5_offset [expr {$first_strap - $core_llx}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing [expr {$pdn_m5_pitch / 2 - $pdn_m5_width}] \
  -pitch $pdn_m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing [expr {$pdn_m8_pitch / 2 - $pdn_m8_width}] \
  -pitch $pdn_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing [expr {$pdn_m9_pitch / 2 - $pdn_m9_width}] \
  -pitch $pdn_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack's M6 pad is as tall as its cut array, and the deck allows M6 at most 0.64 um wide across its
# direction, so the stacks are cut to a few rows rather than the M8 strap's full width
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows $pdn_stack_rows -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supply pins are M4 bars. Each macro gets M5 straps of its own, denser than the core's, so its current
# reaches the M8 straps through several stacks. Their pitch is a whole number of reserved-track periods and the
# first lands on a free M7 track, as in the core.
if {abs($pdn_macro_m5_pitch / $period - round($pdn_macro_m5_pitch / $period)) > 1e-6} {
  error "pdn: the macro M5 pitch $pdn_macro_m5_pitch is no multiple of the reserved-track period $period"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_llx [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set strap [expr {$m7_origin + $m7_pitch + ceil(($macro_llx + 0.5 - $m7_origin - $m7_pitch) / $period) * $period}]
  set grid macro_[$inst getId]
  # The instance is given as a pattern, so its escaped brackets are escaped once more
  set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] -halo [lrepeat 4 $floorplan_macro_halo]
  add_pdn_stripe -grid $grid -layer M5 -width $pdn_m5_width -spacing [expr {$pdn_macro_m5_pitch / 2 - $pdn_m5_width}] \
    -pitch $pdn_macro_m5_pitch -offset [expr {$strap - $macro_llx}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_columns 1 -max_rows $pdn_stack_rows -cut_pitch {0.08 0.08}
}

# pdngen takes the reserved-track blockages to cover each whole M5-M8 crossing, though every stack lands one cut wide
# on a free track between them. They are lifted for pdngen and put back unchanged.
set reserved_layer [$tech findLayer $floorplan_reserved_layer]
set reservations {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved_layer} {
    lappend reservations [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
foreach box $reservations {
  odb::dbObstruction_create $block $reserved_layer {*}$box
}

# The kit gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
