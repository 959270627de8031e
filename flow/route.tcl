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
set setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN)
if {[worst_setup_slack] < $setup_margin} {
  source $::env(SETUP_REPAIR_TCL)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
file delete -force $report_dir/route_repair_congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt
estimate_parasitics -global_routing
report_scenes "repair on global routes"

# Repair the antennas
# A margin of 30% below the ratios leaves room for the detailed routes,
# which run longer than the global ones.
global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set report $report_dir/route_antenna_congestion.rpt
file delete -force $report
global_route -end_incremental -congestion_report_file $report
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas.rpt

# Spread the cells round overflowing gcells
# A flip-flop blocks two met1 tracks over most of its width, so a gcell that
# holds a few of them under busy wiring can overflow by a track. The cells in
# and near each such gcell get room on either side and are legalized again,
# which moves them apart, and their nets are routed again. Each round that
# leaves an overflow widens the room and the reach. The router writes its
# congestion report only where it overflows.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set round 1} {$round <= $::env(SPREAD_ROUNDS)} {incr round} {
  if {![file exists $report]} {
    break
  }
  set handle [open $report]
  set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $handle]]
  close $handle
  set reach [expr {$::env(SPREAD_REACH) * $round}]
  set regions {}
  foreach {- x0 y0 x1 y1} $boxes {
    lappend regions [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
      [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
  }
  set spread {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
        lappend spread [$inst getName]
        break
      }
    }
  }
  puts "Spreading round $round: [llength $regions] overflowing gcells, [llength $spread] cells"
  if {[llength $spread] == 0} {
    continue
  }
  global_route -start_incremental
  set_placement_padding -instances [get_cells $spread] -left 2 -right 2
  detailed_placement
  set report $report_dir/route_spread_$round.rpt
  file delete -force $report
  global_route -end_incremental -congestion_report_file $report
}

# Check the routes
# The router's hook stops the stage on any overflow of the derated capacity
# and on places that detailed routing can't fill.
source $::env(ROUTE_CHECKS_TCL)
if {![info exists ::routes_checked]} {
  error "the checks of the global routes did not run"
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
