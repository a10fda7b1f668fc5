VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 216 0 ) FS ;
- u_slvt_1 BUFx2_ASAP7_75t_SL + PLACED ( 432 0 ) FS ;
- u_rvt_0 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
- fill_0 FILLER_ASAP7_75t_SL + PLACED ( 864 0 ) FS ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 864 270 ) N ;
END COMPONENTS
END DESIGN
