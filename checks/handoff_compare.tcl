# Port slacks of the hand-off SDC against the flow's, within 0.5 ps: handoff_compare.tcl HANDOFF FLOW
set tolerance 0.5
lassign $argv handoff_file flow_file
proc read_slacks {file} {
  if {![file readable $file]} {
    puts "FAIL handoff_sdc: $file was not written"
    exit 1
  }
  set channel [open $file]
  set found [dict create]
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {[llength $line] != 3} {
      puts "FAIL handoff_sdc: unparsed line in $file: $line"
      exit 1
    }
    dict set found [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  if {![dict size $found]} {
    puts "FAIL handoff_sdc: $file lists no port"
    exit 1
  }
  return $found
}
set handoff [read_slacks $handoff_file]
set flow [read_slacks $flow_file]
set misses {}
set worst 0.0
dict for {port figures} $flow {
  if {![dict exists $handoff $port]} {
    lappend misses "$port missing"
    continue
  }
  foreach a $figures b [dict get $handoff $port] check {setup hold} {
    if {$a eq "none" || $b eq "none"} {
      if {$a ne $b} {
        lappend misses "$port $check flow $a hand-off $b"
      }
      continue
    }
    set worst [expr {max($worst, abs($a - $b))}]
    if {abs($a - $b) > $tolerance} {
      lappend misses "$port $check flow $a hand-off $b"
    }
  }
}
set name [file rootname [file tail $handoff_file]]
if {[llength $misses]} {
  puts "FAIL handoff_sdc $name: [llength $misses] port slacks differ by more than $tolerance ps: [lrange $misses 0 4]"
  exit 1
}
puts [format "PASS handoff_sdc %s: %d ports, largest difference %.2f ps" $name [dict size $flow] $worst]
