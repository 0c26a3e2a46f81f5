VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 362000 546480 ) ;
COMPONENTS 4 ;
    - u_channel0 dac_channel + FIXED ( 290304 5400 ) N ;
    - u_channel1 dac_channel + FIXED ( 290304 141480 ) N ;
    - u_channel2 dac_channel + FIXED ( 290304 280800 ) N ;
    - u_channel3 dac_channel + FIXED ( 290304 416880 ) N ;
END COMPONENTS
END DESIGN
