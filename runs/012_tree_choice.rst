012 Tree choice and the macro clock gates
=========================================

Release 1.1 puts a clock gate of its own in front of each of the 34 macro
clock pins (commit 5436c0a).  The tree stage of release 1.0 would have
treated those gates like the register gates and hung them on the trunk, so
the flow now takes them off the tree and hangs them on it afterwards.  This
run compares the hand-placed trunk with the tree builder's own tree from the
west port on the same placement and flow, traces where each tree needs hold
buffers, and records what the chosen tree needed to meet release 1.0's clock
arrivals.

All builds start from the same synthesis and placement of commit 5436c0a's
RTL.  Figures at global route are the flow's own estimates on the global
routes, figures marked sign-off come from ``signoff run --only
slack,clocks,electrical`` on the final DEF, and the latest register comes
from ``scripts/clock_figures.tcl`` on the flow's own extraction.

Comparison
----------

Builds ``build/sfa`` (trunk) and ``build/builder3`` (tree builder, ``make
final CTS_TREE=builder``) ran the flow of commit f323229.  Run 009 is the
layout of release 1.0.  Clock power is ``report_power`` at the typical
corner on the global routes, with an activity of 0.1 on every net and input.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - trunk (``build/sfa``)
     - tree builder (``build/builder3``)
   * - latest register at SS, global route
     - 407.5 ps
     - 396.6 ps
     - 407.4 ps
   * - latest register at SS, own script (at most 350 ps)
     - 341.0 ps
     - 349.8 ps
     - 352.3 ps
   * - mean arrival of clk at SS / TT / FF, global route
     - 361.0 / 292.7 / 256.1 ps
     - 353.8 / 285.3 / 248.8 ps
     - 320.7 / 255.4 / 222.8 ps
   * - mean arrival of clk at SS / TT / FF, sign-off
     - 322.2 / 261.8 / 230.3 ps
     - 320.0 / 259.1 / 227.2 ps
     - 282.5 / 223.8 / 194.7 ps
   * - mean arrival of pclk at SS / TT / FF, sign-off
     - 90.2 / 68.1 / 56.2 ps
     - 86.0 / 65.1 / 54.0 ps
     - 87.2 / 65.9 / 54.7 ps
   * - hold buffers
     - 2,755
     - 507
     - 2,208
   * - worst hold slack at FF, global route / sign-off
     - +6.8 / +1.4 ps
     - +8.9 / +8.5 ps
     - +7.8 / +8.6 ps
   * - setup slack, sign-off
     - +35.8 ps
     - +32.7 ps
     - +19.6 ps
   * - clock power, global route
     - 9.63 mW
     - 9.84 mW
     - 8.39 mW

The tree builder's tree costs 1.5 mW less clock power, but its registers'
mean arrival lies 40 ps before release 1.0's at every corner, and its
latest register already misses the 350 ps limit.  Brought to release 1.0's
mean by buffers at the root, it would end near 390 ps.  It also needed four
times the trunk's hold buffers, and one macro gate's clock input had a
324 ps edge against the 320 ps limit (sign-off electrical).  An earlier pair
on the flow before the trunk balance (``build/trunk2`` and
``build/builder2``) gave 980 and 987 hold buffers, and the builder's mean
was 37 ps early there too.  The trunk stays, because it meets the limit on
insertion delay with release 1.0's mean arrival, which the port budgets of
the block's users count from.

Where the hold buffers go
-------------------------

Each hold buffer was followed to the pin that it serves, and the worst hold
path into that pin at FF gave the launching register.  Each register's
branch is its trunk tap or register gate.  The tree builder's tree has no
such branches, so only the kinds of endpoint are compared for it.

.. list-table::
   :header-rows: 1

   * - endpoint
     - run 009
     - trunk (``build/sfa``)
     - tree builder (``build/builder3``)
   * - scan links
     - 1,766
     - 1
     - 0
   * - register file inputs
     - 515
     - 118
     - 1,078
   * - other macro inputs
     - 37
     - 1
     - 91
   * - registers, launched in another branch
     - 283
     - 307
     - 831 (all branches)
   * - registers, launched in the same branch
     - 15
     - 0
     -
   * - registers, launched at an input port
     - 139
     - 79
     - 190
   * - clock gate enables and crossings
     - 0
     - 1
     - 18

In run 009 the scan chains were stitched by location alone, so a chain
crossed from one branch to the next all along its snake, and two thirds of
all hold buffers served scan links between branches::

    192 scan link: u_idft.u_lane_gate.u_icg -> clock_leg_0_band
    130 scan link: u_detect_gate.u_icg -> clock_leg_1_north
    121 scan link: clock_leg_1_north -> u_detect_gate.u_icg
     77 scan link: u_idft.u_lane_gate.u_icg -> clock_leg_0_north

This is the likeliest cause of the 1,300 extra hold buffers of finding C3's
trial without the feed repeater, which changed the branches' arrivals under
the same stitch.  Its layout was not kept, so that was not traced.  The
chains are now stitched again after the tree in the tree's own order (the
plan of record, Scan), and scan links need one hold buffer in the trunk's
layout.  Run 009's worst hold path, the scan link from
``u_control.main_u[0][3]`` on tap 2's band branch to ``u_control.found_v[0]``
on tap 3's, no longer exists.

The register files' inputs took 515 buffers in run 009, where each register
file's clock came one level above its leaf, and 118 in the trunk's layout,
where the gates first hang two levels up and are then delayed to release
1.0's offsets.  Most of the remaining buffers are launched on tap 1's north
branch and caught behind the detect unit's gate, which the trunk balance
leaves 20 ps apart::

    200 register to register: clock_leg_1_north -> u_detect_gate.g_cell.u_icg
     70 register file input: clock_leg_1_band -> clock_leg_1_band
     56 register to register: port -> clock_leg_0_north

Estimates against sign-off
--------------------------

The tree stage balances the trunk on placement estimates, which price the
trunk's long nets poorly.  In run 009 the branches that it had balanced lay
30 ps apart at sign-off, and in the first builds of this run 36 ps.  Of the
register gates, the detect unit's came out 25 ps ahead of the taps, since
the estimate put its long stub off the trunk half at 30 ps where extraction
found 8.  On the global routes, the branches' offsets from their mean agreed
with extraction to 3.8 ps rms, against a spread of 10.6 ps rms (build
``trunk4``), so the taps and gates are balanced once more there.  That took
the latest register from 350.7 ps (``trunk3``) to 349.8 ps (``build/sfa``)
and the hold buffers from 980 to 507.

The same holds for the macros.  The tree stage's estimate put the gates'
outputs up to 50 ps from where sign-off found them, but on the global
routes each macro pin's offset from the mean arrival agreed with sign-off
to a standard deviation of 2.1 ps (``build/sfa``)::

    offset sign-off minus global route: mean -32.5 ps, sd 2.1 ps, -35.0 to -27.3 ps, 34 pins

The trunk's wide rule has a cost that no estimate shows.  The router takes
the wide nets round the grid's via stacks in short jogs between M6 and M7,
and between two builds the middle net grew from 108 to 138 um and the east
half from 198 to 219 um, which moved the mean arrival at sign-off by 19 ps
(``trunk1`` and ``trunk2``).  The trunk nets are now held to 1.1 times their
pins' spanning tree.  At the least width the trunk came 14 ps earlier at
sign-off and its branches' spread on the global routes held after detailed
routing, but its latest register ended at 352.6 ps (``trunk4``), so the
wide rule stays.

``pclk``, grown in the same call as the taps, came out two levels deeper
than in release 1.0 and 13 ps later at sign-off (103.3 against 90.2 ps at
SS, ``trunk1``).  It now has a call of its own.

Macro clock pins
----------------

With every macro two levels above its leaf and no delay after (``build/sfa``),
every macro pin came 12 to 56 ps ahead of release 1.0 at SS, and the metric
loop, which ends at the register files, lost 40 ps against run 009 (54.2
against 94.5 ps).  With release 1.0's offsets from the mean as the target on
the global routes, the macros came back to within a few picoseconds of
release 1.0, but the loop stayed at 51.0 ps (``trunk8``): its capture
registers lie 25 ps earlier in the new tree than in run 009.  These trials
used the RTL with the macro gates alone.  With the register gates the
macros are fed differently, through chains of their own from their column
(runs/013), and that flow is the one released.

Result
------

The trunk is kept for release 1.1, with the scan chains stitched again in
the tree's order and the trunk balance on the global routes, both of which
the release flow takes from this run.  The tree builder's tree is not used.

What was not checked or is not met
----------------------------------

- The comparison was made on the RTL with the macro gates alone, before the
  register gates.  With the register gates only the trunk was built
  (runs/013).
- Finding C3's trial layout was not kept, so its extra hold buffers were not
  traced; the cause given above is inferred from run 009's stitch.
- The clock power figures are estimates on the global routes with a flat
  activity, not the sign-off's power.
