# CLOCK
# The period and its setup uncertainty, 3% of it, are the 135 MHz grade's unless the environment
# gives another grade's (SAMPLE_PERIOD, SAMPLE_UNCERTAINTY), as a trial build does.
set smp_period [expr { [info exists ::env(SAMPLE_PERIOD)] ? $::env(SAMPLE_PERIOD) : 7.407 }]
set smp_uncertainty [expr { [info exists ::env(SAMPLE_UNCERTAINTY)] ? $::env(SAMPLE_UNCERTAINTY) : 0.222 }]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
set_clock_uncertainty -setup $smp_uncertainty [get_clocks smp_clk]
set_clock_uncertainty -hold 0.050 [get_clocks smp_clk]

# TEST CONTROLS
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Scan shift is off in mission use, so every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off in mission use.
    set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] dds_channel.common.sdc]

# SCAN PORTS
# No tester reads the chains in mission use, but they keep the shift mode's share of half the period.
set_input_delay {*}$sample -max 3.704 [get_ports {scan_in[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sample -max 3.704 [get_ports {scan_out[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[*]}]
