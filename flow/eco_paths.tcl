# Timing of the paths of a metal-only change

set flow_dir [file dirname [info script]]
source $flow_dir/eco_settings.tcl
set_thread_count 2

# Read one corner and one mode, as the layout's own report does
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DIR)/7_eco.odb
read_spef $::env(ECO_DIR)/7_eco_$corner.spef
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC_FILE)
set_propagated_clock [all_clocks]
set report_dir $::env(ECO_DIR)/reports
file mkdir $report_dir

# Report the worst setup and hold path through each end of the change
set table [open $report_dir/eco_paths_${mode}_$corner.txt w]
set details $report_dir/eco_paths_${mode}_$corner.rpt
file delete $details
set ends [open $::env(ECO_DIR)/path_ends.txt]
foreach line [split [read $ends] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line kind object
  if {$kind eq "endpoint"} {
    set pins [get_pins $object]
    set option -to
  } else {
    set pins [get_pins $object/CLK]
    set option -from
  }
  if {[llength $pins] != 1} {
    error "no pin $object for the change's paths"
  }
  foreach check {max min} {
    set paths [find_timing_paths $option $pins -path_delay $check]
    if {[llength $paths] == 0} {
      error "no $check path $option $object"
    }
    set slack [get_property [lindex $paths 0] slack]
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $table [format "%s %s %s %.4f %s %s" [expr {$check eq "max" ? "setup" : "hold"}] $kind $object $slack $start $end]
    puts [format "%s of the change %s %s at %s %s: %.3f ns (%s to %s)" \
      [expr {$check eq "max" ? "Setup" : "Hold"}] $kind $object $mode $corner $slack $start $end]
    report_checks $option $pins -path_delay $check -format full_clock_expanded >> $details
  }
}
close $ends
close $table
