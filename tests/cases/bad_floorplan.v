module ftdmx (core_clk, core_rst_n, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input [15:0] scan_in;
  output [15:0] scan_out;
  sky130_fd_sc_hd__dfxtp_1 \u_bank[0].u_bank.addr1_q[0]$_DFF_P_  (.CLK(core_clk));
  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.stage2$_DFF_PN0_  (.CLK(core_clk), .RESET_B(core_rst_n));
  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.stage1$_DFF_PN0_  (.CLK(core_clk), .RESET_B(core_rst_n));
endmodule
