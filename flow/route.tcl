# Global route of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scenes.tcl

# Read the clock tree stage
read_db $::env(LAYOUT_DIR)/4_cts.odb
read_corners
set ::clock_tree_built 1
read_modes
propagate_clocks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir

# Derate the routing layers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global route"

# Repair on the global routes
global_route -start_incremental
repair_design_all_nets
if {[worst_setup_slack] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt
estimate_parasitics -global_routing
report_scenes "repair on global routes"

# Repair the antennas
# A margin of 30% below the ratios leaves room for the detailed routes,
# which run longer than the global ones.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas.rpt

# Stop unless the routes will close
# Overflow against the derated capacity is reported above. This check routes
# a copy against the real tracks, and the stage fails where it finds places
# that detailed routing can't fill.
if {![check_routability -report_file $report_dir/route_routability.rpt]} {
  error "global routes leave places that detailed routing can't fill"
}

# Save the stage
write_db $::env(LAYOUT_DIR)/5_1_grt.odb
write_def $::env(LAYOUT_DIR)/5_1_grt.def

# Report the worst paths
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/route_hold.rpt
