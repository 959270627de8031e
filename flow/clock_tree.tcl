# Clock trees of grooming_switch

source [file dirname [info script]]/buffer_tree.tcl
set block [ord::get_db_block]
set leaf_level [list {*}$::env(CLOCK_LEAF) clock_leaf]
set branch_level [list {*}$::env(CLOCK_BRANCH) clock_branch]
set gate_branch_level [list {*}$::env(CLOCK_GATE_BRANCH) clock_branch]
set region_level [list {*}$::env(CLOCK_REGION) clock_region]

# Find the clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "Clock gates: [llength $gates]"

# Give each gate its leaves and branches, and move them together
# A gate stands where the free part of the tree has its region buffers, so
# gated and free registers see the same stages. Leaves and branches invert,
# so every register sees the clock of the gate or region buffer above it.
# The branches stand beside their gate and drive the long wires to the
# leaves, because the gate is the weaker driver.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set branches [build_levels [net_loads $gated_net] [list $leaf_level $gate_branch_level]]
  set x [mean [lmap branch $branches {lindex $branch 1}]]
  set y [mean [lmap branch $branches {lindex $branch 2}]]
  replace_cell [get_cells [$gate getName]] $::env(CLOCK_GATE_CELL)
  place_inst -name [$gate getName] -location [list $x $y]
  foreach branch $branches {
    [[lindex $branch 0] getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# Build the free part of the core_clk tree
set clock_net [$block findNet core_clk]
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
set free_loads {}
foreach load [net_loads $clock_net] {
  if {[lindex $load 0] ni $gate_pins} {
    lappend free_loads $load
  }
}
puts "core_clk: [llength $free_loads] registers and macro pins outside the gates"
build_levels $free_loads [list $leaf_level $branch_level $region_level]

# Join the regions and gates of each half of the core up to a root
# The upper levels invert, and the trunk gives each root's input the phase
# that takes the clock to the gates and region buffers in its own phase.
proc build_upper {nodes name upper} {
  set levels 1
  while {[llength $nodes] > [lindex $upper 1]} {
    set nodes [build_levels $nodes [list [list {*}$upper ${name}_upper$levels]]]
    incr levels
  }
  set root [build_levels $nodes [list [list [lindex $upper 0] 1000000 1e9 ${name}_root]]]
  return [list [lindex $root 0] $levels]
}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set west_nodes {}
set east_nodes {}
foreach node [net_loads $clock_net] {
  if {[lindex $node 1] < $middle} {
    lappend west_nodes $node
  } else {
    lappend east_nodes $node
  }
}
lassign [build_upper $east_nodes clock_east $::env(CLOCK_UPPER)] east_root east_levels
lassign [build_upper $west_nodes clock_west $::env(CLOCK_UPPER)] west_root west_levels

# Carry core_clk from its pin to the east root
lassign $::env(CLOCK_TRUNK) trunk_cell trunk_stage
set trunk [build_trunk core_clk $east_root $trunk_cell $trunk_stage clock_trunk [expr {$east_levels % 2}]]

# Hang the west root from the trunk
# The west half's clock leaves the trunk at the cell of the right phase whose
# tap gives the west registers the mean arrival nearest that of the east
# registers, so that it does not travel to the east root and back.
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene func_ss -digits 4 $pin}
    if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
      lappend arrivals $late
    }
  }
  return [mean $arrivals]
}
set west_pins {}
set east_pins {}
set count 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq "" || [incr count] % 10} {
    continue
  }
  if {[lindex [pin_center $iterm] 0] < $middle} {
    lappend west_pins [get_pins [$inst getName]/CLK]
  } else {
    lappend east_pins [get_pins [$inst getName]/CLK]
  }
}
set taps [list $clock_net]
foreach cell $trunk {
  foreach iterm [[lindex $cell 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend taps [$iterm getNet]
    }
  }
}
set west_input [lindex $west_root 0]
set best ""
set best_difference 1e9
set inversions 0
foreach net $taps {
  if {$inversions % 2 == $west_levels % 2} {
    $west_input disconnect
    $west_input connect $net
    propagate_clocks
    estimate_parasitics -placement
    set difference [expr {[mean_arrival $west_pins] - [mean_arrival $east_pins]}]
    puts [format "  west root on %s: west registers %+.3f ns from the east ones" [$net getName] $difference]
    if {abs($difference) < abs($best_difference)} {
      set best $net
      set best_difference $difference
    }
  }
  incr inversions
}
$west_input disconnect
$west_input connect $best
puts "  west root hangs from [$best getName]"

# Build the apb_clk tree
# Its leaves, upper levels and root invert, and the trunk makes their count
# even.
set apb_net [$block findNet apb_clk]
build_levels [net_loads $apb_net] [list $leaf_level]
lassign [build_upper [net_loads $apb_net] apb_clock $::env(CLOCK_APB_UPPER)] apb_root apb_levels
build_trunk apb_clk $apb_root $trunk_cell $trunk_stage apb_clock_trunk [expr {($apb_levels + 1) % 2}]

# Size the leaves for their loads
# A leaf starts as the smaller inverter, which takes half the load off the
# branch above it, and is made the larger one where its registers would see
# a slow edge.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
propagate_clocks
estimate_parasitics -placement
set strong 0
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} {
    continue
  }
  incr leaves
  set worst 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [net_loads [$iterm getNet]] {
        set load_pin [get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $load_pin slew_max])}]
      }
    }
  }
  if {$worst > $::env(CLOCK_LEAF_SLEW)} {
    replace_cell [get_cells [$inst getName]] $::env(CLOCK_LEAF_STRONG)
    incr strong
  }
}
puts "Leaves made $::env(CLOCK_LEAF_STRONG): $strong of $leaves"

# Give the nets above the regions their routing rule
# Wider spacing takes most of the coupling off the long upper nets.
set spacing *$::env(CLOCK_TRUNK_SPACING)
create_ndr -name clock_trunk -spacing [list met3 $spacing met4 $spacing]
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^clock_((west|east)_)?(trunk|root|upper\d+)_\d+_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "Nets with the clock_trunk rule: $ruled"

# Keep the trees as built
# Later repairs may size or rebuild cells that a script placed, so every
# cell of the trees and every gate is kept as it is.
set tree_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(apb_)?clock_} [$inst getName]] || $inst in $gates} {
    lappend tree_cells [$inst getName]
  }
}
set_dont_touch [get_cells $tree_cells]
puts "Clock tree cells: [llength $tree_cells], gates included"

# Connect the supplies and legalize the tree
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
