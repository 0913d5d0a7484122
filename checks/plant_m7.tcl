# Copy of a database with M7 shapes of one net on reserved tracks, and one on a free track
source flow/settings.tcl
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $floorplan_reserved_layer]
set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
foreach via [$tech getVias] {
  if {[$via getBottomLayer] eq $below && [$via getTopLayer] eq $layer} break
}

# A routed net if there is one, else any net with two pins
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} {
    set chosen $net
    break
  }
  if {$chosen eq "" && [llength [$net getITerms]] >= 2} {
    set chosen $net
  }
}
set wire [$chosen getWire]

# Tracks near the middle of the die, the first of them reserved
set tracks [[$block findTrackGrid $layer] getGridX]
set first [expr {[llength $tracks] / 2 / $floorplan_reserved_every * $floorplan_reserved_every}]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set length [expr {[$block getDbUnitsPerMicron]}]
proc track_x {offset} {
  global tracks first
  return [lindex $tracks [expr {$first + $offset}]]
}
set pitch [expr {[track_x 1] - [track_x 0]}]

set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $chosen]
} else {
  $encoder append $wire
}
# Free track, then a segment, a via and a patch that reach reserved tracks
$encoder newPath $layer ROUTED
$encoder addPoint [track_x 1] $y
$encoder addPoint [track_x 1] [expr {$y + $length}]
$encoder newPath $layer ROUTED
$encoder addPoint [track_x 0] $y
$encoder addPoint [track_x 0] [expr {$y + $length}]
$encoder newPath $below ROUTED
$encoder addPoint [track_x 3] $y
$encoder addTechVia $via
$encoder newPath $layer ROUTED
$encoder addPoint [track_x 5] $y
$encoder addRect [expr {-$pitch / 4}] [expr {-$pitch}] [expr {$pitch - $pitch / 16}] $pitch
$encoder end

set name [$chosen getName]
set expect [open $::env(PLANT_TO).expect w]
puts $expect "free $name segment [expr {$first + 1}]"
puts $expect "reserved $name segment $first"
puts $expect "reserved $name via [expr {$first + 3}]"
puts $expect "reserved $name patch [expr {$first + 6}]"
close $expect
puts "plant_m7: net $name, reserved tracks $first, [expr {$first + 3}] and [expr {$first + 6}], free track [expr {$first + 1}]"
write_db $::env(PLANT_TO)
