# Clock tree report from the figures of every corner and mode
lassign $argv database modes corners
set work $::env(FLOW_BUILD)/clock_tree
set failures 0

# Rows of each session, and the count of items that failed in it
set entries {}
foreach mode $modes {
  foreach corner $corners {
    set file $work/${mode}_$corner.rows
    set finished 0
    if {[file readable $file]} {
      set channel [open $file]
      foreach line [split [string trim [read $channel]] \n] {
        if {[dict exists $line session]} {
          set finished 1
          incr failures [dict get $line failures]
        } elseif {$line ne ""} {
          lappend entries $line
        }
      }
      close $channel
    }
    if {!$finished} {
      puts "FAIL clock_report/$mode/$corner: the session left no figures"
      incr failures
    }
  }
}

proc figure {spread key {format %.1f}} {
  if {![dict size $spread]} {
    return -
  }
  return [format $format [dict get $spread $key]]
}

file mkdir $::env(FLOW_BUILD)/reports
set report [open $::env(FLOW_BUILD)/reports/clock_tree.rpt w]
set limits [lsort -unique [lmap entry $entries {dict get $entry limit}]]
puts $report "Clock latency and skew of [file tail $database]"
puts $report ""
puts $report "Sinks are the clock pins of every edge-triggered register and every macro. Latency is the late arrival of"
puts $report "the clock edge at the pin, with the SDC's derates, in one OpenROAD session for each corner and mode. The"
puts $report "skew limit of [join $limits {, }] ps is the project's own target."
puts $report ""
set columns "%-8s %-6s %-6s %6s %6s %6s %8s %8s %8s %8s %9s %9s  %s"
puts $report [format $columns clock mode corner sinks flops macros min_ps mean_ps max_ps skew_ps flop_skew macro_skew result]
set worst [dict create]
foreach entry $entries {
  set all [dict get $entry all]
  set flops [dict get $entry flops]
  set macros [dict get $entry macros]
  puts $report [format $columns [dict get $entry clock] [dict get $entry mode] [dict get $entry corner] \
    [dict get $all count] [figure $flops count %d] [figure $macros count %d] [figure $all min] [figure $all mean] \
    [figure $all max] [figure $all skew] [figure $flops skew] [figure $macros skew] [dict get $entry result]]
  set clock [dict get $entry clock]
  foreach {key value} [list skew [dict get $all skew] latency [dict get $all max]] {
    if {![dict exists $worst $clock $key] || $value > [dict get $worst $clock $key]} {
      dict set worst $clock $key $value
    }
  }
}
puts $report ""
puts $report "Earliest and latest sinks"
foreach entry $entries {
  set all [dict get $entry all]
  puts $report [format "  %-8s %-6s %-3s %s %.1f ps, %s %.1f ps" [dict get $entry clock] [dict get $entry mode] \
    [dict get $entry corner] [dict get $all earliest] [dict get $all min] [dict get $all latest] [dict get $all max]]
}
puts $report ""
puts $report "Parasitics and notes"
foreach entry $entries {
  set text [dict get $entry parasitics]
  if {[dict get $entry note] ne ""} {
    append text ", " [dict get $entry note]
  }
  puts $report [format "  %-8s %-6s %-3s %s" [dict get $entry clock] [dict get $entry mode] [dict get $entry corner] $text]
}
close $report

if {[dict size $worst]} {
  set line FIGURE
  dict for {clock values} $worst {
    append line [format " %s_skew_ps %.1f %s_latency_ps %.1f" $clock [dict get $values skew] $clock [dict get $values latency]]
  }
  puts $line
}
if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
