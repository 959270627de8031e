# Checks and database of the metal-only change

set flow_dir [file dirname [info script]]
source $flow_dir/eco_settings.tcl

# Read the changed layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DIR)/7_eco.def
set report_dir $::env(ECO_DIR)/reports
file mkdir $report_dir

# Check placement, rules, antennas and wiring
check_placement -verbose
drt::check_drc -output_file $report_dir/eco_drc.rpt
set drc_report [open $report_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
source $::env(WIRING_CHECK_TCL)
if {![info exists ::wiring_faults]} {
  error "the wiring check did not run"
}
puts "Changed layout: router violations $violations, antenna violations $antennas, wiring faults $::wiring_faults"
if {$violations > 0 || $antennas > 0 || $::wiring_faults > 0} {
  error "the change left $violations router and $antennas antenna violations, $::wiring_faults wiring faults"
}

# Save the database and netlist
write_db $::env(ECO_DIR)/7_eco.odb
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(ECO_DIR)/7_eco.v
