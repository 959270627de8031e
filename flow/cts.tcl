# Clock tree of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scenes.tcl

# Read the placement
read_db $::env(LAYOUT_DIR)/3_place.odb
read_corners
read_modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Buffer the data ports
# Sign-off wants a buffer behind every input and ahead of every output that
# switches. scan_en and scan_mode are held in both modes, so buffer_ports
# leaves them out, and their trees are built in placement.
buffer_ports -inputs -outputs
detailed_placement

# Build the trees
source $flow_dir/clock_tree.tcl

# Count port budgets from the built tree
set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -placement
report_scenes "clock tree"

# Report the macro clock pins against their read registers
# Each macro read register captures on the rising edge after the macro's own
# edge, so its latency should match that of the macro's clock pin.
proc pin_latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
puts "Clock latency at the macros and their read registers (func_ss, ns)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set macro_pins {}
  foreach clock_pin {clk0 clk1} {
    lappend macro_pins [pin_latency [get_pins $name/$clock_pin] func_ss]
  }
  set register_latencies {}
  foreach dout [get_pins $name/dout*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        set latency [pin_latency $clock_pin func_ss]
        if {$latency ne ""} {
          lappend register_latencies $latency
        }
      }
    }
  }
  if {[llength $register_latencies]} {
    puts [format "  %-60s clk0 %6.3f clk1 %6.3f  registers %6.3f to %6.3f (%d)" $name {*}$macro_pins \
      [tcl::mathfunc::min {*}$register_latencies] [tcl::mathfunc::max {*}$register_latencies] \
      [llength $register_latencies]]
  }
}

# Repair setup, then hold, at both corners in both modes
# Setup repair runs only where a scene misses the margin, because it resizes
# and rebuilds cells on paths that meet as well.
repair_design_all_nets
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[worst_setup_slack] < $setup_margin} {
  source $::env(SETUP_REPAIR_TCL)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes "repair"

# Save the stage
write_db $::env(LAYOUT_DIR)/4_cts.odb
write_def $::env(LAYOUT_DIR)/4_cts.def

# Report the tree and the worst paths
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
report_clock_skew
report_clock_skew -hold
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.rpt
