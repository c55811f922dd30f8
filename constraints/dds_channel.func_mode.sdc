# CLOCK
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
set_clock_uncertainty -setup $smp_uncertainty [get_clocks smp_clk]
set_clock_uncertainty -hold 0.050 [get_clocks smp_clk]

# TEST CONTROLS
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Scan shift is off in mission use, so every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off in mission use.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # With test_mode free, layout would time rst_n through the table reset's test-mode input at the
    # functional period. That input is live only in test mode, which the shift mode times at its own
    # period, so layout leaves its recovery out here and keeps its removal.
    set_false_path -setup -from [get_ports rst_n] -to [get_cells {
        u_envelope.staged_start* u_envelope.queue_head* u_envelope.queue_tail* u_envelope.queue_count*
        u_envelope.port_en* u_envelope.port_write* u_envelope.port_addr* u_envelope.preread_busy*
        u_envelope.preread_issued* u_envelope.look_* u_envelope.delay_* u_envelope.live_*
        u_update_apply.stage_envelope* u_update_apply.table_write* u_update_apply.envelope_start*}]
}

source [file join [file dirname [info script]] dds_channel.common.sdc]

# SCAN PORTS
# No tester reads the chains in mission use, but they keep the shift mode's share of half the period.
set_input_delay {*}$sample -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sample -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[*]}]
