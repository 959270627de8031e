# Power grid

# Connect the supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Build the core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(PDN_MET4_WIDTH) \
  -pitch $::env(PDN_MET4_PITCH) -offset $::env(PDN_MET4_OFFSET)
add_pdn_stripe -grid core_grid -layer met5 -width $::env(PDN_MET5_WIDTH) \
  -pitch $::env(PDN_MET5_PITCH) -offset $::env(PDN_MET5_OFFSET)
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the macro rings
# The SRAMs carry their own met4 rings (vccd1, vssd1), and the core's met5
# straps cross them, so the macro grid only adds the met4 to met5 vias.
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
