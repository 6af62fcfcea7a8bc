VERSION 5.8 ;
DESIGN fpi_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_slice_w0 fpi_slice + FIXED ( 0 200000 ) N ;
    - u_slice_w1 fpi_slice + FIXED ( 0 100000 ) N ;
END COMPONENTS
END DESIGN
