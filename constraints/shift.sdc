set constraints_dir [file dirname [info script]]

# clocks
# the tester drives both clock pins from one 100 MHz source, so they are in phase and timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# flops take their scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# both reset pins pass straight through their synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir common.sdc]

set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# core clock ports
set core_inputs [get_ports {sc_req_valid sc_req_data[*] sc_res_ready l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_beat[*] l2_fill_data[*] rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sc_req_ready sc_res_valid sc_res_data[*] l2_req_valid l2_req_data[*] l2_fill_ready scan_out[*]}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# apb clock ports
# chain 7 starts with the apb_pclk flops, so its scan input belongs to that clock
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_clock [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
