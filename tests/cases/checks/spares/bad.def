VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 6 ;
    - spare_west_INVx2_0 INVx2_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - spare_west_BUFx2_0 BUFx2_ASAP7_75t_L + PLACED ( 10500 10260 ) N ;
    - spare_west_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 11000 10260 ) N ;
    - spare_west_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 12000 10260 ) N ;
    - spare_west_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 40000 10260 ) N ;
    - spare_west_tie TIELOx1_ASAP7_75t_L + PLACED ( 9000 10260 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_west_tie_net ( spare_west_tie L ) ( spare_west_INVx2_0 A ) ( spare_west_BUFx2_0 A ) ( spare_west_NAND2x1_0 A )
      ( spare_west_NAND2x1_0 B ) ( spare_west_SDFHx1_0 D ) ( spare_west_SDFHx1_0 SE ) ( spare_west_SDFHx1_0 SI )
      ( spare_west_NOR2x1_0 A ) ( spare_west_NOR2x1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
