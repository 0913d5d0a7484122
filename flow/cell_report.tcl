# Placed cells of tse by kind, beside the synthesized cells by unit
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set database $build/6_final.odb
if {[info exists ::env(FLOW_ODB)] && $::env(FLOW_ODB) ne ""} {
  set database $::env(FLOW_ODB)
}
read_db $database
set block [ord::get_db_block]

# Kinds by instance name
# Repair, the tree and the scan stitching name their cells, and every other cell comes from synthesis
set kinds {
  spare_cells    {spare_g*}
  hold_buffers   {hold*}
  timing_repair  {place* rebuffer* wire* split* sizeup* gate_clone* clone*}
  slew_repair    {load_slew* max_cap* max_length*}
  port_buffers   {input* output* *_port}
  clock_tree     {clkbuf* clkload* delaybuf*}
  scan           {scan_in*_buffer scan_out*_buffer scan_tie_low*}
  eco            {eco_*}
}
set count [dict create]
foreach {kind patterns} $kinds {
  dict set count $kind 0
}
dict set count synthesized 0
dict set count tie_cells 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr placed
  set name [$inst getName]
  set found synthesized
  foreach {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $kind
        break
      }
    }
    if {$found ne "synthesized"} break
  }
  if {$found eq "synthesized" && [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    set found tie_cells
  }
  dict incr count $found
}

set report [open $build/reports/cells.rpt w]
puts $report "Placed cells of [file tail $database] by kind"
dict for {kind cells} $count {
  puts $report [format "%-16s %8d" $kind $cells]
}
puts $report [format "%-16s %8d" placed_cells $placed]
puts $report ""
puts $report "Synthesized cells by unit"
set channel [open $build/reports/synth_units.rpt]
puts -nonewline $report [read $channel]
close $channel
close $report
puts "cell_report: $placed placed cells, written to $build/reports/cells.rpt"
