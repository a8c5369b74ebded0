VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
VIAS 3 ;
    - VIA12 + RECT M1 ( -36 -36 ) ( 36 36 ) + RECT V1 ( -36 -36 ) ( 36 36 ) + RECT M2 ( -36 -36 ) ( 36 36 ) ;
    - VIA23 + RECT M2 ( -36 -36 ) ( 36 36 ) + RECT V2 ( -36 -36 ) ( 36 36 ) + RECT M3 ( -36 -36 ) ( 36 36 ) ;
    - VIA12_1 + RECT M1 ( -36 -54 ) ( 36 54 ) + RECT V1 ( -36 -36 ) ( 36 36 ) + RECT M2 ( -54 -36 ) ( 54 36 ) ;
END VIAS
COMPONENTS 9 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 1404 2160 ) N ;
    - output12 BUFx2_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - spare_ahb_01_tie2 TIELOx1_ASAP7_75t_L + FIXED ( 2160 1890 ) FS ;
    - spare_ahb_01_nor2 NOR2xp33_ASAP7_75t_L + FIXED ( 2322 1890 ) FS ;
    - spare_ahb_01_nand2 NAND2xp5_ASAP7_75t_L + FIXED ( 2538 1890 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_L + PLACED ( 1566 2160 ) N ;
    - FILLER_1_2 FILLER_ASAP7_75t_L + PLACED ( 1674 2160 ) N ;
    - eco4_buf BUFx2_ASAP7_75t_L + PLACED ( 1674 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2295 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 6000 2295 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2430 ) ( 6000 2430 ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - a ( PIN a ) ( _101_ A ) + USE SIGNAL
      + ROUTED M2 ( 0 2295 ) ( 1125 * ) ;
    - n1 ( _101_ Y ) ( _102_ A ) ( spare_ahb_01_nor2 A ) + USE SIGNAL
      + ROUTED M2 ( 1305 2241 ) ( 1449 * ) NEW M2 ( 1449 2241 ) ( 2367 * ) NEW M3 ( 2367 2241 ) ( * 1971 ) VIA23 ;
    - u_ahb.hrdata\[17\] ( _102_ Y ) ( spare_ahb_01_nor2 B ) + USE SIGNAL
      + ROUTED M2 ( 1593 2241 ) ( 2430 * ) NEW M3 ( 2430 2241 ) ( * 1971 ) VIA23 ;
    - y ( output12 Y ) ( PIN y ) + USE SIGNAL
      + ROUTED M2 ( 5085 2295 ) ( 6000 * ) ;
    - spare_ahb_01_tie2_net ( spare_ahb_01_nand2 A ) ( spare_ahb_01_nand2 B ) ( spare_ahb_01_tie2 L ) + USE SIGNAL
      + ROUTED M1 ( 2241 1971 ) ( 2619 * ) ;
    - eco4_id_nor ( spare_ahb_01_nor2 Y ) ( output12 A ) + USE SIGNAL
      + ROUTED M2 ( 2511 2025 ) ( 4905 * ) VIA12_1 ;
END NETS
END DESIGN
