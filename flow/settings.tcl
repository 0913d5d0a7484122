# Flow settings for tse, by stage

# Design and kit
set flow_design tse
set flow_platform $::env(FLOW_HOME)/platforms/asap7
# Release runs keep 8 threads, so that they repeat exactly; trial runs beside them may take fewer
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set flow_modes {func constraints/tse_func.sdc shift constraints/tse_shift.sdc}
set flow_sdc [dict get $flow_modes func]
set flow_vt {L R SL}
set flow_site asap7sc7p5t
set flow_macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28}
set flow_tap_cell TAPCELL_ASAP7_75t_L
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*}

# Synthesis
# SLVT is left to timing repair, to keep it within a quarter of the cells
set synth_vt {L R}
# Synthesis maps plain flops, and the floorplan swaps them for their scan twins
set synth_dont_use {SDF*}
set synth_keep_modules {tse_loop_compare tse_loop_sign}
set synth_split_units {steer}
set synth_clock_period 1111
set synth_driver BUFx2_ASAP7_75t_L
set synth_load 3.898

# Floorplan
# The outline was fixed at RTL freeze from run R2's floorplan (52.0% of the core at 1.298:1), so a later change of
# area moves the utilization, not the outline. The core keeps a 2.7 um margin to the die on every side.
set floorplan_die {179.874 139.860}
set floorplan_core {2.700 2.700 177.174 137.160}
set floorplan_aspect 1.3
# Starting utilization above this leaves too little room for the 8% that repair and the tree added in R2. The
# drain-rate dividers and the bytes-in-flight counts took the fixed outline from 50.0% to 56.2%, and trial T1 routed
# that with no overflow and no marker.
set floorplan_max_utilization 0.57
set floorplan_macro_spacing 14.0
set floorplan_macro_halo 2.0
set floorplan_channel_soft 20.0

# Scan flops
# Every flop but the synchronizers' becomes its mux-D twin. The scan-in pins wait on one tie-low until the chains
# are stitched.
set floorplan_scan_map {{DFFHQNx([1-3])_ASAP7_75t_(S?[LR])} {SDFHx\1_ASAP7_75t_\2}}
set floorplan_scan_keep {*sync_stage1 *sync_stage2 *reset_stage1 *reset_stage2}
set floorplan_scan_enable scan_en
set floorplan_scan_tie TIELOx1_ASAP7_75t_R
set floorplan_scan_tie_net scan_tie_low

# Unit columns, west to east: name, units of the synthesis report (glob patterns), macros placed in the column
set floorplan_columns {
  {ingress    {core_reset init ingress config_registers steer.tsf steer.time_base} {fakeram7_64x28}}
  {cost       {steer.cost* steer.last_used steer.loop steer}                        {}}
  {statistics {}                                                                    {fakeregfile_128x64}}
  {update     {steer.link*}                                                         {}}
  {rebalance  {range* rebalancer record_build}                                      {fakeram7_256x32}}
  {output     {queue*}                                                              {}}
}

# Macro link and copy, taken from instance paths
set floorplan_stats_link {link\[([0-2])\]}
set floorplan_stats_copy_b {copy_b}
set floorplan_range_link {range([0-2])}

# Pins
set floorplan_west_pins {host_tvalid host_tready host_tdata[*]}
set floorplan_east_links {0 1 2}
set floorplan_east_layers {M4 M6}
set floorplan_east_min_tracks 4
set floorplan_north_middle_pins {clk rst_n}
set floorplan_north_pins {tsf_clk tsf_rst_n}
set floorplan_south_pins {scan_en test_mode scan_in[*] scan_out[*]}

# Routing layers and the reserved M7 tracks
set floorplan_min_layer M2
set floorplan_max_layer M7
set floorplan_reserved_layer M7
set floorplan_reserved_every 3

# Power grid
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_pitch 5.376
set pdn_macro_m5_pitch 2.304
set pdn_stack_rows 6
set pdn_m8_width 1.6
# Straps of both nets cross even the 6 um client-table macro, whose own M5 straps reach M8 only where M8 crosses it
set pdn_m8_pitch 6.912
set pdn_m9_width 1.6
set pdn_m9_pitch 21.504
set pdn_m8_resistance 8.4e-3
set pdn_m9_resistance 8.9e-3

# Placement
set place_density 0.62
set place_hold_margin 20
set place_setup_margin 0
set place_clock_layer M5
set place_scan_tie_bin 5.0
# Spare cells: a grid of groups over the core, each with the gates below and a tie, and a flop in every eighth
# group. The specification's section "Spare cells" derives kinds, count and spacing.
set place_spare_columns 12
set place_spare_rows 10
set place_spare_cells {FAx1_ASAP7_75t_L AO22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L}
set place_spare_flop SDFHx1_ASAP7_75t_L
set place_spare_flop_every 8
set place_spare_tie TIELOx1_ASAP7_75t_R

# Scan chains
# Eight chains on clk and one on tsf_clk, by the index of their scan_in and scan_out ports
set scan_chains {clk {0 1 2 3 4 5 6 7} tsf_clk {8}}
set scan_port_buffer BUFx2_ASAP7_75t_L

# Clock tree
# LVT buffers with clock wires estimated on M5 and routed on M4 to M6, below the reserved M7 tracks
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_macro_buffer BUFx8_ASAP7_75t_L
# Each macro's clock buffer takes the size from this list that brings its macro nearest the registers' mean arrival.
# Feeding the late macros one level higher in the tree met the mean too, but the extra load slowed the registers
# below that net by 4 ps at SS, so every macro buffer stays on its leaf's feed.
set cts_macro_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L}
set cts_cluster_diameter 40
set cts_min_layer M4
set cts_max_layer M6
set cts_hold_margin 8

# Routing
set groute_adjustment 0.25
set groute_hold_margin 5
set groute_slew_margin 25
set groute_port_hold_extra 15
# The loop is repaired 20 ps beyond its margin, to leave room between the global-route estimates and extraction
set groute_loop_uncertainty 203

# Fill
# Each flavour has its own implant, so every gap is filled with cells of its neighbours' flavour
set final_fill_cells {}
foreach vt $flow_vt {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend final_fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Loop slack
# Registers that the link-choice loop writes in its cycle. Synthesis names a flop after the net it drives, which may
# be the register or the port that it feeds, so both are given.
set loop_registers {
  {backlog    {steer.loop.backlog*_reg steer.loop.lane*.backlog_q*_reg}}
  {base       {steer.loop.base*_reg steer.loop.lane*.base_q*_reg}}
  {in_flight  {steer.loop.in_flight*_reg steer.loop.lane*.count_q*_reg}}
  {s6         {steer.loop.s6_*_reg}}
  {last_used  {steer.last_used.s5_last_used*_reg}}
}
set loop_min_slack 150
# Placement repairs the loop against the SDC's setup uncertainty plus that margin. An uncertainty on a pin replaces
# the clock's, so the sum is given.
set loop_repair_uncertainty 183
