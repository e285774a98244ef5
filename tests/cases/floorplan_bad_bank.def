# A bank floorplan that breaks the floorplan and scan targets: no power grid,
# the third SRAM faces its neighbour's back, a row runs under the SRAMs,
# scan_en sits on the south edge, a plain flop is left and the chain stops
# after its first flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 91314 64800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1691 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_way0.u_macro fakeram7_256x34 + FIXED ( 13986 0 ) FN ;
- u_way1.u_macro fakeram7_256x34 + FIXED ( 34916 0 ) N ;
- u_way2.u_macro fakeram7_256x34 + FIXED ( 43846 0 ) N ;
- u_way3.u_macro fakeram7_256x34 + FIXED ( 64776 0 ) N ;
- first_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
- second_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 45660 64560 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 40620 240 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 50700 64560 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 51180 64560 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ;
- scan_en ( PIN scan_en ) ( first_flop SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) ;
- shift ( first_flop QN ) ( second_flop D ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
