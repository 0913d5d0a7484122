# Hand-off views of tse: abstract LEF, SPEF and a timing model of one corner
source flow/settings.tcl
source flow/kit.tcl
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $flow_threads
file mkdir $build/views

# One corner a session, so that each model gets only its own corner's delays
read_db $build/6_final.odb
foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $flow_sdc

# The model's arcs count from the port itself, so the SDC's external driver is replaced by an ideal edge
set_input_transition 0 [all_inputs]

set spef $build/views/tse.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  write_spef $spef
  write_abstract_lef $build/views/tse.lef
}
write_timing_model -library_name tse_$corner -cell_name tse $build/views/tse_$corner.lib
