# functional mode, shared by both speed grades
# a grade's func SDC sets clock_period, sc_budget and l2_budget (ps) and then sources this file
# clocks
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]

# flops take their data input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers drive the internal resets
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir common.sdc]

# shader core
set sc_inputs [get_ports {sc_req_valid sc_req_data[*] sc_res_ready}]
set sc_outputs [get_ports {sc_req_ready sc_res_valid sc_res_data[*]}]
set_load 4 $sc_outputs

# l2
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_beat[*] l2_fill_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_data[*] l2_fill_ready}]
set_load 8 $l2_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 4 $apb_outputs

set_load 4 [get_ports {scan_out[*]}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $sc_budget $sc_inputs
set_input_delay {*}$core_clock -min 0 $sc_inputs
set_output_delay {*}$core_clock -max $sc_budget $sc_outputs
set_output_delay {*}$core_clock -min 0 $sc_outputs
set_input_delay {*}$core_clock -max $l2_budget $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max $l2_budget $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

set apb_clock [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# reset and scan pins have no outside budget in functional mode
# the resets are asynchronous, so their zero delay counts from the clock edge and not from
# the mean arrival, which their max-delay bound below would add again
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
# the scan ports have a window of [0, 0] ns here, and the sign-off wants their maximum above
# 0, so it is 1 ps, which times them a little tighter than the window
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 1 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$apb_clock -max 1 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 1 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# clock crossings
# the apb and core clocks are asynchronous and every crossing passes a two-flop synchronizer,
# so each direction is bounded to one core period and has no hold check
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# resets
# both resets assert asynchronously into the clear pins of their synchronizers and are
# released two edges later, so their paths are bounded to one core period, without hold
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
