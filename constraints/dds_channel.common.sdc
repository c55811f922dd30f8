# DRIVERS AND LOADS
# Timing views are written with skip_port_drivers set, because the driving cell would be counted into every arc of the view.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    source [file join [file dirname [info script]] dds_channel.drivers.sdc]
}
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival smp_clk]

# DISPATCH FROM THE TOP
set dispatch [get_ports {upd_valid upd_word[*] time_zero}]
set_input_delay {*}$sample -max $port_budget $dispatch
set_input_delay {*}$sample -min 0.0 $dispatch

# STATUS AND SAMPLES TO THE TOP
set status [get_ports {fifo_afull chan_idle sample[*] late_count[*] apply_now_count[*]}]
set_output_delay {*}$sample -max $port_budget $status
set_output_delay {*}$sample -min 0.0 $status

# RESET FROM THE TOP
set_input_delay {*}$sample -max $port_budget [get_ports rst_n]
set_input_delay {*}$sample -min 0.0 [get_ports rst_n]
