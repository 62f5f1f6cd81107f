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

![routed layout of release 1.1's base revision (runs/014)](doc/layout.png)

Two revisions ship. The base revision's function was frozen at netlist
freeze (commit 3686320); release 1.1 adds clock gates that leave it
unchanged at every port and in every register. The ECO revision clamps the
metric sums at full scale and adds the sticky `STATUS.SATURATED` flag, made
by a scripted functional ECO on the base revision's routed database.

## Releases

| release | commit | what changed | headline figures |
|---|---|---|---|
| 1.0 | 4fee274 | netlist freeze, closure findings C1 and C2, the functional ECO, views and integration notes | SIGNOFF PASS on both revisions; 208.6 mW; setup +35.8 ps, hold +1.4 ps; 341.0 ps insertion delay; 2,755 hold buffers; 16.9% SLVT (runs 009 to 011) |
| 1.1 | 2a0429a | clock gates on all 34 macro clock pins and on 19 register groups, a clock tree for them that keeps release 1.0's clock arrivals, scan chains in clock-tree order with a scan tail stage after routing, threshold recovery; the ECO run again on the new base | SIGNOFF PASS on both revisions from a clean checkout and with `--release`; 110.6 mW (standard cells 15.9 mW); setup +20.8 ps, hold +7.4 ps; 340.2 ps insertion delay; mean clock arrivals within 2.8 ps of release 1.0; 1,115 hold buffers; 4.1% SLVT (runs 012 to 014) |

Release 1.0 stays buildable from its commit. Its RTL is also kept as
patches/release_1_0.patch, against which `make trace-release` and `make
compare-registers` check release 1.1's RTL.

## Release 1.1

Release 1.1 recovers power in both revisions without changing the
function, the outline, the pins, the macro placement or any target of the
specification. Every macro clock pin has its own clock gate, open exactly in
the cycles in which its port is accessed, and 19 register groups (7,425
flops) sit behind gates opened by registered state. The clock tree carries
the gates with release 1.0's mean clock arrivals and no macro pin later
than before, the scan chains are stitched again in the tree's order, and
cells with slack go back to LVT or RVT after the last repair. The ECO stage
ran again on the new base database, with its repair aiming at 15 ps of
setup.

The function is shown unchanged four ways: the locked bench passes every
run; the port and metric-write trace equals release 1.0's over the workload
cycle for cycle (`make trace-release`), and so does every register, also
with an APB reset in mid-traffic (`make compare-registers`); the
sign-off's equiv and rtl groups prove the netlist against the RTL with the
gates as enables; and mutants and coverage pass, with the one gate-enable
survivor caught by `make gate-activity`.

Release 1.1 is commit 2a0429a. From a clean checkout of 290c5b4, whose
build it shares (2a0429a adds only records and documents), `make signoff`
gave SIGNOFF PASS on both configurations and every own script passed on
both layouts; `signoff run --release` then gave SIGNOFF PASS on both
configurations of the checkout of 2a0429a, its record check comparing
runs/signoff.csv (runs/014).

## Targets and results

Figures come from the base revision's whole sign-off in runs/014 (from a
clean checkout) and the project's own scripts on the same layout, unless
the source column says otherwise. Release 1.0's figures are runs 009 and 010.

| target | release 1.0 base (run 009) | release 1.1 base (runs/014) | source |
|---|---|---|---|
| core clock 1.06 GHz at SS, 28 ps setup uncertainty | setup +35.8 ps | setup +20.8 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | +1.4 ps | +7.4 ps | sign-off slack |
| power at the workload's activity, at most 150 mW | 208.6 mW | 110.6 mW (estimate: typical-only macro views) | sign-off power |
| standard cells at most 19 mW | 25.4 mW | 15.9 mW | own power by class |
| core insertion delay at most 350 ps at SS | 342.5 ps | 340.2 ps | own clock figures, sign-off parasitics |
| mean clk arrival SS / TT / FF within 5 ps of release 1.0 | 322.2 / 261.8 / 230.3 ps | 324.3 / 264.2 / 233.1 ps | sign-off clocks |
| mean pclk arrival SS / TT / FF within 5 ps of release 1.0 | 90.2 / 68.1 / 56.2 ps | 90.6 / 68.8 / 57.4 ps | sign-off clocks |
| macro clock pins no later than release 1.0 at SS and FF | | all earlier, by at least 7.9 and 2.0 ps | own clock figures |
| hold buffers fewer than release 1.0 | 2,755 | 1,115 | own hold-buffer count |
| SLVT share no more than release 1.0 (and at most 32%) | 16.9% | 4.1% | own SLVT share |
| clock-pin slew within 60 ps at TT | 36.6 ps | 37.7 ps | own clock figures |
| static IR drop at most 3% per rail | 1.77% | 1.06% | sign-off ir |
| DRC, LVS | pass | pass | sign-off drc, lvs |
| fully allocated subframe within 1,060,000 cycles | 848,405 | 848,405 | bench workload |
| planned size about 94,000 placed cells | 95,657 | 92,651 | flow report of the final layout |
| mutants (at least 26 of 30 and 14 of 20) | 27 of 30, 19 of 20 | 27 of 30, 17 of 20 | sign-off mutants |

The ECO revision of release 1.1 (runs/014, from the clean checkout of
290c5b4): SIGNOFF PASS, 29 checks, frozen 6 of 6; 0 cells of the base moved
or resized, 1,073 added and 210 removed; setup +28.2 ps and hold +5.7 ps at
sign-off; 110.6 mW (standard cells 16.0 mW); mean `clk` arrival 324.8 /
264.6 / 233.4 ps; latest register 341.0 ps at SS; 1,102 hold buffers; 4.7%
SLVT; metric loop +40.0 ps at SS (`make metric-loop`, the flow's
extraction).

## Power

Power by class, in mW, from the sign-off's power table (`make
power-classes`; runs/013 has the steps between).

| class | release 1.0 (run 009) | release 1.1 (runs/014) |
|---|---|---|
| macros, stated (fixed) | 83.00 | 83.00 |
| macro views (estimate) | 100.19 | 11.65 |
| registers | 13.71 | 7.02 |
| clock network | 7.18 | 4.76 |
| other logic | 4.39 | 4.12 |
| hold buffers | 0.15 | 0.02 |
| total | 208.63 | 110.57 |

## Known weaknesses and open items

Nothing stands in signoff/pending or tb/pending. These are known and not
hidden:

- The scan chains' restitch in clock-tree order left three chains ending
  inverted against the chain file, which only the own scan shift check
  found, since the sign-off's equivalence compares with scan off. A scan
  tail stage after routing now corrects any such tail (runs/014).
- The macros' share of the power saving rests on the views' flat clock-pin
  energy and on stated macro power: an estimate.
- The macro pins now arrive 7.9 to 51.3 ps earlier than in release 1.0 at
  SS (2.0 to 38.0 ps at FF). The target was no later; nearer would keep more
  of the metric loop's slack in the ECO revision.
- The clock tree's largest transition at a tree pin is 195 ps at SS, within
  the constraints' limit; the clock-pin slew is 37.7 ps at TT.
- The APB-reset-alone run of the locked bench does not catch a settings
  gate that leaves out the APB reset, because the APB side sends the reset
  values again after release. `make compare-registers` (every register
  against release 1.0 with an APB reset in mid-traffic) catches it and
  stands in for it.
- Gate enables are shown by simulation over the workload and the cases,
  not formally; the twiddle gate relies on the dispatcher's gaps of nine
  cycles or more.
- Surviving mutants: six, argued in tests/cases/FORMAT.rst, and the
  register file read-gate enable, which only `make gate-activity` catches.
- Classifier limitations stated in the specification (review findings C1-R1
  to C1-R3), the bench's chosen subframes, and typical-only macro views, as
  in release 1.0.
- In the ECO revision both stages of the flag's synchronizer are scan flops
  on chain 7, as the ECO requires.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: function, arithmetic, microarchitecture, cycle model, floorplan, grid, scan and the ECO revision |
| doc/interface.rst | ports, registers, record format and the outcome where requests meet |
| doc/integration.rst | notes for chip integration: clocks, ports, resets, supplies, scan, revisions and views |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the runs table (runs/runs.csv), sign-off figures (runs/signoff.csv) and a record of each run that decided something |
| tools/README.rst | which tool runs each step, and their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the model's own checks, the sign-off command's lock, design, bench,
coverage and mutants groups for the base revision and its lock, design and
bench groups for the ECO revision, the flow through global placement with
its constraint, macro and supply checks, the equivalence proof of that
netlist against the RTL, the early sign-off on the placed layout of each
revision, the floorplan and scan check with its bad cases, and release 1.1
against release 1.0: the trace and register comparisons over the workload
and the clock gate activity check with its bad case. It runs in four lanes
side by side.

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the base revision, one database and DEF per stage under build/sfa/, with the scan tail stage (5_3) between routing and final |
| `make eco` | the ECO revision from the base revision's final database, under build/sfa_eco/ |
| `make eco-bench` | every run of the patched bench |
| `make eco-eq` | the equivalence proof of the ECO's final netlist against the patched RTL |
| `make eco-checks` | the project's own scripts on the ECO layout |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and the constraints of both modes, for each revision in build/views/sfa/ and build/views/sfa_eco/ |
| `make signoff` | both revisions from a clean checkout, the sign-off command on signoff/sfa.toml and signoff/sfa_eco.toml, and the project's own scripts on both layouts (four-state reset, scan shift, SLVT share, clock-tree figures and arrivals against release 1.0, power by class, hold buffers, floorplan check) |
| `make trace` | the prior and the restructured metric loop over the workload, compared cycle for cycle (runs/metric_loop_restructuring.rst) |
| `make trace-release` | the RTL of this tree against release 1.0's, rebuilt from patches/release_1_0.patch, over the workload cycle for cycle |
| `make release-patch` | patches/release_1_0.patch and the hashes of release 1.0's RTL files (tests/trace/release_1_0.sha256), from commit 4fee274 |
| `make clock-reference` | release 1.0's clock arrival table (tests/cases/clock_reference/) from a final layout of release 1.0 |
| `make gate-activity` | every macro port clocked exactly in its access cycles, and every gate within its bound of open cycles, over the workload |
| `make compare-registers` | every register against release 1.0's, cycle for cycle, over the workload and with an APB reset in mid-traffic |
| `make activity` | each register group's change share and enable duty over a case (tests/power) |
| `make power-classes`, `make hold-buffers` | power by class from the sign-off's table, and the hold-buffer count, against release 1.0 |
| `make picture` | doc/layout.png from the base revision's final DEF |

Required tools, all installed on the build machine: the sign-off command
`signoff`; the synthesis, place-and-route, simulation and equivalence tools
named in tools/README.rst; OpenROAD, Yosys, Verilator and KLayout; Python 3
with NumPy and pytest. `build/` is the only output folder.
