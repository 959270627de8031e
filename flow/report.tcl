# Timing of the routed layout of grooming_switch

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count 2

# Read one corner and one mode
# Each pair is timed in a session of its own, with the corner's libraries
# and extraction, as sign-off times it. Timed together, the modes and
# corners shared the port budgets, which count from the mean clock arrival
# that each reading of the constraints works out, and the fast corner read
# up to 0.1 ns of hold otherwise than sign-off.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/$stage.odb
read_spef $::env(LAYOUT_DIR)/${stage}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC_FILE)
set_propagated_clock [all_clocks]
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir

# Report slack and the worst paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "Slack of %s at %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner \
  $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
set figures [open $report_dir/${stage}_slack_${mode}_$corner.txt w]
puts $figures [format "setup %.4f hold %.4f" $setup $hold]
close $figures
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/${stage}_setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/${stage}_hold_${mode}_$corner.rpt

# Report the limits on every net
# The case analysis on scan_en and scan_mode is lifted for this report, so
# that their trees are held to the slew limit as sign-off holds them. The
# macro's run-time view holds its inputs to 0.5 ns here, which sign-off's
# copy of the view does not.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits_${mode}_$corner.rpt
set limits_report [open $report_dir/${stage}_limits_${mode}_$corner.rpt]
set limit_misses [regexp -all {VIOLATED} [read $limits_report]]
close $limits_report

# Stop on a miss of the final layout
puts "Misses of $mode at $corner: [expr {$setup < 0}] setup, [expr {$hold < 0}] hold, $limit_misses limits"
if {$stage eq "6_final" && ($setup < 0 || $hold < 0 || $limit_misses > 0)} {
  error [format "final layout misses in %s at %s: setup %.3f, hold %.3f, %d limit violations" \
    $mode $corner $setup $hold $limit_misses]
}
