020 Clock trunk repeater, metal-only equivalence, and the release 1.3 sign-off
=============================================================================

The release 1.3 candidate's base layout failed one own check: the clock
figures read 102.6 ps on the trunk's middle net at FF against the 100 ps
limit (runs/019).  This record holds the change that mended it, the
equivalence of the metal-only revision outside the sign-off, and the
clean-checkout sign-off of all three revisions.  Every build ran at 4
threads (8 for the clock tree and routing) in the main checkout, whose final
DEFs equal the clean checkout's (see Sign-off).

The trunk's middle net
----------------------

The feed runs from the root buffer beside the port through one repeater to
the split, where the middle net ends in four ``BUFx24`` inputs (the two
trunk halves' drivers and the two gate drivers).  On fd58a93's base the
repeater stood at 0.55 of the way, so the middle ran 86 um east from
x = 111 um, and about 11 um of its M6 wire, 6.5 um of them just before the
split, were routed at the default width rather than the wide rule's
(``TAPER`` segments in the DEF).  The sign-off's extraction gave it 2,737 ohm, and its far pins
had 98.2 / 98.6 / 102.6 ps edges at SS / TT / FF; the repeater's input,
at the end of 107 um of feed with one load, had 50.9 ps at FF.

Probed at SS on the sign-off's parasitics, with the clock figures' scene
set-up (one corner in the session):

.. list-table::
   :header-rows: 1

   * - pin (SS, sign-off parasitics)
     - repeater at 0.55 (fd58a93): edge, arrival
     - repeater at 0.65 (944d9e3): edge, arrival
   * - ``clock_repeater/A``
     - 52.2 ps, 45.4 ps
     - 65.6 ps, 49.9 ps
   * - ``clock_trunk_west/A``
     - 86.7 ps, 104.5 ps
     - 60.5 ps, 101.5 ps
   * - ``clock_gates_west/A``
     - 95.8 ps, 107.9 ps
     - 75.8 ps, 107.5 ps
   * - ``clock_trunk_east/A``
     - 98.0 ps, 108.7 ps
     - 77.4 ps, 108.1 ps
   * - ``clock_gates_east/A``
     - 98.2 ps, 108.8 ps
     - 77.6 ps, 108.2 ps

With the repeater at 0.65 (944d9e3) the feed carries its one load 20 um
further and the middle is 20 um shorter, still with 7.1 um of M6 and 2.3 um
of M7 at the default width; the split's drivers see edges some 20 ps faster
and are reached at the same time.  The clock stage's latency match
needed no root buffer on either layout (its means on placement estimates
291.7 and 188.3 ps at SS and FF, against 291.8 and 188.4 ps before).

On the flow's own extraction the registers' mean arrival moved about 3 ps
later, which would have taken the SS mean out of its window had the
sign-off's extraction agreed.  It did not: the sign-off's extraction, which
prices the narrowed middle net of fd58a93 higher than the flow's does, put
the new base's means 2.8 ps earlier than fd58a93's at every corner.  The
sign-off's timing group alone on the main checkout's base (``signoff run
--only timing``, setup +23.4 ps, hold +9.0 ps) and the own clock figures on
its parasitics passed (the figures under Sign-off), and the power group
alone with the own power by class gave 16.50 mW in the standard cells, so
the clean-checkout sign-off was started.

Equivalence of the metal-only revision
--------------------------------------

``make metal-eq`` had compared the metal-only netlist with a reference
whose registers it paired through the spare-type synthesis's names, and
the four registers that the metal change builds from spare flops kept the
spares' instance names.  It ended INCONCLUSIVE on the first layout of the
allocation mend (2,252 s), and with the full-cell synthesis's names alone
INCONCLUSIVE again on fd58a93's layout (2,011 s; no relation between the
registers found).  The target now pairs with the full-cell synthesis that
the sign-off's equiv group reads, and the equivalence driver renames the
four spare flops after the registers that the metal stage's list gives
them (``--alias``, 6e244d8).  On 944d9e3's layout in the main checkout:
EQUIVALENT (exit 0, 41 s).  Its bad case, the metal-only netlist against
the ECO revision's RTL and synthesis, ends NOT-EQUIVALENT (exit 1; the
designs differ at ``apb_prdata[0]``), as it must (``make metal-eq-bad``).
``make eco-eq`` on the same layouts: EQUIVALENT (exit 0, 34 s).

Sign-off
--------

A clean checkout of 944d9e3 (empty build folder, empty home folder) ran
``make signoff SIGNOFF_FLAGS=--record`` (107 minutes, exit status 0).  Its
final DEFs equal those of the main checkout's build of the same sources
(``4676d4de...``, ``98ff0fe1...``, ``edc5678a...``), and the base's SS
parasitics equal those of the timing group run above.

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
     - +23.4 ps, +9.0 ps
     - +24.1 ps, +14.2 ps
     - +24.1 ps, +14.0 ps
   * - power (sign-off), standard cells (own power by class)
     - 111.14 mW, 16.50 mW
     - 111.19 mW, 16.54 mW
     - 111.19 mW, 16.54 mW
   * - mean clk arrival SS / TT / FF against release 1.0
     - +2.2 / -1.9 / -4.5 ps
     - +2.3 / -1.8 / -4.4 ps
     - +2.3 / -1.8 / -4.4 ps
   * - mean pclk arrival SS / TT / FF against release 1.0
     - -0.9 / +0.2 / +0.9 ps
     - -0.5 / +0.5 / +1.2 ps
     - -0.5 / +0.5 / +1.2 ps
   * - latest register at SS, largest tree-pin transition SS / TT / FF
     - 346.3 ps, 86.7 / 76.9 / 79.8 ps
     - 347.0 ps, 86.9 / 76.9 / 79.8 ps
     - 347.1 ps, 86.9 / 76.9 / 79.8 ps
   * - macro clock pins against release 1.0, SS and FF
     - all earlier, by at least 17.4 and 11.5 ps
     - all earlier, by at least 17.4 and 11.6 ps
     - all earlier, by at least 17.4 and 11.6 ps
   * - hold buffers, SLVT share
     - 1,054, 4.6%
     - 1,101, 5.6%
     - 1,101, 5.6%
   * - static IR drop VDD, VSS
     - 1.32%, 1.44%
     - 1.33%, 1.44%
     - 1.33%, 1.44%
   * - mutants (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The figures against release 1.0 are those of its ECO revision for the ECO
and metal-only columns.  Own scripts: four-state, scan-shift (8 of 8 chains
on each), slvt-share, clock-figures, power-classes, hold-buffers and
check-floorplan passed on all three layouts, and metal-layers (M2 to M7 and
V1 to V6 only, 0 of 294,524 cells changed) and metal-paths (+466.4 ps setup
in the function mode and +196.1 ps in the shift mode at SS, +26.4 ps hold
at FF) passed.

The standard cells drew 16.50 mW on the base (registers 7.05, clock network
5.20, other logic 4.03, hold buffers 0.00, spare cells 0.21), at the
16.5 mW aim with no margin; the 196 more hold buffers than on fd58a93's
base cost under 0.01 mW.  Setup gained 9.9 ps on the base.

The ECO stage added 1,201 cells and removed 230 on the new base, moved and
resized none, and routed 2,280 nets again; its flag flop joined chain 2.
The metal-only stage used 28 spares (4 ``SDFHx1``, 12 ``NOR2x1``, 7
``NAND2x1``, 3 ``INVx2``, 1 ``AO21x1``, 1 ``OA21x2``) in groups 32, 43, 44,
45, 49, 52, 53, 57, 68, 75, 81 and 84, routed 64 nets again and changed no
cell.  No script or patch of an ECO or metal change became unneeded: both
stages ran from the same patches on the new databases.

Release runs
------------

The same clean checkout, moved to c60a16c (which adds only the sign-off
record, runs/signoff.csv and runs/runs.csv, so its build stands), ran
``signoff run --release`` on the three configurations one after the other
(about 30 minutes each); the record check compares each run's figures with
runs/signoff.csv::

    SIGNOFF PASS sfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sfa_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is commit c60a16c.  A trial of ``.ci/run`` on a clean checkout
of 518de50 with an empty home folder passed (13 minutes, beside the release
runs).

What was not run
----------------

The cycle measurement and the model test were not repeated: the RTL is
that of fd58a93 (runs/019).
