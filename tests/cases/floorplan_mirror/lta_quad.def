# Partition whose south pair has its eastern SRAM unmirrored
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lta_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96174 144180 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1741 BY 1 STEP 54 0 ;
ROW ROW_525 asap7sc7p5t 1080 142830 N DO 1741 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ram0 fakeram_256x64 + FIXED ( 50580 1080 ) N ;
    - u_ram1 fakeram_256x64 + FIXED ( 67300 1080 ) N ;
    - u_ram2 fakeram_256x64 + FIXED ( 50580 101100 ) N ;
    - u_ram3 fakeram_256x64 + FIXED ( 67300 101100 ) FN ;
    - u_register SDFHx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 1980 96 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 21000 ) N ;
    - evt_valid[0] + NET evt_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96078 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96078 21000 ) N ;
END PINS
END DESIGN
