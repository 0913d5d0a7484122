# Global placement of tse, with the constraint, macro and supply checks that CI holds it to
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

# OpenSTA only warns when a pattern matches nothing, so the warnings of each SDC read are captured and counted
proc read_checked_sdc {mode file args} {
  global build
  set log $build/reports/gplace_sdc_$mode.log
  tee -file $log -quiet "read_sdc $args $file"
  set channel [open $log]
  set missing [lsearch -all -inline -regexp [split [read $channel] \n] {WARNING STA-[0-9]+\].* not found}]
  close $channel
  result sdc_$mode [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] objects not found, first: [lindex $missing 0]" : "$file names no missing object"}]
}

proc check_endpoints {mode} {
  global build
  set log $build/reports/gplace_endpoints_$mode.log
  tee -file $log -quiet {check_setup -verbose -unconstrained_endpoints}
  set channel [open $log]
  set text [read $channel]
  close $channel
  set count 0
  regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count
  result endpoints_$mode [expr {$count == 0}] "$count unconstrained endpoints"
}

read_db $build/3_pdn.odb
kit_read_liberty
read_checked_sdc func $flow_sdc
kit_set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock M4-$floorplan_max_layer
set_global_routing_layer_adjustment $floorplan_min_layer-$floorplan_max_layer 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density

check_endpoints func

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

# check_power_grid fails a net with a floating shape or a cell that no rail reaches
set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $build/reports/gplace_grid_$net.rpt} message]
  result supply_$net [expr {!$status}] [expr {$status ? $message : "every shape and cell connected"}]
}

write_db $build/4_gplace.odb

# Shift mode
# Read last, into a mode of its own, since OpenSTA cannot drop the functional constraints.
read_checked_sdc shift $flow_shift_sdc -mode shift
define_scene shift_slow -mode shift -liberty [concat [kit_liberty SS] [kit_macro_liberty]]
set_mode shift
check_endpoints shift

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
