# Metal-only change settings

source [file join [file dirname [info script]] settings.tcl]

# Route the changed nets on met1 to met3
# New wiring then leaves met4 and above as the release drew them. A net that
# is routed again whole gives up the met4 pieces it had.
set ::env(ECO_TOP_LAYER) met3
