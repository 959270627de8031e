# Repairs on the extracted routes of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scenes.tcl
source $flow_dir/buffer_tree.tcl

# Read the routed layout
read_db $::env(LAYOUT_DIR)/6_1_route.odb
read_corners
set ::clock_tree_built 1
read_modes
propagate_clocks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir

# Read the hold slack of each mode and corner
# Each was timed on its own extraction in a session of its own, as sign-off
# times it, and the worst decides the repair.
set worst_hold 1e9
foreach mode {func shift} {
  foreach corner {ss ff} {
    set figures [open $::env(LAYOUT_DIR)/reports/6_1_route_slack_${mode}_$corner.txt]
    if {![regexp {hold (\S+)} [read $figures] -> hold]} {
      error "no hold slack of $mode at $corner"
    }
    close $figures
    puts [format "Hold slack of %s at %s: %.3f ns" $mode $corner $hold]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
}
puts [format "Worst hold slack %.3f ns against a margin of %.3f ns" $worst_hold $::env(HOLD_SLACK_MARGIN)]

# Find the tree cells that drive a pin over the slew limit at ss
# The reset and scan enable trees are kept from the repairs, so a leaf whose
# pins just miss the limit on the extracted routes is made one size larger
# here, as part of the edit below. The edit moves and reroutes a few cells,
# so it also repairs the nets within a margin of their limits, which the
# moves could push over.
set tree_pattern {^(reset|scan_en|scan_mode)_(leaf|level\d+|root|trunk)_\d+$}
set slow_tree_cells {}
foreach mode {func shift} {
  set limits [open $::env(LAYOUT_DIR)/reports/6_1_route_limits_${mode}_ss.rpt]
  foreach line [split [read $limits] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell_name [get_full_name [get_cells -of_objects $driver]]
      if {[regexp $tree_pattern $cell_name] && $cell_name ni $slow_tree_cells} {
        lappend slow_tree_cells $cell_name
      }
    }
  }
  close $limits
}
puts "Tree cells over the slew limit on the routes: [llength $slow_tree_cells]"

# Read each corner's extraction of the routes
# The repairs time all four scenes together.
foreach {scene corner} {func_ss ss shift_ss ss func_ff ff shift_ff ff} {
  read_spef -corner $scene $::env(LAYOUT_DIR)/6_1_route_$corner.spef
}
read_modes
propagate_clocks
report_scenes "extraction of the routes"

# Size the gates and region buffers again on the extraction
# The clock tree stage sized them on the placement estimate, which reads
# the groups' clock otherwise than the routes do.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set head_changes {}
foreach {name master} [head_sizes $gates $::env(CLOCK_HEAD_AIM_SHARE)] {
  if {[get_property [get_cells $name] ref_name] ne $master} {
    lappend head_changes $name $master
  }
}
puts "Gates and region buffers to size again: [expr {[llength $head_changes] / 2}]"

# Repair where a mode and corner miss hold, a tree cell misses the slew
# limit or a gate or region buffer takes another size
if {$worst_hold < $::env(HOLD_SLACK_MARGIN) || [llength $slow_tree_cells] || [llength $head_changes]} {

  # Take out the fill and decap cells
  # remove_fillers leaves the decap cells, which fill the rows as well, and
  # no new cell could then be legalized. The rows are filled again below.
  set fillers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "FILLER_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  puts "Took out $fillers fill and decap cells"
  set ::routed_edit {
    foreach {cell_name master} $::head_changes {
      set cell [get_cells $cell_name]
      unset_dont_touch $cell
      replace_cell $cell $master
      set_dont_touch $cell
    }
    foreach cell_name $::slow_tree_cells {
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      if {![dict exists $::env(TREE_CELL_LARGER) $master]} {
        error "tree cell $cell_name ($master) misses the slew limit on the extracted routes and has no larger size"
      }
      set larger [dict get $::env(TREE_CELL_LARGER) $master]
      unset_dont_touch $cell
      replace_cell $cell $larger
      set_dont_touch $cell
      puts "  $cell_name: $master made $larger"
    }
    repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
    if {$::worst_hold < $::env(HOLD_SLACK_MARGIN)} {
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  }
  source $::env(ECO_ROUTE_TCL)

  # Fill the gaps that the new cells left
  # The tie cells' padding only keeps logic cells away, so it is dropped
  # ahead of the fill, as in the finishing stage.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Count what the router left
  drt::check_drc -output_file $report_dir/eco_drc.rpt
  set drc_report [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
  close $drc_report
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
  if {![info exists ::wiring_faults]} {
    error "the wiring check did not run"
  }
  set wiring $::wiring_faults
  puts "After the edit: router violations $violations, antenna violations $antennas, wiring faults $wiring"
  if {$violations > 0 || $antennas > 0 || $wiring > 0} {
    error "hold repair left $violations router and $antennas antenna violations, $wiring wiring faults"
  }
} else {
  puts "No repair needed"
}

# Save the final database, DEF and netlist
write_db $::env(LAYOUT_DIR)/6_final.odb
write_def $::env(LAYOUT_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
  $::env(LAYOUT_DIR)/6_final.v
