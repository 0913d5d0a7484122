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
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins are M4 bars under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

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
