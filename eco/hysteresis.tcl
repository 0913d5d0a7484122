# Hysteresis revision as a functional ECO on the base's database
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set start $::env(HYST_START)
set set_thread_count_value $flow_threads
set_thread_count $flow_threads
file mkdir $build/reports

source $build/hysteresis_patch.tcl
read_db $start
kit_read_liberty
set ::clock_tree_built 1
read_sdc $flow_sdc
kit_set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock $cts_min_layer-$cts_max_layer
set_global_routing_layer_adjustment $floorplan_min_layer-$floorplan_max_layer $groute_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The incremental global route starts before the netlist changes, as in the base's ECO stage, so that it follows
# every net that the patch makes. Started after them, it gave the new nets no guides, and the detailed router left
# all 208 of them without a wire while it reported no violation (trial H2 on R4's database).
if {$routed} {
  remove_fillers
  global_route -start_incremental
}

# References of the patch
# A reference is a new net, an existing flop pin, a port, a tie, or the net on a flop's D pin.
set new_nets [dict create]
set ties [dict create]
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}
proc resolve {reference} {
  global block db ties reused
  lassign $reference kind name pin
  switch $kind {
    net {
      if {[dict exists $reused $name]} {
        return [dict get $reused $name]
      }
      if {[string match hyst_net_* $name]} {
        return [new_net $name]
      }
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "hysteresis: no instance $name in the base"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    kept {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set inst [$block findInst $pin]
        if {$inst ne "NULL"} {
          set net [[$inst findITerm [lindex $reference 3]] getNet]
        } else {
          error "hysteresis: neither $name nor $pin is in the base"
        }
      }
    }
    dpin {
      set net [[[$block findInst $name] findITerm D] getNet]
    }
    port {
      # A port's own net feeds only its input buffers (and hold buffers ahead of them), so a new gate takes the
      # net after the last of them. On the port's own net it met the port with no buffer between, which sign-off's
      # port_buffers item fails (rst_n in trial H3a, and in R7, where repair had split rst_n's net between two
      # buffers). With several buffers the first by name is taken, so that the choice repeats.
      set net [[$block findBTerm $name] getNet]
      for {set depth 0} {$depth < 4} {incr depth} {
        set buffers {}
        set others 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[string match BUF* [[$inst getMaster] getName]] && [$inst getFirstOutput] ne "NULL"} {
            lappend buffers [$inst getName]
          } else {
            incr others
          }
        }
        if {$others || ![llength $buffers]} break
        set inst [$block findInst [lindex [lsort $buffers] 0]]
        set net [[$inst getFirstOutput] getNet]
      }
    }
    tie {
      if {![dict exists $ties $name]} {
        set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set cell [odb::dbInst_create $block [$db findMaster $master] hyst_tie_$name]
        set net [odb::dbNet_create $block hyst_tie_net_$name]
        [$cell getFirstOutput] connect $net
        dict set ties $name $net
      }
      return [dict get $ties $name]
    }
  }
  if {$net eq "NULL"} {
    error "hysteresis: reference $reference names no net"
  }
  return $net
}

# Reuse of existing gates
# A copied gate whose inputs are all existing nets, and which an existing gate of the same function computes from
# the same nets, is not added: its output is that gate's output. Synthesis gives the patched netlist's inverters on
# flop outputs, the reset gating and parts of the write decode, which the base already has.
proc function_of {master} {
  regsub {x[p0-9]+f?_ASAP7_75t_\w+$} $master {} function
  return $function
}
set reused [dict create]
set existing_nets [dict create]
proc existing {reference} {
  global reused
  lassign $reference kind name
  if {$kind eq "net"} {
    return [dict exists $reused $name]
  }
  return [expr {$kind ne "tie"}]
}
set changed 1
while {$changed} {
  set changed 0
  foreach cell $hyst_cells {
    lassign $cell name master origin pins
    set function [function_of $master]
    if {[string match DFF* $master] || [string match FA* $master]} continue
    set inputs {}
    set output ""
    set ready 1
    foreach entry $pins {
      lassign $entry pin reference
      if {[lindex $reference 0] eq "net" && [string match hyst_net_* [lindex $reference 1]] && $pin in {Y H L}} {
        set output [lindex $reference 1]
      } elseif {[existing $reference]} {
        lappend inputs $pin [resolve $reference]
      } else {
        set ready 0
      }
    }
    if {!$ready || $output eq "" || [dict exists $reused $output] || ![llength $inputs]} continue
    foreach iterm [[lindex $inputs 1] getITerms] {
      set inst [$iterm getInst]
      if {[function_of [[$inst getMaster] getName]] ne $function || [[$iterm getMTerm] getName] ne [lindex $inputs 0]} continue
      set same 1
      foreach {pin net} $inputs {
        set other [$inst findITerm $pin]
        if {$other eq "NULL" || [$other getNet] ne $net} {
          set same 0
        }
      }
      if {$same && [[$inst getFirstOutput] getNet] ne "NULL"} {
        dict set reused $output [[$inst getFirstOutput] getNet]
        set changed 1
        break
      }
    }
  }
}

# Nets on the D pins that the read-back takes over are found before they are rewired
set dpin_nets [dict create]
foreach rewire $hyst_rewires {
  if {[lindex $rewire 0] eq "dpin"} {
    dict set dpin_nets [lindex $rewire 1] [resolve [list dpin [lindex $rewire 1]]]
  }
}

# New cells
# Flops take their scan twin, as in the floorplan stage, and join a clock leaf and a chain below.
lassign $floorplan_scan_map flop_pattern scan_master_name
set added {}
set flops {}
foreach cell $hyst_cells {
  lassign $cell name master origin pins
  set output ""
  foreach entry $pins {
    lassign $entry pin reference
    if {$pin in {Y H L} && [dict exists $reused [lindex $reference 1]]} {
      set output reused
    }
  }
  if {$output eq "reused"} continue
  if {[regexp $flop_pattern $master]} {
    regsub $flop_pattern $master $scan_master_name master
  }
  # Registers keep their names, other cells take the patch's own
  if {[string match SDF* $master]} {
    set name [string map {[ \\[ ] \\]} $origin]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "hysteresis: cannot create $name of $master"
  }
  foreach entry $pins {
    lassign $entry pin reference
    if {[lindex $reference 0] eq "clock"} continue
    if {[lindex $reference 0] eq "dpin"} {
      [$inst findITerm $pin] connect [dict get $dpin_nets [lindex $reference 1]]
    } else {
      [$inst findITerm $pin] connect [resolve $reference]
    }
  }
  lappend added [list $inst $origin]
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}

# Every new net has exactly one driver
dict for {name net} $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "hysteresis: new net $name has $drivers drivers"
  }
}

# Cut nets
set swept {}
set cut_nets {}
foreach rewire $hyst_rewires {
  lassign $rewire kind name scope reference
  if {$kind eq "dpin"} {
    set iterm [[$block findInst $name] findITerm D]
    lappend cut_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $scope]
    continue
  }
  set old [resolve $name]
  set new [resolve $reference]
  lappend cut_nets $old
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match $scope* [$inst getName]]} continue
    $iterm disconnect
    $iterm connect $new
  }
}

# The lower flags no longer invert the signs
foreach name $hyst_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hysteresis: inverter $name is not in the base"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    error "hysteresis: inverter $name drives a port"
  }
  lappend swept $name
  lappend cut_nets $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Dead gates
# A gate whose output no longer reaches anything goes, and so, in turn, may its drivers.
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [string match TIE* [$master getName]]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        incr loads
      }
    }
    if {!$loads && [string match hyst_* [$inst getName]] == 0 && [dict exists $placed_before [$inst getName]]} {
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set changed 1
    }
  }
}

# One held flag for each compare
# A held flag feeds the margin operands of two compares, 22 pins in each, placed apart. One gate drove all 44
# over the loop's wires and missed the loop by 104 ps at SS, so each compare past the first gets a copy of the
# gate with its own net.
set origin_of [dict create]
foreach entry $added {
  dict set origin_of [[lindex $entry 0] getName] [lindex $entry 1]
}
set cloned {}
foreach entry $added {
  lassign $entry inst origin
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 9} continue
  set net [$output getNet]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {$iterm eq $output || ![dict exists $origin_of $load]} continue
    if {[regexp {^steer\.loop\.compare/margin_(?:row|gate)\[\d+\]\.(?:adder|gate)(\d\d)$} [dict get $origin_of $load] -> pair]} {
      dict lappend groups $pair $iterm
    }
  }
  if {[dict size $groups] < 2} continue
  foreach pair [lrange [lsort [dict keys $groups]] 1 end] {
    set copy_name "[$inst getName]_$pair"
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      } elseif {[$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    foreach iterm [dict get $groups $pair] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend cloned [list $copy "$origin copy for $pair"]
    puts "hysteresis: [$inst getName] copied as $copy_name for the [llength [dict get $groups $pair]] pins of compare $pair"
  }
}
set added [concat $added $cloned]

# Drive of wide fan-outs
# A copied gate takes its size from a netlist without wires. One that drives more than eight pins (a held flag
# reaches 22 in each compare) takes the largest size of its function, so its slew does not reach the full adders.
foreach entry $added {
  set inst [lindex $entry 0]
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 9} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+?)x[p0-9]+f?_(ASAP7_75t_\w+)$} $master -> function library]} continue
  set best ""
  foreach cell [get_lib_cells */${function}x*_$library] {
    set name [get_name $cell]
    set banned 0
    foreach pattern $flow_dont_use {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned && ($best eq "" || [get_property $cell area] > $best_area)} {
      set best $name
      set best_area [get_property $cell area]
    }
  }
  if {$best ne "" && $best ne $master} {
    $inst swapMaster [$db findMaster $best]
    puts "hysteresis: [$inst getName] $master -> $best for [llength [[$output getNet] getITerms]] pins"
  }
}

# Placement beside the fan-in
# Each new cell starts at the mean of the placed cells on its nets, taken in passes so that cells fed only by new
# cells follow them.
set located [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach entry $added {
    lassign $entry inst origin
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[string match hyst_* [$neighbour getName]] && ![dict exists $located [$neighbour getName]]} continue
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
set sum_x 0.0
set sum_y 0.0
dict for {name flag} $located {
  lassign [[$block findInst $name] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
foreach entry $added {
  set inst [lindex $entry 0]
  if {![dict exists $located [$inst getName]]} {
    $inst setLocation [expr {round($sum_x / [dict size $located])}] [expr {round($sum_y / [dict size $located])}]
    $inst setPlacementStatus PLACED
  }
}
foreach net [dict values $ties] {
  set inst [[lindex [$net getITerms] 0] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      break
    }
  }
  $inst setPlacementStatus PLACED
  lappend added [list $inst tie]
}

# Clock and scan
# A new flop joins the clock leaf whose buffer lies nearest, and enters that leaf's chain in front of the leaf's
# flop nearest to it. Without a tree (a trial on a placed database) it takes the clock port's net and the scan tie.
set chains_file $::env(HYST_CHAINS)
set chain_lines {}
if {[file exists $chains_file]} {
  set channel [open $chains_file]
  set chain_lines [split [string trimright [read $channel] \n] \n]
  close $channel
}
# A leaf qualifies when buffers alone lead from the clk port to it, as for the macros' clock buffers
proc ungated {inst} {
  while {1} {
    set net [[$inst getFirstInput] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} continue
  set net [[$inst getFirstOutput] getNet]
  set flops_on 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      incr flops_on
    }
  }
  if {$flops_on} {
    lappend leaves [list $inst $net]
  }
}
set scan_enable [[$block findBTerm $floorplan_scan_enable] getNet]
set joined {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set scan_enable_net ""
  if {$best eq ""} {
    [$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
    foreach other [$block getInsts] {
      if {$other ne $flop && [$other findITerm SI] ne "NULL" && [[$other findITerm SI] getNet] ne "NULL"} {
        [$flop findITerm SI] connect [[$other findITerm SI] getNet]
        break
      }
    }
    set scan_enable_net $scan_enable
    lappend joined [list [$flop getName] clk none]
  } else {
    lassign $best buffer leaf_net
    [$flop findITerm CLK] connect $leaf_net
    set next ""
    foreach iterm [$leaf_net getITerms] {
      set other [$iterm getInst]
      if {$other eq $flop || [$other findITerm SI] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$next eq "" || $distance < $next_distance} {
        set next $other
        set next_distance $distance
      }
    }
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $scan_in
    set scan_enable_net ""
    set next_name [string map {\\ {}} [$next getName]]
    set position [lsearch -exact $chain_lines $next_name]
    if {$position < 0} {
      error "hysteresis: [$next getName] is in no chain of $chains_file"
    }
    set chain_lines [linsert $chain_lines $position [string map {\\ {}} [$flop getName]]]
    lappend joined [list [$flop getName] [$leaf_net getName] $next_name]
  }
  if {$scan_enable_net ne ""} {
    [$flop findITerm SE] connect $scan_enable_net
  }
}

# Scan enable of the new flops
# A new flop on a leaf takes its scan enable from a branch of the scan-enable network, a net that a buffer of the
# network drives: the nearest branch whose worst slew at SS, with the flop's pin on it and placement parasitics,
# stays within hyst_scan_enable_slew of the 320 ps limit. The port's own net has no driving cell, and with the eight
# flops on it a base placement took it to 324 ps. Only the branches that the flops join are routed again. Routing
# every branch again, which R5 did after a DRT-1231 on a scan-enable pin, made the router stop with DRT-1231 on
# untouched pins all over the block (four stops in four attempts on trial S1's base), and on D1's base the revision
# routed clean at the first attempt without it.
set hyst_scan_enable_slew 240.0
proc scan_enable_nets {port_net} {
  set found {}
  set stack {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend stack [$iterm getInst]
    }
  }
  while {[llength $stack]} {
    set stack [lassign $stack driver]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set output [$driver getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {$net in $found} continue
    lappend found $net
    foreach load [$net getITerms] {
      if {$load ne $output && [$load isInputSignal]} {
        lappend stack [$load getInst]
      }
    }
  }
  return $found
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set scan_enable_branches [scan_enable_nets $scan_enable]
set scan_enable_report {}
foreach flop $flops {
  if {[[$flop findITerm SE] getNet] ne "NULL"} continue
  lassign [$flop getLocation] x y
  set ranked {}
  foreach net $scan_enable_branches {
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    lappend ranked [list [expr {abs($bx - $x) + abs($by - $y)}] $net]
  }
  set chosen ""
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 9] {
    set net [lindex $candidate 1]
    estimate_parasitics -placement
    set before [net_worst_slew $net]
    [$flop findITerm SE] connect $net
    estimate_parasitics -placement
    set after [net_worst_slew $net]
    if {$after <= $hyst_scan_enable_slew} {
      set chosen $net
      lappend scan_enable_report [list [$flop getName] [$net getName] [format %.1f $before] [format %.1f $after] \
        [format %.1f [expr {[lindex $candidate 0] / double($units)}]]]
      break
    }
    [$flop findITerm SE] disconnect
  }
  if {$chosen eq ""} {
    error "hysteresis: no branch of the scan-enable network among the ten nearest to [$flop getName] stays within $hyst_scan_enable_slew ps at SS"
  }
}
set header 0
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  if {[string match "chain *" [lindex $chain_lines $index]]} {
    set header $index
    continue
  }
  set fields [lindex $chain_lines $header]
  lset fields 5 [expr {$index - $header}]
  lset chain_lines $header [join $fields]
}
set channel [open $build/reports/scan_chains.txt w]
puts $channel [join $chain_lines \n]
close $channel
global_connect

# Sizes on the loop
# The copied gates keep the sizes of a netlist without wires, and the held flags' fan-in (the last-used and
# descriptor flops and their inverters) was sized for the base's loads. Timing repair sizes cells on the paths
# that fail on placement estimates and adds none. Resized base cells are legalized and rerouted with the new ones.
set sizes_before [dict create]
foreach inst [$block getInsts] {
  dict set sizes_before [$inst getName] [[$inst getMaster] getName]
}
# Flops keep their cells, so that no clock or scan net is rerouted for a resize.
estimate_parasitics -placement
set registers [all_registers]
set_dont_touch $registers
set hyst_setup_margin 20
repair_timing -setup -setup_margin $hyst_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_last_gasp
unset_dont_touch $registers
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes_before $name] && [dict get $sizes_before $name] ne [[$inst getMaster] getName]} {
    lappend resized [list $name [dict get $sizes_before $name] [[$inst getMaster] getName]]
  }
}

# Legalization of the new and resized cells alone
set touched [dict create]
foreach entry $added {
  dict set touched [[lindex $entry 0] getName] 1
}
foreach entry $resized {
  dict set touched [lindex $entry 0] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Three sites of space on each side of a new or resized cell, so that it does not take the pin access of an
# untouched neighbour. With a full adder one site from a scan flop the router stopped with DRT-1231 on the flop's
# scan-enable pin.
set hyst_padding 3
set padded [get_cells [lmap name [dict keys $touched] {string map {\\ {}} $name}]]
set_placement_padding -instances $padded -left $hyst_padding -right $hyst_padding
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  if {[lrange [dict get $placed_before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}

# Reroute of the touched nets
set nets [dict create]
foreach inst [concat [lmap entry $added {lindex $entry 0}] [lmap entry $resized {$block findInst [lindex $entry 0]}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $cut_nets {
  dict set nets [$net getName] $net
}

# Nets of pins that had no access point in an earlier attempt
# The router can stop with DRT-1231 on a pin of an untouched net (R5: a scan-in pin). Rerouting that net in the same
# session after the stop left 685 violations that 64 passes did not clear, so the script instead writes the pin's
# net to HYST_ACCESS_NETS and fails, and make runs it again from the start with those nets routed with the rest.
set access_file [expr {[info exists ::env(HYST_ACCESS_NETS)] ? $::env(HYST_ACCESS_NETS) : ""}]
set access_nets {}
if {$access_file ne "" && [file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hysteresis: net $name of an earlier DRT-1231 is not found"
  }
  dict set nets $name $net
}
puts "hysteresis: [llength $access_nets] nets of earlier DRT-1231 stops routed again"

set route_seconds 0
set markers 0
if {$routed} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/hysteresis_congestion.rpt
  set begin [clock seconds]
  if {[catch {detailed_route -output_drc $build/reports/hysteresis_drc.rpt -drc_report_iter_step 10 -verbose 1} error]} {
    set pin ""
    set log $build/logs/6_hysteresis.log
    if {[string match *DRT-1231* $error] && [file exists $log]} {
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
      }
      close $channel
    }
    if {$pin eq "" || $access_file eq ""} {
      error "hysteresis: detailed route failed: $error"
    }
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    set plain [string map {\\ {}} $pin]
    if {$iterm eq "NULL" && [llength [get_pins -quiet $plain]]} {
      set iterm [sta::sta_to_db_pin [get_pins $plain]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "hysteresis: DRT-1231 on $pin, which is not found"
    }
    set channel [open $access_file a]
    puts $channel [[$iterm getNet] getName]
    close $channel
    puts "hysteresis: DRT-1231 on $pin, net [[$iterm getNet] getName] written to $access_file"
    error "hysteresis: DRT-1231 on $pin; run again with its net routed from the start"
  }
  set route_seconds [expr {[clock seconds] - $begin}]
  foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
  }
}

# Every signal net with more than one pin has a wire
set unrouted {}
if {$routed} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
}

write_db $build/6_route.odb
write_verilog $build/6_route.v

# Report
set report [open $build/reports/hysteresis.rpt w]
puts $report "Hysteresis ECO on [file tail $start] ([expr {$routed ? "routed" : "placed, not routed"}])"
puts $report ""
puts $report [format "Cells added: %d (%d copied gates reused from the base)" [llength $added] [dict size $reused]]
set by_master [dict create]
foreach entry $added {
  dict incr by_master [[[lindex $entry 0] getMaster] getName]
}
dict for {master count} $by_master {
  puts $report [format "  %-24s %4d" $master $count]
}
puts $report "Cells removed: [llength $swept] $swept"
puts $report "Cells resized: [llength $resized]"
foreach entry $resized {
  puts $report "  [join $entry {  }]"
}
puts $report [format "Cells moved: %d of %d" [llength $moved] [dict size $placed_before]]
puts $report "Nets rerouted: [expr {$routed ? [dict size $nets] : 0}] ([dict size $nets] touched), detailed route $route_seconds s"
puts $report "Signal nets of more than one pin without a wire: [llength $unrouted] [lrange $unrouted 0 19]"
puts $report "Router markers after the route: $markers"
puts $report "Nets routed again for an earlier DRT-1231: [llength $access_nets] $access_nets"
puts $report ""
puts $report "New flops: clock leaf and the chain's flop after them"
foreach entry $joined {
  puts $report "  [join $entry {  }]"
}
puts $report ""
puts $report "New flops' scan enable: branch net, its worst slew at SS before and after (placement parasitics, ps), distance to its buffer (um)"
foreach entry $scan_enable_report {
  puts $report "  [join $entry {  }]"
}
close $report
puts "hysteresis: [llength $added] cells added, [llength $swept] removed, [llength $moved] moved, [dict size $nets] nets touched"
if {[llength $unrouted]} {
  error "hysteresis: [llength $unrouted] signal nets without a wire, among them [lrange $unrouted 0 9]"
}
if {$markers} {
  error "hysteresis: $markers router markers after the route"
}
