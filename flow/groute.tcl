# Global routing of tse, with timing repair on routed parasitics
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/5_cts.odb
kit_read_liberty
set ::clock_tree_built 1
read_sdc $flow_sdc
kit_set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock $cts_min_layer-$cts_max_layer
set_global_routing_layer_adjustment $floorplan_min_layer-$floorplan_max_layer $groute_adjustment
set block [ord::get_db_block]

pin_access
global_route -congestion_report_file $build/reports/groute_congestion.rpt -congestion_iterations 100 -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/groute_before_repair.rpt
report_worst_slack -min >> $build/reports/groute_before_repair.rpt

# Repair on routed parasitics
source flow/loop.tcl
set loop_clock_pins {}
dict for {label names} [loop_flops] {
  lappend loop_clock_pins {*}[loop_pins $names CLK]
}
global_route -start_incremental
# Global-route estimates read 23% less wire capacitance than extraction on long nets (R2: ingress.s3_payload[62]
# at 16.8 fF against 22.0 fF, 285 ps of slew at SS against the extracted 358 ps and the 320 ps limit), so slew and
# capacitance are repaired with that much margin
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
set_clock_uncertainty -setup $groute_loop_uncertainty $loop_clock_pins
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

# Port hold margin
# Extraction reads less wire on the short paths from input ports to their first registers than these estimates, and
# R1 missed hold there at FF by up to 9.2 ps, so the registers that the host, completion and scan inputs reach get
# extra hold uncertainty. The ready inputs of the assignment streams are left out: they fan out across the block
# with a tight setup budget, and hold buffers on them cost R2's first try 20 ps of setup. The registers are found by
# walking forward from the ports through combinational cells.
set port_registers [dict create]
set visited [dict create]
set nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach pattern {host_tvalid host_tdata* cpl*_valid cpl*_data* scan_in*} {
    if {[string match $pattern [$bterm getName]]} {
      lappend nets [$bterm getNet]
      break
    }
  }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        dict set port_registers [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  lappend port_clock_pins {*}[get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
}
set_clock_uncertainty -hold [expr {8 + $groute_port_hold_extra}] $port_clock_pins
repair_timing -hold -hold_margin $groute_hold_margin
unset_clock_uncertainty -hold $port_clock_pins
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $groute_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_clock_uncertainty -setup $loop_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_repair.rpt
check_placement -verbose

write_db $build/6_groute.odb

# Reports
estimate_parasitics -global_routing
set report [open $build/reports/groute.rpt w]
puts $report [format "setup_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $report [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $report [format "hold_wns_ff_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $report [format "hold_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/reports/groute_setup_ss.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/groute_hold_ff.rpt
# A report that fails is written down in its file, so the stage keeps its saved database
foreach check {max_slew max_capacitance max_fanout} {
  if {[catch {report_check_types -$check -violators > $build/reports/groute_$check.rpt} result]} {
    puts "groute: report_check_types -$check did not run: $result"
    set channel [open $build/reports/groute_$check.rpt w]
    puts $channel "report_check_types -$check did not run: $result"
    close $channel
  }
}
