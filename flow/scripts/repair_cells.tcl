# Cells for the timing repair after detailed placement
# This repair runs in a session of its own that sets none of the platform's
# cell restrictions, so without them it took thousands of the fractional-drive
# cells that every other stage leaves out.
set_dont_use $::env(DONT_USE_CELLS)
