# sf_bank functional constraints without the core clock, which the clock figures must refuse

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_case_analysis 0 [get_ports test_mode]
