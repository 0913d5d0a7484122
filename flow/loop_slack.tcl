# Setup slack of the link-choice loop at the slow corner, held to the margin that the hysteresis change needs
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads
file mkdir $build/reports

set database $build/4_place.odb
if {[info exists ::env(FLOW_ODB)] && $::env(FLOW_ODB) ne ""} {
  set database $::env(FLOW_ODB)
}
set required $loop_min_slack
if {[info exists ::env(LOOP_MIN_SLACK)] && $::env(LOOP_MIN_SLACK) ne ""} {
  set required $::env(LOOP_MIN_SLACK)
}

read_db $database
kit_read_liberty
set block [ord::get_db_block]

# Clock and parasitics by stage
# Once the tree is built the clocks are propagated. A routed database is extracted, an earlier one estimated from
# placement.
set ::clock_tree_built 0
set routed 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
read_sdc $flow_sdc
kit_set_rc
if {$routed} {
  # The timer reads extracted parasitics fully only from a SPEF: used straight from the extractor, the loop read
  # 120 ps more slack than sign-off on the same database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  write_spef $build/reports/loop_slack.spef
  read_spef $build/reports/loop_slack.spef
  set parasitics "extracted, read from a SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Loop endpoints
# Each flop is judged at its D pin. A group that matches nothing fails the check.
source flow/loop.tcl
set names [loop_flops]

set report [open $build/reports/loop_slack.rpt w]
puts $report "Loop setup slack at the slow corner, [file tail $database], required $required ps"
puts $report "Clock tree built: $::clock_tree_built, parasitics: $parasitics"
puts $report [format "%-10s %6s %10s  %s" group flops slack_ps endpoint]
set worst ""
set failures 0
foreach group $loop_registers {
  set label [lindex $group 0]
  if {![dict exists $names $label]} {
    puts "FAIL loop_$label: no flop matches [join [lindex $group 1] { or }]"
    puts $report [format "%-10s %6d %10s  %s" $label 0 - "no flop found"]
    incr failures
    continue
  }
  set pins [loop_pins [dict get $names $label] D]
  set ends [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "FAIL loop_$label: no timed path to its [llength $pins] flops"
    incr failures
    continue
  }
  set group_end [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$group_end slack]} {
      set group_end $path_end
    }
  }
  set slack [sta::time_sta_ui [$group_end slack]]
  set endpoint [get_full_name [$group_end pin]]
  puts $report [format "%-10s %6d %10.1f  %s" $label [llength $pins] $slack $endpoint]
  puts [format "loop_%s: %d flops, worst setup slack %.1f ps at %s" $label [llength $pins] $slack $endpoint]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [$group_end pin]
  }
}
close $report

if {$worst ne ""} {
  report_checks -path_delay max -scenes slow -to $worst_pin -format full_clock_expanded -fields {fanout capacitance slew} \
    >> $build/reports/loop_slack.rpt
  if {$worst < $required} {
    puts [format "FAIL loop_slack: %.1f ps, below the required %s ps" $worst $required]
    incr failures
  } else {
    puts [format "PASS loop_slack: %.1f ps, required %s ps" $worst $required]
  }
}

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
