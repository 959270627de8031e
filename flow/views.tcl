# Hand-off views of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(VIEW_THREADS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {$::env(VIEW_PART) eq "abstract"} {
  # Write the abstract and both netlists
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_RAW_LEF)
  puts "Wrote $::env(VIEW_RAW_LEF)"
  set removed [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
  write_verilog -remove_cells $removed $view_dir/grooming_switch.v
  write_verilog -include_pwr_gnd -remove_cells $removed $view_dir/grooming_switch_pg.v
  puts "Wrote $view_dir/grooming_switch.v and $view_dir/grooming_switch_pg.v"
} else {
  # Read the routed layout and its extraction at one corner
  # Each corner's timing view is written in a session of its own, because with
  # several corners loaded the fast view takes the slow corner's delays.
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(VIEW_ODB)
  read_spef $::env(VIEW_SPEF)

  # Time the functional mode on the built tree
  # The constraints are read without their set_driving_cell lines, because a
  # driving cell counts into every arc of the view, those of the clock ports too.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_MODEL_SDC)
  set_propagated_clock [all_clocks]

  # Write the timing view
  write_timing_model -library_name grooming_switch_$corner -cell_name grooming_switch \
    $view_dir/grooming_switch_$corner.lib
  puts "Wrote $view_dir/grooming_switch_$corner.lib"
}
