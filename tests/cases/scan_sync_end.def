VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ftdmx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - u_core_reset.stage_first$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 2720 ) N ;
    - u_core_reset.stage_second$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 14720 2720 ) N ;
    - u_cfg_reset.stage_first$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 5440 ) FS ;
    - u_cfg_reset.stage_second$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 14720 5440 ) FS ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET u_core_reset.stage_first + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET u_cfg_reset.stage_second + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( u_core_reset.stage_first$_DFF_P_ CLK ) ( u_core_reset.stage_second$_DFF_P_ CLK ) + USE SIGNAL ;
    - cfg_clk ( PIN cfg_clk ) ( u_cfg_reset.stage_first$_DFF_P_ CLK ) ( u_cfg_reset.stage_second$_DFF_P_ CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core_reset.stage_first$_DFF_P_ D ) + USE SIGNAL ;
    - cfg_rst_n ( PIN cfg_rst_n ) ( u_cfg_reset.stage_first$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_reset.stage_first$_DFF_P_ SCE ) ( u_core_reset.stage_second$_DFF_P_ SCE )
      ( u_cfg_reset.stage_first$_DFF_P_ SCE ) ( u_cfg_reset.stage_second$_DFF_P_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset.stage_second$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_cfg_reset.stage_first$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_core_reset.stage_first ( PIN scan_out[0] ) ( u_core_reset.stage_first$_DFF_P_ Q ) ( u_core_reset.stage_second$_DFF_P_ D ) + USE SIGNAL ;
    - u_core_reset.stage_second ( u_core_reset.stage_second$_DFF_P_ Q ) ( u_core_reset.stage_first$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_cfg_reset.stage_first ( u_cfg_reset.stage_first$_DFF_P_ Q ) ( u_cfg_reset.stage_second$_DFF_P_ D ) ( u_cfg_reset.stage_second$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_cfg_reset.stage_second ( PIN scan_out[1] ) ( u_cfg_reset.stage_second$_DFF_P_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
