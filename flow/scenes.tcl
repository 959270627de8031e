# Timing scenes

# Read both corners
# Every stage after placement times the two sign-off modes at the slow and
# the fast corner together, so that setup and hold repair see all four.
proc read_corners {} {
  set read {}
  foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}

# Read both modes and define the scenes
# A later call reads the SDC again into the same scenes, so that the port
# budgets count from the tree once ::clock_tree_built is set.
proc read_modes {} {
  foreach {mode sdc} [list func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    read_sdc -mode $mode $sdc
  }
  if {[info exists ::scenes_defined]} {
    return
  }
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::scenes_defined 1
}

# Propagate the built clocks in every mode
proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Report slack by scene
proc report_scenes {title} {
  puts "Slack after $title"
  puts [format "  %-9s %9s %11s %9s %11s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts [format "  %-9s %9.3f %11.3f %9.3f %11.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Worst setup slack over every scene
proc worst_setup_slack {} {
  return [tcl::mathfunc::min {*}[lmap scene {func_ss func_ff shift_ss shift_ff} {
    sta::worst_slack -max -scene $scene
  }]]
}

# Repair limits with the test ports free
# scan_en and scan_mode are held in both modes, so their trees carry no slew
# while the case analysis stands, and sign-off still holds every net to the
# slew limit. The case analysis is lifted for this repair and read again
# with the constraints after it.
proc repair_design_all_nets {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
  repair_design
  read_modes
  propagate_clocks
}
