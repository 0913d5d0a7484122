# Copy of a database with a chain of buffers ahead of one clk flop's clock pin
source flow/settings.tcl
source flow/kit.tcl
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
foreach file [kit_liberty TT] {
  read_liberty $file
}
foreach file [kit_macro_liberty] {
  read_liberty $file
}
create_clock -name clk -period 1111 [get_ports clk]

set length 12
if {[info exists ::env(PLANT_BUFFERS)] && $::env(PLANT_BUFFERS) ne ""} {
  set length $::env(PLANT_BUFFERS)
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# First flop of clk
set flop ""
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "plant_clock: no flop of clk"
}
set clock_pin ""
foreach pin [get_pins -of_objects $cell] {
  set port [sta::Pin_liberty_port $pin]
  if {$port ne "NULL" && [get_property $port is_clock]} {
    set clock_pin $pin
  }
}
set iterm [sta::sta_to_db_pin $clock_pin]
set net [$iterm getNet]
lassign [$flop getLocation] x y

# Buffer chain at the flop
for {set index 0} {$index < $length} {incr index} {
  set inst [odb::dbInst_create $block $buffer plant_clock_buffer_$index]
  set output [odb::dbNet_create $block plant_clock_net_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net $output
}
$iterm disconnect
$iterm connect $net

set expect [open $::env(PLANT_TO).expect w]
puts $expect [get_full_name $clock_pin]
close $expect
puts "plant_clock: $length buffers ahead of [get_full_name $clock_pin]"
write_db $::env(PLANT_TO)
