# Layout check of the spare cells
source flow/settings.tcl
source checks/layout_check.tcl

set database [layout_database]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# The specification's figures, section "Spare cells"
set spare_groups 120
set spare_counts {fa 120 ao22 120 oai22 120 inv 120 nand2 120 nor2 120 sdfh 15 tie 120}
set spare_max_distance_um 16.0

# Spare cells by group
set masters [dict create tie $place_spare_tie]
foreach name [concat $place_spare_cells [list $place_spare_flop]] {
  regexp {^([A-Z]+[0-9]*)} $name -> kind
  dict set masters [string tolower $kind] $name
}
regexp {^([A-Z]+[0-9]*)} $place_spare_flop -> flop_family
set flop_kind [string tolower $flop_family]
set found [dict create]
dict for {kind count} $spare_counts {
  dict set found $kind 0
}
set groups [dict create]
set unknown {}
set gates {}
set flops {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_g([0-9]{3})_tie$} $name -> group]} {
    set kind tie
    lappend ties $inst
  } elseif {[regexp {^spare_g([0-9]{3})_([a-z]+[0-9]*)_[0-9]+$} $name -> group kind] && [dict exists $found $kind]} {
    if {$kind eq $flop_kind} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  } else {
    lappend unknown $name
    continue
  }
  dict incr found $kind
  dict lappend groups $group $inst
}
set spare_cells [concat $gates $flops]
set all_spares [concat $spare_cells $ties]

# An item with nothing to judge fails
proc judge {name judged offenders passed} {
  if {!$judged} {
    result $name 0 "nothing to judge"
  } elseif {[llength $offenders]} {
    set count [llength $offenders]
    result $name 0 "$count [expr {$count == 1 ? {fault} : {faults, first}}]: [join [lrange $offenders 0 4] {; }]"
  } else {
    result $name 1 $passed
  }
}

# Counts
set wrong {}
dict for {kind count} $spare_counts {
  if {[dict get $found $kind] != $count} {
    lappend wrong "$kind [dict get $found $kind] of $count"
  }
}
set detail [format "%d groups of %d, %d spare cells and %d ties" [dict size $groups] $spare_groups \
  [llength $spare_cells] [llength $ties]]
if {[llength $wrong]} {
  append detail ", wrong counts: " [join $wrong ", "]
}
if {[llength $unknown]} {
  append detail ", [llength $unknown] unknown: [lrange $unknown 0 4]"
}
result spare_count [expr {[dict size $groups] == $spare_groups && ![llength $wrong] && ![llength $unknown]}] $detail

# Masters and dont_touch
# Repair may size or swap the flavour of the spare flops, which are not dont_touch, so only their family is held.
set offenders {}
foreach inst $all_spares {
  regexp {^spare_g[0-9]{3}_([a-z]+[0-9]*)} [$inst getName] -> kind
  set master [[$inst getMaster] getName]
  if {$kind eq $flop_kind} {
    if {![string match ${flop_family}x* $master]} {
      lappend offenders "[$inst getName] is $master"
    }
  } elseif {$master ne [dict get $masters $kind]} {
    lappend offenders "[$inst getName] is $master"
  }
}
judge spare_masters [llength $all_spares] $offenders "every spare gate and tie keeps its master, every flop its family"

set offenders {}
foreach inst [concat $gates $ties] {
  if {![$inst isDoNotTouch]} {
    lappend offenders "[$inst getName] not dont_touch"
  }
}
foreach tie $ties {
  set net [$block findNet [$tie getName]_net]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend offenders "[$net getName] not dont_touch"
  }
}
judge spare_dont_touch [llength $all_spares] $offenders \
  "[llength $gates] gates, [llength $ties] ties and their nets are dont_touch"

# Pin lists
proc signal_iterms {inst io_type} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $io_type} continue
    lappend iterms $iterm
  }
  return $iterms
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc group_of {inst} {
  regexp {^spare_g([0-9]{3})_} [$inst getName] -> group
  return $group
}

# Ties
# Each group's tie net must be driven by its own tie alone and feed only its own gates and flop D.
set offenders {}
set tie_nets [dict create]
set tied_pins 0
dict for {group members} $groups {
  set tie [$block findInst spare_g${group}_tie]
  set net [$block findNet spare_g${group}_tie_net]
  if {$tie eq "NULL" || $net eq "NULL"} {
    lappend offenders "group $group has no tie or no tie net"
    continue
  }
  dict set tie_nets $group $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        lappend offenders "[pin_name $iterm] on [$net getName]"
      }
    } elseif {[lsearch -exact $members $inst] < 0 || [[$iterm getMTerm] getIoType] ne "INPUT"
        || ([lsearch -exact $flops $inst] >= 0 && [[$iterm getMTerm] getName] ne "D")} {
      lappend offenders "[$net getName] feeds [pin_name $iterm]"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend offenders "[$net getName] reaches a port"
  }
  set output [$tie getFirstOutput]
  if {$output eq "NULL" || [$output getNet] ne $net} {
    lappend offenders "spare_g${group}_tie does not drive [$net getName]"
  }
  foreach inst $members {
    if {[lsearch -exact $gates $inst] < 0} continue
    foreach iterm [signal_iterms $inst INPUT] {
      incr tied_pins
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        lappend offenders "[pin_name $iterm] open"
      } elseif {$pin_net ne $net} {
        lappend offenders "[pin_name $iterm] on [$pin_net getName]"
      }
    }
  }
}
judge spare_tie $tied_pins $offenders \
  "$tied_pins gate inputs on their own group's tie net, each net driven by its tie alone"

# Gate outputs
# An output pin with a net counts as connected, even where the net has no other pin.
set offenders {}
set open_pins 0
foreach inst $gates {
  foreach iterm [signal_iterms $inst OUTPUT] {
    incr open_pins
    if {[$iterm getNet] ne "NULL"} {
      lappend offenders "[pin_name $iterm] on [[$iterm getNet] getName]"
    }
  }
}
judge spare_outputs $open_pins $offenders "$open_pins gate outputs open"

# Nets traced to a port through buffers
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[lindex [signal_iterms [$driver getInst] INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock tree state
# Ahead of the tree (the placed and scan databases) the flops sit on the clk port's own net, which is accepted only
# while that net drives no buffer.
set clock_port_net [[$block findBTerm clk] getNet]
set clock_tree 0
foreach iterm [$clock_port_net getITerms] {
  if {[is_buffer [$iterm getInst]]} {
    set clock_tree 1
  }
}

# Scan state
# Ahead of stitching the scan inputs wait on the scan-in ties and QN is open, as the placement leaves them.
set stitched 1
foreach net [$block getNets] {
  if {[string match ${floorplan_scan_tie_net}* [$net getName]]} {
    set stitched 0
    break
  }
}

# Spare flops
proc scan_reach {net} {
  set bad {}
  set reached 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        incr reached
      } else {
        lappend bad "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        } else {
          lappend bad "[pin_name $iterm] buffer open"
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        incr reached
      } else {
        lappend bad [pin_name $iterm]
      }
    }
  }
  if {!$reached} {
    lappend bad "no scan input or scan_out"
  }
  return $bad
}

set data_faults {}
set clock_faults {}
set scan_faults {}
foreach inst $flops {
  set name [$inst getName]
  set group [group_of $inst]
  set data [[$inst findITerm D] getNet]
  if {![dict exists $tie_nets $group] || $data ne [dict get $tie_nets $group]} {
    lappend data_faults "$name/D on [expr {$data eq {NULL} ? {no net} : [$data getName]}]"
  }

  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    lappend clock_faults "$name/CLK open"
  } elseif {$clock_tree} {
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      lappend clock_faults "$name/CLK on [$clock getName], not driven by a clock buffer"
    } elseif {[buffer_root $clock] ne "clk"} {
      lappend clock_faults "$name/CLK on [$clock getName], not traced through buffers to clk"
    }
  } elseif {$clock ne $clock_port_net} {
    lappend clock_faults "$name/CLK on [$clock getName], not the clk port's net"
  }

  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [buffer_root $enable] ne $floorplan_scan_enable} {
    lappend scan_faults "$name/SE not on $floorplan_scan_enable"
  }
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$scan_in eq "NULL"} {
    lappend scan_faults "$name/SI open"
  } elseif {!$stitched} {
    if {![string match ${floorplan_scan_tie_net}* [$scan_in getName]]} {
      lappend scan_faults "$name/SI on [$scan_in getName] ahead of stitching"
    }
  } elseif {[$scan_in getFirstOutput] eq "NULL" && ![llength [$scan_in getBTerms]]} {
    lappend scan_faults "$name/SI on [$scan_in getName], which has no driver"
  } elseif {[string match TIE* [[[[$scan_in getFirstOutput] getInst] getMaster] getName]]} {
    lappend scan_faults "$name/SI on a tie"
  }
  if {!$stitched} {
    if {$output ne "NULL"} {
      lappend scan_faults "$name/QN on [$output getName] ahead of stitching"
    }
  } elseif {$output eq "NULL"} {
    lappend scan_faults "$name/QN open"
  } else {
    foreach bad [scan_reach $output] {
      lappend scan_faults "$name/QN reaches $bad"
    }
  }
}
set state [expr {$stitched ? "stitched chains" : "chains not yet stitched"}]
judge spare_flop_data [llength $flops] $data_faults "[llength $flops] flops with D on their group's tie net"
judge spare_flop_clock [llength $flops] $clock_faults [expr {$clock_tree ? \
  "[llength $flops] flops on clock leaves driven by buffers from clk" : \
  "[llength $flops] flops on the clk port's net, no clock tree yet"}]
judge spare_flop_scan [llength $flops] $scan_faults [expr {$stitched ? \
  "[llength $flops] flops on $floorplan_scan_enable, QN reaching only scan inputs, buffers or scan_out" : \
  "$state, [llength $flops] flops on $floorplan_scan_enable, SI on the scan-in ties, QN open"}]

# Macros and their halos
set halo [expr {round($floorplan_macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set offenders {}
foreach inst $all_spares {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend offenders "[$inst getName] in the halo of $macro"
    }
  }
}
judge spare_halo [expr {[llength $keepouts] && [llength $all_spares]}] $offenders \
  "no spare cell or tie within $floorplan_macro_halo um of the [llength $keepouts] macros"

set core [$block getCoreArea]
set offenders {}
foreach inst $all_spares {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ne "LOCKED"} {
    lappend offenders "[$inst getName] $status"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend offenders "[$inst getName] outside the core"
  }
}
judge spare_locked [llength $all_spares] $offenders "[llength $all_spares] spare cells and ties LOCKED in the core"

# Reach
# Every 1 um point of the rows outside the macros and their halos, with the far row edges added, against the box of
# the nearest spare gate or flop. Points on a halo's edge count as standard-cell area.
set step $dbu
set row_x1 [[$block getDieArea] xMax]
set row_y1 [[$block getDieArea] yMax]
set row_x2 0
set row_y2 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_x1 [expr {min($row_x1, [$box xMin])}]
  set row_y1 [expr {min($row_y1, [$box yMin])}]
  set row_x2 [expr {max($row_x2, [$box xMax])}]
  set row_y2 [expr {max($row_y2, [$box yMax])}]
}
proc samples {low high step} {
  set values {}
  for {set value $low} {$value < $high} {incr value $step} {
    lappend values $value
  }
  lappend values $high
  return $values
}
set xs [samples $row_x1 $row_x2 $step]
set ys [samples $row_y1 $row_y2 $step]

set cell_boxes [lmap inst $spare_cells {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set dx_by_x [dict create]
foreach x $xs {
  dict set dx_by_x $x [lmap box $cell_boxes {
    lassign $box x1 y1 x2 y2
    expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}
  }]
}

proc nearest {dxs dys} {
  set best -1
  foreach dx $dxs dy $dys {
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set worst -1
set worst_x 0
set worst_y 0
set points 0
foreach y $ys {
  set spans {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$y >= $y1 && $y <= $y2} {
      lappend spans [list $x1 $x2]
    }
  }
  if {![llength $spans]} continue
  set dys [lmap box $cell_boxes {
    lassign $box x1 y1 x2 y2
    expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}
  }]
  foreach x $xs {
    set in_row 0
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set in_row 1
        break
      }
    }
    if {!$in_row} continue
    set kept 0
    foreach keepout $keepouts {
      lassign $keepout macro x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set kept 1
        break
      }
    }
    if {$kept} continue
    incr points
    set distance [nearest [dict get $dx_by_x $x] $dys]
    if {$distance > $worst} {
      set worst $distance
      set worst_x $x
      set worst_y $y
    }
  }
}
set worst_um [expr {$worst / double($dbu)}]
set judged [expr {$points && [llength $spare_cells]}]
if {$judged} {
  result spare_distance [expr {$worst_um <= $spare_max_distance_um}] [format \
    "farthest point of %d at (%s, %s) um is %.3f um from a spare cell, at most %.1f um" $points [um $worst_x] \
    [um $worst_y] $worst_um $spare_max_distance_um]
} else {
  result spare_distance 0 "not judged, $points points of the standard-cell area and [llength $spare_cells] spare cells"
}

# Report
# Each group is listed with its box and the offset of the box centre from its point on the placement grid.
set report [layout_report spare_cells.rpt]
puts $report "Spare cells in [file tail $database], $state, [expr {$clock_tree ? {clock tree built} : {no clock tree}}]"
puts $report ""
puts $report [format "%-8s %-24s %8s %8s" kind master expected found]
dict for {kind count} $spare_counts {
  set master [expr {[dict exists $masters $kind] ? [dict get $masters $kind] : "-"}]
  puts $report [format "%-8s %-24s %8d %8d" $kind $master $count [dict get $found $kind]]
}
puts $report [format "%-8s %-24s %8d %8d" groups - $spare_groups [dict size $groups]]
foreach name $unknown {
  puts $report [format "%-8s %s" unknown $name]
}
puts $report ""
puts $report [format "%-6s %6s %5s %9s %9s %9s %9s %9s %9s %10s" group cells flop x1_um y1_um x2_um y2_um \
  grid_x_um grid_y_um offset_um]
set core_dx [expr {[$core xMax] - [$core xMin]}]
set core_dy [expr {[$core yMax] - [$core yMin]}]
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set boxes [lmap inst $members {$inst getBBox}]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set number [scan $group %d]
  set column [expr {$number % $place_spare_columns}]
  set row [expr {$number / $place_spare_columns}]
  set grid_x [expr {[$core xMin] + ($column + 0.5) * $core_dx / double($place_spare_columns)}]
  set grid_y [expr {[$core yMin] + ($row + 0.5) * $core_dy / double($place_spare_rows)}]
  set offset [expr {abs(($x1 + $x2) / 2.0 - $grid_x) + abs(($y1 + $y2) / 2.0 - $grid_y)}]
  set has_flop [llength [lmap inst $members {expr {[lsearch -exact $flops $inst] >= 0 ? 1 : [continue]}}]]
  puts $report [format "%-6s %6d %5s %9s %9s %9s %9s %9s %9s %10s" g$group [llength $members] \
    [expr {$has_flop ? "yes" : "-"}] [um $x1] [um $y1] [um $x2] [um $y2] [um $grid_x] [um $grid_y] [um $offset]]
}
puts $report ""
puts $report [format "Farthest point of the standard-cell area: (%s, %s) um, %.3f um from a spare cell, limit %.1f um" \
  [um $worst_x] [um $worst_y] $worst_um $spare_max_distance_um]
puts $report "Points sampled: $points"
close $report

if {$judged} {
  puts [format "FIGURE spare_distance_um %.3f spare_distance_x_um %s spare_distance_y_um %s spare_cells %d" $worst_um \
    [um $worst_x] [um $worst_y] [llength $spare_cells]]
}
finish
