VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - _102_ INVx1_ASAP7_75t_L + PLACED ( 2376 2160 ) N ;
    - u_a.q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
END COMPONENTS
END DESIGN
