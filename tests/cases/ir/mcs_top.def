VERSION 5.8 ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 724464 87750 ) ;
COMPONENTS 8 ;
    - u_tile0 mcs_tile + FIXED ( 5616 25380 ) N ;
    - u_tile1 mcs_tile + FIXED ( 89856 25380 ) N ;
    - u_tile2 mcs_tile + FIXED ( 174096 25380 ) N ;
    - u_tile3 mcs_tile + FIXED ( 258336 25380 ) N ;
    - u_tile4 mcs_tile + FIXED ( 392256 25380 ) N ;
    - u_tile5 mcs_tile + FIXED ( 476496 25380 ) N ;
    - u_tile6 mcs_tile + FIXED ( 560736 25380 ) N ;
    - u_tile7 mcs_tile + FIXED ( 644976 25380 ) N ;
END COMPONENTS
END DESIGN
