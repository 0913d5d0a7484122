# Threshold-voltage mix of the standard cells
source flow/settings.tcl
source checks/layout_check.tcl

set database [layout_database]
read_db $database
set block [ord::get_db_block]

# The specification's limit
set slvt_limit_pct 25.0

# Cells by flavour
# Taps, fill and decap are left out. The kit's LEF gives them CORE WELLTAP and CORE SPACER.
set counts [dict create]
foreach flavour $flow_vt {
  dict set counts $flavour 0
}
set slvt_masters [dict create]
set unknown [dict create]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr physical
    continue
  }
  set name [$master getName]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] && [dict exists $counts $flavour]} {
    dict incr counts $flavour
    if {$flavour eq "SL"} {
      dict incr slvt_masters $name
    }
  } else {
    dict incr unknown $name
  }
}

set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + [tcl::mathop::+ 0 {*}[dict values $unknown]]}]
set slvt [dict get $counts SL]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

result vt_cells [expr {$cells > 0 && [dict size $unknown] == 0}] [expr {[dict size $unknown] ? \
  "[dict size $unknown] masters of no known flavour: [lrange [dict keys $unknown] 0 9]" : \
  "$cells standard cells, $physical taps, fill and decap left out"}]
if {$cells > 0} {
  set allowed [expr {int(floor($cells * $slvt_limit_pct / 100.0))}]
  result vt_slvt [expr {$slvt <= $allowed}] [format "%d SLVT cells of %d (%.2f%%), at most %d (%.0f%%)" \
    $slvt $cells $share $allowed $slvt_limit_pct]
}

# Report
set report [layout_report vt_mix.rpt]
puts $report "Threshold-voltage mix of [file tail $database], taps, fill and decap left out"
puts $report ""
puts $report [format "%-8s %8s %8s" flavour cells pct]
dict for {flavour count} $counts {
  puts $report [format "%-8s %8d %8.2f" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
dict for {name count} $unknown {
  puts $report [format "%-8s %8d %8s  %s" unknown $count - $name]
}
puts $report [format "%-8s %8d" total $cells]
puts $report ""
puts $report [format "SLVT share %.2f%%, limit %.0f%%" $share $slvt_limit_pct]
if {[dict size $slvt_masters]} {
  puts $report ""
  puts $report "SLVT cells by master"
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $slvt_masters] {
    puts $report [format "  %-32s %6d" $name $count]
  }
}
close $report

puts [format "FIGURE slvt_pct %.2f lvt_cells %d rvt_cells %d slvt_cells %d" $share [dict get $counts L] \
  [dict get $counts R] $slvt]
finish
