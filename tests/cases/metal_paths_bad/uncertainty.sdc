# bad case of make metal-paths: 1.2 ns more uncertainty on every clock, for
# setup and hold alike, so that every path through the spares misses
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 1.2 [all_clocks]
