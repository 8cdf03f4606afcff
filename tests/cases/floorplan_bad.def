# scripts/check_floorplan.py must fail here: the west macro is not mirrored and stands off the core edge,
# dec_valid sits on the east edge on M4, a plain flop is left, and the die has no supply pins.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN garda_ren ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 330000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1626 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - ckpt_west fakeregfile_64x64 + PLACED ( 3000 2016 ) N ;
    - ckpt_east fakeregfile_64x64 + PLACED ( 80524 2016 ) N ;
    - stage_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 89988 200000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 165000 ) N ;
END PINS
NETS 2 ;
    - dec_valid ( PIN dec_valid ) ( stage_flop D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( stage_flop CLK ) ( ckpt_west rclk ) ( ckpt_east rclk ) + USE CLOCK ;
END NETS
END DESIGN
