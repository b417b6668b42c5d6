VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reproj ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 339390 339390 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 6244 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 337230 N DO 6244 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_strip.g_bank\[0\].u_ram fakeram7_2048x39 + FIXED ( 20000 20000 ) N ;
    - u_comp.inv_0 INVx1_ASAP7_75t_L + PLACED ( 100000 1080 ) FS ;
END COMPONENTS
END DESIGN
