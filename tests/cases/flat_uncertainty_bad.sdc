# Clock uncertainty beyond every slack, for make flat-timing-bad
set_clock_uncertainty -setup 900 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]
