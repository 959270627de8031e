# Routing of the changed nets of a metal-only change

set flow_dir [file dirname [info script]]
source $flow_dir/eco_settings.tcl

# Read the edited layout with every unchanged net held
# The DEF gives the unchanged nets as special nets with fixed wiring, so the
# routers route the changed nets alone and treat the rest as obstructions.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DIR)/7_hold.def

# Route the changed nets in detail
# The held wiring is fixed, so the router can only move the changed nets to
# clear a violation. Antennas are mended by the router's own layer changes,
# never by a diode, since no cell may be added. No global route is run: the
# router then keeps the wiring of a net that only gains a pin and adds the
# branch, where a global route planned such nets afresh and the router
# followed it.
set report_dir $::env(ECO_DIR)/reports
file mkdir $report_dir
source $::env(ECO_DETAILED_ROUTE_TCL)
write_def $::env(ECO_DIR)/7_routed_nets.def
