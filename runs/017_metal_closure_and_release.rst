017 Metal-only closure and the release 1.2 sign-off
===================================================

Release 1.2's metal-only revision missed setup and slew on the paths that
it built from spares (runs/016).  This record holds the changes that closed
it, each built in the main checkout (4 threads, 8 for routing) on the ECO
revision of 6171a1c, whose final DEF and netlist equal those of every later
build here (sha256 ``afd92e16...`` and ``ad71417b...``), and then the
clean-checkout sign-off of all three revisions.

Resubstitution instead of whole cones
-------------------------------------

The cone finder gave each changed endpoint of the metal-only revision its
whole new cone, synthesized onto the spare types: 14 gates for the flag's D
input, which rebuilt the metric add's late carry, and 34 and 39 for
``prdata`` bits 0 and 1, which rebuilt the read multiplexer.  The flag's
path through four x1 spare gates up to 55 um apart missed setup by
167.5 ps; the ECO revision's own path, through its AO32, has +47.3 ps.

With ``--resubstitute`` the cone finder looks within six cells of each
changed endpoint for one input pin of a base cell whose output reaches
that endpoint alone, and for a net of the patched netlist, or that net
combined with the pin's old net in one spare gate, that gives the endpoint
its new function there.  The flag keeps its AO32 and the carry path, and
only the AO32's hold term takes the clear, through three new gates.

.. list-table::
   :header-rows: 1

   * - figure (``make metal``, ``make metal-paths``, the flow's extraction)
     - whole cones (runs/016)
     - resubstitution (60cb689 and after)
   * - cells of the patch
     - 89
     - 22 (4 ``SDFHx1``, 7 ``NOR2x1``, 4 ``NAND2x1``, 4 ``INVx2``, 2 ``OA21x2``, 1 ``OAI21x1``)
   * - endpoints taken at a base pin
     - none
     - 3: the flag at its AO32's B1 (3 new gates against 14), ``prdata[0]`` at an OA331's C1 from a base net (0 against 34), ``prdata[1]`` at an inverter's input through a spare OA21 (1 against 39)
   * - nets routed again
     - 171
     - 46
   * - setup at SS through the spares, function mode
     - -167.5 ps
     - +405.3 ps
   * - setup at SS, shift mode
     - -218.1 ps
     - +109.1 ps
   * - hold at FF, both modes
     - +23.3 ps
     - +23.3 ps
   * - layers changed (``make metal-layers``)
     - M2 to M7, V1 to V6
     - M2 to M7, V1 to V6; 294,531 cells compared, none changed

The sign-off of that build passed its slack group (36 of 36) and its
electrical group (14 of 14): no pin over the slew limit, against 44 pins
at SS before.

A candidate that twelve draws confirmed and the gates refuted
---------------------------------------------------------------

The first build confirmed each candidate on six draws of 8,192 random
patterns.  It took ``prdata[0]``'s OA331 pin onto the decode of a
``STATUS`` write, which agreed with the new function on every pattern;
``scripts/cones_left`` passed, and so did four more draws that count
through every address, select, enable and direction of the bus with the
registers random.  The sign-off's gate-level simulation failed 12 of 24
runs: ``STATUS`` bit 0 read 1 after the core left reset.  The reads that
show it need a ``STATUS`` address and one register state together, which
the random registers did not meet.

Each candidate that the draws confirm is now proven by reduced ordered
binary decision diagrams (flow/cone_bdd.py) of the endpoint with the pin
taken against its new function, over the registers, macros and ports of
both cones.  That refutes the decode and proves an OA331 pin taken onto a
base net for ``prdata[0]`` and the spare OA21 for ``prdata[1]``.  The
flag's diagrams read the metric banks' 256 output bits through the add and
pass their 500,000-node budget, so the flag's pin stands on the draws, and
the equivalence checks below decide it.

Names of the used spare flops
-----------------------------

The metal stage named a used spare flop's output net after the register
it holds, by which the crossings check finds the new synchronizer.  The
output is ``QN``.  The whole sign-off of the resubstituted build passed 26
groups, gatesim 24 of 24 among them, and failed two:

* rtl: 5 of 13,810 registers' next states differ from the RTL:
  ``u_metric.saturated``, ``u_apb.clear_request``, ``u_clear_sync.q``,
  ``u_clear_sync.stage`` and ``u_metric.clear_seen``, the four new
  registers and the one that reads them.  The same layout with the four
  nets renamed ``<register>_n`` passed the rtl group (7 of 7, a
  ``--only`` run), so the net named as the register was read as that
  register with its polarity reversed.  The metal stage now names them so
  (77c2ca6), and the crossing entry names ``u_apb.clear_request_n`` and
  ``u_clear_sync.stage_n``.
* equiv: 27 of 13,802 registers' next states undecided, all in the
  detector's energy sums, against the synthesis onto the ten spare types,
  which builds the arithmetic anew.  ``files.synth`` of the metal-only
  revision is now a synthesis of the twice-patched RTL on the full cell
  set (``make metal-eq-synth``), as the ECO revision's is.

Standard-cell power
-------------------

The base revision's standard cells draw 16.53 mW against the 16.5 mW aim
(runs/016).  ``repair_timing -recover_power 30`` after the last repair at
global route, on the base's routed-stage database with the spares held,
changed no cell, with a setup margin of 20 ps and of 0 ps (WNS +3.6 ps on
the global routes); no layout was built from it.  The row stays in
signoff/pending.

Release sign-off
----------------

A clean checkout of 77c2ca6 (empty build folder, empty home folder) ran
``make signoff SIGNOFF_FLAGS=--record`` in 98 minutes.  Its base, ECO and
metal-only final DEFs and netlists equal those of the main checkout's
build of the same sources (DEF sha256 ``1a765c3c...``, ``afd92e16...`` and
``5fccbf40...``; netlists ``202721ba...``, ``ad71417b...`` and
``5307d3ed...``), and the base's equal runs/016's::

    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfa_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base
     - ECO
     - metal-only
   * - setup, hold (worst over modes and corners)
     - +35.7 ps, +10.1 ps
     - +35.7 ps, +8.6 ps
     - +35.7 ps, +8.6 ps
   * - power at the workload's activity, TT
     - 111.18 mW
     - 111.23 mW
     - 111.23 mW
   * - static IR drop
     - 1.54%
     - 1.55%
     - 1.55%
   * - frozen: cells moved, resized, removed, added; nets routed again
     -
     - 0, 0, 309, 1,326; 2,855
     - 0, 0, 0, 0; 52
   * - mutants (all, control)
     - 90%, 85%
     - 90%, 85%
     - 90%, 80%

The own scripts on the three layouts, the sign-off's parasitics where they
read them:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - ECO
     - metal-only
   * - four-state, scan-shift
     - PASS; 8 of 8 chains, 13,877 flops
     - PASS; 8 of 8, 13,880 flops
     - PASS; 8 of 8, 13,880 flops
   * - slvt-share, hold-buffers
     - PASS, 4.1%, 897
     - PASS, 4.8%, 973
     - PASS, 4.8%, 973
   * - clock-figures: mean clk SS / TT / FF, change against release 1.0
     - PASS; 326.6 / 262.2 / 228.4 ps; +4.4 / +0.4 / -1.9
     - PASS; 326.7 / 262.3 / 228.5 ps; +4.5 / +0.4 / -1.8
     - PASS; 326.7 / 262.4 / 228.5 ps; +4.5 / +0.5 / -1.8
   * - mean pclk SS / TT / FF, change against release 1.0
     - 87.3 / 66.3 / 55.1 ps; -2.8 / -1.8 / -1.0
     - 87.5 / 66.4 / 55.2 ps; -2.5 / -1.6 / -0.8
     - 88.7 / 67.2 / 55.9 ps; -1.4 / -0.8 / -0.2
   * - latest register at SS, largest tree-pin transition, macro pins at SS and FF
     - 344.4 ps, 89.8 ps, earlier by at least 15.4 and 7.4 ps
     - 344.9 ps, 89.8 ps, earlier by at least 15.8 and 7.5 ps
     - 344.9 ps, 89.8 ps, earlier by at least 15.8 and 7.5 ps
   * - power-classes
     - FAIL, standard cells 16.53 mW (at most 16.5)
     - PASS, 16.58 mW (at most 19)
     - PASS, 16.58 mW (at most 19)
   * - check-floorplan, cones-left
     - PASS
     - PASS, PASS
     - PASS, PASS
   * - metal-layers, metal-paths
     -
     -
     - PASS (M2 to M7, V1 to V6; 0 of 294,531 cells changed); +405.3 / +109.1 ps setup, +23.3 ps hold

``make signoff`` therefore ended in the base's power-classes failure, which
stands in signoff/pending; everything else passed.  runs/signoff.csv holds
the three configurations' recorded figures.

Release runs
------------

The same clean checkout, moved to b91358c (which adds only records and
documents, so its build stands), ran ``signoff run --release`` on the three
configurations one after the other; the record check compares each run's
figures with runs/signoff.csv::

    SIGNOFF PASS sfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sfa_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is commit b91358c.
