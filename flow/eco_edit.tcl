# Rewiring of the spare cells for a metal-only change

set flow_dir [file dirname [info script]]
source $flow_dir/eco_settings.tcl

# Read the released database
read_db $::env(LAYOUT_DIR)/6_final.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Edits of the change
# The edit list is written by scripts/eco_spares.py. Each command below
# changes connections only: no instance is added, moved or resized. The
# dont_touch marks are lifted on the cells and nets that an edit rewires, and
# set again once the edits are done.
set ::lifted {}
proc lift_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::lifted $net
    puts "Lifted dont_touch on net [$net getName]"
  }
}

proc lift_dont_touch {args} {
  foreach name $args {
    set inst [find_instance $name]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::lifted $inst
    }
  }
  puts "Lifted dont_touch on [llength $args] spare cells"
}

proc create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc connect {instance pin net} {
  set iterm [[find_instance $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $instance"
  }
  if {[[$iterm getInst] isDoNotTouch]} {
    error "$instance is dont_touch"
  }
  lift_net [$iterm getNet]
  lift_net [find_net $net]
  $iterm disconnect
  $iterm connect [find_net $net]
}

# Take off the nets that no longer have a load
# The driver of such a net stays in place with its output open, as the
# spare cells' outputs are.
proc release_unloaded {args} {
  foreach name $args {
    set net [find_net $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      error "net $name still has $loads loads"
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    puts "Took off unloaded net $name"
  }
}

# Remove the wiring of the nets that lose a pin
# Nets that were taken off have no wiring left to remove.
set ::rerouted {}
proc reroute {args} {
  set block [ord::get_db_block]
  foreach name $args {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::rerouted $name
  }
}

# Keep the wiring of the nets that only gain pins
proc extend {args} {
  foreach name $args {
    find_net $name
    lappend ::rerouted $name
  }
  puts "Nets to extend: [llength $args]"
}

source $::env(ECO_EDITS)

# Mark the rewired cells and nets dont_touch again
foreach object $::lifted {
  if {[$object getObjectType] ne "dbNet" || [[ord::get_db_block] findNet [$object getName]] ne "NULL"} {
    $object setDoNotTouch 1
  }
}
puts "Set dont_touch again on [llength $::lifted] cells and nets"

# Check that the cells are those of the release
if {[llength [$block getInsts]] != $cells_before} {
  error "the edits changed the number of instances"
}
puts "Nets to route or extend: [llength $::rerouted]"
set list_file [open $::env(ECO_DIR)/rerouted_nets.txt w]
puts $list_file [join [lsort $::rerouted] "\n"]
close $list_file

# Save the edited database without the changed wiring
write_db $::env(ECO_DIR)/7_edit.odb
write_def $::env(ECO_DIR)/7_edit.def
