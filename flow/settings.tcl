# Layout settings

# Every stage
if {![info exists ::env(LAYOUT_THREADS)]} {
  set ::env(LAYOUT_THREADS) 4
}
set_thread_count $::env(LAYOUT_THREADS)
set ::env(PLACE_SITE) unithd
set ::env(TAP_CELL_NAME) sky130_fd_sc_hd__tapvpwrvgnd_1
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
set ::env(DONT_USE_CELLS) {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
}

# Floorplan
set ::env(CORE_UTILIZATION) 46
set ::env(CORE_ASPECT_RATIO) [expr {2.0 / 3.0}]
set ::env(CORE_MARGIN) 5
# Outline of the RTL freeze, derived at 46% from the frozen netlist
# (core 2891.10 x 1928.48 um, die 2901.22 x 1939.36 um)
set ::env(CORE_SITES) 6285
set ::env(CORE_ROWS) 709
set ::env(NOTCH_WIDTH_DIVISOR) 5
set ::env(NOTCH_HEIGHT_DIVISOR) 3
set ::env(NOTCH_CELL_CLEARANCE) 40
set ::env(MACRO_PLACE_HALO) {2 2}
# The ring of soft blockage round the macros is 40 um wide. At 20 um the
# global routes of release 1.5 overflowed at the north-east corner of the
# east bottom bank macro, where wires from the band turn down to the STS map
# registers below it.
set ::env(MACRO_CELL_HALO) 40
set ::env(MACRO_PLACE_CHANNEL) 60
set ::env(MACRO_BANK_CHANNEL) 120
set ::env(MACRO_OUTER_CHANNEL) 80
set ::env(MACRO_NOTCH_CLEARANCE) 100
# The west macros keep a channel from the core edge, because nine port 0
# pins (csb0, web0, addr0[7:1]) lie on their west side on met3. Flush with
# the edge, the wires to them shared the 5 um margin and overflowed there.
set ::env(MACRO_WEST_CHANNEL) 20
set ::env(MACRO_TOP_EDGE_PITCH) 6.9
set ::env(GCELL_SIZE) 6.9
set ::env(MACRO_TOP_EDGE_OFFSET) 0.8
set ::env(TAPCELL_DISTANCE) 14
set ::env(EGRESS_PIN_CLEARANCE) 40
set ::env(EGRESS_REGISTER_DEPTH) 60
set ::env(IO_PLACER_H) met3
set ::env(IO_PLACER_V) met2

# Power grid
# The met4 straps stand twice as far apart as the platform's, to leave met4
# tracks for the wide read buses that cross the middle band.
set ::env(PDN_RAIL_WIDTH) 0.48
set ::env(PDN_MET4_WIDTH) 1.6
set ::env(PDN_MET4_PITCH) 54.28
set ::env(PDN_MET4_OFFSET) 13.57
# The met5 straps are 4.8 um wide, so that each via4 onto a macro ring bar holds
# three cuts. Fed only at the strap ends, a two-cut via4 on the west SRAM column
# carried more than its average-current limit.
set ::env(PDN_MET5_WIDTH) 4.8
set ::env(PDN_MET5_PITCH) 54.4
set ::env(PDN_MET5_OFFSET) 27.2

# Placement
# The logic takes about 0.5 mm2 of cells and about 5 m of routed wire, and
# the derated met1 to met4 tracks carry about 4 um of wire per um2. At a
# density of 0.38 the logic spreads over about 1.4 mm2 of the middle band and
# the channels. Against 0.32 this took 2,400 um2 of repair buffers and
# placer inverters out at the global route stage. The routability pass aims
# below the full capacity because the clock tree and the repairs add wires
# after placement.
set ::env(PLACE_DENSITY) 0.38
set ::env(GPL_ROUTABILITY_TARGET) 0.8
set ::env(STS_MAP_PADDING) 2
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(SCAN_CHAINS_CORE) 7
# Reset and scan enable trees
# A leaf buf_8 drives up to 64 reset or scan enable pins within 600 um
# (about 0.2 pF of pins and 0.2 pF of wire, under 1 ns of slew at ss), and
# each upper buf_16 drives six buffers. Every reset net of 32 pins or more
# gets a tree.
set ::env(RESET_TREE_LEAF) {sky130_fd_sc_hd__buf_8 64 600}
set ::env(RESET_TREE_MIN_LOADS) 32
# A tree cell that misses the slew limit on the extracted routes takes the
# next size in the routed edit.
set ::env(ECO_LIMIT_MARGIN) 5
set ::env(TREE_CELL_LARGER) {
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set ::env(RESET_TREE_UPPER) {sky130_fd_sc_hd__buf_16 6}
# The root of a reset or scan tree drives at most two buffers. With six, the
# scan enable root's net ran 4.5 mm over the die and missed the slew limit at
# ss on the extracted routes, with no larger cell to take.
set ::env(RESET_TREE_ROOT_LOADS) 2
set ::env(RESET_TREE_TRUNK_STAGE) 900
# A reset synchronizer drives its tree's root through a chain of buf_16,
# one beside the synchronizer and then one each 600 um at most.
set ::env(RESET_TRUNK) {sky130_fd_sc_hd__buf_16 600}
# The router keeps this share of each layer's tracks free, and the placer
# reads the same values. On met1 and met2 it stands for pin access: in the
# routed layout of commit 46e00d9, segments of 2 um or less took at most 18%
# of the met1 and 19% of the met2 tracks in 999 of 1,000 gcells
# (scripts/pin_access.py). On met3 and met4 it stands for the via stacks of
# the grid, which the router also sees as blockages.
set ::env(ROUTING_LAYER_ADJUSTMENT) {met1 0.2 met2 0.2 met3 0.1 met4 0.1}

# Spare cells
# Each group holds these cells and one tie cell. Each region has a number of
# groups and the clock of its spare flops, and its units are found by
# instance name. The write path is the ring buffer's write registers at the
# banks. The crossbar keeps no names after synthesis, so it is found as the
# logic ahead of the data pins of the reorder registers.
set ::env(SPARE_GROUP_CELLS) {
  inv_2 3 nand2_2 3 nor2_2 3 a21oi_2 2 o21ai_2 2 mux2_2 2 buf_4 2 dfrtp_1 3
}
set ::env(SPARE_REGIONS) {
  ingress 8 core_clk middle 10 core_clk crossbar 6 core_clk egress 8 core_clk apb 2 apb_clk
}
set ::env(SPARE_UNITS_INGRESS) {u_ingress.* u_ring_buffer.*.wdata0* u_ring_buffer.*.write0_n*}
set ::env(SPARE_UNITS_MIDDLE) {
  u_address_generator.* u_read_scheduler.* u_sts_map.* u_time_base.* u_config_bridge.*
}
set ::env(SPARE_FANIN_CROSSBAR) {g_port*.u_reorder.g_half*}
set ::env(SPARE_UNITS_EGRESS) {g_port*.u_reorder.* egr_*}
set ::env(SPARE_UNITS_APB) {u_apb_interface.* u_apb_reset.*}

# Clock trees
# Each level is {cell, most loads, largest span in um}. The clock inverters
# are about twice as fast as clock buffers of the same drive at ss. A leaf
# drives up to 24 register clock pins within 450 um, about 0.15 pF. A span
# of 250 um gave 634 leaves, and the gates, which drive a branch for every
# four leaves, were slower by the extra branches. It is a
# clkinv_8, which loads its branch half as much as a clkinv_16, unless its
# registers would see more than 0.16 ns of slew at ss, which stands for the
# 150 ps that sign-off allows at tt. The gates, which cannot invert, sit
# with the buf_16 region buffers one level above the branches. A gate's
# branches are clkinv_8, since a gate with four clkinv_16 branches took
# 0.78 ns at ss and its registers saw the clock last.
set ::env(CLOCK_LEAF) {sky130_fd_sc_hd__clkinv_8 24 450}
set ::env(CLOCK_LEAF_STRONG) sky130_fd_sc_hd__clkinv_16
set ::env(CLOCK_LEAF_SLEW) 0.16
set ::env(CLOCK_BRANCH) {sky130_fd_sc_hd__clkinv_16 4 1e9}
set ::env(CLOCK_GATE_BRANCH) {sky130_fd_sc_hd__clkinv_8 4 1e9}
set ::env(CLOCK_REGION) {sky130_fd_sc_hd__buf_16 4 1e9}
set ::env(CLOCK_GATE_CELL) sky130_fd_sc_hd__sdlclkp_4

# Above the gates and region buffers core_clk runs in an H-tree over the
# band between the ring bank rows (y 484 to 1459 um), split first across the
# band and then three times along it, which gives 16 end nodes in columns
# 361 um wide. The trunk is one inverter beside the pin, which drives the
# root 1.65 mm away.
set ::env(CLOCK_HTREE) sky130_fd_sc_hd__clkinv_16
set ::env(CLOCK_HTREE_SPLITS) {y x x x}
set ::env(CLOCK_HTREE_MACROS) {u_ring_buffer.*}
set ::env(CLOCK_HTREE_END_LOADS) 1000
set ::env(CLOCK_TRUNK) {sky130_fd_sc_hd__clkinv_16 1800}

# Each gate and region buffer takes the size among these that brings the
# clock at its leaves nearest the arrival that this share of the groups
# reaches at the largest size.
set ::env(CLOCK_HEAD_SIZES) {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
set ::env(CLOCK_HEAD_AIM_SHARE) 0.5
# A group still earlier than the aim by this much at its smallest head has
# its branches made the one of these that brings it nearest.
set ::env(CLOCK_HEAD_TOLERANCE) 0.05
set ::env(CLOCK_BRANCH_SLOW) {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}

# apb_clk's registers are few and spread, so its upper levels take six loads.
set ::env(CLOCK_APB_UPPER) {sky130_fd_sc_hd__clkinv_16 6 1e9}
# The nets above the regions take twice the spacing on met3 and met4.
set ::env(CLOCK_TRUNK_SPACING) 2

# Timing repair
set ::env(SETUP_SLACK_MARGIN) 0.1
# On the global routes setup is repaired to 1 ns, which stays in hand for
# later metal-only changes.
set ::env(ROUTE_SETUP_SLACK_MARGIN) 1.0
set ::env(HOLD_SLACK_MARGIN) 0.05

# Global route
set ::env(GRT_LAYER_ADJUSTMENT) $::env(ROUTING_LAYER_ADJUSTMENT)
set ::env(SPREAD_ROUNDS) 5
set ::env(SPREAD_REACH) 7
set ::env(DIODE_CELL) sky130_fd_sc_hd__diode_2
set ::env(ANTENNA_RATIO_MARGIN) 30

# Detailed route and fill
set ::env(DETAILED_ROUTE_END_ITERATION) 64

# Extraction
# The kit's OpenRCX rules for each corner and the cut resistances of the
# sky130A PDK, as sign-off extracts. The flow's own extractor read up to 13%
# less setup slack than sign-off on the same routes, so the routed layout is
# extracted with OpenROAD and the maximum rules serve the repairs on the
# routes alone.
if {![info exists ::env(PDK_ROOT)]} {
  set ::env(PDK_ROOT) /opt/pdk
}
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set ::env(EXTRACTION_RULES) $extraction_rules.max.calibre
set ::env(EXTRACTION_CORNERS) [list ss $extraction_rules.max.calibre tt $extraction_rules.nom.calibre \
  ff $extraction_rules.min.calibre]
set ::env(CUT_RESISTANCES) {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set ::env(FILL_CELLS) {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
