# Synthesis of tse with Yosys
yosys -import
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Kit cells and macros as black boxes
set all_liberty [kit_liberty SS]
foreach file [concat $all_liberty [kit_macro_liberty]] {
  read_liberty -lib $file
}

# RTL
# The behavioural macro models are for simulation only. Synthesis takes the macros from their Liberty.
foreach file $::env(RTL_FILES) {
  if {[string match rtl/models/* $file]} continue
  read_verilog -defer -sv $file
}
# Top-level parameters given to make, as NAME=VALUE
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -chparam {*}[split $assignment =]
  }
}
hierarchy -check -top $flow_design {*}$parameters

# Hierarchy kept through mapping
# Every first-level unit is mapped on its own so that its area can be reported, and is flattened afterwards.
# The loop compare stays a module in the netlist for the hysteresis change.
# Selections come back one name a line, and names hold backslashes, so they are split by line and never read as Tcl lists.
proc selected {args} {
  return [split [string trim [tee -q -s result.string select {*}$args]] \n]
}
proc module_list {selection} {
  set found {}
  foreach module [selected -list-mod {*}$selection] {
    if {![rtlil::has_attr -mod $module blackbox]} {
      lappend found $module
    }
  }
  return $found
}
proc kept_modules {} {
  global synth_keep_modules
  set found {}
  foreach module [module_list *] {
    foreach name $synth_keep_modules {
      if {$module eq $name || [string match "\$paramod\\$name\\*" $module]} {
        lappend found $module
      }
    }
  }
  return $found
}
# A first-level instance named in synth_split_units is reported by its own children instead.
set units {}
set unit_instances {}
foreach instance [selected -list $flow_design/c:*] {
  set name [string range $instance [string length $flow_design/] end]
  set module [lindex [module_list [list $instance %M]] 0]
  if {$module eq ""} continue
  lappend units $module
  lappend unit_instances [list $name $module $flow_design]
  if {$name in $synth_split_units} {
    foreach inner [selected -list $module/c:*] {
      set inner_module [lindex [module_list [list $inner %M]] 0]
      if {$inner_module eq ""} continue
      lappend units $inner_module
      lappend unit_instances [list $name.[string range $inner [string length $module/] end] $inner_module $module]
    }
  }
}
set units [lsort -unique $units]
set kept [kept_modules]
foreach module [concat $units $kept] {
  setattr -mod -set keep_hierarchy 1 $module
}

# Generic synthesis
synth -top $flow_design -flatten -run :fine -booth -extra-map +/choices/kogge-stone.v -noabc
synth -top $flow_design -flatten -run fine:check -booth -extra-map +/choices/kogge-stone.v -noabc
opt -purge

# Flops
# Each flop is named after the register bit that it drives, so that later stages and checks find registers by name
yosys rename -wire -suffix _reg {t:$_*DFF*}
set liberty {}
foreach file $all_liberty {
  foreach vt $synth_vt {
    if {[string match *_[kit_vt_name $vt]_* $file]} {
      lappend liberty $file
    }
  }
}
set dont_use {}
foreach pattern [concat $flow_dont_use $synth_dont_use] {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $liberty [lsearch -glob $liberty *SEQ_*]] {*}$dont_use
opt

# Logic
setundef -zero
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load"
close $channel
set libraries {}
foreach file $liberty {
  lappend libraries -liberty $file
}
abc -script flow/abc.script {*}$libraries {*}$dont_use -constr $constraints -D $synth_clock_period
splitnets
opt_clean -purge

# Area by unit
# Each unit counts the modules kept inside it, and a split unit leaves out the children reported on their own.
tee -q -o $build/reports/synth_modules.rpt stat {*}$libraries
set channel [open $build/reports/synth_modules.rpt]
set module ""
set children [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^=== (.*) ===$} $line -> name]} {
    set module [string trimleft $name \\]
    dict set children $module {}
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^ *([0-9]+) +\S+ +cells$} $line -> count]} {
    set local_cells($module) $count
  } elseif {[regexp {Chip area for module '(.*)': *([0-9.]+)$} $line -> name area]} {
    set local_area([string trimleft $name \\]) $area
    set module ""
  } elseif {[regexp {^ *([0-9]+) +- +(\S+)$} $line -> count name]} {
    dict lappend children $module [list [string trimleft $name \\] $count]
  }
}
close $channel
proc unit_total {module skip} {
  global local_cells local_area children
  set cells $local_cells($module)
  set area $local_area($module)
  foreach child [dict get $children $module] {
    lassign $child name count
    if {$name in $skip || ![info exists local_area($name)]} continue
    lassign [unit_total $name {}] inner_cells inner_area
    set cells [expr {$cells + $count * $inner_cells}]
    set area [expr {$area + $count * $inner_area}]
  }
  return [list $cells $area]
}
set report [open $build/reports/synth_units.rpt w]
puts $report [format "%-32s %-40s %10s %12s" instance module cells area_um2]
foreach entry $unit_instances {
  lassign $entry name module parent
  set skip {}
  if {$name in $synth_split_units} {
    set skip $units
  }
  lassign [unit_total $module $skip] cells area
  puts $report [format "%-32s %-40s %10d %12.2f" $name $module $cells $area]
}
close $report

# Flat netlist, loop compare kept
foreach module $units {
  if {$module ni $kept} {
    setattr -mod -unset keep_hierarchy $module
  }
}
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

tee -o $build/reports/synth_check.rpt check
tee -o $build/reports/synth_stat.rpt stat {*}$libraries {*}[concat {*}[lmap file [kit_macro_liberty] {list -liberty $file}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.new

# Assigns in a fixed order
# One run in about three wrote two aliases of the kept compare module in the other order, with the same log, and
# every later stage then differed. A module's assigns can stand in any order, so each module's are sorted.
set channel [open $build/1_synth.v.new]
set lines [split [read $channel] \n]
close $channel
set output [open $build/1_synth.v w]
set assigns {}
foreach line $lines {
  if {[string match "  assign *" $line]} {
    if {![string match "*;" $line]} {
      error "synth: assign over more than one line: $line"
    }
    lappend assigns $line
    continue
  }
  if {[llength $assigns]} {
    puts $output [join [lsort $assigns] \n]
    set assigns {}
  }
  puts $output $line
}
close $output
file delete $build/1_synth.v.new
