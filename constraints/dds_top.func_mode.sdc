# CLOCKS
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup $smp_uncertainty [get_clocks smp_clk]
set_clock_uncertainty -setup 0.300 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {smp_clk fab_clk}]

# TEST CONTROLS
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Scan shift is off in mission use, so every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off in mission use, so both resets pass their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] dds_top.common.sdc]

# SAMPLE CLOCK: SAMPLES AND SYNC
# The DAC sends smp_clk beside these pins, so they are timed from the clock pin and not from the registers.
set_output_delay -clock smp_clk -max 2.6 [get_ports {smp_data[*]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {smp_data[*]}]
set_input_delay -clock smp_clk -max 3.0 [get_ports smp_sync]
set_input_delay -clock smp_clk -min 0.0 [get_ports smp_sync]

# SCAN PORTS
# No tester reads the chains in mission use, but they keep the shift mode's share of a quarter period.
set smp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$sample -max $scan_budget $smp_scan_in
set_input_delay {*}$sample -min 0.0 $smp_scan_in
set_input_delay {*}$fabric -max 2.5 [get_ports {scan_in[10] scan_in[11]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[10] scan_in[11]}]
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$sample -max $scan_budget $smp_scan_out
set_output_delay {*}$sample -min 0.0 $smp_scan_out
set_output_delay {*}$fabric -max 2.5 [get_ports {scan_out[10] scan_out[11]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[10] scan_out[11]}]
