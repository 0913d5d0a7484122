# Signal and clock wiring kept off the reserved M7 tracks
source flow/settings.tcl
source checks/layout_check.tcl

set database [layout_database]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Reserved tracks
# Every third track of the layer's grid from the first, over the die height, as the floorplan draws the blockages
set layer [$tech findLayer $floorplan_reserved_layer]
if {$layer eq "NULL" || [set grid [$block findTrackGrid $layer]] eq "NULL"} {
  result m7_tracks 0 "no track grid on $floorplan_reserved_layer"
  finish
}
set tracks [$grid getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set irregular 0
for {set index 1} {$index < [llength $tracks]} {incr index} {
  if {[lindex $tracks $index] != $origin + $index * $pitch} {
    incr irregular
  }
}
set reserved_count [expr {([llength $tracks] + $floorplan_reserved_every - 1) / $floorplan_reserved_every}]
result m7_tracks [expr {[llength $tracks] > 1 && !$irregular}] \
  "$reserved_count of [llength $tracks] tracks reserved, pitch [um $pitch] um, $irregular off the pitch"
if {[llength $tracks] < 2 || $irregular} {
  finish
}

# A shape touches a reserved track where it reaches the track's own wire width
set half_width [expr {[$layer getWidth] / 2}]
proc touched_track {x1 x2} {
  global origin pitch half_width tracks floorplan_reserved_every
  set first [expr {max(0, int(ceil(double($x1 - $half_width - $origin) / $pitch)))}]
  set last [expr {min([llength $tracks] - 1, int(floor(double($x2 + $half_width - $origin) / $pitch)))}]
  for {set track $first} {$track <= $last} {incr track} {
    if {$track % $floorplan_reserved_every == 0} {
      return $track
    }
  }
  return ""
}

set offenders {}
set counts [dict create segment 0 via 0 patch 0]
set m7_nets [dict create]
proc judge {net kind x1 y1 x2 y2} {
  global offenders counts m7_nets
  dict incr counts $kind
  dict set m7_nets [$net getName] 1
  set track [touched_track $x1 $x2]
  if {$track ne ""} {
    lappend offenders [list [$net getName] $kind [um $x1] [um $y1] [um $x2] [um $y2] $track]
  }
}

# Via boxes on the layer, relative to the via origin
proc via_boxes {via} {
  global layer via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set via_cache($name) {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend via_cache($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $via_cache($name)
}
proc judge_via {net via x y} {
  foreach box [via_boxes $via] {
    lassign $box x1 y1 x2 y2
    judge $net via [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
}

# Wires of every net but supply
# The path iterator gives segments and vias. Patches (RECT) are read from the decoder, as offsets from the last point.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set rect_op $odb::dbWireDecoder_RECT
set end_op $odb::dbWireDecoder_END_DECODE
set wired 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          judge_via $net $via {*}[$shape getViaXY]
        } elseif {[$shape getTechLayer] eq $layer} {
          judge $net segment [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $end_op} {
      if {$op != $rect_op || [$decoder getLayer] ne $layer} continue
      lassign [$decoder getPoint] x y
      set id [$decoder getJunctionId]
      set offsets {}
      for {set index 0} {$index < 4} {incr index} {
        lappend offsets [$wire getData [expr {$id + $index}]]
      }
      lassign $offsets dx1 dy1 dx2 dy2
      judge $net patch [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        judge_via $net $via {*}[$box getViaXY]
      } elseif {[$box getTechLayer] eq $layer} {
        judge $net segment [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

result m7_routed [expr {$wired > 0}] "$wired of $signal_nets signal and clock nets carry wires"
set total [tcl::mathop::+ {*}[dict values $counts]]
set detail [format "%d shapes on %s in %d nets (%d segments, %d vias, %d patches), %d on a reserved track" $total \
  $floorplan_reserved_layer [dict size $m7_nets] [dict get $counts segment] [dict get $counts via] \
  [dict get $counts patch] [llength $offenders]]
if {[llength $offenders]} {
  append detail ", first: " [join [lrange [lmap offender $offenders {
    lassign $offender name kind x1 y1 x2 y2 track
    format "%s %s at x %s-%s um on track %d" $name $kind $x1 $x2 $track
  }] 0 4] "; "]
}
if {$wired} {
  result m7_reserved [expr {![llength $offenders]}] $detail
} else {
  result m7_reserved 0 "not judged, since the database has no wires"
}

# Report
set report [layout_report m7_tracks.rpt]
puts $report "Reserved $floorplan_reserved_layer tracks in [file tail $database]"
puts $report ""
puts $report "tracks           [llength $tracks], pitch [um $pitch] um, first at x [um $origin] um"
puts $report "reserved         every $floorplan_reserved_every from the first, $reserved_count tracks"
puts $report "wired nets       $wired of $signal_nets signal and clock nets"
puts $report "nets on layer    [dict size $m7_nets]"
puts $report "segments         [dict get $counts segment]"
puts $report "vias             [dict get $counts via]"
puts $report "patches          [dict get $counts patch]"
puts $report "offenders        [llength $offenders]"
if {[llength $offenders]} {
  puts $report ""
  puts $report [format "%-40s %-8s %10s %10s %10s %10s %6s" net shape x1_um y1_um x2_um y2_um track]
  foreach offender $offenders {
    puts $report [format "%-40s %-8s %10s %10s %10s %10s %6d" {*}$offender]
  }
}
close $report

puts [format "FIGURE m7_shapes %d m7_nets %d m7_reserved_offenders %d" $total [dict size $m7_nets] [llength $offenders]]
finish
