# Timing ECO of tse on the routed database, with extracted parasitics
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/6_route.odb
kit_read_liberty
set ::clock_tree_built 1
read_sdc $flow_sdc
kit_set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock $cts_min_layer-$cts_max_layer
set_global_routing_layer_adjustment $floorplan_min_layer-$floorplan_max_layer $groute_adjustment
set block [ord::get_db_block]

# Extraction
# In the first routed run, extraction read less wire capacitance than the earlier stages' estimates, and a few
# short hold paths from input ports to their first registers missed at FF by up to 9 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
set report [open $build/reports/eco.rpt w]
proc eco_slacks {label} {
  global report
  foreach {scene type name} {slow max setup_wns_ss_ps slow min hold_wns_ss_ps fast min hold_wns_ff_ps} {
    puts $report [format "%-14s %-16s %8.1f" $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $type]]]
  }
}
eco_slacks before
flush $report

# Register and macro data pins short of the hold margin after extraction, with each one's slack
set data_pins [all_registers -data_pins]
set short [dict create]
foreach pin $data_pins {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $eco_hold_margin} {
    dict set short [get_full_name $pin] $slack
  }
}
puts $report [format "hold_pins_short %d of %d" [dict size $short] [llength $data_pins]]
flush $report

# Cells before the repair, with their masters
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on estimates
# The resizer needs estimated parasitics to judge its buffers, so each short endpoint's capture clock pin gets the
# hold uncertainty that makes its estimated slack as short as its extracted one, plus the margin.
global_route -start_incremental
estimate_parasitics -placement
# All estimated slacks are read before any uncertainty is set, since each setting makes the timer start over
set estimates [dict create]
dict for {pin extracted} $short {
  dict set estimates $pin [get_property [get_pins $pin] slack_min]
}
set raised {}
dict for {pin extracted} $short {
  set estimated [dict get $estimates $pin]
  set extra [expr {[string is double -strict $estimated] ? max(0.0, $estimated - $extracted) : 0.0}]
  set cell [get_cells -of_objects [get_pins $pin]]
  set clock_pin [concat [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *CLK"] \
    [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *clk"]]
  if {![llength $clock_pin]} {
    puts "eco: $pin has no clock pin, so it is left to the repair's own margin"
    continue
  }
  set_clock_uncertainty -hold [expr {8 + $extra + $eco_hold_margin}] $clock_pin
  lappend raised $clock_pin
}
repair_timing -hold -hold_margin 0
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[llength $raised]} {
  unset_clock_uncertainty -hold $raised
}

# Only new and resized cells move. Every other cell is locked while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $report [format "changed_cells %d" [llength $changed]]

# The wires of every net on a changed cell are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "rerouted_nets %d" [dict size $nets]]
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_placement -verbose
write_db $build/6_eco.odb

# Slack after the repair, extracted again
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
eco_slacks after
close $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/eco_hold_ff.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/reports/eco_setup_ss.rpt
