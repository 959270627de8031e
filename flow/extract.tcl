# Extraction of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# Read the routed layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Set the cut resistances
foreach {layer ohms} $::env(CUT_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the rules of one corner
set rules [dict get $::env(EXTRACTION_CORNERS) $::env(EXTRACTION_CORNER)]
puts "Extracting $::env(ROUTED_DEF) at corner $::env(EXTRACTION_CORNER) with [file tail $rules]"
define_process_corner -ext_model_index 0 $::env(EXTRACTION_CORNER)
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
