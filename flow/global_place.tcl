# Global placement of tse, with the macro and supply checks that CI holds it to
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads
file mkdir $build/reports
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_db $build/3_pdn.odb
set block [ord::get_db_block]

# Macros
# Each macro must be fixed, inside the core, on the manufacturing grid, in R0 or MY, and clear of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend illegal "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name in [$inst getOrient]"
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  lassign [lindex $macros $first] name x1 y1 x2 y2
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    lassign [lindex $macros $second] other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      lappend illegal "$name overlaps $other"
    }
  }
}
result macros [expr {![llength $illegal]}] \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 9] ", "] : "[llength $macros] macros fixed, legal and apart"}]

# Supplies
# A supply pin left off the global nets is invisible to check_power_grid, so those are counted first.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $floating]}] \
  [expr {[llength $floating] ? "[llength $floating] supply pins off VDD and VSS, first: [lindex $floating 0]" : "every supply pin on VDD or VSS"}]

# check_power_grid fails a net with a floating shape or a placed cell that no rail reaches. It runs ahead of global
# placement, whose cells sit off the rows until legalization, so it judges the grid, the macros and the taps.
set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $build/reports/gplace_grid_$net.rpt} message]
  result supply_$net [expr {!$status}] [expr {$status ? $message : "every shape and fixed cell connected"}]
}

# Placement
# Wire-length driven only, to keep CI short. The placement stage drives it by timing.
global_placement -density $place_density
write_db $build/4_gplace.odb

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
