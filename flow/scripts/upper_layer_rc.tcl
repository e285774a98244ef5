# M8 and M9 resistance, which the platform leaves out
# Without it the power grid analysis stops on the top's straps (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
