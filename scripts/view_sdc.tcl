# Hand-off constraints of one mode

set mode $::env(VIEW_MODE)
set source_sdc [file normalize $::env(VIEW_SDC_SOURCE)]
set corners {}
foreach {corner lib spef} $::env(VIEW_CORNER_FILES) {
  lappend corners $corner
}

# Read the routed netlist at every corner
define_corners {*}$corners
foreach {corner lib spef} $::env(VIEW_CORNER_FILES) {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $::env(MACRO_LIB)
}
read_verilog $::env(VIEW_NETLIST)
link_design grooming_switch
foreach {corner lib spef} $::env(VIEW_CORNER_FILES) {
  read_spef -corner $corner $spef
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $source_sdc

# Choose the reference register of each clock
# With every corner loaded, the register is the one nearest the mean arrival
# at all of them, so one file serves every corner.
set reference [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "no reference register for $name: $words"
  }
  dict set reference $name [get_full_name [lindex $words 3]]
  puts "Reference of $name: [dict get $reference $name]"
}

# Latency of a register clock pin, midway between early and late
proc latency {pin clock corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Find the registers on port paths
set port_registers [dict create]
set inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {![sta::is_clock_src $pin]} {
    lappend inputs $pin
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_check] && ![$end is_path_delay]} {
    dict set port_registers [get_name [$end target_clk]] [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend outputs [$end pin]
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    foreach clock [get_property $pin clocks] {
      dict set port_registers [get_name $clock] [get_full_name $pin] 1
    }
  }
}

# Report the clock arrival that the port budgets count from
set report [list "Clock arrival at the registers, mode $mode, routed layout (ns)" \
  [format "%-8s %-14s %9s %9s %9s %6s" clock corner mean reference "port skew" ports]]
dict for {name pin} $reference {
  foreach corner $corners {
    set mean [mean_clock_arrival $name $corner]
    set offsets {}
    if {[dict exists $port_registers $name]} {
      foreach register [dict keys [dict get $port_registers $name]] {
        set time [latency [get_pins $register] $name $corner]
        if {$time ne ""} {
          lappend offsets [expr {abs($time - $mean)}]
        }
      }
    }
    set skew [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0.0}]
    lappend report [format "%-8s %-14s %9.3f %9.3f %9.3f %6d" $name $corner $mean \
      [latency [get_pins $pin] $name $corner] $skew [llength $offsets]]
  }
}
dict for {name pin} $reference {
  lappend report "Reference of $name: $pin"
}
set report_file [open $::env(VIEW_CLOCK_REPORT) w]
puts $report_file [join $report "\n"]
close $report_file
puts [join $report "\n"]

# Read a constraint file as lines, with the files that it sources inlined
# A sourced file keeps its lines but not its title. Files from outside the
# constraints folder are left out, and the calls they served are replaced below.
proc inline_lines {path} {
  set lines {}
  set folder [file dirname $path]
  set file [open $path]
  set text [string trimright [read $file] "\n"]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(.+)$} $line -> argument]} {
      set caller [info script]
      info script $path
      set target [file normalize [subst $argument]]
      info script $caller
      if {[string first $folder/ $target] == 0} {
        set inlined [lrange [inline_lines $target] 1 end]
        while {[llength $inlined] && [lindex $inlined 0] eq ""} {
          set inlined [lrange $inlined 1 end]
        }
        lappend lines "" {*}$inlined
      } else {
        puts "Left out: $line"
      }
      continue
    }
    lappend lines $line
  }
  return $lines
}

# Write the constraints with the reference registers filled in
set lines [inline_lines $source_sdc]
set text [join $lines "\n"]
dict for {name pin} $reference {
  set text [string map [list "\[at_mean_arrival $name\]" "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"] $text]
}
if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
  error "an arrival call of the sign-off helper is left in the $mode constraints"
}
set lines [split $text "\n"]
set last_clock [lindex [lsearch -all -regexp $lines {^create_clock}] end]
set lines [linsert $lines [expr {$last_clock + 1}] "set_propagated_clock \[all_clocks\]"]
set title [string trimleft [lindex $lines 0] "# "]
set note "Generated by scripts/view_sdc.tcl from $::env(VIEW_SDC_SOURCE), with the files\
  that it sources inlined, on the routed layout at [join [lrange $corners 0 end-1] {, }] and\
  [lindex $corners end]. Port delays count from the clock pin of the register nearest\
  the mean clock arrival at every corner."
set header [list "# $title, routed"]
set row "#"
foreach word $note {
  if {[string length "$row $word"] > 76} {
    lappend header $row
    set row "#"
  }
  append row " $word"
}
lappend header $row
set output [open $::env(VIEW_SDC) w]
puts $output [join $header "\n"]
puts $output [join [lrange $lines 1 end] "\n"]
close $output
puts "Wrote $::env(VIEW_SDC)"
