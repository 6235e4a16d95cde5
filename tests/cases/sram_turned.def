# bothwell_md SRAM row with u_store/u_pso_hi/u_macro turned to MY, its pins
# facing the PS 256x32 column instead of channel 1. Input for tests/check_floorplan.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bothwell_md ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 229824 143640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4216 BY 1 STEP 54 0 ;
ROW ROW_523 asap7sc7p5t 191638 142290 N DO 513 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_store/u_cur_hi/u_macro fakeram_256x128 + FIXED ( 102372 58560 ) N ;
    - u_store/u_cur_lo/u_macro fakeram7_256x32 + FIXED ( 119092 100560 ) FN ;
    - u_store/u_pre_hi/u_macro fakeram_256x128 + FIXED ( 157198 58560 ) N ;
    - u_store/u_pre_lo/u_macro fakeram7_256x32 + FIXED ( 119092 58560 ) FN ;
    - u_store/u_pro_hi/u_macro fakeram_256x128 + FIXED ( 173918 58560 ) FN ;
    - u_store/u_pro_lo/u_macro fakeram7_256x32 + FIXED ( 220384 100560 ) N ;
    - u_store/u_pse_hi/u_macro fakeram_256x128 + FIXED ( 1080 58560 ) FN ;
    - u_store/u_pse_lo/u_macro fakeram7_256x32 + FIXED ( 64266 100560 ) FN ;
    - u_store/u_pso_hi/u_macro fakeram_256x128 + FIXED ( 47546 58560 ) FN ;
    - u_store/u_pso_lo/u_macro fakeram7_256x32 + FIXED ( 64266 58560 ) FN ;
END COMPONENTS
END DESIGN
