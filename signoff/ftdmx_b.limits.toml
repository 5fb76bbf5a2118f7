# ftdmx rev B: the specification's limits, the same as rev A's

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned size, 47,500 cells at four lanes from the first synthesis
cells = 95000

[limits]
ir_drop_pct = 3

[timing]
# reset inputs into their synchronizers
max_delay_ns = 9.615

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 19.23
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

# west count stream
[[timing.port]]
name = ["cnt_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# raw feedthrough
[[timing.port]]
name = ["raw_in_*"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["raw_out_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# east bin stream
[[timing.port]]
name = ["bin_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# north gate strobes
[[timing.port]]
name = ["gate_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

# AXI4-Lite and interrupt, on cfg_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

# test ports in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.3]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads
[[timing.port]]
name = ["core_clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 3.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# frame time: about 18,800/L cycles from the last sweep sample to the last output beat
[[goal]]
figure = "frame_lane_cycles"
value = "bench_frame_cycles * bench_lanes"
max = 18800

# outline at the starting utilization of 57%, from the frozen netlist: 2,848,446 um2 of macros and
# 516,553 um2 of cells with scan flops give a core of 3,754,679 um2, rev A's width less a north strip
# of 36.3 um (2,400.6 x 1,564.1 um), and a die of about 3,798,300 um2 with its 5.5 um edge
[[goal]]
figure = "die_area_um2"
max = 3800000
