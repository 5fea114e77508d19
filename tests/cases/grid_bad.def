# Written by tests/cases/make_check_cases.py; a faulty input for the power-grid track share check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lemon_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 118 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 118 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 544 + SHAPE STRIPE ( 1080 1600 ) ( 18900 1600 )
    NEW M6 544 + SHAPE STRIPE ( 1080 3200 ) ( 18900 3200 )
    NEW M6 544 + SHAPE STRIPE ( 1080 4800 ) ( 18900 4800 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 288 + SHAPE STRIPE ( 6000 1080 ) ( 6000 6480 )
    NEW M7 288 + SHAPE STRIPE ( 14000 1080 ) ( 14000 6480 ) ;
END SPECIALNETS
END DESIGN
