# GRADE
# 135 MHz, with 3% of the period left to jitter in setup
set smp_period 7.407
set smp_uncertainty 0.222
# The scan ports keep a quarter of the period in mission use.
set scan_budget 1.852

source [file join [file dirname [info script]] dds_top.func_mode.sdc]
