# bad case of make metal-paths: 1,200 ps of uncertainty on every clock (the
# SDC is in ps), for setup and hold alike, so that every path through the
# spares misses
set_clock_uncertainty -setup 1200 [all_clocks]
set_clock_uncertainty -hold 1200 [all_clocks]
