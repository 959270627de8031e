# Scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

# Hold scan_en high, so that every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, so that the reset pins reach the flops past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Read the environment and the crossings
source [file join [file dirname [file normalize [info script]]] common.sdc]

# Time every port at half the shift period
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Core clock inputs, the reset and scan chains 0 to 6 among them
set core_inputs [get_ports {ing_data* ing_row* ing_spe* ing_mfr* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs

# Core clock outputs
set core_outputs [get_ports {egr_data* egr_row* egr_spe* egr_mfr* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# APB clock inputs, the reset and scan chain 7 among them
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set_input_delay {*}$apb_edge -max 20.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs

# APB clock outputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_output_delay {*}$apb_edge -max 20.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs
