# GRADE
# 135 MHz
set smp_period 7.407

source [file join [file dirname [info script]] dds_top.shift_mode.sdc]
