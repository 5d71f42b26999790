# deliberate test bug: 900 ps of setup uncertainty on core_clk, which no path can meet
set_clock_uncertainty -setup 900 [get_clocks core_clk]
