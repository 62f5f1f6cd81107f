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

![routed layout of the release 1.4 candidate's base revision (runs/021)](doc/layout.png)

Three revisions ship. The base revision's function was frozen at netlist
freeze (commit 3686320); release 1.1 adds clock gates that leave it
unchanged at every port and in every register, release 1.2 a reserve of
spare cells, and release 1.3 mends allocation detection and
the split search. The candidate for release 1.4 bounds the split search by
its budget and keeps users on a frequency-selective channel whole at
ordinary signal-to-noise ratios. The ECO revision clamps the metric sums at full scale and adds
the sticky `STATUS.SATURATED` flag, made by a scripted functional ECO on the
base revision's routed database. The metal-only revision makes that flag
write-one-to-clear and reads 0x02 in `ID` bits 7:0; it is made from the ECO
revision's routed database by rewiring spare cells in M1 to M7 alone.

## Releases

| release | commit | what changed | headline figures |
|---|---|---|---|
| 1.0 | 4fee274 | netlist freeze, closure findings C1 and C2, the functional ECO, views and integration notes | SIGNOFF PASS on both revisions; 208.6 mW; setup +35.8 ps, hold +1.4 ps; 341.0 ps insertion delay; 2,755 hold buffers; 16.9% SLVT (runs 009 to 011) |
| 1.1 | 2a0429a | clock gates on all 34 macro clock pins and on 19 register groups, a clock tree for them that keeps release 1.0's clock arrivals, scan chains in clock-tree order with a scan tail stage after routing, threshold recovery; the ECO run again on the new base | SIGNOFF PASS on both revisions from a clean checkout and with `--release`; 110.6 mW (standard cells 15.9 mW); setup +20.8 ps, hold +7.4 ps; 340.2 ps insertion delay; mean clock arrivals within 2.8 ps of release 1.0; 1,115 hold buffers; 4.1% SLVT (runs 012 to 014) |
| 1.2 | b91358c | spare-cell groups in the base, the metal-only revision of the STATUS clear and ID 0x02 built by rewiring 22 spares in M2 to M7 with the late cones kept by resubstitution, chain ends chosen at the clock stage (H4), clock-path transition held to 100 ps (H5), the ECO run again on the new base with a 15 ps hold aim | SIGNOFF PASS on all three revisions from a clean checkout of 77c2ca6 and with `--release` on the checkout of b91358c; 111.2 mW (standard cells 16.53 mW, 0.03 mW over the own aim: pending); setup +35.7 ps, hold +10.1 ps (base), +8.6 ps (ECO and metal); 344.4 ps insertion delay; mean clock arrivals within 4.5 ps of release 1.0; 897 hold buffers; 4.1% SLVT (runs 015 to 017) |
| 1.3 | c60a16c | allocation detection keeps each segment whole and cuts level steps only at a jump between the boundary elements, the split search goes on over the rest of a segment, `make metal-paths` fails on negative slack, `make metal-eq` proves the metal-only revision, lower-energy clock balance buffers, the trunk's repeater at 0.65 of the feed, threshold recovery after routing (runs/018); all three revisions laid out again | `make signoff` from a clean checkout: SIGNOFF PASS on all three revisions and every own script passing; 111.1 mW (standard cells 16.50 mW); setup +23.4 ps, hold +9.0 ps (base), +24.1 ps and +14.2 / +14.0 ps (ECO and metal-only); 346.3 ps insertion delay; mean clock arrivals within 4.5 ps of release 1.0; 1,054 hold buffers; 4.6% SLVT (runs/019, runs/020). `signoff run --release` SIGNOFF PASS on all three configurations of the checkout of c60a16c |
| 1.4 candidate | 227a5a2 (layout sources) | split searches bounded by the split budget (a listed cost charged before each prefix search), a level step that needs the boundary jump to clear five times the blocks' neighbour differences, register gates at the centre of their registers, balance buffers on rows, macro feed chains sized one macro at a time, a fixed balance aim and SLVT recovery after routing; all three revisions laid out again | `make signoff` from a clean checkout: SIGNOFF PASS on sfa (28 checks), sfa_eco (29) and sfa_metal (29), every own script passing; 111.0 mW (standard cells 16.39 mW); setup +19.5 ps, hold +9.2 ps (base); 341.7 ps insertion delay; mean clock arrivals within 4.3 ps of release 1.0 on every revision; 693 hold buffers; 4.8% SLVT (runs/021). Not yet run with `--release` |

Release 1.0 stays buildable from its commit. Its RTL is also kept as
patches/release_1_0.patch, and with the allocation mends of release 1.3
and of the release 1.4 candidate made in its own registers as
patches/release_1_0_allocation.patch. `make
trace-release` and `make compare-registers` compare this tree's RTL with
that mended release 1.0, so that they show the clock gates to change
nothing. Releases 1.1 and 1.2 stay buildable from their commits too.

## Release 1.4 candidate

The candidate for release 1.4 mends two defects of release 1.3 that lost
or cut ordinary uplink traffic at the reset settings, and lays out all
three revisions again from the mended RTL (runs/021).

A prefix search that started with split budget left ran to its end, so a
full-band allocation whose share stayed below `SHARE_THRESHOLD` took
1,171,413 cycles at the reset budget and, at the real-time pace, the
subframe after next found no free buffer. Each prefix search is now charged
a listed cost when it starts and starts only if that cost fits in what is
left of `SPLIT_BUDGET`, so split searches take at most `SPLIT_BUDGET` x 1,024
cycles a subframe and no subframe takes more than 980,608 cycles at the
reset settings (specification, sections Confirmation and the split search
and Cycle model). The costs are the measured search lengths at one lane
plus a unit, and `make budget-test` checks every prefix search against its
cost and drives the failing subframe at the real-time pace.

Where the three-tap channel fades, the noise on the two elements either
side of a block boundary met the jump condition inside a user, so users
of 6 and 25 blocks were cut at 15 to 25 dB. A level step now also needs
the jump to exceed five times the mean difference between neighbouring
element energies inside the two blocks. At 20 dB 99.4% of 6-block and
96.1% of 25-block users are kept whole (84.1% and 37.2% before), while
96.0% of the boundaries between users 6 dB apart on a flat channel are
still found; the specification (section Allocation detection) gives the
figures at 15, 20 and 25 dB. The bench's adjacent run carries a new 20 dB
subframe that release 1.3's RTL cuts into five records.

On the new base the clock tree needed three mends (runs/021). The
detector's clock gate stood at the east end of registers that run 237 um
along the band, and that branch set the latest arrival to which every
other branch was padded, so each register gate now stands at the centre
of its registers. Balance buffers whose spot fell on the IDFT's register
files were pushed up to 25 um aside by the legalizer, so they now go to
the nearest row on their way. Eleven macro gates of one column stayed on
the wide column net, because their chains were sized with every gate of
the column on it at once, so each chain is now sized with only the gates
already placed. The balance on the global routes keeps the aim of its
first pass, and threshold recovery after routing also takes SLVT cells
with slack to LVT. `make trace-release` and `make compare-registers`
compare the RTL with release 1.0 carrying both mends in its own registers.

A clean checkout of 227a5a2 ran `make signoff SIGNOFF_FLAGS=--record`
(runs/021): SIGNOFF PASS on sfa (28 checks), sfa_eco (29) and sfa_metal
(29). The project's own scripts (four-state reset, scan shift, SLVT share,
clock figures, power by class, hold buffers, floorplan, and the metal-only
revision's layers and paths) passed on all three layouts; they ran on the
main checkout's build, whose final DEFs equal the clean checkout's, with
the clean run's parasitics and power tables. The base has setup +19.5 ps,
hold +9.2 ps and 111.0 mW, with 16.39 mW in the standard cells; the ECO
revision +26.1 ps, +9.7 ps and 111.1 mW; the metal-only revision +26.1 ps,
+9.5 ps and 111.1 mW. `make eco-eq` and `make metal-eq` give EQUIVALENT on
the same layouts (main checkout, identical DEFs), and `make metal-eq-bad`
fails as it must. `signoff run --release` was not run on this candidate.

| figure (runs/021) | ECO revision | metal-only revision |
|---|---|---|
| cells of the start moved, resized, removed, added | 0, 0, 622, 2,101 (against the base) | 0, 0, 0, 0 (against the ECO revision) |
| nets routed again by the stage | 3,788 | 53 |
| mean clk arrival SS / TT / FF | 326.6 / 262.1 / 228.0 ps | 326.6 / 262.1 / 228.0 ps |
| mean pclk arrival SS / TT / FF | 88.5 / 67.7 / 56.5 ps | 88.7 / 67.8 / 56.6 ps |
| latest register at SS, largest tree-pin transition | 342.7 ps, 75.4 ps | 342.7 ps, 75.4 ps |
| hold buffers, SLVT share | 739, 6.1% | 739, 6.1% |
| standard cells (own power by class) | 16.47 mW | 16.47 mW |
| spares used, layers changed | | 25, M2 to M7 and V1 to V6 (0 of 308,171 cells changed) |
| paths through the spares, setup at SS (function, shift), hold at FF | | +463.7, +160.2 ps; +19.1 ps |

## Release 1.3

Release 1.3 mends allocation detection and the split search,
and lays out all three revisions again from the mended RTL. It also carries the
threshold recovery after routing of the release 1.2 candidate (runs/018).

Two users at one level whose total is no valid size (3 + 4 blocks, or 3 + 3
+ 4) were not separated, because the detector cut every segment from its
left edge into valid sizes before any search, and the split search cut the
rest after a confirmed prefix the same way. The detector now offers each
segment whole, and the split search goes on from the block after each
record until the segment is used up. A user of several blocks on a
frequency-selective channel came out in pieces, because the level step
fired on the channel's own ripple between neighbouring blocks. A step now
also needs a jump between the energies of the two elements either side of
the block boundary, which a pilot of constant modulus shows only where
users meet. The specification (sections Allocation detection and
Confirmation and the split search) states both rules and what they achieve
in the model test of the allocation rules, and the bench's adjacent run
carries four new subframes that release 1.2's RTL gets wrong (23 of 33
records) and the mended RTL right.

The new base placed the detector's block flags along the band, and its
clock branch became the latest by 33 ps, so the balance buffers in front of
every other branch grew and the standard cells drew 16.77 mW against the
16.5 mW budget. The balance buffers are now `BUFx3` and the macros' feed
chains `BUFx2`, which serve as delay at less energy (runs/019).

`make trace-release` and `make compare-registers` compare the RTL with
release 1.0 carrying the same mend in its own registers, and `make
metal-paths` now fails on a negative figure (with a bad case).

On that layout one own check failed: the clock-path transition on the
trunk's middle net, which ends in four buffer inputs at the crowded split,
reached 102.6 ps at FF against the 100 ps limit (runs/019). The feed's
repeater now stands at 0.65 of the way from the root to the split instead
of 0.55, so the middle is 20 um shorter; its far pins have 79.8 ps edges at
FF, and the clock reaches the split at the same time (runs/020). `make
metal-eq` now proves the metal-only netlist equal to the twice-patched RTL
(it had ended inconclusive), with the spare flops that hold new registers
named as those registers, and has a bad case.

A clean checkout of 944d9e3 ran `make signoff SIGNOFF_FLAGS=--record`
(runs/020): SIGNOFF PASS on sfa (28 checks), sfa_eco (29) and sfa_metal (29),
and every own script passed on the three layouts. The base has setup
+23.4 ps, hold +9.0 ps and 111.1 mW, with 16.50 mW in the standard cells;
the ECO revision +24.1 ps, +14.2 ps and 111.2 mW; the metal-only revision
+24.1 ps, +14.0 ps and 111.2 mW. `make eco-eq` and `make metal-eq` give
EQUIVALENT on the same layouts (main checkout, identical DEFs).

| figure (runs/020) | ECO revision | metal-only revision |
|---|---|---|
| cells of the start moved, resized, removed, added | 0, 0, 230, 1,201 (against the base) | 0, 0, 0, 0 (against the ECO revision) |
| nets routed again by the stage | 2,280 | 64 |
| mean clk arrival SS / TT / FF | 324.5 / 260.1 / 225.9 ps | 324.5 / 260.1 / 225.9 ps |
| mean pclk arrival SS / TT / FF | 89.5 / 68.5 / 57.2 ps | 89.6 / 68.5 / 57.2 ps |
| latest register at SS, largest tree-pin transition | 347.0 ps, 86.9 ps | 347.1 ps, 86.9 ps |
| hold buffers, SLVT share | 1,101, 5.6% | 1,101, 5.6% |
| standard cells (own power by class) | 16.54 mW | 16.54 mW |
| spares used, layers changed | | 28, M2 to M7 and V1 to V6 (0 of 294,524 cells changed) |
| paths through the spares, setup at SS (function, shift), hold at FF | | +466.4, +196.1 ps; +26.4 ps |

The same clean checkout, moved to c60a16c (which adds only the sign-off
record, so its build stands), ran `signoff run --release` on the three
configurations one after the other: SIGNOFF PASS on sfa (29 checks),
sfa_eco (30) and sfa_metal (30), the record check comparing runs/signoff.csv
(runs/020). Release 1.3 is commit c60a16c.

## Release 1.2

Release 1.2 designs a spare-cell reserve into the base revision and uses it
for a third revision made in the metal layers alone. 85 groups of 13 RVT
cells (a tie-low cell, two inverters, NAND2, NOR2, AOI21, OAI21, AO21,
OA21, XOR2, a strong buffer and two scan flops) stand on a 28 um grid over
the standard-cell area, with further groups where channels and strips are
narrower than the pitch, so that no site is more than 30 um from a group.
The spare flops hang on ungated leaves of their clock and sit in the scan
chains with D tied low. The ECO revision is built again on this base by
the same patches and uses no spare.

The metal-only revision (`sfa_metal`) makes `STATUS.SATURATED`
write-one-to-clear (a one-cycle request in the APB domain, a two-flop
synchronizer and an edge detector in the core domain, finding SC1) and
reads 0x02 in the revision field of `ID`. Its twice-patched RTL is
synthesized onto the spare groups' cell types, the changed cones are mapped
onto the nearest free spares of the ECO revision's routed database, and
only the nets whose pins changed are routed again: every cell, fill
included, keeps its place and master, and only M1 to M7 and V1 to V6
change. Where one pin of a base cell near a changed endpoint can take the
new function, the endpoint keeps its base cone (resubstitution, proven by
decision diagrams where they stay small and by the equivalence checks in
any case): the flag keeps the ECO revision's path from the metric add's
carry and takes the clear at one AO32 pin, so the revision uses 22 spares,
routes 52 nets again and keeps the ECO revision's timing (runs/017).

Two findings of the hand-off review of release 1.1 are fixed. The scan
chains' ends are chosen at the clock stage so that the routed database is
final (H4), and the clock-path transition is held to 100 ps on both clocks
in both modes by the constraints, a trunk whose halves carry only their
columns while the clock gates take drivers of their own, and the own clock
figures (H5). The clock-tree stage aims the mean arrival at release 1.0's
sign-off means less this trunk's own gain to the sign-off (runs/016).

Closed in release 1.2: the spare grid (SC3), spares unmarked and skipped by
name (SC2), the edge-detected clear (SC1), chain ends at the clock stage
(H4) and the 100 ps clock-path transition (H5); SIGNOFF PASS on all three
revisions from a clean checkout of 77c2ca6 with `--record`, every own
script passing on the ECO and metal-only layouts, two builds of one commit
giving the same final DEFs and netlists, and `signoff run --release`
passing on all three configurations of the checkout of b91358c (runs/017). That
release's base drew 16.53 mW in its standard cells against the 16.5 mW aim.

A candidate with threshold recovery after routing (178bc25, runs/018) met
that aim and passed `make signoff` from a clean checkout, and `signoff run
--release` on sfa and sfa_eco. Its change is part of release 1.3.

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

Figures come from the base revision's whole sign-off in runs/017 (from a
clean checkout of 77c2ca6, whose base layout equals that of runs/016 by
digest), in runs/020 (from a clean checkout of 944d9e3, release 1.3's
layout sources) and in runs/021 (from a clean checkout of 227a5a2, the
release 1.4 candidate's layout sources), and the project's own scripts on
the same layouts, unless the source column says otherwise. Release 1.0's
figures are runs 009 and 010, release 1.1's runs/014.

| target | release 1.0 base (run 009) | release 1.2 base (runs/017) | release 1.3 base (runs/020) | release 1.4 candidate base (runs/021) | source |
|---|---|---|---|---|---|
| core clock 1.06 GHz at SS, 28 ps setup uncertainty; release 1.2 at least +15 ps | setup +35.8 ps | setup +35.7 ps | setup +23.4 ps | setup +19.5 ps | sign-off slack |
| hold at SS and FF, 8 ps uncertainty; release 1.2 at least +5 ps | +1.4 ps | +10.1 ps | +9.0 ps | +9.2 ps | sign-off slack |
| power at the workload's activity, at most 150 mW | 208.6 mW | 111.2 mW (estimate: typical-only macro views) | 111.1 mW (estimate) | 111.0 mW (estimate) | sign-off power |
| standard cells at most 16.5 mW (release 1.2) | 25.4 mW | 16.53 mW, missed by 0.03 mW | 16.50 mW | 16.39 mW | own power by class |
| core insertion delay at most 350 ps at SS | 342.5 ps | 344.4 ps | 346.3 ps | 341.7 ps | own clock figures, sign-off parasitics |
| mean clk arrival SS / TT / FF within 5 ps of release 1.0 | 322.2 / 261.8 / 230.3 ps | 326.6 / 262.2 / 228.4 ps | 324.3 / 259.9 / 225.8 ps | 326.3 / 261.9 / 227.9 ps | own clock figures, sign-off parasitics |
| mean pclk arrival SS / TT / FF within 5 ps of release 1.0 | 90.2 / 68.1 / 56.2 ps | 87.3 / 66.3 / 55.1 ps | 89.2 / 68.3 / 57.0 ps | 88.5 / 67.6 / 56.5 ps | own clock figures, sign-off parasitics |
| macro clock pins no later than release 1.0 at SS and FF | | all earlier, by at least 15.4 and 7.4 ps | all earlier, by at least 17.4 and 11.5 ps | all earlier, by at least 2.6 and 0.9 ps | own clock figures |
| clock-tree pin transition at most 100 ps, every corner and mode | | 86.9 / 86.6 / 89.8 ps | 86.7 / 76.9 / 79.8 ps | 73.9 / 72.9 / 75.4 ps | own clock figures |
| clock-pin slew within 60 ps at TT | 36.6 ps | 34.0 ps | 38.4 ps | 33.6 ps | own clock figures |
| hold buffers at most 1,300 (release 1.2) | 2,755 | 897 | 1,054 | 693 | own hold-buffer count |
| SLVT share at most 6% (release 1.2) | 16.9% | 4.1% | 4.6% | 4.8% | own SLVT share |
| spare cells about 1%, every site within 30 um of a group | | 85 groups, 1,105 cells (1.18%), farthest site 29.1 um | 85 groups, 1,105 cells (1.18%), farthest site 29.1 um | 85 groups, 1,105 cells (1.16%), farthest site 29.1 um | own floorplan check |
| static IR drop at most 3% per rail | 1.77% | 1.54% | 1.44% | 1.29% | sign-off ir |
| DRC, LVS | pass | pass | pass | pass | sign-off drc, lvs |
| worst mix of confirmed allocations (96 blocks and four of 1) within 1,060,000 cycles, from take to free | 718,566 | 718,566 | 718,464 | 718,464; any subframe at the reset split budget at most 980,608 | the cycle measurements of runs/019 and runs/021 |
| workload's second subframe from its last beat to its last record, with its wait behind the first | 848,405 | 848,405 | 848,152 | 848,152 | bench workload |
| planned size about 94,000 placed cells | 95,657 | 93,404 | 93,445 | 94,874 | flow report of the final layout |
| mutants (at least 26 of 30 and 14 of 20) | 27 of 30, 19 of 20 | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | sign-off mutants |

The ECO and metal-only revisions of the same clean checkout (runs/017)
passed their sign-offs too (SIGNOFF PASS, 29 checks each), with setup
+35.7 ps, hold +8.6 ps and 111.2 mW, and every own script passed on their
layouts.

| figure (runs/017) | ECO revision | metal-only revision |
|---|---|---|
| cells of the start moved, resized, removed, added | 0, 0, 309, 1,326 (against the base) | 0, 0, 0, 0 (against the ECO revision) |
| nets routed again (sign-off frozen figure) | 2,855 | 52 |
| mean clk arrival SS / TT / FF | 326.7 / 262.3 / 228.5 ps | 326.7 / 262.4 / 228.5 ps |
| mean pclk arrival SS / TT / FF | 87.5 / 66.4 / 55.2 ps | 88.7 / 67.2 / 55.9 ps |
| change against release 1.0's ECO revision | at most 4.5 ps | at most 4.5 ps |
| latest register at SS, largest tree-pin transition | 344.9 ps, 89.8 ps | 344.9 ps, 89.8 ps |
| hold buffers, SLVT share | 973, 4.8% | 973, 4.8% |
| standard cells (own power by class) | 16.58 mW | 16.58 mW |

Release 1.2's metal-only revision used 22 spares (4 `SDFHx1`, 7 `NOR2x1`, 4
`NAND2x1`, 4 `INVx2`, 2 `OA21x2`, 1 `OAI21x1`) in seven groups, the metal
stage routed 46 nets again, and only M2 to M7 and V1 to V6 changed, with
all 294,531 cells as they were (`make metal-layers`). Its new paths have
+405.3 ps at SS in the function mode and +109.1 ps in the shift mode, and
+23.3 ps of hold at FF in both (`make metal-paths`, the flow's
extraction). The sign-off's equiv group proves its final netlist against
a synthesis of the twice-patched RTL, and its rtl group against that RTL.

## Power

Power by class, in mW, from the sign-off's power table (`make
power-classes`; runs/013 has the steps between).

| class | release 1.0 (run 009) | release 1.1 (runs/014) | release 1.2 (runs/017) | release 1.3 (runs/020) | release 1.4 candidate (runs/021) |
|---|---|---|---|---|---|
| macros, stated (fixed) | 83.00 | 83.00 | 83.00 | 83.00 | 83.00 |
| macro views (estimate) | 100.19 | 11.65 | 11.65 | 11.65 | 11.65 |
| registers | 13.71 | 7.02 | 7.01 | 7.05 | 6.98 |
| clock network | 7.18 | 4.76 | 5.22 | 5.20 | 5.04 |
| other logic | 4.39 | 4.12 | 4.08 | 4.03 | 4.14 |
| hold buffers | 0.15 | 0.02 | 0.01 | 0.00 | 0.02 |
| spare cells | | | 0.21 | 0.21 | 0.21 |
| total | 208.63 | 110.57 | 111.18 | 111.14 | 111.04 |

The spares cost 0.21 mW and 1,105 cells, about 150 um2 of the 13,647 um2
of standard cells (runs/021).

## Known weaknesses and open items

signoff/pending is empty. These are known and not hidden:

- On the three-tap channel of the specification only allocations of 6, 16
  and 25 blocks reach 100% decided correctly end to end at 60 dB; at most
  other sizes the delay spread keeps the peak share below the reset
  `SHARE_THRESHOLD` and the record is unconfirmed. The level step finds
  only 53% of the boundaries between users 6 dB apart on that channel at
  20 dB (58% at 25 dB), and on a flat channel 47% at 15 dB against 96% at
  20 dB; an allocation with a block that fades below `DET_THRESHOLD` comes
  out in pieces (specification, sections Allocation detection and
  Classification).
- The listed cost of a prefix search is a measurement at one lane with
  one unit of margin. A change of the IDFT's or the metric's schedule needs
  the measurement made again (`make -C tests/unit/budget measure`); `make
  budget-test` fails when any search of an unmatched 100-block subframe
  outruns its cost, in normal or joint mode.
- The mean `clk` arrival at SS is 4.1 ps after release 1.0's on the base
  (+4.3 ps on the ECO and metal-only revisions), against a 5 ps window (runs/021). The routes of the
  trunk's wide nets alone move the means by about 3 ps from one layout to
  another, and the offset of the balance on the global routes was chosen
  from three layouts that differed only there, so a change elsewhere can
  take a mean out of its window.
- The router still narrows the wide rule on parts of the trunk's nets
  (`TAPER` segments in the DEF; about 9 um of the middle net in runs/020,
  not measured again in runs/021). The largest tree-pin transition is
  75.4 ps at FF (runs/021), and a route that narrows it further is not
  prevented.
- `make metal-paths` times the paths through the spares only, not those
  through a base pin that the resubstitution rewired; the sign-off's slack
  check covers them (runs/018). Threshold recovery keeps the cells that
  feed the APB registers, which protects changes there and not elsewhere.
- The metal-only stage's resubstitution takes candidates from random and
  counting draws and proves them by decision diagrams; where the diagrams
  pass their budget (the flag, whose cone holds the metric add), the
  rewired pin rests on the draws and on the sign-off's equiv and rtl
  groups. `scripts/cones_left` is simulation, not proof (runs/017).
- The cone finder that the ECO and the metal-only stage rest on matches
  nets by simulation on random patterns, so a change that shows only on
  rare states can be missed; `scripts/cones_left` and the equivalence
  checks stand behind it (runs/015).
- The grid needs 85 groups and 1,105 spare cells (1.16% of the 94,874
  placed cells of runs/021), against the plan's estimate of about 65 groups and 850 cells,
  which counted grid points alone.
- The clock-tree stage matches the mean arrival on placement estimates,
  aimed at release 1.0's sign-off means less this trunk's measured gain to
  the sign-off; a change of the trunk needs the gain measured again
  (runs/016, runs/021). Its root buffers move the mean by more than the
  window at SS, so the last picoseconds come from the balance's offset.
- The macros' share of the power saving rests on the views' flat clock-pin
  energy and on stated macro power: an estimate.
- The APB-reset-alone run of the locked bench does not catch a settings
  gate that leaves out the APB reset, because the APB side sends the reset
  values again after release. `make compare-registers` catches it and
  stands in for it.
- Gate enables are shown by simulation over the workload and the cases,
  not formally; the twiddle gate relies on the dispatcher's gaps of nine
  cycles or more.
- Surviving mutants: four, argued in tests/cases/FORMAT.rst, and the
  register file read-gate enable, which only `make gate-activity` catches.
- Classifier limitations stated in the specification (review findings C1-R1
  to C1-R3), the bench's chosen subframes, and typical-only macro views, as
  in release 1.0.
- In the ECO revision both stages of the flag's synchronizer are scan flops
  on chain 7, as the ECO requires.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: function, arithmetic, microarchitecture, cycle model, floorplan, grid, scan, spare cells, the ECO revision and the metal-only revision |
| doc/interface.rst | ports, registers, record format and the outcome where requests meet |
| doc/integration.rst | notes for chip integration: clocks, ports, resets, supplies, scan, the spare-cell map, revisions and views |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the runs table (runs/runs.csv), sign-off figures (runs/signoff.csv) and a record of each run that decided something |
| tools/README.rst | which tool runs each step, and their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the model's own checks, the sign-off command's lock, design, bench,
coverage and mutants groups for the base revision and its lock, design and
bench groups for the ECO and metal-only revisions, the split budget
testbench and its bad table, the metal-only bench's
and layer check's bad cases, the flow through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist
against the RTL, the early sign-off on the placed layout of each
revision, the floorplan, scan and spare-grid check with its bad cases, and
release 1.1 against release 1.0: the trace and register comparisons over
the workload and the clock gate activity check with its bad case. It runs
in four lanes side by side.

| target | what it builds |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the base revision, one database and DEF per stage under build/sfa/; the spare groups go in after global placement |
| `make budget-test`, `make budget-test-bad` | the split budget testbench: the package's cost table against its measurements, the budget case (a 100-block subframe below `SHARE_THRESHOLD` at the reset budget, then subframes at the real-time pace, with `LAST_CYCLES` at most 980,608 and no overrun), and every prefix search of an unmatched 100-block subframe against its listed cost in normal and joint mode; the bad case lowers one cost |
| `make -C tests/unit/budget measure`, `make -C tests/unit/budget figures` | the search lengths of every size from which the cost table is generated, and the cycle-model table of the specification |
| `make eco` | the ECO revision from the base revision's final database, under build/sfa_eco/ |
| `make eco-bench` | every run of the patched bench |
| `make eco-eq` | the equivalence proof of the ECO's final netlist against the patched RTL |
| `make eco-checks` | the project's own scripts on the ECO layout |
| `make metal` | the metal-only revision from the ECO revision's final database, under build/sfa_metal/ |
| `make metal-sources`, `make metal-bench`, `make metal-bench-bad` | the twice-patched RTL and bench, every run of that bench, and its bad case (a level clear) |
| `make metal-layers`, `make metal-paths`, `make metal-paths-bad`, `make metal-eq`, `make metal-eq-bad` | the layers and cells that the metal-only revision changed against the ECO revision, its new paths' setup and hold (failing on a negative figure in either mode) and that check's bad case, and the equivalence proof against the twice-patched RTL and its full-cell synthesis, with the spare flops that hold new registers named as those registers, and its bad case (the metal-only netlist against the ECO revision's RTL) |
| `make metal-eq-synth` | the full-cell synthesis of the twice-patched RTL that the metal-only revision's sign-off compares with |
| `make cones-left-bad` | the bad case of the cone finder's check of each patched revision against its synthesis, which runs when their final netlists are written |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and the constraints of both modes, for each revision in build/views/sfa/, build/views/sfa_eco/ and build/views/sfa_metal/ |
| `make signoff` | the three revisions from a clean checkout, the sign-off command on signoff/sfa.toml, signoff/sfa_eco.toml and signoff/sfa_metal.toml, and the project's own scripts on the three layouts (four-state reset, scan shift, SLVT share, clock-tree figures and arrivals against release 1.0, power by class, hold buffers, floorplan and spare-grid check, and the metal-only revision's layers and paths) |
| `make trace` | the prior and the restructured metric loop over the workload, compared cycle for cycle (runs/metric_loop_restructuring.rst) |
| `make trace-release` | the RTL of this tree against release 1.0's with the allocation mend, rebuilt from patches/release_1_0.patch and patches/release_1_0_allocation.patch, over the workload cycle for cycle |
| `make release-patch` | patches/release_1_0.patch from commit 4fee274, and the hashes of release 1.0's RTL files before and after the allocation patch (tests/trace/release_1_0.sha256, tests/trace/release_1_0_allocation.sha256) |
| `make clock-reference` | release 1.0's clock arrival table (tests/cases/clock_reference/) from a final layout of release 1.0 |
| `make gate-activity` | every macro port clocked exactly in its access cycles, and every gate within its bound of open cycles, over the workload |
| `make compare-registers` | every register against the mended release 1.0's, cycle for cycle, over the workload and with an APB reset in mid-traffic |
| `make activity` | each register group's change share and enable duty over a case (tests/power) |
| `make power-classes`, `make hold-buffers` | power by class from the sign-off's table, and the hold-buffer count, against release 1.0 |
| `make picture` | doc/layout.png from the base revision's final DEF |
| `make metric-loop` | the metric loop's slack on the final layout of the base and ECO revisions |

Required tools, all installed on the build machine: the sign-off command
`signoff`; the synthesis, place-and-route, simulation and equivalence tools
named in tools/README.rst; OpenROAD, Yosys, Verilator and KLayout; Python 3
with NumPy and pytest. `build/` is the only output folder.
