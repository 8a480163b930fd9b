create_clock -name clk -period 938 [get_ports clk]
set_input_delay 375 -clock clk [get_ports d]
set_output_delay 375 -clock clk [get_ports q]
