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
# That buffer then stands in the tree at a leaf's depth, and the macros' large clock pins keep off the leaves' nets.
# Its size is settled below, once the tree can be timed. A leaf is a tree buffer that drives register clock pins and is fed from the clk port through
# buffers alone.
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
set macro_buffers {}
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

  lappend macro_buffers [dict create name $name buffer $buffer leaf [$best getName] \
    distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
    pins [lmap iterm $iterms {get_pins -of_objects [get_cells $name] -filter "lib_pin_name == [[$iterm getMTerm] getName]"}]]
  incr index
}
global_connect

# Timing with the tree built
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Latest arrival of the rising clk edge at a pin, by corner, in ps
proc clock_arrivals {pin} {
  set arrivals [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^max clk \^} [$path tag] -> corner]} continue
    set time [expr {1e12 * [$path arrival]}]
    if {![dict exists $arrivals $corner] || $time > [dict get $arrivals $corner]} {
      dict set arrivals $corner $time
    }
  }
  $paths finish
  return $arrivals
}

proc macro_arrivals {pins} {
  set sum [dict create slow 0.0 fast 0.0]
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    foreach corner {slow fast} {
      dict set sum $corner [expr {[dict get $sum $corner] + [dict get $arrivals $corner]}]
    }
  }
  return [dict map {corner total} $sum {expr {$total / [llength $pins]}}]
}

# Macro clock balance
# A BUFx8 fed beside a leaf clocked R2's macros up to 40 ps after the registers' mean at SS, and they set the block's
# skew, because their clock pins and wire load a buffer more than a leaf's registers do. Each macro buffer tries
# every size and keeps the one whose arrival at the macro lies nearest the registers' mean at both corners. Every
# macro takes the same size at once, so the parasitics are estimated once a trial.
sta::find_timing
set register_sum [dict create slow 0.0 fast 0.0]
set registers 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![string match */CLK [get_full_name $pin]]} continue
  set arrivals [clock_arrivals $pin]
  if {![dict exists $arrivals slow]} continue
  foreach corner {slow fast} {
    dict set register_sum $corner [expr {[dict get $register_sum $corner] + [dict get $arrivals $corner]}]
  }
  incr registers
}
set register_mean [dict map {corner total} $register_sum {expr {$total / $registers}}]

set best_of [dict create]
foreach size $cts_macro_buffers {
  foreach entry $macro_buffers {
    [dict get $entry buffer] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  sta::find_timing
  foreach entry $macro_buffers {
    set arrivals [macro_arrivals [dict get $entry pins]]
    set cost 0.0
    foreach corner {slow fast} {
      set cost [expr {$cost + abs([dict get $arrivals $corner] - [dict get $register_mean $corner])}]
    }
    set name [dict get $entry name]
    if {![dict exists $best_of $name] || $cost < [lindex [dict get $best_of $name] 0]} {
      dict set best_of $name [list $cost $size]
    }
  }
}
foreach entry $macro_buffers {
  [dict get $entry buffer] swapMaster [[ord::get_db] findMaster [lindex [dict get $best_of [dict get $entry name]] 1]]
}
global_connect
estimate_parasitics -placement
sta::find_timing

set report [open $build/reports/cts_macros.rpt w]
puts $report [format "registers' mean clk arrival: %.1f ps at SS, %.1f ps at FF" \
  [dict get $register_mean slow] [dict get $register_mean fast]]
puts $report [format "%-40s %-14s %-20s %-28s %7s %7s %7s" macro buffer size "fed beside" um ss_ps ff_ps]
foreach entry $macro_buffers {
  set arrivals [macro_arrivals [dict get $entry pins]]
  puts $report [format "%-40s %-14s %-20s %-28s %7.1f %7.1f %7.1f" [string map {\\ {}} [dict get $entry name]] \
    [[dict get $entry buffer] getName] [lindex [dict get $best_of [dict get $entry name]] 1] [dict get $entry leaf] \
    [dict get $entry distance] [dict get $arrivals slow] [dict get $arrivals fast]]
}
close $report

# Scan chains by clock leaf
# The scan stage stitched by location, so most hops joined two leaves, and the derates on the clock paths that two
# leaves don't share made each such hop a hold repair. Each domain is walked down its clock tree, taking the flops
# of one leaf together and the nearest branch first, and the walk is cut into the domain's chains. The chains keep
# their ports and port buffers, and their lengths stay within a few flops of each other.
set dbu [$block getDbUnitsPerMicron]
proc step_length {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that reset defines, found as in the scan stage. Each chain ends on one, so that scan_out is known once reset
# has ended.
set_case_analysis 0 [get_ports {rst_n tsf_rst_n}]
set_case_analysis 1 [get_ports test_mode]
foreach pin [get_pins -hierarchical */D] {
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    set reset_defined([string range [get_full_name $pin] 0 end-2]) 1
  }
}
unset_case_analysis [get_ports {rst_n tsf_rst_n}]
set_case_analysis 0 [get_ports test_mode]

# Chains as stitched, from scan_in to scan_out
set old_chains [dict create]
set scan_flops 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [[[$block findInst scan_in${index}_buffer] getFirstOutput] getNet]
  set members {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {[[[$block findInst scan_out${index}_buffer] getFirstInput] getNet] ne $net} {
    error "cts: the chain from scan_in\[$index\] does not reach scan_out\[$index\]"
  }
  dict set old_chains $index $members
  incr scan_flops [llength $members]
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops -1
  }
}
if {$scan_flops} {
  error "cts: the chains and the scan flops differ by $scan_flops"
}

# Clock tree below each net: the scan flops that it clocks and the nets below its buffers and gates
proc tree_read {net} {
  global tree_flops tree_children tree_size tree_x tree_y reset_defined
  set key [$net getName]
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] || [string match BUF* $master] || [string match HB* $master]} {
      if {$pin ni {A CLK}} continue
      set below [[$inst getFirstOutput] getNet]
      if {$below ne "NULL"} {
        lappend children [$below getName]
        tree_read $below
      }
    } elseif {$pin eq "CLK" && [$inst findITerm SI] ne "NULL"} {
      lassign [inst_centre $inst] x y
      lappend flops [list $inst $x $y [info exists reset_defined([$inst getName])] $key]
    }
  }
  set tree_flops($key) $flops
  set tree_children($key) $children
  set size [llength $flops]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  foreach child $children {
    incr size $tree_size($child)
    set sum_x [expr {$sum_x + $tree_x($child) * $tree_size($child)}]
    set sum_y [expr {$sum_y + $tree_y($child) * $tree_size($child)}]
  }
  set tree_size($key) $size
  set tree_x($key) [expr {$size ? $sum_x / $size : 0}]
  set tree_y($key) [expr {$size ? $sum_y / $size : 0}]
}

# Path through a group of flops from a fixed start, nearest first, then shortened by reversing segments
proc group_path {start flops} {
  set order {}
  set here $start
  while {[llength $flops]} {
    set best 0
    set best_length -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set length [step_length $here [lrange [lindex $flops $index] 1 2]]
      if {$best_length < 0 || $length < $best_length} {
        set best $index
        set best_length $length
      }
    }
    lappend order [lindex $flops $best]
    set here [lrange [lindex $flops $best] 1 2]
    set flops [lreplace $flops $best $best]
  }
  set count [llength $order]
  set points [concat [list $start] [lmap flop $order {lrange $flop 1 2}]]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count} {incr first} {
      for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
        set before [lindex $points $first-1]
        set change [expr {[step_length $before [lindex $points $last]] - [step_length $before [lindex $points $first]]}]
        if {$last < $count} {
          set after [lindex $points $last+1]
          set change [expr {$change + [step_length [lindex $points $first] $after] - [step_length [lindex $points $last] $after]}]
        }
        if {$change < 0} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set order [lreplace $order $first-1 $last-1 {*}[lreverse [lrange $order $first-1 $last-1]]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Walk from the current point: the nearest of the net's own flop group and its branches next
proc tree_walk {key} {
  global tree_flops tree_children tree_size tree_x tree_y here walk
  set items {}
  if {[llength $tree_flops($key)]} {
    lappend items [list flops $key]
  }
  foreach child $tree_children($key) {
    if {$tree_size($child)} {
      lappend items [list tree $child]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_length -1
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind name
      if {$kind eq "tree"} {
        set length [step_length $here [list $tree_x($name) $tree_y($name)]]
      } else {
        set length [tcl::mathfunc::min {*}[lmap flop $tree_flops($name) {step_length $here [lrange $flop 1 2]}]]
      }
      if {$best_length < 0 || $length < $best_length} {
        set best $index
        set best_length $length
      }
    }
    lassign [lindex $items $best] kind name
    set items [lreplace $items $best $best]
    if {$kind eq "tree"} {
      tree_walk $name
    } else {
      set path [group_path $here $tree_flops($name)]
      lappend walk {*}$path
      set here [lrange [lindex $path end] 1 2]
    }
  }
}

# The end flop is the one that reset defines whose move to the end of the chain adds the least wire
proc chain_end {flops pin} {
  set last [lrange [lindex $flops end] 1 2]
  set count [llength $flops]
  set best -1
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $flops $index] inst x y defined
    if {!$defined} continue
    set here [list $x $y]
    set added [expr {[step_length $last $here] + [step_length $here $pin] - [step_length $last $pin]}]
    if {$index > 0 && $index < $count - 1} {
      set before [lrange [lindex $flops $index-1] 1 2]
      set after [lrange [lindex $flops $index+1] 1 2]
      set added [expr {$added - [step_length $before $here] - [step_length $here $after] + [step_length $before $after]}]
    }
    if {$best < 0 || $added < $best_added} {
      set best $index
      set best_added $added
    }
  }
  return [concat [lreplace $flops $best $best] [list [lindex $flops $best]]]
}

set chains {}
foreach clock [all_clocks] {
  set root [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  array unset tree_flops
  array unset tree_children
  array unset tree_size
  array unset tree_x
  array unset tree_y
  tree_read $root

  # Chains of the domain, west to east by their pins
  set domain {}
  dict for {index members} $old_chains {
    set inside 0
    foreach flop $members {
      if {[info exists tree_flops([[[$flop findITerm CLK] getNet] getName])]} {
        incr inside
      }
    }
    if {$inside == [llength $members]} {
      lappend domain [list $index [expr {[lindex [pin_centre scan_in\[$index\]] 0] + [lindex [pin_centre scan_out\[$index\]] 0]}]]
    } elseif {$inside} {
      error "cts: chain $index mixes [get_name $clock] with other clocks"
    }
  }
  if {![llength $domain]} continue
  set domain [lsort -real -index 1 $domain]
  set count [llength $domain]

  set here [list [expr {[lindex $domain 0 1] / 2}] [[$block getCoreArea] yMin]]
  set walk {}
  tree_walk [$root getName]
  set total [llength $walk]
  set stitched [llength [concat {*}[lmap entry $domain {dict get $old_chains [lindex $entry 0]}]]]
  if {$total != $stitched} {
    error "cts: the walk of [get_name $clock] reaches $total flops, and its chains hold $stitched"
  }

  # Cut into pieces of equal length, given to the chains west to east
  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set flops [lrange $walk [expr {$piece * $total / $count}] [expr {($piece + 1) * $total / $count - 1}]]
    set sum_x 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
    }
    lappend pieces [list [expr {$sum_x / [llength $flops]}] $flops]
  }

  # A piece without a flop that reset defines (queue data, for example) takes the one nearest to its end from the
  # closest piece in the walk that has two or more
  for {set piece 0} {$piece < $count} {incr piece} {
    set own [lindex $pieces $piece 1]
    if {[llength [lsearch -all -exact -index 3 $own 1]]} continue
    set end [lrange [lindex $own end] 1 2]
    set donor -1
    for {set distance 1} {$distance < $count && $donor < 0} {incr distance} {
      foreach other [list [expr {$piece + $distance}] [expr {$piece - $distance}]] {
        if {$other < 0 || $other >= $count} continue
        set given [lindex $pieces $other 1]
        set positions [lsearch -all -exact -index 3 $given 1]
        if {[llength $positions] < 2} continue
        foreach position $positions {
          set length [step_length $end [lrange [lindex $given $position] 1 2]]
          if {$donor < 0 || $length < $best_length} {
            set donor $other
            set best $position
            set best_length $length
          }
        }
      }
    }
    if {$donor < 0} {
      error "cts: no flop that reset defines for piece $piece of [get_name $clock]"
    }
    set given [lindex $pieces $donor 1]
    lset pieces $piece 1 [concat $own [list [lindex $given $best]]]
    lset pieces $donor 1 [lreplace $given $best $best]
  }

  set pieces [lsort -real -index 0 $pieces]
  for {set piece 0} {$piece < $count} {incr piece} {
    set index [lindex $domain $piece 0]
    set flops [lindex $pieces $piece 1]
    set scan_in [pin_centre scan_in\[$index\]]
    set scan_out [pin_centre scan_out\[$index\]]
    set first [lrange [lindex $flops 0] 1 2]
    set last [lrange [lindex $flops end] 1 2]
    if {[step_length $scan_in $last] + [step_length $first $scan_out] < [step_length $scan_in $first] + [step_length $last $scan_out]} {
      set flops [lreverse $flops]
    }
    lappend chains [list $index [get_name $clock] [chain_end $flops $scan_out]]
  }
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] != [dict size $old_chains]} {
  error "cts: [llength $chains] chains ordered, [dict size $old_chains] stitched"
}

# Figures of a chain: pin-to-pin length from port to port, the SI nets' half-perimeters, and hops between leaves
proc chain_figures {index members} {
  set block [ord::get_db_block]
  set path [list [inst_centre [$block findInst scan_in${index}_buffer]]]
  foreach inst $members {
    lappend path [inst_centre $inst]
  }
  lappend path [inst_centre [$block findInst scan_out${index}_buffer]]
  set wire 0
  for {set step 1} {$step < [llength $path]} {incr step} {
    incr wire [step_length [lindex $path $step-1] [lindex $path $step]]
  }
  set perimeter 0
  set crossings 0
  set previous ""
  foreach inst $members {
    set box [[[$inst findITerm SI] getNet] getTermBBox]
    incr perimeter [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return [list $wire $perimeter $crossings]
}
proc chain_totals {chains} {
  global dbu
  set totals {0 0 0}
  dict for {index members} $chains {
    set totals [lmap total $totals figure [chain_figures $index $members] {expr {$total + $figure}}]
  }
  lassign $totals wire perimeter crossings
  return [format "%.1f um pin to pin, %.1f um of SI nets, %d hops between leaves" \
    [expr {$wire / double($dbu)}] [expr {$perimeter / double($dbu)}] $crossings]
}
set stitched_figures [chain_totals $old_chains]
puts "cts: chains as stitched: $stitched_figures"

# Stitching
foreach chain $chains {
  lassign $chain index clock members
  set net [[[$block findInst scan_in${index}_buffer] getFirstOutput] getNet]
  foreach flop $members {
    set inst [lindex $flop 0]
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output [[$block findInst scan_out${index}_buffer] getFirstInput]
  $output disconnect
  $output connect $net
}
set new_chains [dict create]
foreach chain $chains {
  dict set new_chains [lindex $chain 0] [lmap flop [lindex $chain 2] {lindex $flop 0}]
}
puts "cts: chains by leaf: [chain_totals $new_chains]"

# Chain report and order file
# The order file lists each chain's flops from scan_in to scan_out by netlist name, after one header line a chain
file mkdir $build/reports
set report [open $build/reports/scan_chains.rpt w]
set order [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %-12s %-12s %7s %9s %9s %9s  %s" \
  chain clock scan_in scan_out length wire_um si_hpwl_um crossings "first flop / last flop"]
foreach chain $chains {
  lassign $chain index clock members
  set insts [dict get $new_chains $index]
  set names [lmap inst $insts {string map {\\ {}} [$inst getName]}]
  lassign [chain_figures $index $insts] wire perimeter crossings
  puts $report [format "%-6d %-8s %-12s %-12s %7d %9.1f %9.1f %9d  %s" $index $clock scan_in\[$index\] \
    scan_out\[$index\] [llength $names] [expr {$wire / double($dbu)}] [expr {$perimeter / double($dbu)}] $crossings \
    [lindex $names 0]]
  puts $report [format "%82s %s" "" [lindex $names end]]
  puts $order "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $names]"
  foreach name $names {
    puts $order $name
  }
}
puts $report ""
puts $report "stitched by location: $stitched_figures"
puts $report "ordered by clock leaf: [chain_totals $new_chains]"
close $report
close $order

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
