# ------------------------------------------------------------------------------
# clock_case.sdc : constraints of the clock and timing cases
# ------------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_input_delay  0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q*]
