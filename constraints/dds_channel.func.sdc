# GRADE
# 135 MHz, with 3% of the period left to jitter in setup
set smp_period 7.407
set smp_uncertainty 0.222
# The partition keeps 40% of the period inside it, and the scan ports keep half of it in mission use.
set port_budget 4.444
set scan_budget 3.704

source [file join [file dirname [info script]] dds_channel.func_mode.sdc]
