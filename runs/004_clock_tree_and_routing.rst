004 Clock tree, routing and the final layout
============================================

The placement of run 003 went through the clock tree, global and detailed
routing, fill, extraction and the GDS merge. Four faults were found on the
way and mended in the scripts, and the final DEF then passed the sign-off
groups slack, electrical and clocks.

Clock tree
----------

The tree is built with SLVT buffers (``BUFx4f`` to ``BUFx16f``), an aim of
60 ps slew at SS and a skew bound of 30 ps, with clock wires estimated on
M5. The 34 clock pins of the 24 macros are disconnected first, and each
macro then gets one ``BUFx12f`` at its pins, fed from the net above the
nearest leaf buffer of its branch::

    [INFO CTS-0901]  Latency 277.9 - 291.2 ps, skew 13.3 ps, largest slew at a register 60.3 ps, wire 19371 um
    [INFO CTS-0901]  Latency 104.7 - 106.6 ps, skew 1.9 ps, largest slew at a register 35.7 ps, wire 539 um

In the first run the search for leaf buffers counted the clock pins of the
three clock gates as register pins. Buffers near the root were taken as
leaves, and the macros were clocked from 151 to 327 ps, against 278 to 291
ps at the registers. Only nets that reach register clock pins count now. On
the final layout the macros' late arrival at SS is 253 to 296 ps, against
254 to 285 ps (mean 269 ps) at the registers, derates included.

The first run also missed setup by 181 ps, all of it from ``scan_mode``
into the APB read data. Once the tree is built the input budget counts from
the mean clock arrival, so the port gains about 300 ps of latency while the
crossing into pclk keeps its 943 ps bound. A later run missed by 35 ps from
``scan_en`` on the same crossing. Both ports are held by case analysis in
both modes at sign-off and start no path there, so the flow's own reading of
the constraints now drops their paths as well. The sign-off modes read the
constraints unchanged, and the scan data paths stay timed in the flow.

The three levels nearest each clock port (20 nets) carry a rule of double
width and spacing on M4 to M7. The root net runs on M6 and M7.

Routing
-------

Global routing on M2 to M7 ended without overflow (187 gcell edges over the
adjusted capacity, all with free tracks), and repair on the global routes
left +10.1 ps. A first reading of -40 ps on the reset paths came from the
report, which estimated the wires from placement again. The report now keeps
the stage's own parasitics.

Detailed routing then left 635 violations on M4, all at the pins of four
register files (IDFT banks 1 and 5, metric banks 0 and 1)::

    violation type: Short
        srcs: net:u_idft._1298_ net:VSS
        bbox = (154.9060, 120.1440) - (154.9210, 120.1680) on Layer M4

Each register file pin is 0.024 um square and stands 0.024 um from the
macro's own M4 supply bar. Where an M5 track falls on the pin column, the
router reaches the pin with a via from M5 and adds a min-area patch that
runs into the bar. V4 is now blocked over the register files during
detailed routing, so that every pin is reached along M4 from outside. The
blockages are removed before fill and the final check.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS after the tree (SS)
     - -180.9 ps
     - +11.0 ps
   * - macro clock arrival (SS, late)
     - 151 to 327 ps
     - 285 to 321 ps
   * - router violations
     - 635
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - cells
     - hold buffers
   * - clock tree (placement estimate)
     - +11.0 / 0
     - +14.6 / +6.5
     - 92,033
     - 1,222
   * - global route
     - +10.1 / 0
     - +19.7 / +8.2
     - 93,250
     - 1,138
   * - final (extracted)
     - +14.9 / 0
     - +20.7 / +8.6
     - 93,250
     -

The final layout has 13,365 um2 of cells (SLVT 11.7%), 55.2% utilization
after repair, no antenna violations (the technology LEF has no antenna
rules) and no router violations after fill. Detailed routing took 18 s on 8
threads.

The sign-off groups slack, electrical and clocks passed on the final DEF in
both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func SS
     - +21.7 ps
     - 0
   * - hold slack, func FF
     - +8.0 ps
     - 0
   * - mean clock arrival at SS
     - 252.0 ps
     - 350 ps
   * - clock skew
     - 26.9 ps
     -
   * - port register skew, SS
     - 10.2 ps
     - 47.2 ps
   * - clock-pin slew at TT
     - 43.4 ps
     - 60 ps

The worst setup path is in the channel estimate (``u_chest.s2_o_q[3]`` to
``u_chest.s3_qq_low[17]``), and the worst hold path a scan link in the report
unit. The whole sign-off run (placement, routing, IR drop, DRC, LVS and the
rest) was not run, nor the shift simulation. The placement is that of run
003, so the RTL changes made since then are not in this layout. Every figure
that rests on a memory macro is an estimate, since the macros have typical
views only.
