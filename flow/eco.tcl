# Timing ECO of tse on the routed database, judged on extracted parasitics as sign-off reads them
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

# Extraction session
# extract_parasitics rewrites every net's wire in its own order and drops the router's patches, and a detailed
# route on such a database found 1.5 million markers. Each extraction therefore runs in a session of its own on a
# saved database, and this session only reads the SPEF.
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) database spef
  read_db $database
  # Cut resistances in ohms, as sign-off's extraction sets them
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  write_spef $spef
  exit
}

proc extract {database spef} {
  exec env ECO_EXTRACT=[list $database $spef] openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
}

# The kit has one set of extraction rules, so one SPEF serves every corner
proc read_parasitics {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}

file mkdir $build/reports
set spef_before $build/reports/eco_before.spef
extract $build/6_route.odb $spef_before

# Views, constraints and parasitics
# Sign-off's SS, TT and FF are the slow, typical and fast corners here. The other stages load only the slow and
# fast ones, but sign-off also judges hold at TT.
read_db $build/6_route.odb
define_corners slow typical fast
foreach {corner library_corner} {slow SS typical TT fast FF} {
  foreach file [concat [kit_liberty $library_corner] [kit_macro_liberty]] {
    read_liberty -corner $corner $file
  }
}
# The SDC ties the port delays to the register nearest the mean clock arrival, which it finds as it is read, so
# the parasitics come first, as in sign-off; read before them, R4's reference was a different register and this
# stage read an input's hold 3.3 ps better than sign-off at FF. The SPEF is read again after the SDC, since the
# timer keeps the reduced nets that it had when the SDC asked for arrivals and the SDC's loads would miss them.
# With the three corners loaded, the register is the one nearest the mean at all of them, and sign-off's, a corner
# at a time, can differ: the hold margin below covers that (0.2 ps on the same input at FF in R4).
set ::clock_tree_built 1
set block [ord::get_db_block]
read_parasitics $spef_before
read_sdc $flow_sdc
read_parasitics $spef_before
kit_set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock $cts_min_layer-$cts_max_layer
set_global_routing_layer_adjustment $floorplan_min_layer-$floorplan_max_layer $groute_adjustment

# Clock wires and placement before the repair
# A clock net is one of the CLOCK type or one that the tree builder named. Each wire is kept as a checksum of its
# shapes and vias, which does not depend on the order in which the router wrote them.
proc wire_checksum {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [zlib crc32 [lsort -unique $shapes]]
}
proc clock_wires {} {
  global block
  set checksums [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
      dict set checksums [$net getName] [wire_checksum $net]
    }
  }
  return $checksums
}
proc placements {} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
set clocks_before [clock_wires]
set cells_before [placements]

# Slack figures
# Shift mode differs from func in its case analysis, and hold does not depend on the period, so shift hold is
# judged on the func constraints with scan enable and test mode held at 1.
proc slacks {} {
  set figures [dict create]
  foreach {corner name} {slow SS typical TT fast FF} {
    set scene [sta::find_scene $corner]
    dict set figures setup_func_$name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_func_$name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  foreach {corner name} {slow SS typical TT fast FF} {
    dict set figures hold_shift_$name [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $figures
}

# Hold margin in ps
# An end whose hold slack is under the margin at any corner, in either mode, is repaired although it meets hold:
# sign-off's own extraction reads a path up to about 1 ps apart from this stage's, and a later ECO on this database
# moves the wires beside it. R4 left one end at +0.5 ps at FF, which the hysteresis revision took to -0.4 ps
# without touching it. ECO_HOLD_MARGIN gives another margin; the revision's run of this stage sets 0, since its
# cell budget is counted from the base and a hold miss there is a real one.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? double($::env(ECO_HOLD_MARGIN)) : 3.0}]
# An end that meets hold but has less setup slack than this at SS keeps its timing and is reported
set hold_setup_guard 25.0

# Endpoints of one check with slack under a limit, as a dictionary from pin name to slack
proc failing_ends {corner min_max {limit 0}} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $min_max -scenes $corner -slack_max $limit -group_path_count 10000 \
                 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# Pins over their slew or capacitance limit at the slow corner, with the limit and the value
proc limit_misses {check} {
  tee -quiet -variable text [list report_check_types -$check -violators -scenes slow -no_line_splits]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value]} {
      lappend found [list $pin $limit $value]
    }
  }
  return $found
}

proc failures {{hold_limit 0}} {
  set found [dict create]
  dict set found setup [failing_ends slow max]
  foreach corner {slow typical fast} {
    dict set found hold_func_$corner [failing_ends $corner min $hold_limit]
  }
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  foreach corner {slow typical fast} {
    dict set found hold_shift_$corner [failing_ends $corner min $hold_limit]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  dict set found slew [limit_misses max_slew]
  dict set found capacitance [limit_misses max_capacitance]
  return $found
}

# Scan-enable network at SS
# Each net from the scan_en port through its buffers, with its worst pin slew on the extracted wires. New flops of
# a revision join this network, so the report shows what they did to it.
proc scan_enable_slews {} {
  global block
  set found {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value > $worst} {
          set worst $value
          set worst_pin [get_full_name $pin]
        }
      }
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$inst getFirstOutput] ne "NULL"} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
    lappend found [list [$net getName] [llength [$net getITerms]] $worst $worst_pin]
  }
  return [lsort -real -decreasing -index 2 $found]
}
# Register clock pins on trunk nets
# The tree builder can leave a register on a net that also drives tree buffers. Its clock then comes a level or
# more before every other register's, and one such flop set the block's skew at SS (288 ps against at least 308 ps
# for the rest). Each such pin gets a tree buffer of its own beside it below. A revision's run sets
# ECO_CLOCK_SINKS to 0, since its clock tree is frozen.
set clock_sink_repair [expr {[info exists ::env(ECO_CLOCK_SINKS)] ? $::env(ECO_CLOCK_SINKS) : 1}]
set clock_sink_cell BUFx4_ASAP7_75t_L
proc trunk_sinks {} {
  global block
  set registers [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set registers [get_full_name $pin] 1
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists $registers $name]} {
        lappend sinks $name
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
      }
    }
    if {$buffers && [llength $sinks]} {
      foreach sink $sinks {
        lappend found [list $sink [$net getName]]
      }
    }
  }
  return [lsort -index 0 $found]
}
set trunk_pins [expr {$clock_sink_repair ? [trunk_sinks] : {}}]

set scan_enable_before [scan_enable_slews]
set slacks_before [slacks]
set failed [failures $hold_margin]
set report [open $build/reports/eco.rpt w]
puts $report "Timing ECO on [file tail $build/6_route.odb], extracted parasitics read from a SPEF for each corner"
puts $report ""
puts $report [format "Failing before the repair, hold counted under a margin of %.1f ps" $hold_margin]
set hold_pins [dict create]
set setup_pins {}
set limit_pins {}
dict for {check ends} $failed {
  switch -glob $check {
    slew - capacitance {
      foreach miss $ends {
        lassign $miss pin limit value
        puts $report [format "  %-16s %-50s %10s over %s" $check $pin $value $limit]
        lappend limit_pins $pin
      }
    }
    default {
      dict for {pin slack} $ends {
        puts $report [format "  %-16s %-50s %10.1f ps" $check $pin $slack]
        if {$check eq "setup"} {
          lappend setup_pins $pin
        } elseif {![dict exists $hold_pins $pin] || $slack < [dict get $hold_pins $pin]} {
          dict set hold_pins $pin $slack
        }
      }
    }
  }
}
flush $report

puts $report ""
puts $report "Register clock pins on trunk nets"
foreach entry $trunk_pins {
  puts $report [format "  %-50s on %s" {*}$entry]
}
if {![llength $trunk_pins]} {
  puts $report "  none"
}
flush $report

if {![dict size $hold_pins] && ![llength $setup_pins] && ![llength $limit_pins] && ![llength $trunk_pins]} {
  puts $report "  none"
  puts $report ""
  puts $report "Nothing fails, so nothing is changed and 6_eco.odb is a copy of 6_route.odb."
  puts $report ""
  puts $report "Scan-enable nets at SS, the five of the highest slew ([llength $scan_enable_before] nets; pins, worst slew in ps, its pin)"
  foreach entry [lrange $scan_enable_before 0 4] {
    puts $report [format "    %-40s %4d %8.1f  %s" {*}$entry]
  }
  puts $report ""
  puts $report [format "%-18s %10s" check worst_ps]
  dict for {name value} $slacks_before {
    puts $report [format "%-18s %10.1f" $name $value]
  }
  close $report
  puts "eco: nothing fails, database unchanged"
  file copy -force $build/6_route.odb $build/6_eco.odb
  exit
}

# Repair
remove_fillers
global_route -start_incremental

# Slew and capacitance
# The driver of each net over a limit takes the smallest equivalent cell of its own flavour that brings every pin
# of the net 10% inside the limit on the extracted wire. The net's parasitics stay those of the SPEF.
proc max_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}
set resized [dict create]
set limit_nets [dict create]
set slew_limits [dict create]
foreach check {slew capacitance} {
  foreach miss [dict get $failed $check] {
    lassign $miss pin_name limit
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set limit_nets [get_full_name $net] $net
    if {$check eq "slew"} {
      dict set slew_limits [get_full_name $net] $limit
    }
  }
}
# A net that no cell drives is an input port's own net. Its loads move behind a new buffer at the port, the
# smallest of port_buffer_cells that brings every pin 10% inside the limit, and the buffer counts as an added cell.
# A net without any driver, or one that no size clears, stops the stage with a message that names it.
set port_buffer_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set port_buffers [dict create]
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [max_slew $pin])}]
  }
  return $worst
}
dict for {net_name net} $limit_nets {
  # A net that misses only its capacitance limit is held to the usual 320 ps
  set slew_limit [expr {[dict exists $slew_limits $net_name] ? [dict get $slew_limits $net_name] : 320.0}]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    set port [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
    if {$port eq ""} {
      error "eco: net $net_name misses its slew or capacitance limit and has no driver, neither a cell nor an input port"
    }
    set port_name [get_full_name $port]
    set bterm [$block findBTerm $port_name]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    set buffer_name eco_port_[string map {[ _ ] _} $port_name]
    set chosen ""
    foreach cell $port_buffer_cells {
      if {$chosen eq ""} {
        insert_buffer -buffer_cell $cell -net $net_name -buffer_name $buffer_name -location $location
        set new_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
        set new_name [get_full_name $new_inst]
        set new_net [get_nets -of_objects [get_pins -of_objects $new_inst -filter "direction == output"]]
        set chosen $cell
      } else {
        replace_cell $new_inst $cell
        set chosen $cell
      }
      tee -quiet -variable text [list report_check_types -max_capacitance -violators -scenes slow -net $new_net]
      set worst [net_worst_slew $new_net]
      if {$worst <= 0.9 * $slew_limit && ![string match *VIOLATED* $text]} break
      set chosen ""
    }
    if {$chosen eq ""} {
      error "eco: net $net_name of input port $port_name misses its limit, and no buffer of $port_buffer_cells at the port brings it inside"
    }
    dict set port_buffers $new_name [list $chosen $port_name]
    puts [format "eco: %s (%s) buffers input port %s, worst slew behind it %.1f" $new_name $chosen $port_name $worst]
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set master_cell [lindex [get_lib_cells */$master] 0]
  set master_pins [lsort [lmap pin [get_lib_pins -of_objects $master_cell] {get_name $pin}]]
  # Sizes of one function differ only in the drive part of the name (INVx1, INVx2, NAND2xp5, BUFx12f)
  regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_(.+)$} $master -> base size fraction library
  set candidates [dict create]
  foreach cell [get_lib_cells */${base}x*_$library] {
    set name [get_name $cell]
    if {[get_property $cell area] <= [get_property $master_cell area]
        || [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]] ne $master_pins} {
      continue
    }
    set banned 0
    foreach pattern $flow_dont_use {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      dict set candidates $name [get_property $cell area]
    }
  }
  set chosen ""
  set by_area {}
  dict for {name area} $candidates {
    lappend by_area [list $area $name]
  }
  foreach candidate [lsort -real -index 0 $by_area] {
    set name [lindex $candidate 1]
    replace_cell $inst $name
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      set worst [expr {max($worst, [max_slew $pin])}]
    }
    tee -quiet -variable text [list report_check_types -max_capacitance -violators -scenes slow -net $net]
    if {$worst <= 0.9 * $slew_limit && ![string match *VIOLATED* $text]} {
      set chosen $name
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $inst $master
    puts "eco: no size of $master brings $net_name inside its limits"
    continue
  }
  dict set resized $inst_name [list $master $chosen]
  puts [format "eco: %s %s -> %s, worst slew on %s %.1f" $inst_name $master $chosen $net_name $worst]
}

# Hold
# Each hold miss gets buffers in front of the failing pin alone, so a scan hop is delayed on its SI branch and the
# functional D path of the same launching flop keeps its timing. The hold buffer is the one that timing repair
# uses here, since the delay cells (HB*xp67) are on the flow's dont-use list. A buffer is added until the pin
# clears the margin in both modes at every corner, at most three a pin. A sink of the same net whose hold slack is
# within hold_sibling_guard of the margin joins the failing pin behind the same buffer: the net loses those loads
# and is routed again, which took a sibling from above the margin to -5.1 ps at FF in a trial (two copies of one
# statistics word sharing the write data).
set hold_sibling_guard 10.0
set hold_cell BUFx2_ASAP7_75t_R
proc worst_hold {pin} {
  set worst ""
  foreach mode {0 1} {
    set_case_analysis $mode [get_ports {scan_en test_mode}]
    foreach corner {slow typical fast} {
      set ends [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $worst
}
proc worst_setup {pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set added [dict create]
set kept [dict create]
set index 0
set units [$block getDbUnitsPerMicron]
set grouped [dict create]

# Clock buffers for the trunk sinks
# The register's data and scan inputs are clocked later now, so their hold is judged again with the rest.
set trunk_nets {}
foreach entry $trunk_pins {
  lassign $entry pin_name net_name
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $clock_sink_cell -load_pins [list $pin] -buffer_name eco_clock_$index \
    -net_name eco_clock_net_$index -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr index
  set net [$iterm getNet]
  $net setSigType CLOCK
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  dict set added $name [list $clock_sink_cell [list $pin_name]]
  lappend trunk_nets $net_name
  puts "eco: $name before $pin_name, which was on $net_name"
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_full_name $input] eq $pin_name} continue
    set slack [worst_hold $input]
    if {$slack ne "" && $slack < $hold_margin} {
      dict set hold_pins [get_full_name $input] $slack
      puts [format "eco: %s hold %.1f ps with its clock buffered" [get_full_name $input] $slack]
    }
  }
}

dict for {pin_name slack} $hold_pins {
  if {[dict exists $grouped $pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {$slack >= 0} {
    set setup [worst_setup $pin]
    if {$setup ne "" && $setup < $hold_setup_guard} {
      dict set kept $pin_name [list $slack $setup]
      puts [format "eco: %s meets hold by %.1f ps and has %.1f ps setup slack, kept" $pin_name $slack $setup]
      continue
    }
  }
  set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  if {$iterm eq "NULL"} {
    set iterm [sta::sta_to_db_pin $pin]
  }

  # Siblings near the margin on the same net
  set group [list $pin]
  foreach sibling [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set sibling_name [get_full_name $sibling]
    if {$sibling_name eq $pin_name || [dict exists $grouped $sibling_name] || [dict exists $kept $sibling_name]} {
      continue
    }
    set sibling_slack [worst_hold $sibling]
    if {$sibling_slack ne "" && $sibling_slack < $hold_margin + $hold_sibling_guard} {
      lappend group $sibling
      dict set grouped $sibling_name $pin_name
      puts [format "eco: %s joins %s, hold slack %.1f ps" $sibling_name $pin_name $sibling_slack]
    }
  }

  for {set count 0} {$count < 3 && $slack < $hold_margin} {incr count} {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $hold_cell -load_pins $group -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr index
    # The resizer appends a number to the names given, so the buffer is found as the pin's new driver
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    dict set added $name [list $hold_cell [lmap member $group {get_full_name $member}]]
    set slack [worst_hold $pin]
    foreach member [lrange $group 1 end] {
      set slack [expr {min($slack, [worst_hold $member])}]
    }
    puts [format "eco: %s before %s, hold slack %.1f ps" $name [join [lmap member $group {get_full_name $member}] " "] $slack]
  }
}

# Setup
# The base met setup on every routed database so far. A miss, as in a revision's ECO, lets timing repair size
# cells on the failing paths, on the extracted wires, with a margin of 5 ps for sign-off's own extraction. It adds
# no buffers, and flops keep their cells, since a resized flop's clock net would be rerouted and the clock tree is
# frozen.
set setup_margin 5
if {[llength $setup_pins]} {
  set registers [all_registers]
  set_dont_touch $registers
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_last_gasp
  unset_dont_touch $registers
}

# Cells that the repair added or resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set touched $name added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set touched $name resized
  }
}

# Legalization of the touched cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every placement change outside the touched set is a failure
set cells_after [placements]
set moved {}
set strays {}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend strays "$name removed"
    continue
  }
  set after [dict get $cells_after $name]
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    lappend moved $name
    if {![dict exists $touched $name]} {
      lappend strays $name
    }
  }
}

# Wires of every signal net on a touched cell
set nets [dict create]
dict for {name how} $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# Nets of pins that had no access point in an earlier attempt
# The router can stop with DRT-1231 on a pin of a net that was not touched. Rerouted in the same session after the
# stop, such a net left 35 violations that 60 passes did not clear (trial S1), so the stage instead writes the pin's
# net to ECO_ACCESS_NETS and fails, and make runs it again from the routed database with those nets routed from the
# start.
set access_file [expr {[info exists ::env(ECO_ACCESS_NETS)] ? $::env(ECO_ACCESS_NETS) : ""}]
set access_nets {}
if {$access_file ne "" && [file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of an earlier DRT-1231 is not found"
  }
  dict set nets $name $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

# Detailed route
set start [clock seconds]
if {[catch {tee -variable route_log [list detailed_route -output_drc $build/reports/eco_drc.rpt \
    -drc_report_iter_step 10 -verbose 1]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $access_file eq ""} {
    error "eco: detailed_route failed: $message"
  }
  set channel [open $access_file a]
  foreach {line pin_name} $pins {
    set iterm NULL
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [file tail $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 on $pin_name, which has no net to reroute"
    }
    puts $channel [[$iterm getNet] getName]
    puts "eco: DRT-1231 on $pin_name, net [[$iterm getNet] getName] written to $access_file"
  }
  close $channel
  error "eco: DRT-1231; run again with the nets of $access_file routed from the start"
}
set route_seconds [expr {[clock seconds] - $start}]
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}

# The database is saved before the next extraction, which would rewrite the wires
write_db $build/6_eco.odb
set clocks_after [clock_wires]

set spef_after $build/reports/eco_after.spef
extract $build/6_eco.odb $spef_after
read_parasitics $spef_after
set slacks_after [slacks]
set scan_enable_after [scan_enable_slews]
set failed_after [failures]

# Report
puts $report ""
puts $report "Cells added"
dict for {name change} $added {
  lassign $change master pin_names
  lassign [dict get $cells_after $name] master x y orient
  puts $report [format "  %-20s %-24s before %-45s at %.3f %.3f um" $name $master [join $pin_names " "] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts $report ""
puts $report [format "Ends under the hold margin kept for their setup slack (under %.1f ps at SS)" $hold_setup_guard]
dict for {pin_name figures} $kept {
  puts $report [format "  %-50s hold %6.1f ps  setup %6.1f ps" $pin_name {*}$figures]
}
puts $report ""
puts $report "Input ports buffered for a slew or capacitance miss on their own net"
dict for {name change} $port_buffers {
  puts $report [format "  %-20s %-24s at port %s" $name {*}$change]
}
if {![dict size $port_buffers]} {
  puts $report "  none"
}
# Every cell whose master changed in this stage, from either branch: the slew and capacitance branch sizes the
# drivers above, and the setup branch's timing repair gives cells another size or Vt
puts $report ""
# Names are compared without the escapes that one of the two databases' name forms carries.
set resized_plain [lmap name [dict keys $resized] {string map {\\ {}} $name}]
set resized_all {}
dict for {name how} $touched {
  if {$how ne "resized"} continue
  set branch [expr {[string map {\\ {}} $name] in $resized_plain ? "slew/capacitance" : "setup"}]
  lappend resized_all [list $name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0] $branch]
}
puts $report "Cells resized ([llength $resized_all])"
foreach entry [lsort -index 0 $resized_all] {
  puts $report [format "  %-40s %s -> %s  (%s)" {*}$entry]
}
puts $report ""
puts $report "Cells moved by legalization"
foreach name $moved {
  lassign [dict get $cells_before $name] master x0 y0
  lassign [dict get $cells_after $name] master x1 y1
  puts $report [format "  %-20s %.3f %.3f -> %.3f %.3f um" $name [expr {double($x0) / $units}] \
    [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}
puts $report ""
puts $report "Nets rerouted ([dict size $nets])"
foreach name [lsort [dict keys $nets]] {
  puts $report "  $name[expr {$name in $access_nets ? {  (DRT-1231 on an untouched pin)} : {}}]"
}
puts $report ""
puts $report [format "Detailed route: %d s, %d markers, %d nets of earlier DRT-1231 stops routed from the start" \
  $route_seconds $markers [llength $access_nets]]
puts $report ""
puts $report [format "%-18s %10s %10s" check before_ps after_ps]
dict for {name value} $slacks_before {
  puts $report [format "%-18s %10.1f %10.1f" $name $value [dict get $slacks_after $name]]
}

puts $report ""
puts $report "Scan-enable nets at SS, the five of the highest slew, before and after (pins, worst slew in ps, its pin)"
foreach label {before after} entries [list $scan_enable_before $scan_enable_after] {
  puts $report "  $label: [llength $entries] nets"
  foreach entry [lrange $entries 0 4] {
    puts $report [format "    %-40s %4d %8.1f  %s" {*}$entry]
  }
}

set errors {}
puts $report ""
puts $report "Failing after the repair"
set left 0
dict for {check ends} $failed_after {
  if {$check in {slew capacitance}} {
    foreach miss $ends {
      puts $report [format "  %-16s %-50s %10s over %s" $check {*}$miss]
      incr left
    }
  } else {
    dict for {pin slack} $ends {
      puts $report [format "  %-16s %-50s %10.1f ps" $check $pin $slack]
      incr left
    }
  }
}
if {!$left} {
  puts $report "  none"
}

set changed_clocks {}
dict for {name checksum} $clocks_before {
  if {$name in $trunk_nets} continue
  if {![dict exists $clocks_after $name] || [dict get $clocks_after $name] ne $checksum} {
    lappend changed_clocks $name
  }
}
puts $report ""
puts $report [format "Clock nets: %d compared by the checksum of their wires, %d changed %s" \
  [expr {[dict size $clocks_before] - [llength $trunk_nets]}] [llength $changed_clocks] $changed_clocks]
puts $report "Trunk nets routed again for their buffered sinks: [llength $trunk_nets] $trunk_nets"
puts $report [format "Cells outside the touched set that moved: %d %s" [llength $strays] $strays]
if {$markers} {
  lappend errors "$markers router markers"
}
if {[llength $changed_clocks]} {
  lappend errors "[llength $changed_clocks] clock nets rewired"
}
if {[llength $strays]} {
  lappend errors "[llength $strays] untouched cells moved"
}
if {[llength $errors]} {
  puts $report "FAIL: [join $errors {, }]"
  close $report
  error "eco: [join $errors {, }]"
}
puts $report [expr {$left ? "PASS with $left endpoints still failing" : "PASS"}]
close $report
