# The port clock net clk jogs one track over on M3, which must be refused. gate_out
# moves too, and is the only net in allowed.txt.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires_clock_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
COMPONENTS 3 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - data_gate NAND2xp5_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - data_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 1053 2691 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 9 621 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 4311 1161 ) N ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( data_gate A ) ( data_gate B ) + USE SIGNAL
      + ROUTED M2 ( 9 621 ) ( 1089 * )
      NEW M1 ( 1089 621 ) VIA12 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL
      + ROUTED M3 ( 1053 1161 ) ( * 1377 )
      NEW M2 ( 1053 1377 ) ( 1089 * )
      NEW M3 ( 1089 1377 ) ( * 2691 )
      NEW M2 ( 1053 1377 ) VIA23
      NEW M2 ( 1089 1377 ) VIA23
      NEW M2 ( 1053 1161 ) VIA23
      NEW M1 ( 1053 1161 ) VIA12 ;
    - clock_leaf ( clock_buffer Y ) ( data_flop CLK ) + USE SIGNAL
      + ROUTED M2 ( 1215 1215 ) ( 2637 * )
      NEW M1 ( 1215 1215 ) VIA12
      NEW M1 ( 2637 1215 ) VIA12 ;
    - gate_out ( data_gate Y ) ( data_flop D ) + USE SIGNAL
      + ROUTED M3 ( 1233 621 ) ( * 1107 )
      NEW M2 ( 1233 1107 ) ( 2781 * )
      NEW M2 ( 1233 621 ) VIA23
      NEW M2 ( 1233 1107 ) VIA23
      NEW M2 ( 1197 621 ) ( 1233 * )
      NEW M1 ( 1197 621 ) VIA12
      NEW M1 ( 2781 1107 ) VIA12 ;
END NETS
END DESIGN
