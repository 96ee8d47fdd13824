# ----------------------------------------------------------------
# txs_slice.def  slice outline holding its memories and no cells
# ----------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259740 130950 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4770 BY 1 STEP 54 0 ;
ROW ROW_476 asap7sc7p5t 1080 129600 N DO 4770 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ctx_ram fakeram_256x128 + FIXED ( 1080 1080 ) FN ;
    - u_tok_ram fakeram7_256x32 + FIXED ( 37800 87840 ) FN ;
    - g_bank[0].u_bank_ram.u_ram fakeram7_64x256 + FIXED ( 162000 1080 ) FN ;
    - g_bank[1].u_bank_ram.u_ram fakeram7_64x256 + FIXED ( 162000 82800 ) FN ;
    - g_bank[2].u_bank_ram.u_ram fakeram7_64x256 + FIXED ( 225360 1080 ) N ;
    - g_bank[3].u_bank_ram.u_ram fakeram7_64x256 + FIXED ( 225360 82800 ) N ;
END COMPONENTS
END DESIGN
