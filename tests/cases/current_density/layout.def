# Supply wiring for the current-density check's cases: one Metal5 and one Metal4 stripe, 2 um wide,
# crossing at a 3 x 3 via array
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_2000_2000 + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5
      + CUTSPACING 290 290 + ENCLOSURE 330 330 330 330 + ROWCOL 3 3 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 50000 ) via4_5_2000_2000 ;
END SPECIALNETS
END DESIGN
