# Detailed routing of tse
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

read_db $build/6_groute.odb
kit_read_liberty

set_routing_layers -signal $floorplan_min_layer-$floorplan_max_layer -clock $cts_min_layer-$cts_max_layer
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# ASAP7's technology LEF states no antenna rules, so this check has nothing to find here
check_antennas -report_file $build/reports/route_antennas.rpt

write_db $build/6_route.odb
