# Clock tree of tse
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/5_scan.odb
kit_read_liberty
read_sdc $flow_sdc
kit_set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock $cts_min_layer-$cts_max_layer
set block [ord::get_db_block]

# Macro clock pins
# The tree builder puts macros on a tree of their own with a latency far from the registers'. They leave the clock
# net here and join the register tree's nearest leaf once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins held out of the tree"

# Tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
report_cts -out_file $build/reports/cts_builder.rpt

# Macro clock buffers
# Each macro gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf buffer.
# That buffer then stands in the tree at a leaf's depth, so the macro is clocked with the registers, and the
# macros' large clock pins keep off the leaves' nets. A leaf is a tree buffer that drives register clock pins and
# is fed from the clk port through buffers alone.
proc leaf_source {inst} {
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [lmap bterm [$net getBTerms] {$bterm getName}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gate
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks == 0 || [leaf_source $inst] ne "clk"} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $inst $x $y]
}
if {![llength $leaves]} {
  error "cts: no ungated leaf buffer found for the macro clock pins"
}

set macro_buffer [[ord::get_db] findMaster $cts_macro_buffer]
set pins_of [dict create]
foreach iterm $macro_pins {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set report [open $build/reports/cts_macros.rpt w]
set index 0
dict for {name iterms} $pins_of {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [[$best getFirstInput] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $feed
  [$buffer getFirstOutput] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%-45s %-14s fed beside %-28s %6.1f um" $name clkbuf_macro_$index [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
close $report
global_connect

# Timing with the tree built
set ::clock_tree_built 1
read_sdc $flow_sdc
detailed_placement
estimate_parasitics -placement
write_db $build/5_cts_tree.odb
report_clock_skew -setup > $build/reports/cts_skew.rpt
report_clock_latency >> $build/reports/cts_skew.rpt
report_worst_slack -max > $build/reports/cts_before_repair.rpt
report_worst_slack -min >> $build/reports/cts_before_repair.rpt

# Repair
# The loop's flops keep their margin on top of the setup uncertainty, as at placement
repair_design
source flow/loop.tcl
set loop_clock_pins {}
dict for {label names} [loop_flops] {
  lappend loop_clock_pins {*}[loop_pins $names CLK]
}
set_clock_uncertainty -setup $loop_repair_uncertainty $loop_clock_pins
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin
unset_clock_uncertainty -setup $loop_clock_pins

# Scan shift hold
# Holding scan enable and test mode at 1, as in shift mode, repairs hold on what only that mode times. Hold does not
# depend on the period, so the functional clocks serve.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $cts_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose
write_db $build/5_cts.odb

# Reports
estimate_parasitics -placement
set report [open $build/reports/cts.rpt w]
puts $report [format "setup_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $report [format "setup_tns_ss_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $report [format "hold_wns_ff_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $report [format "hold_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
puts $report "placed_cells $cells"
puts $report "clock_buffers $buffers"
close $report
report_clock_skew -setup >> $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/reports/cts_setup_ss.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build/reports/cts_hold_ff.rpt
# A report that fails is written down in its file, so the stage keeps its saved database
foreach check {max_slew max_capacitance max_fanout} {
  if {[catch {report_check_types -$check -violators > $build/reports/cts_$check.rpt} result]} {
    puts "cts: report_check_types -$check did not run: $result"
    set channel [open $build/reports/cts_$check.rpt w]
    puts $channel "report_check_types -$check did not run: $result"
    close $channel
  }
}
