VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sid_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 513000 422280 ) ;
COMPONENTS 1 ;
    - u_lane_4 sid_lane + FIXED ( 85536 41580 ) FS ;
END COMPONENTS
END DESIGN
