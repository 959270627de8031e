# Placement of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# Read the floorplan
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Derate the routing layers
# The layer adjustments are set ahead of placement, because the placer's
# routing estimate reads them as well as the router.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Place once for the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_routability
source $flow_dir/scan_stitch.tcl

# Place globally for timing
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {!$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -skip_routability
}
global_placement {*}$placement_options
write_db $::env(LAYOUT_DIR)/2_global_place.odb

# Give every constant load a tie cell of its own
# Synthesis leaves one tie cell for each constant, and its wire crossed up to
# 2 mm of the die, where sign-off read up to 0.74 ns of slew. The separation
# also stops later repairs from merging the tie cells again.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# Repair slew, load and fanout
# scan_en is held by case analysis in the functional SDC, and it still needs
# its buffer tree for shift mode.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
source $flow_dir/check_supplies.tcl
write_db $::env(LAYOUT_DIR)/3_place.odb
write_def $::env(LAYOUT_DIR)/3_place.def
write_verilog $::env(LAYOUT_DIR)/3_place.v

# Report timing at the slow corner
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/place_setup.rpt

# Measure congestion
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
