# Functional clock with a clock-path transition limit, for the clock-path slew target's failure case
create_clock -name clk -period 8.333 [get_ports clk]
set_max_transition -clock_path 0.3 [get_clocks clk]
