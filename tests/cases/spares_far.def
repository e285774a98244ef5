# Spare group by the western logic only; the eastern cells are 48 um from it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 15 ;
    - west_0 INVx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - west_1 INVx1_ASAP7_75t_L + PLACED ( 2500 2160 ) N ;
    - west_2 INVx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - west_3 INVx1_ASAP7_75t_L + PLACED ( 3500 2160 ) N ;
    - west_4 INVx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - west_5 INVx1_ASAP7_75t_L + PLACED ( 4500 2160 ) N ;
    - east_0 NAND2x1_ASAP7_75t_L + PLACED ( 50000 2160 ) N ;
    - east_1 NAND2x1_ASAP7_75t_L + PLACED ( 50500 2160 ) N ;
    - east_2 NAND2x1_ASAP7_75t_L + PLACED ( 51000 2160 ) N ;
    - east_3 NAND2x1_ASAP7_75t_L + PLACED ( 51500 2160 ) N ;
    - east_4 NAND2x1_ASAP7_75t_L + PLACED ( 52000 2160 ) N ;
    - east_5 NAND2x1_ASAP7_75t_L + PLACED ( 52500 2160 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2000 3240 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_L + PLACED ( 2500 3240 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
END COMPONENTS
END DESIGN
