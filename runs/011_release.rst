011 Release 1.0
===============

Release 1.0 holds both revisions.  Its figures come from commit 4fee274.
The release was built from a clean checkout of that commit, with an empty
build folder and an empty home folder, by ``make signoff``.  That target
rebuilt the base revision from synthesis, the ECO revision from the base's
routed database, and the views of both.  It then ran the sign-off command
on both configurations and the project's own scripts on both layouts.

.. list-table::
   :header-rows: 1

   * - step
     - base revision
     - ECO revision
   * - final DEF, SHA-256
     - ``b8148fb1...4bb79d4``, as in run 009
     - ``a38347d5...caf3e60``, as in run 010
   * - ``signoff run`` (make signoff)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - own scripts (make signoff)
     - all pass
     - all pass
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed

The own scripts gave the figures of runs 009 and 010: 8 of 8 chains shift
through (13,704 and 13,707 flops), no unknown control output after reset,
16.9% SLVT cells, 341.0 ps of latency at SS, and no miss in the floorplan
check.  The run took 73 minutes on the build machine.  The record check
compared both layouts with runs/signoff.csv and passed.

The release runs, on the same clean checkout::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing stands in signoff/pending or tb/pending.
