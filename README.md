# Bismite-SFA

Bismite-SFA is a blind LTE uplink SC-FDMA allocation and modulation analyzer,
one flat ASAP7 block (`sfa`) with a 1.06 GHz core clock. It captures the
resource elements of a 20 MHz carrier subframe by subframe, finds the PUSCH
allocations from their reference-signal energy, identifies each allocation's
base sequence and cyclic shift in each slot, equalizes and inverts its data
with a mixed-radix IDFT, classifies the modulation (QPSK to 256-QAM),
measures the error, and reports one 64-bit record per allocation. Control and
status use APB on a separate 100 MHz clock. The block holds 24 SRAM macros:
two subframe buffers of six 256x256 banks, ten 128x64 register files (IDFT
working memory and hypothesis metrics), the channel-estimate memory and the
twiddle table.

![placed and routed layout](doc/layout.png)

The design is **not signed off**. The last whole sign-off run (run 006 in
runs/, layout of the flow at commit 672f162) failed one check, electrical
(one hold buffer at 346 ps of slew against 320 ps); the flow has since been
changed to repair slew after hold repair, and on the layout it now builds the
electrical and slack groups pass, but no whole run has been made on it. The
project's floorplan check fails on the M5 supply straps that the static-drop
target needed over the register files. What is open stands in signoff/pending
and in the table below. The functional ECO has not been started. RTL freeze
is declared at commit 52e4f27 (see below).

## Targets and results

Figures come from the whole sign-off run 006 (layout of the flow at commit
672f162 on the RTL of 52e4f27) and the project's own scripts on the same
layout, unless the source column says otherwise.

| target (specification) | measured | source |
|---|---|---|
| core clock 1.06 GHz at SS, 0.63 V, 100 C, 28 ps setup uncertainty | setup slack +26.4 ps, both modes | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | worst hold slack +5.3 ps | sign-off slack |
| APB clock 100 MHz, asynchronous | crossings listed and checked | sign-off crossings |
| element input 380 ps, report 470 ps, APB 4 ns | budgets from the mean clock arrival; port registers within the window | sign-off sdc, clocks |
| core insertion delay at most 350 ps (aim 300) | 283.2 ps at SS | own clock figures |
| clock-pin slew | within 60 ps at TT | sign-off clocks |
| modes function and 100 MHz shift | both timed at SS and FF | sign-off slack |
| full scan and clock gating | 8 chains, 13,769 flops, all shift through; 3 clock gates | own scan shift |
| SLVT at most 32% of cells | 10.5% | own SLVT share |
| outline about 1.3:1 at 53% starting utilization | 1.299, 52.9% | own floorplan check |
| pins: element and clock west, report east, APB north | as stated; scan south | own floorplan check |
| signals M1 to M7 | held | sign-off routing |
| power on M8 and M9 | **M5 straps over the register files (miss)** | own floorplan check |
| static IR drop at most 3% per rail | 2.58% (worst rail) | sign-off ir |
| slew, capacitance, port buffers | **one hold buffer at 346 ps against 320 ps (miss; flow fixed, not rerun whole)** | sign-off electrical |
| DRC, LVS | both pass | sign-off drc, lvs |
| fully allocated subframe within 1,060,000 cycles | 844,625 cycles (100 one-block users) | bench workload |
| about 50,000 placed cells | **92,826 (the estimate was missed; LANES = 1 is the nearest)** | sign-off placement |
| macro area at least 38,000 um2 | 38,081 um2 | sign-off placement |
| metric loop at one cycle, trace equal to the prior revision | 0 differences over 731,907 cycles | make trace |
| one functional ECO | **not started** | |

## RTL freeze

The RTL was frozen at commit 52e4f27, with `LANES` = 1. The frozen outline,
from the placed layout at 52.9% starting utilization, is a die of
354.24 x 273.78 um (96,984 um2) and a core of 349.92 x 269.46 um
(94,290 um2, aspect 1.299). After freeze an RTL change needs a reason from a
report, a review or a failing test.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: function, arithmetic, microarchitecture, cycle model, floorplan, grid and scan |
| doc/interface.rst | ports, registers, record format and the outcome where requests meet |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the runs table (runs/runs.csv) and a record of each run that decided something |
| tools/README.rst | which tool runs each step, and their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the model's own checks, the sign-off command's lock, design, bench,
coverage and mutants groups, the flow through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist
against the RTL, the early sign-off on the placed layout, and the floorplan
and scan check with its bad cases.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(one database and DEF per stage under build/sfa/), `make views` (GDS, LEF,
Liberty and SPEF per corner, netlist and SDC in build/views/), `make signoff`
(every stage from a clean checkout, then the sign-off command and the
project's own scripts: four-state reset, scan shift, SLVT share, clock-tree
figures and the floorplan check), and `tests/trace/run_trace.sh sfa` (the
prior and the restructured metric loop over the workload, compared cycle for
cycle).

Required tools, all installed on the build machine: the sign-off command
`signoff`; the synthesis, place-and-route, simulation and equivalence tools
named in tools/README.rst; OpenROAD, Yosys, Verilator and KLayout; Python 3
with NumPy and pytest. `build/` is the only output folder.
