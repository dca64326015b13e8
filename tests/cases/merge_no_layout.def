VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_no_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - u_bond bondpad_70x70 + FIXED ( 15000 15000 ) N ;
END COMPONENTS
END DESIGN
