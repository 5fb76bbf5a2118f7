# the first nand2 of the netlist becomes a nor2 (same pins, other function)
0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /
