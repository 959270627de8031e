# Supply check on a bad input

# Read the placed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Cut one tap cell off its VPWR net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
    [$inst findITerm VPWR] disconnect
    puts "Cut [$inst getName]/VPWR"
    break
  }
}

# Expect the check to fail
if {[catch {source flow/check_supplies.tcl} message]} {
  puts "check_supplies failed as it must: $message"
  exit 0
}
puts "check_supplies passed a design with an open supply pin"
exit 1
