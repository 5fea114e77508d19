# Written by tests/cases/make_check_cases.py; a faulty input for the SLVT share check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lemon_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_cell0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_cell1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
- u_cell2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
- u_cell3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4320 1890 ) N ;
- u_cell4 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- u_cell5 NAND2xp5_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
- u_cell6 BUFx2_ASAP7_75t_L + PLACED ( 7560 1620 ) N ;
- u_cell7 NOR2xp33_ASAP7_75t_L + PLACED ( 8640 1890 ) N ;
- u_cell8 DFFHQNx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
- u_cell9 AND2x2_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
- u_cell10 TAPCELL_ASAP7_75t_R + PLACED ( 11880 1620 ) N ;
- u_cell11 FILLER_ASAP7_75t_R + PLACED ( 12960 1890 ) N ;
END COMPONENTS
END DESIGN
