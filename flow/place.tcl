# Placement of tse
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/3_pdn.odb
kit_read_liberty
read_sdc $flow_sdc
kit_set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock M4-$floorplan_max_layer
set_global_routing_layer_adjustment $floorplan_min_layer-$floorplan_max_layer 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
global_placement -timing_driven -density $place_density

# Spare cells
# Groups of spare cells for changes after tapeout, on a grid over the core, each moved out of the macros, their halos
# and the hard blockages to the nearest free point. Every input of a spare gate is tied low through the group's tie
# cell and its output is left open. A spare flop takes D from the tie, its clock from the clock port's net, so that
# the tree builder gives it a leaf, and joins the scan chains like any other flop (its scan-in waits on the scan
# tie, its scan enable on the port's net). The specification's section "Spare cells" derives kinds, count and
# spacing.
proc spare_obstacles {margin_x margin_y} {
  global block dbu floorplan_macro_halo
  set boxes {}
  set halo [expr {round($floorplan_macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo - $margin_x}] [expr {[$box yMin] - $halo - $margin_y}] \
      [expr {[$box xMax] + $halo + $margin_x}] [expr {[$box yMax] + $halo + $margin_y}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
  return $boxes
}
# The free point nearest to x y: rings of growing size around it, 1 um apart, and on the first ring that has one,
# the free point of the least Manhattan distance
proc spare_free_point {x y boxes core} {
  global dbu
  lassign $core cx1 cy1 cx2 cy2
  set step $dbu
  for {set ring 0} {$ring <= 100} {incr ring} {
    set best ""
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i [expr {-$ring}] $i $ring [expr {-$ring}] $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px < $cx1 || $px > $cx2 || $py < $cy1 || $py > $cy2} continue
        set free 1
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
            set free 0
            break
          }
        }
        set distance [expr {abs($dx) + abs($dy)}]
        if {$free && ($best eq "" || $distance < $best_distance)} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "place: no free point for a spare group within 100 um of [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}
set spare_db [ord::get_db]
set spare_core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach master [concat $place_spare_cells $place_spare_flop $place_spare_tie] {
  incr group_width [[$spare_db findMaster $master] getWidth]
}
set spare_boxes [spare_obstacles [expr {$group_width / 2}] $row_height]
set core_box [list [expr {[$spare_core xMin] + $group_width / 2}] [expr {[$spare_core yMin] + $row_height}] \
  [expr {[$spare_core xMax] - $group_width / 2}] [expr {[$spare_core yMax] - $row_height}]]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm $floorplan_scan_enable] getNet]
set scan_tie_net_spare [$block findNet $floorplan_scan_tie_net]
set spare_insts {}
set spare_ties {}
set spare_tie_nets {}
set group 0
for {set row 0} {$row < $place_spare_rows} {incr row} {
  for {set column 0} {$column < $place_spare_columns} {incr column} {
    set x [expr {round([$spare_core xMin] + ($column + 0.5) * [$spare_core dx] / double($place_spare_columns))}]
    set y [expr {round([$spare_core yMin] + ($row + 0.5) * [$spare_core dy] / double($place_spare_rows))}]
    lassign [spare_free_point $x $y $spare_boxes $core_box] x y
    set name [format "spare_g%03d" $group]
    set tie [odb::dbInst_create $block [$spare_db findMaster $place_spare_tie] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie getFirstOutput] connect $tie_net
    lappend spare_ties $tie
    lappend spare_tie_nets $tie_net
    set cells $place_spare_cells
    if {$group % $place_spare_flop_every == 0} {
      lappend cells $place_spare_flop
    }
    set members [list $tie]
    set counts [dict create]
    foreach master_name $cells {
      set master [$spare_db findMaster $master_name]
      regexp {^([A-Z]+[0-9]*)} $master_name -> kind
      set kind [string tolower $kind]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE  { $iterm connect $scan_enable_net }
          SI  { $iterm connect $scan_tie_net_spare }
          default { $iterm connect $tie_net }
        }
      }
      lappend members $inst
      lappend spare_insts $inst
    }
    # The group's cells stand side by side in one row from its point; legalization settles them
    set x [expr {($x - $group_width / 2) / $site_width * $site_width}]
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr group
  }
}
global_connect
# The tie cells and nets and the spare gates are held from every repair. Spare flops are not: a dont_touch flop
# stops the tree builder, which gives them their leaves.
foreach inst [concat $spare_ties $spare_insts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
  }
}
foreach net $spare_tie_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "place: $group spare groups, [llength $spare_insts] spare cells and [llength $spare_ties] ties"

# Scan-in ties
# Until the chains are stitched, the scan flops of each small bin share one tie-low, so that no tie net spans the
# block. A tie's output is a constant, which the electrical repair leaves alone.
set scan_tie_net [$block findNet $floorplan_scan_tie_net]
set scan_tie [[$scan_tie_net getFirstOutput] getInst]
set tie_master [$scan_tie getMaster]
set bin [expr {round($place_scan_tie_bin * $dbu)}]
set groups [dict create]
foreach iterm [$scan_tie_net getITerms] {
  if {[$iterm getInst] eq $scan_tie} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups [expr {$x / $bin}]_[expr {$y / $bin}] $iterm
}
odb::dbInst_destroy $scan_tie
odb::dbNet_destroy $scan_tie_net
dict for {key iterms} $groups {
  set tie [odb::dbInst_create $block $tie_master ${floorplan_scan_tie_net}_$key]
  set net [odb::dbNet_create $block ${floorplan_scan_tie_net}_$key]
  [$tie findITerm L] connect $net
  lassign {0 0} sum_x sum_y
  foreach iterm $iterms {
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $tie setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $tie setPlacementStatus PLACED
}
global_connect
puts "place: [dict size $groups] scan-in ties of $place_scan_tie_bin um bins"

# Ties, port buffers and electrical repair
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1.0 $tie
}
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports passes over inputs under case analysis, and scan enable reaches every scan flop
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] -buffer_name ${port}_port
}
# repair_design leaves a net under case analysis alone, so the test controls are released for it and the SDC is
# read again afterwards
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $flow_sdc
detailed_placement
# Legalized once, the spare cells and their ties stay where they are through every later placement step
foreach inst [concat $spare_ties $spare_insts] {
  $inst setPlacementStatus LOCKED
}

# Timing repair at both corners
# The loop's flops get the loop margin on top of the setup uncertainty while timing is repaired
source flow/loop.tcl
set loop_clock_pins {}
dict for {label names} [loop_flops] {
  lappend loop_clock_pins {*}[loop_pins $names CLK]
}
set_clock_uncertainty -setup $loop_repair_uncertainty $loop_clock_pins
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $place_hold_margin
unset_clock_uncertainty -setup $loop_clock_pins
detailed_placement

# Mirroring
# optimize_mirroring takes the nets in the order of a hash table keyed by address, so two builds of one netlist
# mirrored different cells (27,104 and 27,103). The same rule runs here in a fixed order: nets by HPWL, longest
# first and by name at a tie, and on each the movable cells with a pin on the edge of its box, each mirrored about
# its vertical axis where the HPWL of its nets does not grow. Nets of over 100 pins are left out, as there.
proc mirror_hpwl {inst} {
  global mirror_nets
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $mirror_nets [$net getName]]} continue
    set box [$net getTermBBox]
    incr total [expr {[$box dx] + [$box dy]}]
  }
  return $total
}
set mirror_nets [dict create]
set ranked {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} continue
  dict set mirror_nets [$net getName] 1
  set box [$net getTermBBox]
  lappend ranked [list [expr {[$box dx] + [$box dy]}] [$net getName] $net]
}
set ranked [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]]
set candidates {}
set seen [dict create]
foreach entry $ranked {
  lassign $entry length name net
  set box [$net getTermBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax]} {
      dict set seen [$inst getName] 1
      lappend candidates $inst
    }
  }
}
set mirror_orient {R0 MY MY R0 MX R180 R180 MX}
set mirror_before [tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 0}]]
set mirrored 0
foreach inst $candidates {
  set before [mirror_hpwl $inst]
  set orient [$inst getOrient]
  $inst setLocationOrient [dict get $mirror_orient $orient]
  if {[mirror_hpwl $inst] > $before} {
    $inst setLocationOrient $orient
  } else {
    incr mirrored
  }
}
set mirror_after 0
foreach entry $ranked {
  set box [[lindex $entry 2] getTermBBox]
  incr mirror_after [expr {[$box dx] + [$box dy]}]
}
puts [format "place: mirrored %d of %d candidate cells, HPWL %.1f -> %.1f um" $mirrored [llength $candidates] \
  [expr {$mirror_before / double($dbu)}] [expr {$mirror_after / double($dbu)}]]
check_placement -verbose

write_db $build/4_place.odb
write_def $build/4_place.def

# Reports
estimate_parasitics -placement
set report [open $build/reports/place.rpt w]

set cells 0
set physical 0
set cell_area 0.0
set slvt 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr physical
    continue
  }
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  }
}
puts $report [format "placed_cells %d" $cells]
puts $report [format "tap_cells %d" $physical]
puts $report [format "scan_flops %d" $scan_flops]
puts $report [format "scan_in_ties %d" [dict size $groups]]
puts $report [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $report [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $report [format "hold_wns_ff_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $report [format "hold_tns_ff_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]
puts $report [format "hold_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/reports/place_setup_ss.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_cell_usage -verbose -file $build/reports/place_cells.rpt

# Density map
# Cell area over free area in square bins, north row first, and the same by unit column.
set bin 10.0
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil([$core dx] / double($dbu) / $bin))}]
set rows [expr {int(ceil([$core dy] / double($dbu) / $bin))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set used($row,$column) 0.0
    set free($row,$column) [expr {$bin * $bin}]
  }
}
proc overlap {a1 a2 b1 b2} {
  return [expr {max(0.0, min($a2, $b2) - max($a1, $b1))}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $core_llx}]
  set y1 [expr {[$box yMin] / double($dbu) - $core_lly}]
  set x2 [expr {[$box xMax] / double($dbu) - $core_llx}]
  set y2 [expr {[$box yMax] / double($dbu) - $core_lly}]
  set macro [[$inst getMaster] isBlock]
  for {set row [expr {max(0, int($y1 / $bin))}]} {$row <= min($rows - 1, int($y2 / $bin))} {incr row} {
    for {set column [expr {max(0, int($x1 / $bin))}]} {$column <= min($columns - 1, int($x2 / $bin))} {incr column} {
      set area [expr {[overlap $x1 $x2 [expr {$column * $bin}] [expr {($column + 1) * $bin}]] * \
        [overlap $y1 $y2 [expr {$row * $bin}] [expr {($row + 1) * $bin}]]}]
      if {$macro} {
        set free($row,$column) [expr {$free($row,$column) - $area}]
      } else {
        set used($row,$column) [expr {$used($row,$column) + $area}]
      }
    }
  }
}
set map [open $build/reports/place_density.rpt w]
puts $map "Placement density in percent, $bin um bins, north row first (-- for a bin under macros)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    if {$free($row,$column) < 0.1 * $bin * $bin} {
      append line "  --"
    } else {
      append line [format " %3.0f" [expr {100 * $used($row,$column) / $free($row,$column)}]]
    }
  }
  puts $map $line
}

puts $map ""
puts $map [format "%-12s %10s %10s %8s" column cells_um2 free_um2 density]
set channel [open $build/reports/floorplan_columns.rpt]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line name area west east
  set used_area 0.0
  set macro_overlap 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set width [overlap $x1 $x2 $west $east]
    if {$width <= 0} continue
    set area [expr {$width * [$box getDY] / double($dbu)}]
    if {[[$inst getMaster] isBlock]} {
      set macro_overlap [expr {$macro_overlap + $area}]
    } else {
      set used_area [expr {$used_area + $area}]
    }
  }
  set free_area [expr {($east - $west) * [$core dy] / double($dbu) - $macro_overlap}]
  puts $map [format "%-12s %10.1f %10.1f %7.1f%%" $name $used_area $free_area [expr {100 * $used_area / $free_area}]]
}
close $channel
close $map

# Congestion
tee -file $build/reports/place_route.rpt -quiet {
  global_route -verbose -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
}
