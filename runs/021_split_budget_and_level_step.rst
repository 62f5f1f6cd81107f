021 Split budget, noise-aware level step, and a new layout of all three revisions
================================================================================

Two defects of release 1.3 lost or cut ordinary uplink traffic at the reset
settings.  The split budget did not bound the split search, and the level
step still cut users on the three-tap channel at 15 to 25 dB.  The RTL, the
specification, the reference model and the tests were mended (77eb864 to
c0dd5eb), and the three revisions were laid out again.  Every build ran at 4
threads (8 for the clock tree and routing).

Split budget
------------

State ``ST_PREFIX`` tested the budget only before a prefix search started,
and the counter stopped once the budget was spent, so a search that started
with budget left ran to its end.  A 100-block allocation whose share stayed
at 248 at the reset budget (256 units) started a prefix search of 96 blocks
(550,297 cycles) and took 1,171,413 cycles, and at the real-time pace the
subframe after next found no free buffer.

Each prefix search is now charged a listed cost when it starts, and starts
only if the cost fits in what is left of ``SPLIT_BUDGET``.  The cost of a
search of each size is its measured length at one lane, the longer of
normal and joint mode, rounded up to units of 1,024 cycles, plus one unit
(``tests/unit/budget/search_cycles.txt``, written by ``make -C
tests/unit/budget measure``; the package's table is generated from it by
``model/gen_rtl_tables.py``).  Every search of one size took the same number
of cycles wherever it started and whatever its data, and two and three
lanes were faster at every size.  The reference model charges the same
table, so it follows the RTL's decisions exactly.

.. list-table::
   :header-rows: 1

   * - subframe (one lane, ``LAST_CYCLES``)
     - release 1.3 (1862c41)
     - mended (84619f4)
   * - 100 blocks that no sequence matches, reset budget
     - 1,171,395
     - 621,096
   * - the budget case's first subframe (100 blocks at 15 dB, share 248)
     - 1,171,413
     - 621,114
   * - every confirmed case of the specification's table
     - as before
     - unchanged (712 to 718,464)

``make budget-test`` drives the budget case (the 100-block subframe alone,
then the same subframe and two subframes of one 2-block user at one beat
every 63 cycles) and checks every prefix search of an unmatched 100-block
subframe against its listed cost in both modes.  On release 1.3's control
it fails (``LAST_CYCLES`` 1,171,413 against at most 980,608, ``OVERRUN_COUNT``
1, the last record missing); on the mended RTL it passes in 43 s.  Its bad
case, a table with the 96-block cost 3,000 cycles short, fails
(``make budget-test-bad``).

Level step
----------

Where the three-tap channel fades, the block ratio passes 2 inside a user,
and at 15 to 25 dB the noise on the two elements either side of a boundary
alone takes their difference past half the mean element energy.  A step now
also needs the jump to exceed five times the mean difference between
neighbouring element energies inside the two blocks
(``22 J > 5 (R(b) + R(b-1))``).  The detector forms each element's energy in
its square stage and sums the neighbour differences as it sums the block
energy, so its cadence and the cycle figures are unchanged.  A factor of 4
kept 84% of 25-block users whole at 20 dB, and 6 found 90% of the flat
boundaries at 20 dB against 98% at 5 (seed 29, 1,106 users of 25 blocks).

.. list-table::
   :header-rows: 1

   * - detector alone, model test (seed 1)
     - release 1.3
     - mended
   * - users of 6 blocks kept whole at 20 dB, three-tap
     - 84.1%
     - 99.4%
   * - users of 25 blocks kept whole at 20 dB, three-tap
     - 37.2%
     - 96.1%
   * - boundaries between users 6 dB apart, flat, 15 / 20 / 25 dB
     - every one found (study, seed 29)
     - 47.3 / 96.0 / 100%
   * - boundaries at the workload's levels
     - every one found
     - every one found

The adjacent run of the bench gained a subframe with users of 25 and 6
blocks at 20 dB on the three-tap channel, each block above
``DET_THRESHOLD``: release 1.3's detector cuts the two users into five
records and fails the run (19 records checked, 5 mismatches); the mended
RTL passes (16 records checked, 0 mismatches).  The detector's unit test now takes
its expected runs from the model and fails on release 1.3's detector.

Release 1.0 reference
---------------------

``make trace-release`` and ``make compare-registers`` compare the RTL with
release 1.0 carrying the same mends in its own registers.  The allocation
patch now also gives release 1.0 the new detector and package and the
charged budget in its sequencer (c0dd5eb)::

   trace-release: PASS 792899 cycles compared, 181440 with a metric write, 0 differences
   compare-registers: PASS 906465 cycles, every register equal
   compare-registers, APB reset in mid-traffic: PASS 1199961 cycles, every register equal

Bench, mutants and coverage
---------------------------

The sign-off's function groups on the merged RTL (``--only
lock,design,bench,coverage,mutants``): all 12 bench runs pass (23.7 s of
simulation), lines 99.0% and branches 97.7%, mutants 27 of 30 and 19 of 20.
The survivor that release 1.3 argued in the budget's test of
``ST_PREFIX`` is no longer drawn; the remaining four are argued in
``tests/cases/FORMAT.rst``.  The ECO and metal-only benches pass.  The model
tests (``tests/model``, 143 tests) pass in 203 s at 6 processes on 4 cores.

Layout
------

The mended RTL synthesized to 83,173 cells (81,378 before), 1,626 more in
the detector.  The first layout failed the own clock figures on the
sign-off's parasitics: the latest register at 372.8 ps at SS (limit 350)
and the mean ``clk`` arrival +10.8 ps against release 1.0 at SS (window
5 ps), and its standard cells drew 16.51 mW (aim 16.5).  Probing every
clock gate and register on the sign-off's parasitics showed three causes,
each mended in the flow (b3f6e4b):

* The balance buffers of a gate are spread along its way from the split,
  and five gates' ways crossed the IDFT's register files or the rowless
  channel between two of them.  The legalizer pushed those buffers up to
  25 um aside, so the chains ran 121 to 158 um against 44 to 69 um direct,
  and the branches came 35 to 50 ps later than the estimates before
  legalizing.  A buffer spot that no row covers now moves along its leg to
  the nearest row (``flow/clock_pads.tcl``).  The chain of
  ``u_read_data_gate`` then ran 96 um, its gate 37 ps earlier, and the
  standard cells drew 16.45 mW.
* The detector's clock gate stood beside its enable at the east end of its
  1,022 registers, which run 237 um along the band.  Its branch ended at
  315.0 ps at the tree stage, 36 ps after the next, and every other branch
  was padded to it.  Each register gate now stands at the centre of its
  registers' extent: the latest branch ends at 292.1 ps, and the tree took
  100 balance buffers where it had taken 145.
* With every macro gate of column 2 hung on the column net at once, the
  first measurement of each macro's chain read its gates late, no chain
  took a buffer, and eleven gates stayed on the wide net, whose far pins
  reached 169 ps edges at SS.  Each chain is now sized with only the gates
  already on the feed, and those macros take two or three buffers.

The balance on the global routes had followed the mean from pass to pass,
which fell 5.1 ps as late branches gave back buffers, and the first
layout with all three mends read the means 2.6 / 5.7 / 7.6 ps before
release 1.0's at SS / TT / FF.  The tree stage's aims were measured again
(289.9 and 194.5 ps, a gain of 32.3 and 35.8 ps to the sign-off), but one
more root buffer overshot at SS, so the balance now keeps the aim of its
first pass plus an offset.  Offsets of +1.5, +0.5 and -0.5 ps left every
branch with the same buffers, and the sign-off read the SS mean at +5.0,
+7.0 and +4.1 ps: the routes of the trunk's wide nets move the means by
about 3 ps between layouts.  -0.5 ps stands.

.. list-table::
   :header-rows: 1

   * - base layout (sign-off timing group alone, own clock figures)
     - mean clk SS / TT / FF against release 1.0
     - latest register at SS
     - setup, hold
   * - first, the flow of release 1.3
     - +10.8 / +4.6 / +0.8 ps
     - 372.8 ps
     - not read
   * - buffer spots on rows
     - +11.2 / +6.1 / +3.0 ps
     - 368.3 ps
     - not read
   * - gates at their registers' centre, chains sized one macro at a time
     - -2.6 / -5.7 / -7.6 ps
     - 332.7 ps
     - +11.4 ps, +9.4 ps
   * - fixed balance aim, offset +1.5 ps
     - +5.0 / -0.1 / -3.1 ps
     - 344.9 ps
     - +19.3 ps, +9.1 ps
   * - offset +0.5 ps
     - +7.0 / +1.8 / -1.2 ps
     - 346.9 ps
     - not read
   * - offset -0.5 ps (b3f6e4b)
     - +4.1 / 0.0 / -2.4 ps
     - 341.7 ps
     - +19.4 ps, +9.2 ps

That layout had 6.2% SLVT cells against the 6% aim: the repairs after
the last threshold round at global route had left 5,924.  Threshold
recovery after routing now also takes SLVT cells with 40 or 20 ps of slack
to LVT (227a5a2), which left 4,508 (4.75%).  The flavours share a footprint,
so every routed wire stayed as it was (the DEFs' routes compared line for
line), and the clock figures with them.

Sign-off
--------

A clean checkout of 227a5a2 (empty build folder, empty home folder) ran
``make signoff SIGNOFF_FLAGS=--record``.  Its final DEFs equal those of the
main checkout's build of the same sources (``48874b78...``, ``84634d2d...``, ``82349581...``).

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
     - +19.5 ps, +9.2 ps
     - +26.1 ps, +9.7 ps
     - +26.1 ps, +9.5 ps
   * - power (sign-off), standard cells (own power by class)
     - 111.04 mW, 16.39 mW
     - 111.12 mW, 16.47 mW
     - 111.12 mW, 16.47 mW
   * - mean clk arrival SS / TT / FF against release 1.0
     - +4.1 / 0.0 / -2.4 ps
     - +4.3 / +0.2 / -2.3 ps
     - +4.3 / +0.2 / -2.3 ps
   * - mean pclk arrival SS / TT / FF against release 1.0
     - -1.7 / -0.5 / +0.3 ps
     - -1.5 / -0.4 / +0.5 ps
     - -1.3 / -0.2 / +0.6 ps
   * - latest register at SS, largest tree-pin transition SS / TT / FF
     - 341.7 ps, 73.9 / 72.9 / 75.4 ps
     - 342.7 ps, 73.9 / 72.9 / 75.4 ps
     - 342.7 ps, 73.9 / 72.9 / 75.4 ps
   * - macro clock pins against release 1.0, SS and FF
     - all earlier, by at least 2.6 and 0.9 ps
     - all earlier, by at least 2.1 and 0.6 ps
     - all earlier, by at least 2.1 and 0.6 ps
   * - hold buffers, SLVT share
     - 693, 4.8%
     - 739, 6.1%
     - 739, 6.1%
   * - static IR drop VDD, VSS
     - 0.92%, 1.29%
     - 0.93%, 1.29%
     - 0.93%, 1.29%
   * - mutants (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

The figures against release 1.0 are those of its ECO revision for the ECO
and metal-only columns.  Own scripts: four-state,
scan-shift (8 of 8 chains on each), slvt-share, clock-figures,
power-classes, hold-buffers and check-floorplan passed on all three
layouts, and metal-layers (M2 to M7 and V1 to V6 only, 0 of 308,171 cells
changed) and metal-paths (+463.7 ps setup in the function mode and
+160.2 ps in the shift mode at SS, +19.1 ps hold at FF) passed.  They ran in
the main checkout, whose final DEFs equal the clean checkout's, on the
clean run's parasitics and power tables, since the clean run's own scripts
come after its three sign-offs and had not ended when this record was
written.

The ECO stage added 2,101 cells and removed 622 on the new base, moved and
resized none, and routed 3,788 nets again; its flag flop joined chain 3.
The metal-only stage used 25 spares (4 ``SDFHx1``, 9 ``NOR2x1``, 7
``NAND2x1``, 3 ``INVx2``, 1 ``AOI21x1``, 1 ``OA21x2``) in groups 43, 44, 45,
49, 53, 57, 68, 75 and 84, routed 53 nets again and changed no cell.  No
script or patch of an ECO or metal change became unneeded: both stages ran
from the same patches on the new databases.  On the same layouts in the
main checkout ``make eco-eq`` and ``make metal-eq`` gave EQUIVALENT, and
``make metal-eq-bad`` ended NOT-EQUIVALENT as it must.

A trial of ``.ci/run`` on a clean checkout of b3f6e4b with an empty home
folder passed in 8 minutes 31 seconds.

What was not run
----------------

``signoff run --release`` was not run on this candidate, so it is not a
release.  The CI trial ran on b3f6e4b, before 227a5a2, which changes only
the threshold recovery after routing.
