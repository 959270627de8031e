# Supply pin check

# Fail on any supply pin that no net reaches
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 20} {
        puts "Unconnected supply pin [$inst getName]/[$mterm getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}
puts "Supply pins: every one is on a net"
