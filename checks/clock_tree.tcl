# Clock latency and skew at the register and macro clock pins, in one corner and mode
source flow/settings.tcl
source flow/kit.tcl
source checks/layout_check.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set tag $mode/$corner
set work $::env(FLOW_BUILD)/clock_tree
file mkdir $work
set_thread_count [check_threads]

# Skew limit
# 60 ps is the project's own target, which the settings or CLOCK_MAX_SKEW_PS may replace
set max_skew 60
if {[info exists clock_max_skew_ps]} {
  set max_skew $clock_max_skew_ps
}
if {[info exists ::env(CLOCK_MAX_SKEW_PS)] && $::env(CLOCK_MAX_SKEW_PS) ne ""} {
  set max_skew $::env(CLOCK_MAX_SKEW_PS)
}

# Database, views and constraints
set database [layout_database]
if {![dict exists $flow_modes $mode] || $corner ni {SS TT FF}} {
  result clock_session/$tag 0 "no mode $mode or no corner $corner"
  finish
}
read_db $database
set block [ord::get_db_block]
foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc [dict get $flow_modes $mode]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave the gated registers unclocked
# in shift. Scan enable is freed there, since it reaches the clock tree only at those gates.
set note ""
set scan_enable [get_ports $floorplan_scan_enable]
if {[sta::pin_case_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
  unset_case_analysis $scan_enable
  set note "$floorplan_scan_enable freed from its case value of 1, for the clock gates"
}

# Parasitics
# Extraction depends on no corner, so the first session writes the SPEF and the others read it. A database with no
# wires gets placement estimates, and the check then fails.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  if {![file readable $spef]} {
    result clock_parasitics/$tag 0 "$spef cannot be read"
    finish
  }
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  set spef $work/[file rootname [file tail $database]].spef
  set source [list [file normalize $database] [file mtime $database] [file size $database]]
  set previous ""
  if {[file exists $spef.source]} {
    set channel [open $spef.source]
    set previous [string trim [read $channel]]
    close $channel
  }
  if {$previous ne $source} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
    write_spef $spef
    set channel [open $spef.source w]
    puts $channel $source
    close $channel
  }
  read_spef $spef
  set parasitics "extracted with the kit's rcx_patterns.rules"
} else {
  kit_set_rc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {$parasitics eq "estimated from placement"} {
  result clock_parasitics/$tag 0 "$parasitics, since the database has no wires"
} else {
  result clock_parasitics/$tag 1 $parasitics
}
sta::find_timing

# Sinks
# Every edge-triggered register's clock pin, and every clock pin of a macro, read or write
set macro_names {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_names [$master getName]
    }
  }
}
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach name $macro_names {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name"] {
    foreach pin [get_pins -of_objects $cell] {
      set port [sta::Pin_liberty_port $pin]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Latency of each sink
# The late arrival of the clock edge that reaches the pin rising, with the SDC's derates, less the edge's time
set latencies [dict create]
set unclocked {}
set ideal 0
dict for {name pin} $sinks {
  set kind [expr {[[[$pin instance] cell] name] in $macro_names ? "macro" : "flop"}]
  set arrivals [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { (\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock edge propagation]} continue
    if {$propagation ne "prop"} {
      incr ideal
    }
    set time [expr {1e12 * ([$path arrival] - [sta::Clock_time [sta::find_clock $clock] [expr {$edge eq "^" ? "rise" : "fall"}]])}]
    if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
      dict set arrivals $clock $time
    }
  }
  $paths finish
  if {![dict size $arrivals]} {
    lappend unclocked $name
  }
  dict for {clock time} $arrivals {
    dict lappend latencies $clock [list $name $kind $time]
  }
}
set sink_detail "[dict size $sinks] clock pins of registers and macros"
if {[llength $unclocked]} {
  append sink_detail ", [llength $unclocked] reached by no clock: [lrange $unclocked 0 4]"
}
if {$ideal} {
  append sink_detail ", $ideal arrivals from ideal clocks"
}
result clock_sinks/$tag [expr {[dict size $sinks] && ![llength $unclocked] && !$ideal}] $sink_detail

# Figures by clock
proc spread {entries} {
  if {![llength $entries]} {
    return {}
  }
  set sorted [lsort -real -index 2 $entries]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 2]}]
  }
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  return [dict create count [llength $entries] min [lindex $earliest 2] max [lindex $latest 2] \
    mean [expr {$sum / [llength $entries]}] skew [expr {[lindex $latest 2] - [lindex $earliest 2]}] \
    earliest [lindex $earliest 0] latest [lindex $latest 0]]
}
set rows [open $work/${mode}_$corner.rows w]
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  result clock_skew/$tag 0 "the SDC defines no clock"
}
foreach clock $clocks {
  if {![dict exists $latencies $clock]} {
    result clock_skew/$clock/$mode/$corner 0 "no sink reached"
    continue
  }
  set entries [dict get $latencies $clock]
  set all [spread $entries]
  set flops [spread [lsearch -all -inline -index 1 $entries flop]]
  set macros [spread [lsearch -all -inline -index 1 $entries macro]]
  set ok [expr {[dict get $all skew] <= $max_skew}]
  puts $rows [list clock $clock mode $mode corner $corner all $all flops $flops macros $macros limit $max_skew \
    parasitics $parasitics note $note result [expr {$ok ? "PASS" : "FAIL"}]]
  result clock_skew/$clock/$mode/$corner $ok [format "%.1f ps, limit %s ps, latency %.1f to %.1f ps over %d sinks, latest %s" \
    [dict get $all skew] $max_skew [dict get $all min] [dict get $all max] [dict get $all count] [dict get $all latest]]
}
puts $rows [list session $tag failures $failures]
close $rows
finish
