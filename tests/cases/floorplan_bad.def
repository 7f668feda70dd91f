VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pkd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3006100 1887680 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6491 BY 1 STEP 460 0 ;
ROW ROW_685 unithd 10120 1874560 FS DO 6491 BY 1 STEP 460 0 ;
COMPONENTS 13 ;
    - bank0 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 10120 1392060 ) N ;
    - bank1 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 753020 1392060 ) N ;
    - bank2 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 1496380 1392060 ) FS ;
    - bank3 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 2239280 1392060 ) N ;
    - bank4 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 10120 74160 ) FS ;
    - bank5 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 733020 74160 ) FS ;
    - bank6 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 1496380 74160 ) FS ;
    - bank7 sky130_sram_2kbyte_1rw1r_32x512_8 + FIRM ( 2239280 74160 ) FS ;
    - flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 400000 1000000 ) N ;
    - flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 420000 1000000 ) N ;
    - flop2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 440000 1000000 ) N ;
    - flop3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 460000 1000000 ) N ;
    - crowding sky130_fd_sc_hd__buf_1 + PLACED ( 700000 1385000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_acq + NET clk_acq + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 700000 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3005700 953700 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 39790 1887435 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 44390 1887435 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1500000 1887435 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 85790 1887435 ) N ;
END PINS
NETS 7 ;
    - clk_acq ( PIN clk_acq ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - chain0_0 ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - chain0_1 ( flop1 Q ) ( flop2 SCD ) + USE SIGNAL ;
    - scan_out[0] ( flop2 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop3 SCD ) + USE SIGNAL ;
    - scan_out[1] ( flop3 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
