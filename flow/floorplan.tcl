# Floorplan of tse
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

kit_read_views
read_verilog $build/1_synth.v
link_design $flow_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $flow_site]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Scan flops
# A swapped flop keeps its name and nets. SDFH has only QN, exactly as the DFFHQN that synthesis maps to, so the
# logic needs no inverter. The outline below is sized with the scan flops.
lassign $floorplan_scan_map flop_pattern scan_master_name
set scan_enable_net [[$block findBTerm $floorplan_scan_enable] getNet]
set scan_tie [odb::dbInst_create $block [[ord::get_db] findMaster $floorplan_scan_tie] $floorplan_scan_tie_net]
set scan_tie_net [odb::dbNet_create $block $floorplan_scan_tie_net]
[$scan_tie findITerm L] connect $scan_tie_net
set scan_flops 0
set plain_flops 0
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set kept 0
  foreach pattern $floorplan_scan_keep {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    incr plain_flops
    continue
  }
  if {![regexp "^$flop_pattern\$" [$master getName]]} {
    lappend no_twin "$name ([$master getName])"
    continue
  }
  set scan_master [[ord::get_db] findMaster [regsub "^$flop_pattern\$" [$master getName] $scan_master_name]]
  if {$scan_master eq "NULL"} {
    error "floorplan: no scan twin of [$master getName]"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable_net
  [$scan findITerm SI] connect $scan_tie_net
  incr scan_flops
}
if {[llength $no_twin]} {
  error "floorplan: [llength $no_twin] flops have no scan twin: [lrange $no_twin 0 9]"
}
puts "floorplan: $scan_flops flops swapped for scan flops, $plain_flops synchronizer flops kept"

# Outline
set core_llx [lindex $floorplan_core 0]
set core_lly [lindex $floorplan_core 1]
set core_urx [lindex $floorplan_core 2]
set core_ury [lindex $floorplan_core 3]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
lassign $floorplan_die die_urx die_ury
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
initialize_floorplan -site $flow_site -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $flow_platform/openRoad/make_tracks.tcl

# Unit columns
# Each column is as wide as its share of the synthesized cell area at the block's average density, plus its macros.
set unit_area [dict create]
set channel [open $build/reports/synth_units.rpt]
gets $channel
while {[gets $channel line] >= 0} {
  if {[llength $line] == 4} {
    dict set unit_area [lindex $line 0] [lindex $line 3]
  }
}
close $channel

set macros_by_master [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros_by_master [[$inst getMaster] getName] $inst
  }
}
foreach master [dict keys $macros_by_master] {
  dict set macros_by_master $master [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $macros_by_master $master]]
}

set density [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set assigned {}
set need [dict create]
set least [dict create]
foreach column $floorplan_columns {
  lassign $column name units masters
  set area 0.0
  foreach pattern $units {
    set matched 0
    dict for {unit unit_cell_area} $unit_area {
      if {![string match $pattern $unit] || $unit in $assigned} continue
      set area [expr {$area + $unit_cell_area}]
      lappend assigned $unit
      incr matched
    }
    if {!$matched} {
      error "floorplan: $pattern of column $name matches no unit of the synthesis report"
    }
  }
  set column_macro_area 0.0
  set width_floor 0.0
  foreach master $masters {
    set lef [[ord::get_db] findMaster $master]
    set width [expr {[$lef getWidth] / double($dbu)}]
    set height [expr {[$lef getHeight] / double($dbu)}]
    set count [llength [dict get $macros_by_master $master]]
    set column_macro_area [expr {$column_macro_area + $count * $width * $height}]
    set width_floor [expr {$width_floor + min($count, 2) * $width}]
  }
  dict set need $name [expr {($area / $density + $column_macro_area) / $core_height}]
  dict set least $name [expr {$width_floor > 0 ? $width_floor + 2 * $floorplan_macro_halo : 0}]
  dict set column_area $name $area
}
dict for {unit area} $unit_area {
  if {$unit ni $assigned} {
    error "floorplan: unit $unit is in no column"
  }
}

# Columns narrower than their macros are widened, and the others share what is left
set fixed 0.0
set free 0.0
dict for {name width} $need {
  if {$width < [dict get $least $name]} {
    set fixed [expr {$fixed + [dict get $least $name]}]
  } else {
    set free [expr {$free + $width}]
  }
}
set scale [expr {($core_width - $fixed) / $free}]
set x $core_llx
set column_edges [dict create]
set report [open $build/reports/floorplan_columns.rpt w]
puts $report [format "%-12s %12s %10s %10s %10s" column cell_area_um2 west_um east_um width_um]
foreach column $floorplan_columns {
  set name [lindex $column 0]
  set width [dict get $need $name]
  if {$width < [dict get $least $name]} {
    set width [dict get $least $name]
  } else {
    set width [expr {$width * $scale}]
  }
  set east [snap [expr {$x + $width}] $site_width]
  dict set column_edges $name [list $x $east]
  puts $report [format "%-12s %12.1f %10.2f %10.2f %10.2f" $name [dict get $column_area $name] $x $east [expr {$east - $x}]]
  set x $east
}
close $report
dict set column_edges [lindex $floorplan_columns end 0] [list [lindex [dict get $column_edges [lindex $floorplan_columns end 0]] 0] $core_urx]

# Macros
# Each macro's link and copy come from its instance path. Copy A faces west toward the cost lanes, and copy B is
# mirrored to face east toward the update, back to back with it.
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
# place_macro puts the pins on the routing tracks, and that snap can push a flush macro a few nanometres past the
# core edge. The request is then moved back by the overshoot.
proc put_macro {inst x y orientation} {
  global block dbu
  set core [$block getCoreArea]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set shift_x [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
    set shift_y [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
    if {$shift_x == 0 && $shift_y == 0} {
      $inst setPlacementStatus FIRM
      return
    }
    set x [expr {$x + double($shift_x) / $dbu}]
    set y [expr {$y + double($shift_y) / $dbu}]
  }
  error "floorplan: [$inst getName] stays outside the core"
}

# OpenDB escapes the brackets of generate blocks in names, so paths are matched without the backslashes
proc macro_path {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc macro_link {inst pattern} {
  if {![regexp $pattern [macro_path $inst] -> link]} {
    error "floorplan: no link index in [$inst getName]"
  }
  return $link
}

set lane_tops [list $core_ury [expr {$core_lly + $core_height / 2}] $core_lly]
foreach column $floorplan_columns {
  lassign $column name units masters
  lassign [dict get $column_edges $name] west east
  set middle [expr {($west + $east) / 2}]
  foreach master $masters {
    set insts [dict get $macros_by_master $master]
    switch $master {
      fakeregfile_128x64 {
        # One back-to-back pair a lane, link 0 flush north, link 2 flush south
        foreach inst $insts {
          lassign [macro_size $inst] width height
          set link [macro_link $inst $floorplan_stats_link]
          set copy_b [regexp $floorplan_stats_copy_b [macro_path $inst]]
          switch $link {
            0 { set y [expr {$core_ury - $height}] }
            1 { set y [expr {$core_lly + ($core_height - $height) / 2}] }
            2 { set y $core_lly }
          }
          if {$copy_b} {
            put_macro $inst $middle $y MY
          } else {
            put_macro $inst [expr {$middle - $width}] $y R0
          }
        }
      }
      fakeram7_256x32 {
        # Links 0 and 1 back to back on the north edge, link 2 on the south edge
        foreach inst $insts {
          lassign [macro_size $inst] width height
          switch [macro_link $inst $floorplan_range_link] {
            0 { put_macro $inst [expr {$middle - $width}] [expr {$core_ury - $height}] R0 }
            1 { put_macro $inst $middle [expr {$core_ury - $height}] MY }
            2 { put_macro $inst [expr {$middle - $width / 2}] $core_lly R0 }
          }
        }
      }
      fakeram7_64x28 {
        # Flush with the west edge beside the host pins, facing east
        foreach inst $insts {
          lassign [macro_size $inst] width height
          put_macro $inst $core_llx [expr {$core_lly + ($core_height - $height) / 2}] MY
        }
      }
      default {
        error "floorplan: no placement rule for macro $master"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] was not placed"
  }
}

# Blockages
# A row segment beside a macro that is narrower than the tap rule allows gets a hard blockage, since it gets no tap.
# Channels between macros that are narrower than floorplan_channel_soft get a soft blockage, to keep the placer from
# crowding the pin side of the macros.
proc macro_boxes {} {
  global block dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}
proc add_blockage {x1 y1 x2 y2 soft} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

set boxes [macro_boxes]
foreach box $boxes {
  lassign $box llx lly urx ury
  # Nearest obstacle west and east within the macro's rows
  set west_edge $core_llx
  set east_edge $core_urx
  foreach other $boxes {
    lassign $other ollx olly ourx oury
    if {$other eq $box || $oury <= $lly || $olly >= $ury} continue
    if {$ourx <= $llx} { set west_edge [expr {max($west_edge, $ourx)}] }
    if {$ollx >= $urx} { set east_edge [expr {min($east_edge, $ollx)}] }
  }
  if {$llx - $west_edge > 0.001 && $llx - $west_edge < $floorplan_macro_spacing} {
    add_blockage $west_edge $lly $llx $ury 0
  }
  if {$east_edge - $urx > 0.001 && $east_edge - $urx < $floorplan_macro_spacing} {
    add_blockage $urx $lly $east_edge $ury 0
  }
  # Channel to the macro above, or to the north edge
  set north_edge $core_ury
  foreach other $boxes {
    lassign $other ollx olly ourx oury
    if {$other eq $box || $ourx <= $llx || $ollx >= $urx} continue
    if {$olly >= $ury} { set north_edge [expr {min($north_edge, $olly)}] }
  }
  if {$north_edge - $ury > 0.001 && $north_edge - $ury < $floorplan_channel_soft} {
    add_blockage $llx $ury $urx $north_edge 1
  }
}

# Pins
# The east edge carries link 0 northmost, each link's completion pins beside its assignment pins, and alternates
# between M4 and M6 so that pins on one layer stay several tracks apart.
# Ports are sorted by name. get_ports returns object handles, whose text holds a memory address, so sorting the
# handles themselves gave another pin order in every run.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}
proc layer_width {name} {
  global dbu
  return [expr {[[[[ord::get_db] getTech] findLayer $name] getWidth] / double($dbu)}]
}
set pin_depth 0.3

proc place_edge_pins {names edge layers from to} {
  global die_urx die_ury pin_depth
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [layer_width $layer]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      east  { set location [list [expr {$die_urx - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      north { set location [list $along [expr {$die_ury - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West and east pins run north to south over the core height
set west_names [port_names $floorplan_west_pins]
place_edge_pins $west_names west M4 $core_ury $core_lly

set east_names {}
foreach link $floorplan_east_links {
  lappend east_names {*}[port_names [list cpl${link}_valid cpl${link}_ready cpl${link}_data[*]]]
  lappend east_names {*}[port_names [list asg${link}_valid asg${link}_ready asg${link}_data[*]]]
}
place_edge_pins $east_names east $floorplan_east_layers $core_ury $core_lly

# Clock and reset pins in the middle of the north edge, TSF pins west of them, test pins along the south middle
set middle [expr {$die_urx / 2}]
place_edge_pins [port_names $floorplan_north_middle_pins] north M5 [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins [port_names $floorplan_north_pins] north M5 [expr {$middle - 12}] [expr {$middle - 10}]
set south_names [port_names $floorplan_south_pins]
place_edge_pins $south_names south M5 [expr {$middle - 0.5 * [llength $south_names]}] \
  [expr {$middle + 0.5 * [llength $south_names]}]

# Taps
tapcell -distance 25 -tapcell_master $flow_tap_cell -endcap_master $flow_tap_cell \
  -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo

# Reserved M7 tracks
# Every third M7 track over the whole die is kept for the buses that the top routes over the block.
set tech [[ord::get_db] getTech]
set reserved [$tech findLayer $floorplan_reserved_layer]
set grid [$block findTrackGrid $reserved]
set reserved_width [$reserved getWidth]
set count 0
foreach x [$grid getGridX] {
  if {[incr count] % $floorplan_reserved_every != 1} continue
  odb::dbObstruction_create $block $reserved [expr {$x - $reserved_width / 2}] 0 \
    [expr {$x + $reserved_width / 2}] [[$block getDieArea] yMax]
}

# Record
set report [open $build/reports/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_urx $die_ury]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$core_width / $core_height}]]
puts $report [format "scan_flops %d" $scan_flops]
puts $report [format "synchronizer_flops %d" $plain_flops]
puts $report [format "reserved_tracks %d" [expr {($count + $floorplan_reserved_every - 1) / $floorplan_reserved_every}]]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $inst]
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $build/2_floorplan.odb
