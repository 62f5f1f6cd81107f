015 Spare cells and the metal-only revision
===========================================

Release 1.2 puts a reserve of spare cells into the base revision and uses it
for a metal-only change of the ECO revision.  The builds below ran in the
main checkout, from global placement on, with 4 threads (8 for the clock
tree and routing); each fed the next step's decision.  The release figures
are those of runs/016.

Spare grid
----------

The first grid took every 28 um grid point and moved a point that fell on a
macro to the nearest place within half a pitch where a group fits.  That
gave 84 groups on the grid and 5 more for reach, 1,157 cells (1.25% of the
placed cells).  Keeping only the grid points where a whole group fits, and
adding groups for reach where they bring the most sites into reach, gave
58 on the grid and 27 for reach: 85 groups of 13 cells, 1,105 cells.  The
plan's estimate of about 65 groups counted grid points over the
standard-cell area (about 50,800 um2) alone; the channels, the east strip
and the margins along the macros are narrower than the pitch and need the
27 further groups.

Three faults of the first builds were found and fixed before the grid was
kept:

* Electrical repair at placement gave every pin of a group's tie net a tie
  cell of its own (``RSZ-9912``, 1,619 tie cells added, 1,376 of them on
  spare groups), since the tie net holds 23 pins.  Placement now holds the
  tie nets (``set_dont_touch``); the flag that the spare stage set on the
  net in the database did not reach placement.
* The spare cells moved in legalization, one group by 14 um, and 26 sites
  of the final layout were over 30 um from a group (31.5 um at worst).  The
  cells now go on legal sites in their row's orientation, clear of the
  taps, and are placed FIRM; on the final layout the farthest site is
  29.1 um from a group's centre.
* A group was placed where no row runs (between the halos of two macros),
  so the grid now also asks for rows under the whole group.

Restitched chains reached a clock inverter (``CKINVDCx16``) that repair had
put on a scan link, and the chain head search stopped there
(``scan_in[1] reaches no scan input``).  Clock inverters now count as
repeaters and as inverters at the clock stage.

Base revision with spares
-------------------------

With the spares held in place, detailed routing and extraction took 14 ps
off the worst port path (``rpt_ready`` into the report unit): it was
+13.1 ps at global route and -0.7 ps on the flow's final extraction.  The
route stage's setup repair now aims at +10 ps.  From one clock-tree
database:

.. list-table::
   :header-rows: 1

   * - setup aim at global route
     - final setup (flow extraction)
     - hold at FF
     - hold buffers
     - SLVT
   * - 0 ps
     - +15.5 ps
     - +9.6 ps
     - 1,458
     - 4.9%
   * - 10 ps
     - +25.6 ps
     - +9.4 ps
     - 1,455
     - 4.5%
   * - 20 ps
     - +31.8 ps
     - +9.4 ps
     - 1,478
     - 3.4%

A hold margin of 2 ps in place of 5 at global route left 1,469 hold
buffers, so the margin does not set the count.  Of the 1,478 hold buffers
of the 20 ps build, no chain of them ends at a spare flop's scan input or
starts at a spare flop's output; their loads are 240 macro inputs and 784
register inputs, led by the detector, the first subframe buffer's macros,
the channel estimate and the report unit.  With the clock tree of finding
H5 the count fell to 904 in a first build and is 897 in the release build
(runs/016).

Functional ECO on the new base
------------------------------

The ECO revision rebuilt on this base gave a final netlist whose
equivalence search had no answer after 29 minutes.  The cone finder's
simulation of that netlist against the ECO revision's synthesis showed 226
register and macro inputs of the metric unit still different.  The cause
was a false match: a new net of the forwarded metric sums, which depends on
a match of two wide values, had the same response on every random pattern
as an old net of the base, because the match never happened in them, so
the cone copy stopped at the old net and kept the old function.  The
spares had only changed the order in which random values were drawn.

The cone finder now matches a net only to a base net with the same
response whose registers, macros and ports include all of the net's own,
draws a quarter of its patterns sparse and a quarter dense, and uses 8,192
patterns.  Each patched revision's final netlist is run through it against
its synthesis (``scripts/cones_left``), and no endpoint may differ; its bad
case holds the base against the ECO synthesis (``make cones-left-bad``).

.. list-table::
   :header-rows: 1

   * - ECO on the spare base
     - endpoints changed
     - cells added
     - cells removed
     - moved or resized
     - cones left
   * - first (false match)
     - 386
     - 590
     - 215
     - 0
     - 226 endpoints differ
   * - corrected cone finder
     - 428
     - 972
     - 324
     - 0
     - none

Metal-only revision
-------------------

The twice-patched RTL is synthesized onto the spare groups' cell types and
compared with the ECO revision's final netlist.  A synthesis onto ten cell
types builds every unit anew, and registers of the channel estimate and the
IDFT then showed functions that differ from the ECO revision's only on
states that the random values reach and the design does not (85 endpoints
and 1,215 cells).  Only the registers of the APB unit, the metric unit and
the flag's synchronizer may change, so the cone finder is held to them.
The new ``ID`` value was not seen at first, since a read of ``ID`` needs the
address decode, the select and the APB side out of reset at once; a quarter
of the patterns now hold the address at 0 and the select high.  The patch
is then 3 endpoints (``u_metric.saturated``, ``u_apb.prdata[0]``,
``u_apb.prdata[1]``), 4 registers and 83 gates.

.. list-table::
   :header-rows: 1

   * - spares used
     - count
   * - ``SDFHx1`` (1 on ``pclk``, 3 on ``clk``)
     - 4
   * - ``NOR2x1``
     - 22
   * - ``NAND2x1``
     - 21
   * - ``INVx2``
     - 15
   * - ``OA21x2``
     - 13
   * - ``AO21x1``
     - 5
   * - ``AOI21x1``
     - 4
   * - ``OAI21x1``
     - 3
   * - total
     - 87

The stage rerouted 166 nets with no router violation and changed no cell
(every cell and fill cell of the ECO revision in place with its master).
``make metal-layers`` found shapes changed on M2 to M7 and V1 to V6 only;
the sign-off's frozen, crossings and structure checks passed on this
layout, and so did its gate-level simulation (24 of 24 runs).  The new
paths have +549.6 ps of setup at SS and +26.6 ps of hold at FF in
functional mode (``make metal-paths``, flow extraction).  The scan shift
check passed on the metal layout, 8 of 8 chains and 13,880 flops.
