# A partition floorplan with its meta SRAM turned R90, so its pins face north
# breaks: database/macro_orientation
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tse_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130032 170100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2368 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 169020 FS DO 2368 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- key0 fakeram_256x128 + FIXED ( 9882 85008 ) N ;
- key1 fakeram_256x128 + FIXED ( 35478 85008 ) N ;
- meta fakeram_256x128 + FIXED ( 40000 50000 ) W ;
- key2 fakeram_256x128 + FIXED ( 86616 85008 ) N ;
- key3 fakeram_256x128 + FIXED ( 112212 85008 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 384 ) + PLACED ( 65004 0 ) N ;
- req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 384 ) + PLACED ( 20004 0 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- req_valid[0] ( PIN req_valid[0] ) ;
END NETS
END DESIGN
