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

![routed layout of run 009, the frozen base revision](doc/layout.png)

Two revisions ship. The base revision was frozen at netlist freeze (commit
3686320) and signed off in run 009. The ECO revision clamps the metric sums
at full scale and adds the sticky `STATUS.SATURATED` flag, made by a scripted
functional ECO on the base revision's routed database and signed off in run
010.

## Release 1.0

Release 1.0 is commit 4fee274, and the figures below come from that commit's
layouts. From a clean checkout of it, `make signoff` rebuilt both revisions,
gave SIGNOFF PASS on both configurations, and every own script passed on
both layouts. `signoff run --release` then gave SIGNOFF PASS on both (29
checks on signoff/sfa.toml, 30 on signoff/sfa_eco.toml; runs/011). Nothing
stands in signoff/pending or tb/pending. Closed in this release: the netlist
freeze of the base revision with the closure findings C1 and C2 fixed and C3
attempted, the functional ECO, the hand-off views of both revisions and the
integration notes. What stays open is listed under known weaknesses below.

## Targets and results

Figures come from the whole sign-off runs 009 (base) and 010 (ECO) and the
project's own scripts on the same layouts, unless the source column says
otherwise.

| target (specification) | base, run 009 | ECO, run 010 | source |
|---|---|---|---|
| core clock 1.06 GHz at SS, 0.63 V, 100 C, 28 ps setup uncertainty | setup slack +35.8 ps | setup slack +14.8 ps (the metric loop) | sign-off slack |
| hold at SS and FF, 8 ps uncertainty | worst hold slack +1.4 ps | +1.8 ps | sign-off slack |
| APB clock 100 MHz, asynchronous | crossings listed and checked | the same and the flag's synchronizer | sign-off crossings |
| element input 380 ps, report 470 ps, APB 4 ns | met, from the mean clock arrival | met | sign-off sdc, clocks |
| clock trunk from the west port, branching at the channel mouths | built by script (flow/clock_trunk.tcl) | the same tree, frozen | sign-off frozen |
| core insertion delay at most 350 ps (aim 300) | 341.0 ps at SS (**aim missed**) | 341.0 ps at SS (**aim missed**) | own clock figures |
| clock-pin slew within 60 ps at TT | 36.6 ps | 36.6 ps | own clock figures |
| modes function and 100 MHz shift | both timed at SS, TT and FF | both | sign-off slack |
| full scan and clock gating | 8 chains, 13,704 flops, all shift through | 8 chains, 13,707 flops, all shift through | own scan shift |
| SLVT at most 32% of cells | 16.9% | 16.9% | own SLVT share |
| outline about 1.3:1 at 53% starting utilization | die 354.24 x 273.78 um, aspect 1.299, 52.9% | the same | own floorplan check, sign-off goals |
| pins: element and clock west, report east, APB north | as stated; scan south | the same pins | own floorplan check, sign-off frozen |
| signals M1 to M7, power on M8 and M9 | held | held | sign-off routing, own floorplan check |
| static IR drop at most 3% per rail | 1.77% VDD, 1.65% VSS | 1.77% VDD, 1.65% VSS | sign-off ir |
| slew, capacitance, port buffers | worst slew 268 ps against 320 ps | worst slew 268 ps | sign-off electrical |
| DRC, LVS | both pass | both pass | sign-off drc, lvs |
| fully allocated subframe within 1,060,000 cycles | 848,405 cycles | 848,405 cycles | bench workload |
| planned size about 94,000 placed cells (corrected from 50,000) | 95,657 | 95,844 | flow report |
| macro area at least 38,000 um2 | 38,081 um2 | the same | sign-off placement |
| power at the workload's activity | 208.6 mW (estimate: typical-only macro views, no glitch power) | 208.6 mW (estimate) | sign-off power |
| metric loop at one cycle, trace equal to the prior revision | 0 differences over 731,907 cycles (runs/metric_loop_restructuring.rst) | loop slack +21.5 ps at SS (base +94.5 ps) | make trace; flow/metric_loop.tcl |
| one functional ECO, at most 200 cells moved or resized | | 0 moved, 0 resized; 378 cells added, 191 removed; equivalent to the patched RTL | sign-off frozen and goals |

## Netlist freeze

The base revision is frozen at commit 3686320: its RTL, the flow's scripts
and settings, the clock trunk and the outline (die 354.24 x 273.78 um, core
349.92 x 269.46 um, `LANES` = 1). Two builds of that commit gave the same
final DEF and netlist (runs/009). The ECO revision changes none of these and
starts from that routed database.

The planned size is about 94,000 placed cells. The first estimate of 50,000
was missed by the IDFT lane and the rest of the design alike, and `LANES` = 1
is the nearest setting (runs/001, doc/plan.rst). The locked cell limit of
190,000 is twice the corrected figure.

## Closure findings

- C1 (classifier): fixed. The least-error rule became a rule by normalized
  error against a fit table, in the specification, model and RTL. The
  `classify` bench run failed on the old RTL before the change and passes
  now, and the model's statistical test (2,000 flat-channel and 1,000
  selective-channel trials a point, seed 1) is in CI. The review's
  limitations are stated in the specification: misreads on
  frequency-selective records of 6 blocks or more near each order's lowest
  ratio, degraded records that fall to QPSK or 16-QAM, and little EVM
  resolution near 256-QAM.
- C2 (CORDIC): fixed. The model computes the channel estimate's CORDIC bit
  for bit, and the `freq_offset` run holds a record at a rounding boundary,
  which catches mutant 5.
- C3 (clock trunk): attempted and not kept. The trunk without its feed
  repeater gave 321.4 ps but 4,173 hold buffers against 2,874 (runs/009).

## Known weaknesses and open items

Nothing stands in signoff/pending or tb/pending. These are known and not
hidden:

- Clock latency is 341.0 ps at SS in both revisions. It meets the 350 ps
  limit but misses the 300 ps aim, and the trunk costs about 1,300 hold
  buffers against the tree builder's own tree (runs/008, runs/009).
- Hold slack is +1.4 ps (base) and +1.8 ps (ECO) at FF, on a scan link in
  the control unit: the least margin of the layout.
- The SLVT share rose from 9.7% (run 008) to 16.9% in the rebuild, from the
  setup pass after hold repair at global route (runs/009). It is within the
  32% limit.
- Classifier limitations stated in the specification (review findings C1-R1
  to C1-R3): frequency-selective records of 6 blocks or more are mostly
  misread near their order's lowest ratio, degraded 64- and 256-QAM records
  fall to QPSK or 16-QAM, and the EVM has little resolution near 256-QAM.
- Mutants 14, 17, 25 and 101 survive; tests/cases/FORMAT.rst argues why
  each changes no output for legal inputs. The sign-off's mutant groups pass
  (27 of 30 and 19 of 20).
- The bench runs chosen subframes of the sizes and adjacent cases within the
  sign-off's 40 s budget.
- Macro timing, power and drop rest on typical-only macro views and stated
  macro power: estimates.
- In the ECO revision both stages of the flag's synchronizer are scan flops
  on chain 7, as the ECO requires, while the base revision keeps the first
  stage of every synchronizer out of the chains.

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
revision, and the floorplan and scan check with its bad cases.

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the base revision, one database and DEF per stage under build/sfa/ |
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
| `make picture` | doc/layout.png from the base revision's final DEF |

Required tools, all installed on the build machine: the sign-off command
`signoff`; the synthesis, place-and-route, simulation and equivalence tools
named in tools/README.rst; OpenROAD, Yosys, Verilator and KLayout; Python 3
with NumPy and pytest. `build/` is the only output folder.
