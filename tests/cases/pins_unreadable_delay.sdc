# Bad input for the pin list of flow/scripts/handoff_abstract.tcl: one port delay names two ports
create_clock -name clk -period 1111.0000 [get_ports {clk}]
set_input_delay 555.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {snoop_in_valid snoop_in_type[0]}]
