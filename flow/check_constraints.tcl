# Holds one mode's SDC to the design: every object it names exists, and every endpoint is constrained
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads
file mkdir $build/reports

set database $build/4_place.odb
if {[info exists ::env(FLOW_ODB)] && $::env(FLOW_ODB) ne ""} {
  set database $::env(FLOW_ODB)
}
set mode $::env(FLOW_MODE)
set sdc [dict get $flow_modes $mode]
set failures 0

read_db $database
kit_read_liberty

# OpenSTA only warns when a pattern matches nothing, so the warnings of the read are captured and counted
set log $build/reports/constraints_$mode.log
tee -file $log -quiet [list read_sdc $sdc]
set channel [open $log]
set missing [lsearch -all -inline -regexp [split [read $channel] \n] {WARNING STA-[0-9]+\].* not found}]
close $channel
if {[llength $missing]} {
  puts "FAIL sdc_$mode: [llength $missing] objects of $sdc not found, first: [lindex $missing 0]"
  incr failures
} else {
  puts "PASS sdc_$mode: $sdc names no missing object"
}

set log $build/reports/endpoints_$mode.log
tee -file $log -quiet {check_setup -verbose -unconstrained_endpoints}
set channel [open $log]
set text [read $channel]
close $channel
set count 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count
if {$count} {
  puts "FAIL endpoints_$mode: $count unconstrained endpoints, listed in [file tail $log]"
  incr failures
} else {
  puts "PASS endpoints_$mode: no unconstrained endpoint"
}

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
