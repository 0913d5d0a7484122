# Scan chain stitching of tse by location, ahead of the clock tree
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops that reset defines
# In functional mode scan_out shows the last flop of its chain, which must be known once reset has ended. With the
# synchronizers bypassed and both resets asserted, a flop whose D is then constant is loaded by reset, and each
# chain ends on one of those.
foreach file [concat [kit_liberty SS] [kit_macro_liberty]] {
  read_liberty $file
}
set_case_analysis 0 [get_ports {rst_n tsf_rst_n scan_en}]
set_case_analysis 1 [get_ports test_mode]
foreach pin [get_pins -hierarchical */D] {
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    set reset_defined([string range [get_full_name $pin] 0 end-2]) 1
  }
}

# Clock domains
# A flop's domain is the clock port found by tracing its clock net back through buffers and clock gates.
proc scan_clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  while {$root eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  set clock_roots($start) $root
  return $root
}

set flops [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set sync 0
  foreach pattern $floorplan_scan_keep {
    if {[string match $pattern $name]} {
      set sync 1
    }
  }
  if {$sync} {
    if {[$inst findITerm SI] ne "NULL"} {
      error "scan: synchronizer flop $name is a scan flop"
    }
    incr kept
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    error "scan: flop $name ([$master getName]) has no scan input"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock [list $inst $x $y [info exists reset_defined($name)]]
}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    error "scan: [llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

# Chain order
proc scan_step {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Each chain runs north through the western half of its group and back south through the eastern half, so that
# both ends lie on the south edge beside the scan pins. Each half is walked in bands whose height suits its
# density, alternating direction from band to band.
proc scan_bands {flops northward} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set bands [dict create]
  foreach flop [lsort -integer -index 1 $flops] {
    dict lappend bands [expr {int(([lindex $flop 2] - $y_min) / $band)}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach key $order {
    set row [dict get $bands $key]
    lappend result {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $result
}

proc scan_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set west [lrange $flops 0 $half-1]
  set east [lrange $flops $half end]
  set order [scan_bands $west 1]
  if {[llength $east]} {
    lappend order {*}[scan_bands $east 0]
  }
  return $order
}

# Each domain's flops are cut by x into groups of equal length, and the groups go to the chains west to east in
# the order of their pins.
proc scan_pin_x {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The end flop is the one that reset defines whose move to the end of the chain adds the least wire
proc scan_end {flops port} {
  set pin [list [scan_pin_x $port] 0]
  set last [lrange [lindex $flops end] 1 2]
  set count [llength $flops]
  set best -1
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $flops $index] inst x y defined
    if {!$defined} continue
    set here [list $x $y]
    set added [expr {[scan_step $last $here] + [scan_step $here $pin] - [scan_step $last $pin]}]
    if {$index > 0 && $index < $count - 1} {
      set before [lrange [lindex $flops $index-1] 1 2]
      set after [lrange [lindex $flops $index+1] 1 2]
      set added [expr {$added - [scan_step $before $here] - [scan_step $here $after] + [scan_step $before $after]}]
    }
    if {$best < 0 || $added < $best_added} {
      set best $index
      set best_added $added
    }
  }
  if {$best < 0} {
    error "scan: no flop that reset defines in the chain to $port"
  }
  return [concat [lreplace $flops $best $best] [list [lindex $flops $best]]]
}

set chains {}
dict for {clock indices} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan: no scan flops on $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $indices]
  set ports [lsort -integer -index 1 [lmap index $indices {
    list $index [expr {[scan_pin_x scan_in\[$index\]] + [scan_pin_x scan_out\[$index\]]}]
  }]]
  set groups {}
  set start 0
  for {set group 0} {$group < $count} {incr group} {
    set end [expr {($group + 1) * [llength $members] / $count}]
    lappend groups [lrange $members $start $end-1]
    set start $end
  }

  # A group without a flop that reset defines (a column of queue data, for example) takes the one nearest to it
  # from the closest group that has two or more
  for {set group 0} {$group < $count} {incr group} {
    set own [lindex $groups $group]
    if {[llength [lsearch -all -exact -index 3 $own 1]]} continue
    set xs [lmap flop $own {lindex $flop 1}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set donor -1
    for {set distance 1} {$distance < $count && $donor < 0} {incr distance} {
      foreach other [list [expr {$group - $distance}] [expr {$group + $distance}]] {
        if {$other < 0 || $other >= $count} continue
        if {[llength [lsearch -all -exact -index 3 [lindex $groups $other] 1]] >= 2} {
          set donor $other
          break
        }
      }
    }
    if {$donor < 0} {
      error "scan: no flop that reset defines for the chain of group $group on $clock"
    }
    set given [lindex $groups $donor]
    set best -1
    foreach position [lsearch -all -exact -index 3 $given 1] {
      set distance [expr {abs([lindex $given $position 1] - $centre)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    lset groups $group [concat $own [list [lindex $given $best]]]
    lset groups $donor [lreplace $given $best $best]
  }

  for {set group 0} {$group < $count} {incr group} {
    set index [lindex $ports $group 0]
    set order [scan_end [scan_order [lindex $groups $group]] scan_out\[$index\]]
    lappend chains [list $index $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# Stitching
# Each flop's SI joins the previous flop's QN net, and each port gets its own buffer placed at the pin. The clock
# tree stage keeps these ports and buffers but orders the chains again by clock leaf, so this order serves only the
# databases ahead of the tree.
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set core_y [[$block getCoreArea] yMin]
proc scan_port_buffer {name x} {
  global block buffer_master core_y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $core_y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set old_ties {}
foreach chain $chains {
  lassign $chain index clock members

  set port [$block findBTerm scan_in\[$index\]]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]]} {
    error "scan: scan_in\[$index\] is already connected"
  }
  set buffer [scan_port_buffer scan_in${index}_buffer [scan_pin_x scan_in\[$index\]]]
  set net [odb::dbNet_create $block scan_in${index}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net

  foreach flop $members {
    set inst [lindex $flop 0]
    set scan_in [$inst findITerm SI]
    set tie_net [$scan_in getNet]
    if {$tie_net ne "NULL" && [lsearch -exact $old_ties $tie_net] < 0} {
      lappend old_ties $tie_net
    }
    $scan_in disconnect
    $scan_in connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  set port [$block findBTerm scan_out\[$index\]]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    lappend old_ties $tie_net
  }
  set port_net [odb::dbNet_create $block scan_out\[$index\]]
  $port connect $port_net
  set buffer [scan_port_buffer scan_out${index}_buffer [scan_pin_x scan_out\[$index\]]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Unused ties
# The scan-in ties and the ties on scan_out are removed once nothing but their own cell is left on them.
set removed_ties 0
foreach net $old_ties {
  set iterms [$net getITerms]
  if {[llength $iterms] > 1 || [llength [$net getBTerms]]} continue
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan: [$net getName] is driven by [$inst getName], not a tie"
    }
    odb::dbInst_destroy $inst
    incr removed_ties
  }
  odb::dbNet_destroy $net
}
set tie_left 0
foreach net [$block getNets] {
  if {[string match ${floorplan_scan_tie_net}* [$net getName]]} {
    incr tie_left
  }
}
if {$tie_left} {
  error "scan: $tie_left scan-in tie nets are still connected"
}

global_connect
detailed_placement
check_placement -verbose

write_db $build/5_scan.odb
write_verilog $build/5_scan.v

# Reports
# The wire estimate is the Manhattan length from pin to pin along each chain, ports included.
proc scan_inst_xy {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

file mkdir $build/reports
set report [open $build/reports/scan_stitch.rpt w]
set order [open $build/reports/scan_stitch.txt w]
puts $report [format "%-6s %-8s %-12s %-12s %7s %9s  %s" \
  chain clock scan_in scan_out length wire_um "first flop / last flop"]
set total_wire 0.0
set total_flops 0
foreach chain $chains {
  lassign $chain index clock members
  set names [lmap flop $members {[lindex $flop 0] getName}]
  set path [list [scan_inst_xy scan_in${index}_buffer]]
  foreach flop $members {
    lappend path [lrange $flop 1 2]
  }
  lappend path [scan_inst_xy scan_out${index}_buffer]
  set wire 0.0
  for {set step 1} {$step < [llength $path]} {incr step} {
    set wire [expr {$wire + [scan_step [lindex $path $step-1] [lindex $path $step]] / double($dbu)}]
  }
  set total_wire [expr {$total_wire + $wire}]
  incr total_flops [llength $names]
  puts $report [format "%-6d %-8s %-12s %-12s %7d %9.1f  %s" $index $clock scan_in\[$index\] scan_out\[$index\] \
    [llength $names] $wire [string map {\\ {}} [lindex $names 0]]]
  puts $report [format "%60s %s" "" [string map {\\ {}} [lindex $names end]]]

  # One header line a chain, then its flops from scan-in to scan-out, by netlist name
  puts $order "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $names]"
  foreach name $names {
    puts $order [string map {\\ {}} $name]
  }
}
puts $report ""
puts $report [format "scan_flops %d" $total_flops]
puts $report [format "synchronizer_flops %d" $kept]
puts $report [format "reset_defined_flops %d" [array size reset_defined]]
puts $report [format "removed_ties %d" $removed_ties]
puts $report [format "wire_um %.1f" $total_wire]
close $report
close $order
puts "scan: [llength $chains] chains, $total_flops flops, [format %.0f $total_wire] um, $removed_ties ties removed"
