# Derivative top with its partitions swapped and turned, a wide middle channel and spine,
# three capture SRAMs, the core clock on the west edge and a scan chain misnumbered
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lta_top_kr4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 159684 298620 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2917 BY 1 STEP 54 0 ;
ROW ROW_1097 asap7sc7p5t 1080 297270 N DO 2917 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_quad1 lta_quad + FIXED ( 11664 11904 ) N ;
    - u_quad0 lta_quad + FIXED ( 11664 157680 ) FN ;
    - u_ram0 fakeram_256x128 + FIXED ( 141878 20000 ) N ;
    - u_ram1 fakeram_256x128 + FIXED ( 141878 106000 ) FN ;
    - u_ram2 fakeram_256x128 + FIXED ( 136878 200000 ) N ;
    - u_register SDFHx1_ASAP7_75t_R + PLACED ( 120000 20250 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 1980 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 2892 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 150000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 159588 48000 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 159588 144000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 159588 250000 ) N ;
END PINS
END DESIGN
