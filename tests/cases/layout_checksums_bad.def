# Written by tests/cases/make_check_cases.py; a faulty input for the layout checksum check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lemon_ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 540 ) ;
END DESIGN
