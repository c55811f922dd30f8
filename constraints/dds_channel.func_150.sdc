# GRADE
# 150 MHz, with 3% of the period left to jitter in setup
set smp_period 6.667
set smp_uncertainty 0.200
# The partition keeps 40% of the period inside it, and the scan ports keep half of it in mission use.
set port_budget 4.000
set scan_budget 3.333

source [file join [file dirname [info script]] dds_channel.func_mode.sdc]
