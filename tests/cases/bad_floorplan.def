VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ftdmx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700200 1789760 ) ;
ROW ROW_0 unithd 5520 5440 N DO 5846 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 5846 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_bank\[0\].u_bank.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 25300 81060 ) FS ;
    - u_bank\[0\].u_bank.addr1_q\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 400000 500000 ) N ;
    - u_core_reset.stage2$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1500000 10880 ) N ;
    - u_core_reset.stage1$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1520000 10880 ) N ;
    - scan_out_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 1540000 5440 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 5440 ) N ;
    - u_accum.crowd_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 6440 5440 ) N ;
    - u_accum.crowd_1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 8160 ) FS ;
    - u_accum.crowd_2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 12880 8160 ) FS ;
END COMPONENTS
PINS 8 ;
    - cnt_data[0] + NET cnt_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 2699600 900000 ) N ;
    - raw_in_data[0] + NET raw_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 600 1000000 ) N ;
    - raw_out_data[0] + NET raw_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 2699600 1100000 ) N ;
    - gate_step + NET gate_step + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 1000000 1789000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 1450000 600 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 1460000 600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 1470000 600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 1480000 600 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_bank\[0\].u_bank.addr1_q\[0\]$_DFF_P_ CLK ) ( u_core_reset.stage2$_DFF_PN0_ CLK ) ( u_core_reset.stage1$_DFF_PN0_ CLK ) ( u_bank\[0\].u_bank.u_sram clk1 ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core_reset.stage2$_DFF_PN0_ RESET_B ) ( u_core_reset.stage1$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank\[0\].u_bank.addr1_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - addr1_q0 ( u_bank\[0\].u_bank.addr1_q\[0\]$_DFF_P_ Q ) ( u_bank\[0\].u_bank.u_sram addr1[0] ) ( u_core_reset.stage2$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - stage2 ( u_core_reset.stage2$_DFF_PN0_ Q ) ( u_core_reset.stage1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - stage1 ( u_core_reset.stage1$_DFF_PN0_ Q ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
