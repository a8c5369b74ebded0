VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 1458 2160 ) N ;
    - spare_case_00_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 1566 2160 ) N ;
    - spare_case_00_inv1 INVx1_ASAP7_75t_L + PLACED ( 1728 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2295 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2430 ) ( 3000 2430 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( _101_ A ) + USE SIGNAL
      + ROUTED M2 ( 0 2295 ) ( 1125 * ) ;
    - n1 ( _101_ Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 1305 2241 ) ( 1449 * ) ;
    - spare_case_00_tie1_net ( spare_case_00_tie1 L ) ( spare_case_00_inv1 A ) + USE SIGNAL
      + ROUTED M2 ( 1611 2241 ) ( 1773 * ) ;
END NETS
END DESIGN
