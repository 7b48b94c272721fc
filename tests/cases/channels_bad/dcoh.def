VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 686522 356670 ) ;
COMPONENTS 8 ;
    - u_slice0 dcoh_slice + FIXED ( 8208 198720 ) N ;
    - u_slice1 dcoh_slice + FIXED ( 176688 198720 ) N ;
    - u_slice2 dcoh_slice + FIXED ( 353288 198720 ) N ;
    - u_slice3 dcoh_slice + FIXED ( 521768 198720 ) N ;
    - u_slice4 dcoh_slice + FIXED ( 8208 1080 ) S ;
    - u_slice5 dcoh_slice + FIXED ( 176688 1080 ) S ;
    - u_slice6 dcoh_slice + FIXED ( 353288 1080 ) S ;
    - u_slice7 dcoh_slice + FIXED ( 521768 1080 ) S ;
END COMPONENTS
END DESIGN
