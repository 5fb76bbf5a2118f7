create_clock -name core_clk -period 9.615000 [get_ports {core_clk}]
set_input_delay 4.300000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_seq.armed$_DFF_P_/CLK}] [get_ports {bin_ready}]
