# Reset and test signal trees of grooming_switch

source [file dirname [info script]]/buffer_tree.tcl
set block [ord::get_db_block]
set leaf_level [list {*}$::env(RESET_TREE_LEAF) reset_leaf]
lassign $::env(RESET_TREE_UPPER) upper_cell upper_size

# Build a balanced tree on one net
# Every load gets the same number of buffers, and the net's own driver is
# left with the root alone.
# The root's net spans the tree's whole area, so the root drives no more than
# RESET_TREE_ROOT_LOADS buffers, each at the centre of its part of the area:
# the level below it is sized to give that many groups.
proc build_reset_tree {net name} {
  global leaf_level upper_cell upper_size
  set root_loads $::env(RESET_TREE_ROOT_LOADS)
  set loads [net_loads $net]
  puts "$name: [llength $loads] loads on [$net getName]"
  set levels [list [lreplace $leaf_level 3 3 ${name}_leaf]]
  set count [expr {([llength $loads] + [lindex $leaf_level 1] - 1) / [lindex $leaf_level 1]}]
  set level 1
  while {$count > $upper_size} {
    lappend levels [list $upper_cell $upper_size 1e9 ${name}_level$level]
    set count [expr {($count + $upper_size - 1) / $upper_size}]
    incr level
  }
  set loads [build_levels $loads $levels]
  set count [llength $loads]
  if {$count > $root_loads} {
    set size [expr {($count + $root_loads - 1) / $root_loads}]
    set loads [build_levels $loads [list [list $upper_cell $size 1e9 ${name}_level$level]]]
  }
  return [build_levels $loads [list [list $upper_cell 1000000 1e9 ${name}_root]]]
}

# Find the reset nets behind the synchronizers
# Each drives the reset or set pins of its domain's flip-flops.
set reset_loads {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      dict incr reset_loads [[$iterm getNet] getName]
    }
  }
}
foreach {name count} $reset_loads {
  if {$count >= $::env(RESET_TREE_MIN_LOADS)} {
    build_reset_tree [$block findNet $name] reset
  }
}

# Build the scan enable and scan mode trees
# Both come from their pins, so a chain of buffers carries each root's
# input from the pin.
foreach port {scan_en scan_mode} {
  set root [build_reset_tree [$block findNet $port] $port]
  build_trunk $port [lindex $root 0] $upper_cell $::env(RESET_TREE_TRUNK_STAGE) ${port}_trunk
}
global_connect

# Keep the trees as built
# The placer and the repairs take out and rebuild buffers that a script
# placed, and buffer the nets between them, unless cells and nets are
# marked. A rebuilt core reset tree was a chain of 30 buffers.
set tree_cells {}
set tree_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(reset|scan_en|scan_mode)_(leaf|level\d+|root|trunk)_\d+$} [$inst getName]]} {
    lappend tree_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tree_nets [[$iterm getNet] getName]
      }
    }
  }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "Reset and test signal trees: [llength $tree_cells] cells, [llength $tree_nets] nets"
