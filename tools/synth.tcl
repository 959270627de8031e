# Synthesis of grooming_switch

lassign $argv kit out
if {$kit eq "" || $out eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl KIT_DIR OUT_DIR"
    exit 2
}
file mkdir $out
set_thread_count 8

# Read the slow corner first, since it sets the units, and the macro last
puts "synth: reading libraries and LEF from $kit"
set macro sky130_sram_1kbyte_1rw1r_32x256_8
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sram/lib/${macro}_TT_1p8V_25C.lib
read_lef $kit/platform/lef/sky130_fd_sc_hd.tlef
read_lef $kit/platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sram/lef/$macro.lef

# Bar the probe and power-domain cells, as the platform does
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# Keep every register under its RTL name, in its RTL polarity
# Sign-off pairs registers by name with the RTL, and constant or equal registers would
# otherwise be dropped or joined from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n apb_rst_n}

# Read the sources in the order of the file list
set sources {}
set file_list [open rtl/files.f]
foreach line [split [read $file_list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $file_list
puts "synth: reading [llength $sources] source files"
read_rtl -top grooming_switch {*}$sources

# Apply the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every clock gate, even one whose enable is constant
set gates [get_cells *.u_cell]
if {[llength $gates] == 0} {
    puts stderr "synth: ERROR: no clock gate cell (*.u_cell) found"
    exit 1
}
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Build the netlist
puts "synth: synthesizing"
synthesize -stages $out/stages
write_netlist $out/grooming_switch.v
puts "synth: wrote $out/grooming_switch.v"

# Write the reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
write_register_record -flat $out/registers.tsv

# Count flip-flops by top-level instance
# Logic cells carry no unit name in a flat netlist, so only registers are counted by unit.
set flops [dict create]
set flop_total 0
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
    set master [get_property $cell ref_name]
    if {![string match "sky130_fd_sc_hd__*df*" $master]} continue
    set unit [lindex [split [get_full_name $cell] "."] 0]
    if {[string match "*\$*" $unit]} {
        set unit grooming_switch
    }
    dict incr flops $unit
    incr flop_total
}
set cell_total [llength [get_cells *]]
set macros [llength [get_cells -filter "ref_name == $macro" *]]
set report [open $out/units.txt w]
puts $report [format "%-24s %8s" unit flops]
foreach unit [lsort [dict keys $flops]] {
    puts $report [format "%-24s %8d" $unit [dict get $flops $unit]]
}
puts $report [format "%-24s %8d" total $flop_total]
puts $report ""
puts $report "cells $cell_total"
puts $report "flip-flops $flop_total"
puts $report "clock gates [llength [get_cells -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *]]"
puts $report "macros $macros"
puts $report "area [format %.1f $area]"
puts $report "worst setup slack [format %.3f [worst_slack -max]] (ideal clocks, wires by fan-out)"
close $report
puts "synth: $cell_total cells, $flop_total flip-flops, $macros macros"
