# Constraints shared by both modes

# Clock uncertainty
set_clock_uncertainty -setup 0.39 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macro by 10% either way, since its typical view stands in at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Transition limit
# Every net is held to 1.5 ns, the limit of the standard cells' own Liberty.
# The macro's inputs keep the 0.5 ns of its view: its data and control pins
# carry that limit, and the flow's run-time copy of the view gives it to the
# address and mask pins too, in place of the 0.04 ns that no cell meets.
set_max_transition 1.5 [current_design]

# APB to core crossing
# The request enters a two-stage synchronizer, and the held address, data and direction are read
# only once the synchronized request is seen, two core clocks later at the earliest. The paths are
# bounded to one functional core period, the shorter of the two periods.
set apb_launch [get_cells {u_apb_interface.request* u_apb_interface.held_*}]
set_max_delay -ignore_clock_latency 12.86 -from $apb_launch -to [get_clocks core_clk]
# Skip hold on these paths, since the two clocks are unrelated.
set_false_path -hold -from $apb_launch -to [get_clocks core_clk]

# Core to APB crossing
# The acknowledge and the core-ready flag enter two-stage synchronizers, and the answer registers
# are read only once the synchronized acknowledge is seen. The answer registers have no reset and
# load only on core_clk edges while the acknowledge is low (at the decode and, for a VT access,
# again as the acknowledge rises), and are held while it is high. They are bounded in the same way.
set core_launch [get_cells {u_config_bridge.acknowledge* u_config_bridge.core_ready* u_config_bridge.answer_*}]
set_max_delay -ignore_clock_latency 12.86 -from $core_launch -to [get_clocks apb_clk]
# Skip hold on these paths, since the two clocks are unrelated.
set_false_path -hold -from $core_launch -to [get_clocks apb_clk]
