# Wiring check of a finished layout (laypnr)

# Count opens, dead ends, rings and joints by metal alone
set ::wiring_faults [check_wiring]
