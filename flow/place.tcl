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

# Pad the STS map registers
# The STS map is read by every egress port every clock, so its registers
# carry the densest horizontal wiring of the die, and packed at the common
# density they overflowed the gcells at the met4 straps among them.
set_placement_padding -instances [get_cells u_sts_map.*] -left $::env(STS_MAP_PADDING) -right $::env(STS_MAP_PADDING)

# Place once for the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_routability
source $flow_dir/scan_stitch.tcl

# Build the reset and scan enable trees
# They are built on the first placement, ahead of the timing-driven one and
# of every repair, so that the placer moves their buffers with their loads.
source $flow_dir/reset_trees.tcl

# Place globally for timing
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_target_rc_metric $::env(GPL_ROUTABILITY_TARGET)
} else {
  lappend placement_options -skip_routability
}
global_placement {*}$placement_options
write_db $::env(LAYOUT_DIR)/2_global_place.odb

# Move the reset and scan enable trees to their loads
# The placer pulls each buffer toward its driver as much as toward its loads,
# and the tree nets may not be buffered, so each level above the leaves is
# moved to the centre of the buffers that it drives. A root left near its
# driver gave 1.8 ns of slew at the far end of its net.
set moved_cells {}
foreach level {level1 level2 level3 level4 root} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(reset|scan_en|scan_mode)_${level}_\\d+\$" [$inst getName]]} {
      lappend moved_cells [$inst getName]
    }
  }
}
center_cells $moved_cells

# Take out the placer's buffers
# The timing-driven placement buffers nets while the cells are still
# spreading, at overflows of 0.3 and 0.18, and most of its buffers break no
# limit at the final places. They are taken out, and the repair below buffers
# again what the final places need.
set placer_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "rebuffer*" [$inst getName]] && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
    lappend placer_buffers [$inst getName]
  }
}
puts "Taking out [llength $placer_buffers] buffers of the placer"
if {[llength $placer_buffers] > 0} {
  remove_buffers [get_cells $placer_buffers]
}

# Carry each reset from its synchronizer to the root of its tree
# Left to the repair, the core reset's wire from the bypass mux to its root
# took nine buffers and 2.6 ns at ss. The chain and the short net from the
# synchronizer are kept from the repairs like the tree.
lassign $::env(RESET_TRUNK) reset_trunk_cell reset_trunk_stage
set kept_cells {}
set kept_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^reset_root_\d+$} [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set source ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  if {$source eq ""} {
    continue
  }
  lassign [pin_center $source] x0 y0
  unset_dont_touch [get_cells [$inst getName]]
  lappend kept_cells [$inst getName]
  set chain [build_chain $x0 $y0 [list $input {*}[pin_center $input]] $reset_trunk_cell $reset_trunk_stage reset_trunk -1]
  lappend kept_nets [[$source getNet] getName]
  foreach cell $chain {
    set inst [lindex $cell 0]
    lappend kept_cells [$inst getName]
    lappend kept_nets [[[$inst findITerm X] getNet] getName]
  }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

# Give every constant load a tie cell of its own
# Synthesis leaves one tie cell for each constant, and its wire crossed up to
# 2 mm of the die, where sign-off read up to 0.74 ns of slew. The separation
# also stops later repairs from merging the tie cells again.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# Place the spare cells
source $flow_dir/spare_cells.tcl

# Repair slew, load and fanout
# scan_en and scan_mode are held by case analysis in the functional SDC, and
# they still need their buffer trees for shift mode, so the case analysis is
# lifted for this repair and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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
