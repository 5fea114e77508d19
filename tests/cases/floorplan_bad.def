VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lemon_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272538 138240 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4967 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 135810 N DO 4967 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
- u_lookup.u_bank0.u_ram0.u_macro fakeram_256x64 + FIXED ( 9950 94080 ) N ;
- u_lookup.u_bank0.u_ram1.u_macro fakeram_256x64 + FIXED ( 30670 94080 ) N ;
- u_lookup.u_bank0.u_ram2.u_macro fakeram_256x64 + FIXED ( 51390 94080 ) N ;
- u_lookup.u_bank1.u_ram0.u_macro fakeram_256x64 + FIXED ( 72110 94080 ) N ;
- u_lookup.u_bank1.u_ram1.u_macro fakeram_256x64 + FIXED ( 92830 94080 ) N ;
- u_lookup.u_bank1.u_ram2.u_macro fakeram_256x64 + FIXED ( 113550 94080 ) N ;
- u_lookup.u_bank2.u_ram0.u_macro fakeram_256x64 + FIXED ( 134270 94080 ) N ;
- u_lookup.u_bank2.u_ram1.u_macro fakeram_256x64 + FIXED ( 154990 94080 ) N ;
- u_lookup.u_bank2.u_ram2.u_macro fakeram_256x64 + FIXED ( 175710 94080 ) N ;
- u_lookup.u_bank3.u_ram0.u_macro fakeram_256x64 + FIXED ( 196430 94080 ) N ;
- u_lookup.u_bank3.u_ram1.u_macro fakeram_256x64 + FIXED ( 217150 94080 ) N ;
- u_lookup.u_bank3.u_ram2.u_macro fakeram_256x64 + FIXED ( 237870 94080 ) N ;
- u_filter.u_filter_ram0.u_macro fakeregfile_128x64 + FIXED ( 110000 22160 ) FN ;
- u_filter.u_filter_ram1.u_macro fakeregfile_128x64 + FIXED ( 122000 22160 ) FN ;
- u_queue.u_queue_ram0.u_macro fakeregfile_64x64 + FIXED ( 134000 22160 ) FN ;
- u_queue.u_queue_ram1.u_macro fakeregfile_64x64 + FIXED ( 146000 22160 ) FN ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 69000 ) N ;
- pred_valid[0] + NET pred_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 20000 ) N ;
END PINS
END DESIGN
