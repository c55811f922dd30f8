# GRADE
# 150 MHz
set smp_period 6.667

source [file join [file dirname [info script]] dds_top.shift_mode.sdc]
