006 Grid over the register files
=================================

Run 005 left the static drop at the ten register files in the band (3.65% on
VDD, 4.82% on VSS after the stacks took full rows of cuts) and 48 M7 width
markers from those full rows.  The current file of the drop run showed the
largest currents of the whole grid (0.7 mA a segment) on the register files'
own M4 supply bars: each 8.36 um wide macro meets one M9 strap of each net,
and its current runs along 0.096 um bars to that crossing.  More cuts on the
stacks could not help that.

M5 straps (0.312 um, 2 um pitch) now cross the bars over each register file
and join the M8 straps above, which reach M9.  Stacks keep two cuts a row,
since full rows left M7 (run 005) and then M6 pads wider than the deck's
640 nm.

.. list-table::
   :header-rows: 1

   * - layout
     - drop VDD / VSS
     - DRC
   * - run 005, stacks of two cuts
     - 4.93% / 4.54%
     - clean
   * - run 005, full rows of cuts
     - 3.65% / 4.82%
     - 48 M7.W.2 markers
   * - M5 straps, full rows (power and drop only)
     - 2.58%
     - not run
   * - M5 straps, full rows on M5 to M8
     - passes
     - 46 M6.W.2 markers
   * - M5 straps, two cuts a row (recorded)
     - 2.58% (worst rail)
     - clean

The M5 straps are supply metal below M8, against the specification's target
of power on M8 and M9 only.  The project's floorplan check fails on them
(``FAIL supply straps on M5``), and the miss stands in signoff/pending: with
the grid on M8 and M9 alone the drop target is missed instead.

The recorded whole run on this layout (commit 672f162's flow) passed 27
checks and failed one::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold21182/Y 0.3463 ns (at most 0.32)
    figures: setup_slack_ns=0.026415 hold_slack_ns=0.00531 power_mw=206.77 cell_area_um2=13303
    SIGNOFF FAIL sfa (not signed off): 27 passed; failed: electrical

Hold repair came after the last electrical repair in the routing stage.  A
slew repair now follows it; on the layout that the changed flow builds, the
electrical and slack groups pass (13 of 13 and 36 of 36), but the whole run
was not repeated.  The project's own scripts on the recorded layout: 8 of 8
chains shift through, no unknown control output after reset, SLVT 10.5%,
clock latency at most 283.2 ps at SS, and the floorplan check fails only on
the M5 straps.  runs/signoff.csv holds this run's figures.
