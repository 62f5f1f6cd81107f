014 Release 1.1 sign-off
========================

Release 1.1 was signed off from clean checkouts, each with an empty build
folder and an empty home folder, by ``make signoff SIGNOFF_FLAGS=--record``.
That target rebuilds the base revision from synthesis, the ECO revision
from the base's routed database, and the views of both, then runs the
sign-off command on both configurations, recording their figures in
runs/signoff.csv, and the project's own scripts on both layouts.  It ran
three times, and each of the first two found a fault that the next commit
fixed.

.. list-table::
   :header-rows: 1

   * - checkout
     - base revision
     - ECO revision
     - own scripts
   * - 6d17a86
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, structure: one net with two drivers
     - not reached when the session stopped
   * - 432b766 (ECO cone copy corrected)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - scan-shift failed on both (chains 2, 4 and 5); every other script passed
   * - 290c5b4 (scan tail stage)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - all seven pass on both layouts

First run: two drivers on one net
---------------------------------

The ECO revision's sign-off of the checkout of 6d17a86 failed one check::

    FAIL  structure    6 of 7 items passed
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": u_metric._05314_
    SIGNOFF FAIL sfa_eco (not signed off): 28 passed; failed: structure

The ECO's cone copy added a full adder for its carry and joined its sum
output to a base net that the base's own inverter already drives, with the
same function, so equiv, rtl and gatesim passed while the net had two
drivers.  flow/eco_cones.py now leaves such an output open (432b766).

Second run: scan outputs inverted against the chain file
--------------------------------------------------------

From the checkout of 432b766 both configurations passed::

    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the own scan shift check failed on both layouts::

    chain  clock  flops  measured  inverted  result
        2  clk     1911      1911        no  FAIL
        4  clk     1911      1911        no  FAIL
        5  clk     1911      1911        no  FAIL
    scan-shift: FAIL 5 of 8 chains shift through, 13707 flops

Every chain shifted through at its full length, but chains 2, 4 and 5
showed their last flop inverted at the port, against the chain file.  The
restitch in clock-tree order (runs/013) joins a chain's new last flop to
the cells that repeated the old last flop's output to the port alone.
Where repair had split that output into an inverter tree, those cells
invert an odd number of times: 1, 7 and 3 inverters on chains 2, 4 and 5.
The sign-off's equivalence compares the netlist with scan off, so it cannot
see this, and the own check, run for the first time on a release 1.1
layout, did.

The first fix, at the clock stage, took the chain's end only where the
cells below it invert an even number of times.  It changed the netlist
before the clock stage's repair, and the rebuilt base came out different
throughout: its whole sign-off slack check failed with setup -5.4 ps
(``rpt_ready`` to ``u_report.rpt_data[8]``) and hold -12.1 ps at FF (a
metric bank's write address).  That layout was dropped.  The fix kept
(290c5b4) is a scan tail stage on the routed database: each tail that
inverts an odd number of times loses the inverter nearest its port, the
cell behind it takes its load, and only that net is routed again.  The
clock stage also checks that each chain's head reaches its first flop
through an even number of inverters.  The routed database before the
stage is the same as 432b766's (same 5_route.def); the stage removed three
inverters::

    scan tail: chain 2 loses rebuffer18547 (INVx3_ASAP7_75t_L)
    scan tail: chain 4 loses rebuffer18101 (INVx4_ASAP7_75t_L)
    scan tail: chain 5 loses rebuffer15003 (INVx5_ASAP7_75t_L)
    figure: scan_tail_inverters_removed 3

The ECO revision was built again on the new base: 0 cells of the base
moved or resized, 1,073 added and 210 removed, and the metric loop keeps
+40.0 ps at SS (``make metric-loop``, the flow's extraction of the final
layout; +72.0 ps in the base).

Third run: release 1.1
----------------------

The checkout of 290c5b4 (``make signoff SIGNOFF_FLAGS=--record``, 67
minutes on the machine alone) rebuilt both revisions with the same final
DEFs and netlists as the build of the same commit in the main checkout:

.. list-table::
   :header-rows: 1

   * - file, SHA-256 (first 16)
     - base revision
     - ECO revision
   * - 6_final.def
     - ``6ed5ace55f29013a``
     - ``7bf61aa9b2af48ba``
   * - 6_final.v
     - ``96c8f965a5064f5f``
     - ``de83587b13bbc685``

The base revision's sign-off::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    figures: ... cell_area_um2=13386 power_mw=110.57 setup_slack_ns=0.020833 hold_slack_ns=0.00743
    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's sign-off::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    PASS  power        4 of 4 items passed
    figures: ... cell_area_um2=13467 power_mw=110.62 setup_slack_ns=0.028179 hold_slack_ns=0.005679 eco_cells_changed=0
    SIGNOFF PASS sfa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own scripts, on the sign-off's parasitics, base first and ECO second::

    four-state: PASS 0 unknown control outputs after reset over 3511 clk and 328 pclk cycles and 3 reads
    scan-shift: PASS 8 of 8 chains shift through, 13707 flops
    scan-shift: PASS 8 of 8 chains shift through, 13710 flops
    slvt-share: PASS 4.1% SLVT cells (at most 32%)
    slvt-share: PASS 4.7% SLVT cells (at most 32%)
    clock-figures: PASS max latency 340.2 ps at SS (at most 350.0) ..., 0 misses, 0 against release 1.0
    clock-figures: PASS max latency 341.0 ps at SS (at most 350.0) ..., 0 misses, 0 against release 1.0
    power-classes: PASS standard cells 15.9 mW (at most 19); macros 94.6 mW apart, an estimate, ...
    power-classes: PASS standard cells 16.0 mW (at most 19); macros 94.6 mW apart, an estimate, ...
    hold-buffers: PASS 1115 hold buffers (at most 2754)
    hold-buffers: PASS 1102 hold buffers (at most 2749)
    check_floorplan: PASS, 0 misses

(four-state and check_floorplan print the same line for both.)

.. list-table:: Release 1.1 against release 1.0, by revision
   :header-rows: 1

   * - figure
     - 1.0 base (run 009)
     - 1.1 base
     - 1.0 ECO (run 010)
     - 1.1 ECO
   * - power, TT, workload (mW)
     - 208.6
     - 110.57
     - 208.6
     - 110.62
   * - standard cells (mW, own power by class)
     - 25.43
     - 15.92
     - 
     - 15.97
   * - setup / hold slack at sign-off (ps)
     - +35.8 / +1.4
     - +20.8 / +7.4
     - +14.8 / +1.8
     - +28.2 / +5.7
   * - mean ``clk`` arrival SS / TT / FF (ps, own clock figures)
     - 322.2 / 261.8 / 230.3
     - 324.3 / 264.2 / 233.1
     - 322.2 / 261.9 / 230.3
     - 324.8 / 264.6 / 233.4
   * - mean ``pclk`` arrival SS / TT / FF (ps, own clock figures)
     - 90.2 / 68.1 / 56.2
     - 90.7 / 68.8 / 57.4
     - 90.0 / 68.0 / 56.0
     - 91.9 / 69.7 / 58.1
   * - latest register at SS (ps, own, sign-off parasitics)
     - 342.5
     - 340.2
     - 341.0 (flow parasitics)
     - 341.0
   * - macro pins against release 1.0, SS / FF
     - 
     - all earlier, by 7.9 / 2.0 ps at least
     - 
     - all earlier, by 7.7 / 1.9 ps at least
   * - hold buffers
     - 2,755
     - 1,115
     - 2,750
     - 1,102
   * - SLVT share
     - 16.9%
     - 4.1%
     - 16.9%
     - 4.7%

Release 1.0's ECO figures are run 010's where that run gave them, and its
mean arrivals are those of the release 1.0 ECO reference table
(tests/cases/clock_reference/release_1_0_eco.tsv); a blank is a figure that
run did not give.  The ECO revision's own figures: 0 cells of the base
moved or resized, 1,073 added and 210 removed (the sign-off's frozen
check gives the same counts), the flag on chain 2 and its synchronizer's
two stages on chain 7, and the metric loop +40.0 ps at SS.

runs/signoff.csv holds both revisions' figures of this run.

``signoff run --release``
-------------------------

After the records were committed as 2a0429a, the checkout of 290c5b4 was
brought to 2a0429a, which changes only records and documents, and
``signoff run --release`` ran on each configuration, one after the other,
with an empty home folder::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS sfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       17 of 17 items passed
    SIGNOFF PASS sfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is commit 2a0429a.
