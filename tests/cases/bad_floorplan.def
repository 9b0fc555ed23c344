VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1759500 2453440 ) ;
ROW ROW_0 unithd 9200 8160 N DO 3785 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 9200 1836000 FS DO 3785 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 9200 2442560 FS DO 3785 BY 1 STEP 460 0 ;
COMPONENTS 14 ;
    - u_lane\[0\].u_state_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 144440 2004640 ) N ;
    - u_lane\[0\].u_param_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 674360 2004640 ) N ;
    - u_lane\[1\].u_state_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 144440 1389920 ) N ;
    - u_lane\[1\].u_param_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 674360 1389920 ) N ;
    - u_lane\[2\].u_state_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 144440 783360 ) N ;
    - u_lane\[2\].u_param_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 674360 783360 ) FS ;
    - u_lane\[3\].u_state_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 29400 168640 ) N ;
    - u_lane\[3\].u_param_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 674360 168640 ) N ;
    - u_decoder.count\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 1200000 ) N ;
    - u_decoder.count\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60260 1202720 ) FS ;
    - u_decoder.count\[2\]$_DFF_PP0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 80040 1200000 ) N ;
    - u_lane\[1\].u_tree.node\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 700000 1600000 ) N ;
    - scan_out_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 118220 10880 ) N ;
    - tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 300000 10880 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 1164030 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 1158510 500 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 115260 500 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 120780 500 ) N ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -140 ) ( 400 140 )
        + PLACED ( 1759100 1226720 ) N ;
    - grant_valid[0] + NET grant_valid_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -400 -140 ) ( 400 140 )
        + PLACED ( 1759100 2140640 ) N ;
    - xoff[0] + NET xoff_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -140 ) ( 400 140 )
        + PLACED ( 1759100 312800 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_decoder.count\[0\]$_DFF_PP0_ CLK ) ( u_decoder.count\[1\]$_DFF_PP0_ CLK ) ( u_decoder.count\[2\]$_DFF_PP0_ CLK ) ( u_lane\[1\].u_tree.node\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_decoder.count\[0\]$_DFF_PP0_ SCE ) ( u_decoder.count\[1\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) ( u_decoder.count\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - count_0 ( u_decoder.count\[0\]$_DFF_PP0_ Q ) ( u_decoder.count\[1\]$_DFF_PP0_ SCD ) ( u_decoder.count\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - count_1 ( u_decoder.count\[1\]$_DFF_PP0_ Q ) ( scan_out_buffer_0 A ) ( u_decoder.count\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_out_0 ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - evt_valid ( PIN evt_valid ) ( u_decoder.count\[0\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED met5 ( 1759100 1226720 ) ( 40020 * ) ;
    - grant_valid_0 ( u_decoder.count\[2\]$_DFF_PP0_ Q ) ( PIN grant_valid[0] ) + USE SIGNAL ;
END NETS
END DESIGN
