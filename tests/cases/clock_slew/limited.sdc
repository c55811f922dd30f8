create_clock -name smp_clk -period 7.407 [get_ports smp_clk]
set_max_transition 0.5 \
    -clock_path [get_clocks smp_clk]
