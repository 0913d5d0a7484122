# Holds the placed design and the flow settings to the floorplan targets
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
set build $::env(FLOW_BUILD)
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

set database $build/4_place.odb
if {[info exists ::env(FLOW_ODB)] && $::env(FLOW_ODB) ne ""} {
  set database $::env(FLOW_ODB)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization at floorplan
# Cells of the synthesized netlist, at the masters that synthesis chose, and the macros, over the core. The floorplan
# swaps flops for their scan twins before it sizes the core, so they count as scan flops here too.
set channel [open $build/1_synth.v]
set netlist [read $channel]
close $channel
proc module_area {name} {
  global modules module_total
  if {[info exists module_total($name)]} {
    return $module_total($name)
  }
  global floorplan_scan_map floorplan_scan_keep
  lassign $floorplan_scan_map flop_pattern scan_master
  lassign {0.0 0.0} cells macros
  foreach {master instance} [dict get $modules $name] {
    if {[dict exists $modules $master]} {
      lassign [module_area $master] inner_cells inner_macros
      set cells [expr {$cells + $inner_cells}]
      set macros [expr {$macros + $inner_macros}]
      continue
    }
    set kept 0
    foreach pattern $floorplan_scan_keep {
      if {[string match $pattern $instance]} {
        set kept 1
      }
    }
    if {!$kept && [regexp "^$flop_pattern\$" $master]} {
      set master [regsub "^$flop_pattern\$" $master $scan_master]
    }
    set lef [[ord::get_db] findMaster $master]
    if {$lef eq "NULL"} {
      error "check_floorplan: $master in the netlist has no LEF"
    }
    set area [expr {[um [$lef getWidth]] * [um [$lef getHeight]]}]
    if {[$lef isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set module_total($name) [list $cells $macros]
  return $module_total($name)
}
set modules [dict create]
set module ""
foreach line [split $netlist \n] {
  if {[regexp {^module ([^\s(]+)} $line -> name]} {
    set module $name
    dict set modules $module {}
  } elseif {$line eq "endmodule"} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master instance]} {
    dict lappend modules $module $master $instance
  }
}
lassign [module_area $flow_design] cell_area macro_area
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $floorplan_max_utilization}] \
  [format "%.1f%% of the fixed core at floorplan (%.1f um2 of cells and %.1f um2 of macros in %.1f um2), at most %.1f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $floorplan_max_utilization}]]

# Fixed outline
set outline [list [um [$die xMax]] [um [$die yMax]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set wanted [list {*}$floorplan_die {*}$floorplan_core]
set off 0
foreach have $outline want $wanted {
  if {abs($have - $want) > 0.0005} {
    set off 1
  }
}
result outline [expr {!$off && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "die %.3f x %.3f um (%.1f um2), core %.3f %.3f %.3f %.3f, fixed at %s" {*}[lrange $outline 0 1] \
    [expr {[lindex $outline 0] * [lindex $outline 1]}] {*}[lrange $outline 2 end] $wanted]

# Aspect ratio, long side east-west
set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - $floorplan_aspect) <= 0.05}] [format "%.3f, target %.2f" $aspect $floorplan_aspect]

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wrong {}
set top_level [[$tech findLayer $floorplan_max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  switch -glob $name {
    host_*   { set want west }
    cpl*     { set want east }
    asg*     { set want east }
    clk      { set want north }
    rst_n    { set want north }
    tsf_*    { set want north }
    scan_*   { set want south }
    test_*   { set want south }
    default  { set want unknown }
  }
  if {$side ne $want} {
    lappend wrong "$name on $side"
  }
  if {[[$tech findLayer [pin_layer $bterm]] getRoutingLevel] > $top_level} {
    lappend high "$name on [pin_layer $bterm]"
  }
}
result pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "every port on its edge"}]

# Clock and reset in the middle of the north edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set off {}
foreach name {clk rst_n} {
  lassign [pin_center [$block findBTerm $name]] x y
  if {abs($x - $middle) > 0.1 * [$die dx]} {
    lappend off $name
  }
}
result clock_pins [expr {![llength $off]}] [expr {[llength $off] ? "off the middle: $off" : "clk and rst_n within 10% of the middle"}]

# East edge: link 0 northmost, completion beside assignment of each link, M4 and M6 at four tracks or more
set bands {}
set layers_used {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(cpl|asg)([0-9])_} [$bterm getName] -> kind link]} continue
  lassign [pin_center $bterm] x y
  lappend bands [list $y $link]
  dict lappend layers_used [pin_layer $bterm] $y
}
set order {}
foreach entry [lsort -real -decreasing -index 0 $bands] {
  set link [lindex $entry 1]
  if {[lindex $order end] ne $link} {
    lappend order $link
  }
}
result east_order [expr {$order eq [lsort -integer $order] && [llength $order] == [llength [lsort -unique $order]]}] \
  "links north to south: $order"

set spacing_ok [expr {[lsort [dict keys $layers_used]] eq [lsort $floorplan_east_layers]}]
set detail "layers [lsort [dict keys $layers_used]]"
dict for {layer positions} $layers_used {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set sorted [lsort -integer $positions]
  set closest 1e12
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set closest [expr {min($closest, [lindex $sorted $index] - [lindex $sorted [expr {$index - 1}]])}]
  }
  set tracks [expr {$closest / double($pitch)}]
  append detail [format ", %s closest %.1f tracks" $layer $tracks]
  if {$tracks < $floorplan_east_min_tracks - 1e-6} {
    set spacing_ok 0
  }
}
result east_layers $spacing_ok $detail

# Macros: orientation and keep-outs
set boxes {}
set bad_orientation {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result macro_orientation [expr {![llength $bad_orientation]}] \
  [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "[llength $boxes] macros in R0 or MY"}]

proc blocked {x1 y1 x2 y2} {
  global block
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set spacing [expr {round($floorplan_macro_spacing * $dbu)}]
set narrow {}
foreach box $boxes {
  lassign $box name llx lly urx ury
  set west [$core xMin]
  set east [$core xMax]
  foreach other $boxes {
    lassign $other other_name ollx olly ourx oury
    if {$other_name eq $name || $oury <= $lly || $olly >= $ury} continue
    if {$ourx <= $llx} { set west [expr {max($west, $ourx)}] }
    if {$ollx >= $urx} { set east [expr {min($east, $ollx)}] }
  }
  if {$llx > $west && $llx - $west < $spacing && ![blocked $west $lly $llx $ury]} {
    lappend narrow [format "%s %.2f um west" $name [um [expr {$llx - $west}]]]
  }
  if {$east > $urx && $east - $urx < $spacing && ![blocked $urx $lly $east $ury]} {
    lappend narrow [format "%s %.2f um east" $name [um [expr {$east - $urx}]]]
  }
}

# Halos
# No row may reach into a macro's halo. Cells are judged too once they stand on the rows, since global placement
# alone leaves them anywhere and legalization moves them out.
set halo [expr {round($floorplan_macro_halo * $dbu)}]
proc in_halo {box} {
  global boxes halo
  foreach macro $boxes {
    lassign $macro name llx lly urx ury
    if {[$box xMax] > $llx - $halo && [$box xMin] < $urx + $halo && [$box yMax] > $lly - $halo && [$box yMin] < $ury + $halo} {
      return 1
    }
  }
  return 0
}
set halo_rows 0
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
  if {[in_halo [$row getBBox]]} {
    incr halo_rows
  }
}
set intruders 0
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $row_origins [[$inst getBBox] yMin]]} {
    incr off_rows
  } elseif {[in_halo [$inst getBBox]]} {
    incr intruders
  }
}
if {$off_rows} {
  set cells "cells not judged, $off_rows off the rows before legalization"
} else {
  set cells "$intruders cells inside a halo"
}
set detail [expr {[llength $narrow] ? "narrow rows: [join $narrow {, }]" : \
  "every macro flush or $floorplan_macro_spacing um clear in its rows"}]
append detail "; $halo_rows rows within $floorplan_macro_halo um of a macro; $cells"
# Before legalization only the rows are judged, and the detail says so
result macro_keepout [expr {![llength $narrow] && !$halo_rows && ($off_rows || !$intruders)}] $detail

# Routing layers
# The wire decoder gives the layer of every segment, via and patch
set wired {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set wire_layer [$decoder getLayer]
    if {$wire_layer ne "NULL" && [$wire_layer getRoutingLevel] > $top_level} {
      lappend wired [$net getName]
      break
    }
  }
}
set m7_level [[$tech findLayer M7] getRoutingLevel]
result routing_layers [expr {$top_level <= $m7_level && ![llength $high] && ![llength $wired]}] \
  "signals up to $floorplan_max_layer, [llength $high] ports and [llength $wired] nets above it"

# Reserved M7 tracks
set layer [$tech findLayer $floorplan_reserved_layer]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set missing 0
set extra 0
set index 0
foreach x $tracks {
  set reserved [expr {$index % $floorplan_reserved_every == 0}]
  if {$reserved && ![dict exists $covered $x]} { incr missing }
  if {!$reserved && [dict exists $covered $x]} { incr extra }
  incr index
}
set wanted [expr {([llength $tracks] + $floorplan_reserved_every - 1) / $floorplan_reserved_every}]
result m7_reserved [expr {$missing == 0 && $extra == 0}] \
  "$wanted of [llength $tracks] tracks reserved over the die height, $missing missing, $extra on free tracks"

# Supply via stacks on M7 sit on free tracks
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set stacks 0
set misplaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        incr stacks
        set left [expr {[$box xMin] + $x}]
        set right [expr {[$box xMax] + $x}]
        set track [expr {round(($left + $right) / 2.0 - $origin) / $pitch}]
        set center [expr {$origin + $track * $pitch}]
        if {$track % $floorplan_reserved_every == 0 || $left < $center - [$layer getWidth] / 2 || \
            $right > $center + [$layer getWidth] / 2} {
          incr misplaced
        }
      }
    }
  }
}
result supply_stacks [expr {$stacks > 0 && $misplaced == 0}] "$stacks M7 landings, $misplaced on or beside a reserved track"

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
exit 0
