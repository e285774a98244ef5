# Bad input for scripts/check_views.tcl: no generator line, a helper sourced and a proc of its own
# generated-by: a layout writer
create_clock -name clk -period 1111 [get_ports clk]
source /opt/signoff/sdc.tcl
proc budget { value } { return [expr { $value * 1.0 }] }
set_input_delay -clock clk -max [budget 555] [get_ports snoop_in_valid]
