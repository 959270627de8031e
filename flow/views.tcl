# Hand-off views of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# Read the routed layout at one corner
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow corner's delays.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/6_final.odb
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_DIR)/6_final.spef

# Drive the clock ports ideally
# The driving cell of the constraints would otherwise count into every arc of
# the view, and the chip's clock tree drives these ports.
set_drive 0 [get_ports {core_clk apb_clk}]

# Write the timing view
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name grooming_switch_$corner -cell_name grooming_switch \
  $::env(VIEW_DIR)/grooming_switch_$corner.lib
puts "Wrote $::env(VIEW_DIR)/grooming_switch_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef $::env(VIEW_DIR)/grooming_switch.lef
  puts "Wrote $::env(VIEW_DIR)/grooming_switch.lef"
}
