create_clock -name core_clk -period 888 [get_ports clk]
set_input_delay -clock core_clk 100 [get_ports in_data]
set_output_delay -clock core_clk 0 [get_ports out_data]
