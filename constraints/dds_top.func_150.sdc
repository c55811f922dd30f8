# GRADE
# 150 MHz, with 3% of the period left to jitter in setup
set smp_period 6.667
set smp_uncertainty 0.200
# The scan ports keep a quarter of the period in mission use.
set scan_budget 1.667

source [file join [file dirname [info script]] dds_top.func_mode.sdc]
