# Copy of a database with SLVT just over a quarter of the standard cells
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } else {
    lappend cells $inst
  }
}
set total [expr {[llength $cells] + $slvt}]
set wanted [expr {$total / 4 + 1}]

# Twins share the footprint and pins, so a swap needs no other change
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
if {$slvt < $wanted} {
  error "plant_vt: only $slvt of the wanted $wanted cells could be SLVT"
}
puts "plant_vt: $swapped cells swapped to SLVT, $slvt of $total"
write_db $::env(PLANT_TO)
