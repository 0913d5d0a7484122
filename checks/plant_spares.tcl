# Copy of a database with one spare gate's output on a new net and one spare gate input untied
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]

set driven_pin spare_g010_nand2_0/Y
set untied_pin spare_g023_ao22_0/B2
proc spare_iterm {pin} {
  lassign [split $pin /] name term
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL"} {
    error "plant_spares: no pin $pin"
  }
  return $iterm
}

# odb refuses to connect or disconnect a pin of a dont_touch cell or net, so each is released for the edit and held
# again afterwards.
set output [spare_iterm $driven_pin]
set gate [$output getInst]
$gate setDoNotTouch 0
$output connect [odb::dbNet_create $block spare_planted_net]
$gate setDoNotTouch 1

set input [spare_iterm $untied_pin]
set gate [$input getInst]
set tie_net [$input getNet]
if {$tie_net eq "NULL"} {
  error "plant_spares: $untied_pin is already open"
}
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$tie_net setDoNotTouch 1
$gate setDoNotTouch 1

set expect [open $::env(PLANT_TO).expect w]
puts $expect "spare_outputs $driven_pin"
puts $expect "spare_tie $untied_pin"
close $expect
puts "plant_spares: $driven_pin on spare_planted_net, $untied_pin taken off [$tie_net getName]"
write_db $::env(PLANT_TO)
