VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wire_edit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
- double_space
  + LAYER M1 WIDTH 18 SPACING 36
  + LAYER M2 WIDTH 18 SPACING 36
  + LAYER M3 WIDTH 18 SPACING 36
  + LAYER M4 WIDTH 24 SPACING 48
  + LAYER M5 WIDTH 24 SPACING 48
  + LAYER M6 WIDTH 32 SPACING 64
  + LAYER M7 WIDTH 32 SPACING 64
  + LAYER M8 WIDTH 40 SPACING 80
  + LAYER M9 WIDTH 40 SPACING 80 ;
END NONDEFAULTRULES
NETS 1 ;
- jog
  + ROUTED M5 ( 2700 3296 ) ( * 3424 )
  NEW M6 ( 2700 3424 ) ( 3040 * )
  NEW M7 ( 3040 3424 ) ( * 3552 )
  NEW M6 ( 3040 3552 ) ( 4092 * )
  NEW M5 ( 2700 3424 ) VIA56
  NEW M6 ( 3040 3424 ) VIA67
  NEW M6 ( 3040 3552 ) VIA67
  NEW M4 TAPER ( 2700 3296 ) RECT ( 0 -12 49 12 )
  + NONDEFAULTRULE double_space ;
END NETS
END DESIGN
