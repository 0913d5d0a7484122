# Result lines and the database shared by the layout checks

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAILED: $failures"
    exit 1
  }
  puts "CHECK PASSED"
  exit 0
}

# FLOW_ODB, else the routed database of the flow
proc layout_database {} {
  set database $::env(FLOW_BUILD)/6_final.odb
  if {[info exists ::env(FLOW_ODB)] && $::env(FLOW_ODB) ne ""} {
    set database $::env(FLOW_ODB)
  }
  if {![file readable $database]} {
    result database 0 "$database cannot be read"
    finish
  }
  return $database
}

proc layout_report {name} {
  file mkdir $::env(FLOW_BUILD)/reports
  return [open $::env(FLOW_BUILD)/reports/$name w]
}

proc check_threads {} {
  if {[info exists ::env(CHECK_THREADS)] && $::env(CHECK_THREADS) ne ""} {
    return $::env(CHECK_THREADS)
  }
  return 3
}
