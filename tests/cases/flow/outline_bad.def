VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210600 210600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3820 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3820 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 208170 N DO 3820 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ram_0 fakeram_256x128 + FIXED ( 2160 124380 ) FN ;
    - u_ram_1 fakeram_256x128 + FIXED ( 80000 124380 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 3216 2160 ) N ;
END COMPONENTS
END DESIGN
