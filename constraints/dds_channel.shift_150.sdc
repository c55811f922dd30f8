# GRADE
# 150 MHz
# The partition keeps 40% of the period inside it.
set port_budget 4.000

source [file join [file dirname [info script]] dds_channel.shift_mode.sdc]
