# Detailed route and fill of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scenes.tcl

# Read the global route
read_db $::env(LAYOUT_DIR)/5_1_grt.odb
read_corners
set ::clock_tree_built 1
read_modes
propagate_clocks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir

# Fill the rows ahead of routing
# Decap and filler cells go in before the router runs, so that their rails
# and local shapes are routed around and never added beside finished wires.
# The filler list holds only the two narrowest fill cells, so that every
# gap of three sites or more takes decap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Repair on the extracted routes
# The cut resistances are set ahead of the router's hook, which extracts,
# repairs and counts the wiring faults.
foreach {layer ohms} $::env(CUT_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
source $::env(POST_DETAIL_ROUTE_TCL)
drt::check_drc -output_file $report_dir/route_drc.rpt

# Count what the router left
set drc_report [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]
if {![info exists ::wiring_faults]} {
  error "the wiring check did not run"
}
set wiring $::wiring_faults
puts "Router violations $violations, antenna violations $antennas, wiring faults $wiring"

# Stop on what sign-off would refuse
# The stage stops here, before anything is saved, so that no later stage
# and no extraction runs on a faulty layout.
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "detailed route left $violations router and $antennas antenna violations, $wiring wiring faults"
}

# Save the routed database and DEF
# The DEF is written ahead of any extraction, which drops the router's
# patches. OpenROAD extracts it at each corner for the hold check.
write_db $::env(LAYOUT_DIR)/6_1_route.odb
write_def $::env(LAYOUT_DIR)/6_1_route.def
