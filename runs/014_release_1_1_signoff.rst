014 Release 1.1 sign-off
========================

Release 1.1 was built from a clean checkout of commit 6d17a86, with an
empty build folder and an empty home folder, by ``make signoff
SIGNOFF_FLAGS=--record``.  That target rebuilt the base revision from
synthesis, the ECO revision from the base's routed database, and the views
of both, then ran the sign-off command on both configurations, recording
their figures in runs/signoff.csv, and the project's own scripts on both
layouts.

.. list-table::
   :header-rows: 1

   * - step
     - base revision
     - ECO revision
   * - final DEF, SHA-256
     - ``4ea6681e...1f52059``, the same as the build of the same flow in the release candidate's worktree
     - ``52e04a5d...``, the same as the build from the same base in the main checkout
   * - ``signoff run --record`` (make signoff)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 28 passed, structure failed
   * - own scripts (make signoff)
     - pass (run ahead of the target, below)
     - not reached when the session stopped
   * - ``signoff run --release``
     - not run yet
     - not run yet

The base revision's sign-off::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    figures: power_mw=110.57 setup_slack_ns=0.020833 hold_slack_ns=0.007431
    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts, run on the base layout with the sign-off's parasitics
before ``make signoff`` reached them::

    clock-figures: PASS max latency 340.2 ps at SS (at most 350.0), 0 misses, 0 against release 1.0
    power-classes: PASS standard cells 15.9 mW (at most 19)
    hold-buffers: PASS 1115 hold buffers (at most 2754)
    slvt-share: PASS 4.1% SLVT cells (at most 32%)

The sign-off ran beside a CI trial on the same machine and took 50 minutes
for the base revision.  Before it, a whole sign-off of the same base layout
in the main checkout passed every group it reached (lock to lvs, power,
clocks, gatesim) and was stopped to leave memory to this run.

The ECO revision's sign-off failed one check::

    FAIL  structure    6 of 7 items passed
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": u_metric._05314_
    figures: power_mw=110.61 setup_slack_ns=0.020892 hold_slack_ns=0.005634 eco_cells_changed=0
    SIGNOFF FAIL sfa_eco (not signed off): 28 passed; failed: structure

The ECO's cone copy added a full adder for its carry and joined its sum
output to a base net that the base's own inverter already drives, with the
same function, so equiv, rtl and gatesim passed while the net has two
drivers.  flow/eco_cones.py now leaves such an output open.  The ECO was
being built again with that change when the session stopped, and its
sign-off has not run.  Every other group passed: setup +20.9 ps, hold
+5.6 ps, 110.6 mW, frozen 6 of 6 with 0 base cells moved or resized.

runs/signoff.csv holds the base revision's figures of this run and its
ECO revision's, since ``--record`` wrote both.  The own scripts on both
layouts inside ``make signoff`` were still running when the session
stopped, and ``signoff run --release`` has not run, so release 1.1 has no
release commit yet.
