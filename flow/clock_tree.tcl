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

# Build the free part of the core_clk tree up to the branches
set clock_net [$block findNet core_clk]
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
set free_loads {}
foreach load [net_loads $clock_net] {
  if {[lindex $load 0] ni $gate_pins} {
    lappend free_loads $load
  }
}
puts "core_clk: [llength $free_loads] registers and macro pins outside the gates"
set free_branches [build_levels $free_loads [list $leaf_level $branch_level]]

# Lay out the H-tree
# The tree spans the band between the ring bank rows, where no macro stands
# in the way of its nodes. Each node stands at the centre of its rectangle
# and drives the centres of the two halves, so the nodes of one level see the
# same wire. The rectangles of the last level own the core above or below
# the band as well.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
set core_middle [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2.0}]
set band_low [lindex $core_box 1]
set band_high [lindex $core_box 3]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(CLOCK_HTREE_MACROS) [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $core_middle} {
    set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
  }
}
set rectangles [list [list [lindex $core_box 0] $band_low [lindex $core_box 2] $band_high]]
set htree_levels [list $rectangles]
foreach axis $::env(CLOCK_HTREE_SPLITS) {
  set halves {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$axis eq "x"} {
      set middle [expr {($x0 + $x1) / 2.0}]
      lappend halves [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]
    } else {
      set middle [expr {($y0 + $y1) / 2.0}]
      lappend halves [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]
    }
  }
  set rectangles $halves
  lappend htree_levels $rectangles
}
proc rectangle_centre {rectangle} {
  lassign $rectangle x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
puts [format "H-tree band y %.1f to %.1f um, %d levels, %d end rectangles" $band_low $band_high \
  [llength $htree_levels] [llength $rectangles]]

# Give each gate and each group of free branches to the end rectangle that holds it
# Points above or below the band go to the rectangle of their column.
proc end_rectangle {rectangles x y} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy < $best_distance} {
      set best $index
      set best_distance [expr {$dx + $dy}]
    }
    incr index
  }
  return $best
}
set end_count [llength $rectangles]
set owned [lrepeat $end_count {}]
set owned_branches [lrepeat $end_count {}]
foreach gate $gates {
  set load [list [$gate findITerm CLK] {*}[pin_center [$gate findITerm CLK]]]
  set index [end_rectangle $rectangles [lindex $load 1] [lindex $load 2]]
  lset owned $index [concat [lindex $owned $index] [list $load]]
}
foreach branch $free_branches {
  set index [end_rectangle $rectangles [lindex $branch 1] [lindex $branch 2]]
  lset owned_branches $index [concat [lindex $owned_branches $index] [list $branch]]
}
for {set index 0} {$index < $end_count} {incr index} {
  set branches [lindex $owned_branches $index]
  if {[llength $branches]} {
    set regions [build_levels $branches [list $region_level]]
    lset owned $index [concat [lindex $owned $index] $regions]
  }
}

# Build the H-tree from its end rectangles up
# A node drives the nodes of its two halves, or its gates and region
# buffers at the last level. Rectangles without loads get no node.
set htree_cell [lindex $::env(CLOCK_HTREE) 0]
set loads $owned
set level [expr {[llength $htree_levels] - 1}]
set htree_nets {}
while {$level >= 0} {
  set nodes {}
  set index 0
  foreach rectangle [lindex $htree_levels $level] {
    set node_loads [lindex $loads $index]
    set groups [list $node_loads]
    if {$level == [llength $htree_levels] - 1} {
      set groups [split_points $node_loads $::env(CLOCK_HTREE_END_LOADS) 1e9]
    }
    set drivers {}
    foreach group $groups {
      if {![llength $group]} {
        continue
      }
      lassign [rectangle_centre $rectangle] x y
      set input [insert_driver [lmap load $group {lindex $load 0}] $htree_cell $x $y clock_htree$level]
      lappend drivers [list $input $x $y]
      lappend htree_nets [[[$input getInst] findITerm Y] getNet]
    }
    lappend nodes $drivers
    incr index
  }
  puts [format "  %-24s %5d cells of %s" clock_htree$level [llength [concat {*}$nodes]] $htree_cell]
  set loads {}
  foreach {first second} $nodes {
    lappend loads [concat $first $second]
  }
  incr level -1
}
set htree_root [lindex [concat {*}$nodes] 0]

# Carry core_clk from its pin to the root
# Every H-tree node, branch and leaf inverts and the gates and region
# buffers do not, so the trunk makes the count of inversions even.
set inversions [expr {[llength $htree_levels] + 2}]
lassign $::env(CLOCK_TRUNK) trunk_cell trunk_stage
set trunk [build_trunk core_clk $htree_root $trunk_cell $trunk_stage clock_trunk [expr {$inversions % 2}]]
foreach cell $trunk {
  lappend htree_nets [[[lindex $cell 0] findITerm Y] getNet]
}
set ::clock_upper_nets [lmap net $htree_nets {$net getName}]

# Join nodes level by level up to a root
proc build_upper {nodes name upper} {
  set levels 1
  while {[llength $nodes] > [lindex $upper 1]} {
    set nodes [build_levels $nodes [list [list {*}$upper ${name}_upper$levels]]]
    incr levels
  }
  set root [build_levels $nodes [list [list [lindex $upper 0] 1000000 1e9 ${name}_root]]]
  return [list [lindex $root 0] $levels]
}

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

# Bring the registers of every gate and region buffer to a common arrival
# The groups below the H-tree differ in load and wire, and the registers of
# one group see nearly the same clock, so each gate and region buffer takes
# the size that brings the mean clock at its leaves nearest the aim. The aim
# is the middle of the groups' means at their largest sizes, so the late
# groups keep the largest cell and the early ones are slowed.
set sizes [head_sizes $gates $::env(CLOCK_HEAD_AIM_SHARE)]
foreach {name master} $sizes {
  replace_cell [get_cells $name] $master
}

# Give the trunk and the H-tree down to its last level their routing rule
# Wider spacing takes most of the coupling off the long upper nets. The
# last level's nets reach down into the macro channels, where the doubled
# spacing helped overflow the gcells at the macro corners.
set spacing *$::env(CLOCK_TRUNK_SPACING)
create_ndr -name clock_trunk -spacing [list met3 $spacing met4 $spacing]
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|htree[0-3])_\d+_net$} [$net getName]]} {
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
