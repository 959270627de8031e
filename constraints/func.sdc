# Functional mode

# Clocks
create_clock -name core_clk -period 12.86 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

# Hold scan_en low, so that every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, so that the reset synchronizers drive the flops
set_case_analysis 0 [get_ports scan_mode]

# Read the environment and the crossings
source [file join [file dirname [file normalize [info script]]] common.sdc]

# Reset pins
# Both resets are asserted asynchronously and reach only their own synchronizers while scan_mode
# is 0, so they carry a bound of one core period in place of a port budget, and no hold check.
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency 12.86 -from $reset_ports
# Leave removal to the synchronizers, which retime the release of both resets.
set_false_path -hold -from $reset_ports

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Ingress
set_input_delay {*}$core_edge -max 5.8 [get_ports {ing_data* ing_row* ing_spe* ing_mfr*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {ing_data* ing_row* ing_spe* ing_mfr*}]

# Egress
set_output_delay {*}$core_edge -max 6.4 [get_ports {egr_data* egr_row* egr_spe* egr_mfr*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {egr_data* egr_row* egr_spe* egr_mfr*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan ports at half a period (chains 0 to 6 on core_clk, chain 7 on apb_clk)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 6.43 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 6.43 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$apb_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]
