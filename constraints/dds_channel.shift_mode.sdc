# CLOCK
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.050 [get_clocks smp_clk]

# TEST CONTROLS
# The tester holds scan_en high while it shifts, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high through the whole test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dds_channel.common.sdc]

# SCAN PORTS
set_input_delay {*}$sample -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sample -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[*]}]
