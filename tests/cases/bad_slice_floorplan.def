VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 232000 116000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 4296 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 0 115560 FS DO 4296 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ctx_ram.u_ram fakeram_256x128 + FIXED ( 0 0 ) N ;
    - u_tok_ram.u_ram fakeram7_256x32 + FIXED ( 36720 73824 ) FN ;
    - u_bank0.u_ram fakeram7_64x256 + FIXED ( 135500 0 ) FN ;
    - u_bank1.u_ram fakeram7_64x256 + FIXED ( 135500 69024 ) FN ;
    - u_bank2.u_ram fakeram7_64x256 + FIXED ( 198734 0 ) N ;
    - u_bank3.u_ram fakeram7_64x256 + FIXED ( 198734 69024 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 8000 0 ) N ;
    - db_valid + NET db_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 20000 0 ) N ;
    - rdreq_valid + NET rdreq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 90000 0 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 150000 0 ) N ;
    - egress_tvalid + NET egress_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 183000 0 ) N ;
    - egress_tlast + NET egress_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 184000 116000 ) S ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ;
    - db_valid ( PIN db_valid ) ;
    - rdreq_valid ( PIN rdreq_valid ) ;
    - cpl_valid ( PIN cpl_valid ) ;
    - egress_tvalid ( PIN egress_tvalid ) ;
    - egress_tlast ( PIN egress_tlast ) ;
END NETS
END DESIGN
