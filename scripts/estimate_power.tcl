# Power estimate of a layout stage

source [file dirname [info script]]/../flow/settings.tcl
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the wires
# A routed stage has its extraction, earlier stages the placement estimate.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Load the outputs and annotate the workload
# The activity is that of the testbench's workload on a routed netlist, so
# cells that this stage names otherwise take the activity propagated to them.
foreach port [get_ports -quiet * -filter "direction == output"] {
  set_load 0.02 $port
}
namespace eval ::so {}
set activity_file [open $::env(POWER_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $activity_file
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "Pins and ports annotated: $annotated of [array size ::so::activity]"

# Sum the power by group
set groups [dict create]
set total 0.0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[string match sky130_sram_* $cell]} {
    set group macro
  } elseif {[regexp {^(apb_)?clock_} $name] || [string match *sdlclkp* $cell]} {
    set group clock_tree
  } elseif {[regexp {^(reset|scan_en|scan_mode)_} $name]} {
    set group reset_scan_trees
  } elseif {[string match spare_* $name] || [string match *conb* $cell]} {
    set group spare_tie
  } elseif {[regexp {df|dl|sedf} $cell]} {
    set group registers
  } elseif {[regexp {^(rebuffer|load_slew|max_cap|split|hold|input|output|antbuf|fanout|clone)} $name]} {
    set group added
  } else {
    set group logic
  }
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + $power}]
  set total [expr {$total + $power}]
}
puts "Power estimate of $::env(POWER_ODB) (mW)"
dict for {group power} $groups {
  puts [format "  %-18s %8.3f" $group [expr {$power * 1e3}]]
}
puts [format "  %-18s %8.3f" total [expr {$total * 1e3}]]
report_power
