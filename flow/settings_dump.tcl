# Prints the settings of the named stages, one a line, for the content hashes in the Makefile
source flow/settings.tcl
if {$argv eq "--sdc"} {
  puts $flow_sdc
  exit
}
if {$argv eq "--lef"} {
  source flow/kit.tcl
  puts [kit_lef]
  exit
}
if {$argv eq "--macros"} {
  puts $flow_macros
  exit
}
foreach stage $argv {
  foreach name [lsort [info vars ${stage}_*]] {
    puts [list $name [set $name]]
  }
}
