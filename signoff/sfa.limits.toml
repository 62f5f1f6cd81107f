# Bismite-SFA, from the specification's targets
kind = "block"
kit = "asap7"

# the first synthesis put the planned size at about 94,000 placed cells with
# LANES = 1 (the estimate of 50,000 was missed by the lane and the rest alike);
# this is the ceiling, twice that
cells = 190000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the slow corner is SS 0.63 V 100 C and hold is also timed at FF (the kit's SS, TT and FF)

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk", "apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 1.5

[[goal]]
figure = "bench_subframe_cycles"
max = 1060000

[[goal]]
figure = "macro_area_um2"
min = 38000

# outline frozen at RTL freeze: die 354.24 x 273.78 um
[[goal]]
figure = "die_area_um2"
min = 96900
max = 97000

# power recovery: the workload's activity at TT, from 208.6 mW in release 1.0
[[goal]]
figure = "power_mw"
max = 150
