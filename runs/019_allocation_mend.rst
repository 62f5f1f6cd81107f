019 Allocation mend, and a new layout of all three revisions
============================================================

Two defects of allocation detection gave wrong records for ordinary uplink
traffic, and ``make metal-paths`` passed whatever slack it read.  The RTL,
the specification, the reference model and the testbench's cases were
mended (bce4184 to 8193e3a), and the three revisions were laid out again
from the mended RTL.  Every build ran at 4 threads (8 for the clock tree
and routing).

Equal-level neighbours whose total is no valid size
---------------------------------------------------

The detector cut each segment from its left edge into the largest valid
sizes before any search (state ``WALK_SIZE``), and the split search cut the
rest after a confirmed prefix the same way (``region_marks``,
``mark_piece``).  Users of 3 and 4 blocks at one level formed a 7-block
segment, cut into 6 + 1, so no run held the 4-block user whole: the split
search confirmed the 3-block prefix and reported the rest as two
unconfirmed records.  The detector now offers each segment whole, and the
split search searches the largest valid size that fits, then its prefixes
longest first, reports the first one confirmed, and goes on from the block
after it until the segment is used up.  The control's 101 region marks and
its end scan gave way to one ``region_end`` register.

A multi-block user on a frequency-selective channel
---------------------------------------------------

The level step (block energies more than a factor of 2 apart) fired on the
channel's own ripple between neighbouring blocks, so a user of 6 or 25
blocks on the three-tap channel came out in pieces.  A pilot has constant
modulus, so inside one allocation the elements on either side of a block
boundary differ only by the channel's slope over one subcarrier.  A step now
also needs ``48 |e(b,0) - e(b-1,11)| > E(b) + E(b-1)`` on those element
energies.  The first and last element energies of each word are taken from
the squares already formed, and the jump is scaled a cycle ahead of the
block energy, so the detector keeps its cadence.

Bench and model
---------------

The adjacent run of the bench gained four subframes (5 to 8): 3 + 4 and
3 + 3 + 4 blocks at one level without noise, and users of 6 and 25 blocks on
the three-tap channel at 60 dB whose every block lies above
``DET_THRESHOLD``.  A first version was a case and a run of their own, with
a line in the testbench: the sign-off's lock group failed on the changed
testbench (a locked file) and its design group on a 13th run, against at
most 12, so the subframes moved into the adjacent case (8193e3a).

.. list-table::
   :header-rows: 1

   * - run ``+test=adjacent +subframes=0,3:8``
     - records checked
     - mismatches
   * - release 1.2's RTL (7b0b6d2)
     - 33
     - 23
   * - mended RTL (8193e3a)
     - 19
     - 0

The bench passes all 12 runs, and the ECO and metal-only benches theirs.
The records of every other case and of subframes 0 to 4 stayed as they
were.  The model test of the allocation rules
(``tests/model/test_allocation_rule.py``, seed 1, 33 to 42 s) requires every
ordered pair of valid sizes from 1 to 12 blocks at one level (100 pairs, 5
draws each) and twelve runs of three or four users to come out as their
own confirmed records, the workload's levels to be cut at every boundary,
and 95% of three-tap users of 6 and 25 blocks at 60 dB to be decided
correctly end to end.  It failed with the plain factor-of-2 step (1 of 657
six-block users right) and with the remainder cut from the left (180 of 500
pair subframes wrong).  Its figures are in the specification.  It also
found these limits, which the specification states: sizes other than 6,
16 and 25 blocks on the three-tap channel often stay below
``SHARE_THRESHOLD`` 0xFD, users 6 dB apart on that channel are separated at
only about 60% of their boundaries, and a block that fades below the
threshold loses the user.

Cycle measurement
-----------------

``LAST_CYCLES`` of single subframes, read over APB by a Verilator harness
outside the repository that drives subframes built with the case
generator's functions (one lane, first allocation at block 0, records
checked against the model).  Release 1.2's figures equal release 1.0's
(4fee274, 2a0429a, b91358c and 178bc25 were measured).

.. list-table::
   :header-rows: 1

   * - subframe
     - release 1.2 (178bc25)
     - mended (bce4184)
   * - no allocation
     - 712
     - 712
   * - one allocation of 1 block
     - 4,992
     - 4,957
   * - one allocation of 6 blocks
     - 30,536
     - 30,501
   * - one allocation of 64 blocks
     - 275,582
     - 275,510
   * - one allocation of 96 blocks
     - 701,182
     - 701,084
   * - one allocation of 100 blocks
     - 621,214
     - 621,113
   * - the workload's first subframe (100 one-block allocations)
     - 435,246
     - 435,112
   * - the workload's second subframe (25, 20, 15, 16, 24 blocks)
     - 429,955
     - 429,836
   * - 96 blocks and four of 1 block
     - 718,566
     - 718,464
   * - 100 blocks that no sequence matches, reset split budget
     - 1,171,498
     - 1,171,397
   * - a further single-slot run of 1 block, of 6 blocks
     - +1,192, +10,601
     - +1,191, +10,595
   * - the bench's workload figure (last beat to last record)
     - 848,405
     - 848,152

Every valid size alone, and the costliest split of 100 blocks, gave the
96 + 4 x 1 mix as the worst of confirmed allocations.  A prefix search that
starts before the split budget is spent runs to its end, so an unmatched
100-block allocation outlasts a subframe (open, see the README).

Release 1.0 reference
---------------------

``make trace-release`` and ``make compare-registers`` compared the RTL with
release 1.0's, which now differs by design.  Their reference is release
1.0 with the same mend made in its own registers
(patches/release_1_0_allocation.patch), hash-checked after each patch:

.. code-block:: text

   trace-release: PASS 792,899 cycles compared, 181,440 with a metric write, 0 differences
   compare-registers: PASS 906,465 cycles; with the APB reset, PASS 1,199,961 cycles
   gate-activity: PASS 34 macro ports, 56 gates, 0 misses

Against release 1.0 without the mend the trace differs in 292,153 of
793,128 cycles.  The bad cases (stale or missing patches, the broken metric
loop, the settings gate on the core reset alone, a gate enable) fail as
required.

make metal-paths
----------------

The script now ends with an error that names every negative figure.  Its
bad case first set 1.2 of uncertainty, which the SDC reads in ps, and the
figures grew; with 1,200 ps it fails on the function mode's setup
(-656.7 ps) and hold (-1172.3 ps) and the shift mode's hold.  The shift
mode's worst setup path through the spares starts at a reset port under a
delay limit and keeps +232.4 ps.

Layout and sign-off
-------------------

First layout.  A clean checkout of 7796a36 ran ``make signoff
SIGNOFF_FLAGS=--record``.  The base revision's sign-off passed every group
but lock and design, which failed on the testbench and the 13th run (see
Bench and model); its figures: setup +28.3 ps, hold +8.1 ps, 111.41 mW.  The
run was stopped there.  A clean checkout of 8193e3a, whose base layout is
the same (DEF ``ccd13069...``), gave SIGNOFF PASS on sfa (28 checks) and was
stopped in the ECO revision's sign-off, because the own power check on the
base failed::

    class                  mW   cells
    registers            7.05   13713
    clock network        5.47    1004
    other logic          4.02  275990
    hold buffers         0.01     980
    spare cells          0.21    1105
    standard cells      16.77  292792
    power-classes: FAIL standard cells 16.8 mW (at most 16.5)

The clock network drew 0.25 mW more than on runs/018's base.  Global
placement had put the detector's block flags along the band (x 67 to 177 um
against 209 to 275 um before), so the detector gate's branch ended at
312.8 ps at the clock stage (265.8 ps before) and became the latest by 33
ps.  Every other branch then took balance buffers up to it, the tree's mean
reached its aim without a root buffer, and the earlier columns let the
macros' feed chains take 17 more buffers.  139 balance and 86 feed
buffers, all ``BUFx4f``, drew 0.97 mW.  A second gate for the flags, with
the same enable, left their branch the latest at 305.6 ps and was not
kept.

The pads serve as delay alone.  Their buffer was tried at the clock stage
of the main checkout, on the same placement:

.. list-table::
   :header-rows: 1

   * - balance pads
     - step at SS
     - clk mean at SS against the aim
     - clk mean at FF against the aim
   * - ``BUFx4f``
     - 15 ps
     - +1.6 ps
     - -3.5 ps
   * - ``BUFx2``
     - 15 ps
     - +13.2 ps
     - +0.5 ps
   * - ``BUFx2``
     - 19 ps
     - +2.5 ps
     - -5.5 ps
   * - ``BUFx2``
     - 18 ps
     - +4.4 ps
     - -4.4 ps
   * - ``BUFx3``
     - 15 ps
     - +4.3 ps
     - -3.1 ps
   * - ``BUFx3``
     - 16 ps
     - +3.1 ps
     - -3.8 ps

``BUFx2`` draws half of ``BUFx4f``'s internal energy but spreads the means
of SS and FF apart; ``BUFx3`` keeps ``BUFx4f``'s scaling at four fifths of
its energy and half its input load.  The balance pads became ``BUFx3`` at a
step of 16 ps, and the macros' feed chains, which do not set the registers'
mean, ``BUFx2`` at 18 ps (c1c1612).

Sign-off of fd58a93
-------------------

A clean checkout of fd58a93 (empty build folder, empty home folder) ran
``make signoff SIGNOFF_FLAGS=--record`` (117 minutes).  Its final DEFs equal those of the
main checkout's build of the same sources (``79ba4e94...``,
``6e19cfe2...``, ``9efce666...``).

.. code-block:: text

   SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sfa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sfa_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal-only
   * - setup, hold (sign-off slack)
     - +13.5 ps, +8.5 ps
     - +13.7 ps, +10.2 ps
     - +13.7 ps, +10.2 ps
   * - power (sign-off), standard cells (own power by class)
     - 111.14 mW, 16.49 mW
     - 111.18 mW, 16.53 mW
     - 111.18 mW, 16.53 mW
   * - mean clk arrival SS / TT / FF against release 1.0
     - +5.0 / +0.9 / -1.6 ps
     - +1.8 / -2.2 / -4.8 ps
     - +1.9 / -2.2 / -4.8 ps
   * - mean pclk arrival SS / TT / FF against release 1.0
     - +3.4 / +3.2 / +3.1 ps
     - +3.7 / +3.4 / +3.3 ps
     - +2.6 / +2.5 / +2.7 ps
   * - latest register at SS, largest tree-pin transition SS / TT / FF
     - 347.2 ps, 98.2 / 98.6 / 102.6 ps
     - 344.1 ps, 89.7 / 89.6 / 93.1 ps
     - 344.2 ps, 89.7 / 89.6 / 93.1 ps
   * - hold buffers, SLVT share
     - 858, 5.0%
     - 910, 5.8%
     - 910, 5.8%
   * - static IR drop VDD, VSS
     - 1.30%, 0.97%
     - 1.30%, 0.97%
     - 1.30%, 0.97%

Own scripts: four-state, scan-shift (8 of 8 chains on each), slvt-share,
power-classes, hold-buffers and check-floorplan passed on all three
layouts, and metal-layers (M2 to M7 and V1 to V6 only, 0 of 293,555 cells
changed) and metal-paths passed.  ``make clock-figures`` passed on the ECO
and metal-only layouts and failed on the base (4 misses, all the trunk's
middle net at FF), so ``make signoff`` ended with exit status 1.  The
figures against release 1.0 are those of its ECO revision for the ECO and
metal-only columns.

The standard cells drew 16.49 mW (registers 7.05, clock network 5.19,
other logic 4.02, hold buffers 0.01, spare cells 0.21), 0.28 mW less than on
the first layout.  The setup slack of +13.5 ps lies on the path from
``u_idft.u_twiddle.next_sin[0][0]`` into IDFT lane 0, launched from the
twiddle gate's branch at 330.8 ps and captured on the lane gate's at
283.9 ps on the flow's final extraction: it is under release 1.2's own aim
of +15 ps.  The clock figures fail at FF on the trunk's middle net, whose
pins of the east half and gate driver see 102.6 and 102.3 ps against the
100 ps limit (98.2 ps at SS).  That net's resistance on the sign-off's
extraction rose from 2,355 to 2,737 ohm between the two layouts with its
route, at a lower capacitance (19.0 against 20.0 fF).  Both stay open.

ECO and metal-only revisions
----------------------------

The ECO stage added 1,087 cells and removed 231 on the new base, moved and
resized none, and routed 2,015 nets again.  The metal-only stage used 28
spares (4 ``SDFHx1``, 12 ``NOR2x1``, 7 ``NAND2x1``, 3 ``INVx2``, 1
``AO21x1``, 1 ``OA21x2``), routed 64 nets again and changed no cell.  Its
cone finder kept four endpoints' base cones by resubstitution: the flag
(``u_metric.saturated``, 2 new cells against 15 for its whole cone,
undecided within 500,000 diagram nodes), ``u_apb.prdata[0]`` and
``prdata[1]`` (proven) and ``u_metric.candidate_metric[31]`` (proven, no new
cell).  ``make metal-paths`` on the main checkout's identical layout: +578.6
ps setup in the function mode, +285.9 ps in the shift mode, +21.0 ps hold.
No script or patch of an ECO or metal change became unneeded: both stages
ran from the same patches on the new databases.

Equivalence outside the sign-off
--------------------------------

On the main checkout's build of 7796a36 (the first layout), ``make eco-eq``
proved the ECO netlist equal to the patched RTL (EQUIVALENT, exit 0, about
4 minutes).  ``make metal-eq`` ended INCONCLUSIVE (exit 2) after 2,252 s: the
search found no relation between the registers within its budget.  The
sign-off's equiv and rtl groups of the metal-only revision stand for it;
neither proof was run again on fd58a93's layouts.

What was not run
----------------

``signoff run --release`` on fd58a93's checkout was not run, so the
candidate is not yet a release.  The cycle measurement was not repeated on
fd58a93, whose RTL equals bce4184's.
