# Port slacks of one mode and corner, read either from the hand-off views alone in sta or as the flow reads them
source flow/settings.tcl
source flow/kit.tcl
set side $::env(HANDOFF_SIDE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set output $::env(HANDOFF_OUT)

foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
  read_liberty $file
}

# The hand-off side reads nothing but the views: netlist, parasitics and the mode's hand-off SDC
if {$side eq "handoff"} {
  set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/tse_${mode}_$corner.sdc"}]
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s} $text]} {
    puts "FAIL handoff_sdc: $sdc sources another file"
    exit 1
  }
  read_verilog $views/tse.v
  link_design tse
  read_spef $views/tse_$corner.spef
  read_sdc $sdc
} else {
  read_db $::env(HANDOFF_ODB)
  read_spef $views/tse_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/tse_$mode.sdc
}

# Worst setup and hold slack through every port that is not a clock source
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $output w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set figures {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      lappend figures [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } else {
      lappend figures none
    }
  }
  puts $channel "$name $figures"
}
close $channel
puts "handoff_sdc: $side $mode $corner written to $output"
