VERSION 5.8 ;
DESIGN cfu ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - hold101 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold102 BUFx4_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_logic.inverter INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_logic.gate NAND2x1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
