# Uncertainty far beyond the specification's, so that setup and hold both
# fail in a run of the flat timing check
set_clock_uncertainty -setup 600 [get_clocks clk]
set_clock_uncertainty -hold 600 [get_clocks clk]
