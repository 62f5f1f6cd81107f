018 Standard-cell power of the base, and the release 1.2 sign-off again
=======================================================================

Release 1.2's base revision drew 16.53 mW in its standard cells against
the 16.5 mW own aim (runs/016, runs/017), and ``make signoff`` ended in
that own script's failure.  The first attempt, ``repair_timing
-recover_power`` after the last repair at global route, changed no cell
(runs/017).  This record holds the next attempts and the sign-off that
followed.  Every build ran at 4 threads (8 for the clock tree and routing).

Where the power is
------------------

The sign-off's power table of the release build (runs/017), summed by
class and threshold flavour (mW at TT, the workload's activity):

.. list-table::
   :header-rows: 1

   * - class
     - SLVT
     - LVT
     - RVT
   * - clock network (936 cells)
     - 5.22 (internal 2.46)
     -
     -
   * - registers
     - 0.05
     - 0.26
     - 6.70
   * - other logic
     - 0.24
     - 1.32 (internal 0.39)
     - 2.53
   * - spare cells, hold buffers
     -
     -
     - 0.21, 0.01

What each part allows:

* The clock network is all SLVT.  An LVT buffer draws about a fifth less
  internal power (Liberty at TT), but the tree would be later, and the
  mean ``clk`` arrival at SS was already 4.4 ps after release 1.0's against
  the 5 ps window.  The ``pclk`` tree draws 0.02 mW.
* A register draws about the same in each flavour (0.473 uW RVT, 0.475 uW
  LVT on average), since the clock pin's internal energy dominates.
* The spare flops' clock pins take 0.21 mW; the plan puts them on ungated
  leaves.
* Leakage of all standard cells is 0.1 mW.
* Other logic keeps 51,312 LVT instances (fill included), 0.39 mW of
  internal power.  An RVT cell draws about a tenth less internal energy
  than its LVT twin at TT (``BUFx12f``: 1.02 against 1.16 fJ at one table
  point) and has a slightly smaller input pin.  Threshold recovery took
  only SLVT cells back.

Attempt 2: LVT to RVT at global route (c991149)
-----------------------------------------------

Threshold recovery gained rounds from LVT to RVT at 80 ps and then 40 ps of
setup slack at SS, after the SLVT rounds, with the same 20 ps floor and
take-back passes.  Scratch builds of the base from the same clock tree,
judged by the sign-off's power and slack checks (``--only``):

.. list-table::
   :header-rows: 1

   * - rounds after the SLVT ones
     - cells to RVT
     - other logic
     - standard cells
     - setup, hold
   * - none (runs/017)
     -
     - 4.08 mW
     - 16.53 mW
     - +35.7, +10.1 ps
   * - LVT at 80 ps
     - 4,891
     - 4.05 mW
     - 16.51 mW
     -
   * - LVT at 80 and 40 ps
     - 10,236
     - 4.03 mW
     - 16.48 mW
     - +27.7, +10.2 ps

A clean checkout of c991149 ran ``make signoff SIGNOFF_FLAGS=--record``
(86 minutes): SIGNOFF PASS on all three revisions (setup +27.7 ps on the
base and ECO, +4.4 ps on the metal-only revision in the shift mode; hold
+10.2, +12.1 and +12.4 ps), and power-classes passed (16.48 mW).  The own
clock figures failed on all three: the mean ``clk`` arrival at SS came
5.3 ps after release 1.0's on the base and 5.2 ps on the ECO and metal-only
revisions, over the 5 ps window.  The clock tree was the one of runs/017
(291.8 and 190.1 ps at SS and FF at the tree stage), but with the swaps
taken at global route, the routes differed: the largest tree-pin
transition rose from 86.9 / 86.6 / 89.8 ps to 95.7 / 95.6 / 99.0 ps, and
the latest register from 344.4 to 346.0 ps.

The tree stage's latency match cannot take the difference back.  With the
same tree, each size of the buffer between port and root gave these means
on placement estimates (``clk``, SS / FF): ``BUFx6f`` (the one chosen)
326.4 / 224.1 ps, and every other SLVT size from ``BUFx2`` to ``BUFx24``
and two LVT sizes later at both corners (327.8 / 224.8 ps for ``BUFx4f``,
the nearest).  Aims taken from this build's own gain chose the same buffer.

Attempt 3: LVT to RVT after detailed routing (66190df)
------------------------------------------------------

On the routed database the flavours' shared footprint leaves every wire
where it is, so the LVT rounds moved after detailed routing, timed on the
global routes as before.  The main checkout's base then read the clock
figures of runs/017 (mean ``clk`` +4.4 / +0.4 / -1.9 ps, latest register
344.4 ps), 10,004 cells to RVT, standard cells
16.49 mW, setup +26.1 ps and hold +9.9 ps (sign-off ``--only``
power,slack); the ECO revision's mean ``clk`` at SS was +4.5 ps.  Its
metal-only revision missed setup: -6.2 ps in the shift mode at SS, from
``rst_n`` into ``u_apb.prdata[0]`` through the OA331 pin that the
resubstitution took (runs/017).  The base net on that pin comes from the
APB decode, whose cells had gone to RVT.  The clean checkout of 66190df was
stopped in its base sign-off once that was known.

Attempt 4: the APB registers' inputs kept (178bc25)
---------------------------------------------------

The routed rounds now keep the cells in the fan-in of every ``pclk``
register, as all rounds keep the metric loop for the ECO revision's clamp:
the plan puts the ``pclk`` spare groups around the APB unit and the status
multiplexer because metal-only changes land there, and a rewired pin makes
new paths through the cells beside it.  3,097 cells are kept (1,508 before),
and 9,809 go to RVT.  The main checkout's build, judged by the sign-off's
checks with ``--only`` and the own scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal-only
   * - setup, hold at sign-off
     - +26.1, +9.9 ps
     -
     - +28.0, +8.5 ps
   * - standard cells (own power by class)
     - 16.49 mW
     -
     -
   * - mean ``clk`` arrival at SS against release 1.0
     - +4.4 ps
     - +4.6 ps
     - +4.6 ps
   * - cells added by the stage, nets routed again (flow)
     -
     - 1,834; 3,262
     - 22 spares; 45

The base's standard cells: registers 7.006, clock network 5.216, other
logic 4.045, hold buffers 0.011 and spare cells 0.214 mW, 16.492 mW in all.

The ECO stage adds 1,834 cells against 1,326 on runs/017's base: its repair
aims at 15 ps of setup on global-route estimates, which read base paths far
worse than the sign-off does (-228.6 ps at ``u_chest.rotate_step[0]``
before its repair in the clean checkout of c991149, against +27.7 ps at
that checkout's sign-off), and more base paths now lie near the floor.

Sign-off of 178bc25
-------------------

A clean checkout of 178bc25 (empty build folder, empty home folder) ran
``make signoff SIGNOFF_FLAGS=--record`` in 93 minutes and exited 0.  Its
final DEFs and netlists equal those of the main checkout's build of the
same sources (DEF sha256 ``c586be9d...``, ``f90ee99f...`` and
``af114c8a...``; netlists ``b473a651...``, ``66fb983b...`` and
``923a533e...``)::

    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfa_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal-only
   * - setup, hold (sign-off, worst over modes and corners)
     - +26.1 ps, +9.9 ps
     - +28.0 ps, +8.6 ps
     - +28.0 ps, +8.5 ps
   * - power at the workload's activity, TT; static IR drop
     - 111.14 mW; 1.54%
     - 111.22 mW; 1.54%
     - 111.22 mW; 1.54%
   * - frozen: cells moved, resized, removed, added; nets routed again
     -
     - 0, 0, 309, 1,834; 3,791
     - 0, 0, 0, 0; 52
   * - mutants (all, control)
     - 90%, 85%
     - 90%, 85%
     - 90%, 80%
   * - standard cells (own power by class)
     - PASS, 16.49 mW (at most 16.5)
     - PASS, 16.57 mW (at most 19)
     - PASS, 16.57 mW (at most 19)
   * - mean ``clk`` SS / TT / FF, change against release 1.0
     - 326.6 / 262.2 / 228.4 ps; +4.4 / +0.4 / -1.9
     - 326.8 / 262.4 / 228.5 ps; +4.6 / +0.5 / -1.8
     - 326.9 / 262.4 / 228.6 ps; +4.6 / +0.6 / -1.8
   * - mean ``pclk`` SS / TT / FF, change against release 1.0
     - 87.3 / 66.3 / 55.1 ps; -2.8 / -1.8 / -1.0
     - 87.5 / 66.4 / 55.2 ps; -2.6 / -1.6 / -0.8
     - 87.8 / 66.6 / 55.4 ps; -2.3 / -1.4 / -0.7
   * - latest register at SS, largest tree-pin transition, macro pins earlier at SS and FF by at least
     - 344.4 ps, 89.8 ps, 15.4 and 7.4 ps
     - 345.2 ps, 89.8 ps, 15.7 and 7.5 ps
     - 345.2 ps, 89.8 ps, 15.7 and 7.5 ps
   * - SLVT share, hold buffers
     - 4.1%, 897
     - 5.2%, 974
     - 5.2%, 974
   * - four-state, scan shift, floorplan and spare grid, cones left
     - PASS; 8 of 8 chains, 13,877 flops; PASS
     - PASS; 8 of 8, 13,880 flops; PASS; PASS
     - PASS; 8 of 8, 13,880 flops; PASS; PASS
   * - metal-only stage and checks
     -
     -
     - 22 spares (the types and groups of runs/017), 45 nets routed by the stage; M2 to M7 and V1 to V6 changed, 0 of 295,160 cells; paths through the spares +404.5 ps (function mode) and +108.5 ps (shift mode) at SS, +23.2 ps hold at FF

The base's clock figures equal runs/017's to the tenth of a picosecond, as
its routes are those of release 1.2.  runs/signoff.csv holds the three
configurations' recorded figures.

The same clean checkout, moved to 125f758 (which adds only these records and
documents, so its build stands), ran ``signoff run --release`` one
configuration after the other::

    SIGNOFF PASS sfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run on sfa_metal did not fit in the session and remain to be made.
