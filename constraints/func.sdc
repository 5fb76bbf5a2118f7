# ftdmx functional mode

# clocks
create_clock -name core_clk -period 9.615 [get_ports core_clk]

# cfg_clk is divided from core_clk outside the block, with rising edges aligned at the pins,
# so every path between the domains is timed as synchronous.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.29 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]

# The two clock pins may arrive up to 100 ps apart on the chip, and no synchronizer sits
# between the domains, so that skew is added on every path from one clock to the other.
set_clock_uncertainty -setup 0.39 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.39 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# test controls
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Same reason: test_mode only bypasses the reset synchronizers for the tester.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The cells keep their own 1.5 ns slew limit. The SRAM views carry a 0.04 ns limit on the
# address and mask pins that no cell meets. The layouts after the output FIFO ECO read copies
# with 0.5 ns in its place, which their repair and sign-off hold. Release 1.2's layouts read
# copies without it, so only this 1.5 ns holds those pins there.
set_max_transition 1.5 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get twice the usual margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set cfg_ports [at_mean_arrival cfg_clk]

# west count stream
set_input_delay {*}$core_ports -max 3.8 [get_ports {cnt_data[*] cnt_valid}]
set_input_delay {*}$core_ports -min 0.0 [get_ports {cnt_data[*] cnt_valid}]
set_output_delay {*}$core_ports -max 3.8 [get_ports cnt_ready]
set_output_delay {*}$core_ports -min 0.0 [get_ports cnt_ready]

# raw feedthrough
set_input_delay {*}$core_ports -max 4.8 [get_ports {raw_in_data[*] raw_in_valid}]
set_input_delay {*}$core_ports -min 0.0 [get_ports {raw_in_data[*] raw_in_valid}]
set_output_delay {*}$core_ports -max 4.3 [get_ports {raw_out_data[*] raw_out_valid}]
set_output_delay {*}$core_ports -min 0.0 [get_ports {raw_out_data[*] raw_out_valid}]

# east bin stream
set_input_delay {*}$core_ports -max 4.3 [get_ports bin_ready]
set_input_delay {*}$core_ports -min 0.0 [get_ports bin_ready]
set_output_delay {*}$core_ports -max 4.3 [get_ports {bin_data[*] bin_valid bin_last}]
set_output_delay {*}$core_ports -min 0.0 [get_ports {bin_data[*] bin_valid bin_last}]

# north gate strobes
set_input_delay {*}$core_ports -max 3.4 [get_ports {gate_sweep_start gate_step}]
set_input_delay {*}$core_ports -min 0.0 [get_ports {gate_sweep_start gate_step}]

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$cfg_ports -max 7.7 $axi_inputs
set_input_delay {*}$cfg_ports -min 0.0 $axi_inputs
set_output_delay {*}$cfg_ports -max 7.7 $axi_outputs
set_output_delay {*}$cfg_ports -min 0.0 $axi_outputs

# scan ports: chain 15 runs on cfg_clk, the others on core_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ports -max 4.8 $core_scan_in
set_input_delay {*}$core_ports -min 0.0 $core_scan_in
set_output_delay {*}$core_ports -max 4.3 $core_scan_out
set_output_delay {*}$core_ports -min 0.0 $core_scan_out
set_input_delay {*}$cfg_ports -max 4.8 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_ports -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_ports -max 4.3 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_ports -min 0.0 [get_ports {scan_out[15]}]

# resets
# core_rst_n and cfg_rst_n are asynchronous at the pins and feed only their two-register
# synchronizers, so the path is bounded to one core period and has no hold check.
set_max_delay 9.615 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Same reason: an asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
