VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2407 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_lane0 nce_lane + FIXED ( 0 15000 ) N ;
    - u_lane1 nce_lane + FIXED ( 40000 15000 ) N ;
    - u_lane2 nce_lane + FIXED ( 70000 15000 ) FN ;
    - u_lane3 nce_lane + FIXED ( 95000 15000 ) FN ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 60000 0 ) N ;
    - _0001_ INVx1_ASAP7_75t_R + PLACED ( 61080 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
