005 Rebuild from the frozen RTL and whole sign-off runs
=======================================================

The layout of run 004 came from RTL older than the freeze (f904978), so the
whole flow was run again from the RTL of 52e4f27 and the whole sign-off was
run on the result.  Each stage takes about a minute at eight threads; the
whole sign-off run takes about 27 minutes.

First whole run
---------------

The first whole run (layout from commit ed0c4e9's flow) failed four checks::

    FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
    FAIL  crossings    fail unlisted/func: 194 crossings with no [[crossing]] entry
    FAIL  equiv        fail macros: 11 of 4846 macro inputs differ from the synthesised netlist:
                       u_idft.g_bank[4].u_bank.u_macro/rclk, ...
    ERROR power        the workload test=workload fails on the final netlist

The two low address bits select nothing and are listed with that reason, and
the crossings are listed by scheme (reset, synchronizer, qualified).  The
equivalence and power failures had one cause: the script that hangs each
macro's clock pins on the register tree walked up through the clock gates
when it looked for a leaf of the macro's clock, so five subframe banks and
three IDFT banks were clocked below a gate and missed writes.  The walk now
stops at a gate.

Second whole run
----------------

On the rebuilt layout every check passed but two::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwrite
    FAIL  ir           fail drop/VDD: 4.9251 % (at most 3), 34.5 mV at u_metric.g_bank[0].u_bank.u_macro
                       fail drop/VSS: 4.5419 % (at most 3), 31.8 mV at u_idft.g_bank[0].u_bank.u_macro

``apb_pwrite`` drove a repair buffer after global placement, so the port
buffering gave it none, and timing repair later removed that buffer.  The
port nets are now held once their buffers are in.  A first version of that
fix also held the supply nets, which then missed the global connection of
the macro clock buffers; the supply ports are left out now.

The drop sits at the ten register files in the band.  Each is 8.36 um wide
and meets one M9 strap of each net, and the largest currents of the whole
grid (0.7 mA a segment) run along the register files' thin M4 supply bars
toward that one crossing.  The bigger RAMs drop 6 mV and the worst standard
cell 11 mV.

Third whole run (recorded)
--------------------------

Taking every cut on the register files' M4-to-M9 stacks (and, first, on all
macros, which cut the twiddle table off its supply and was caught by both the
flow's supply check and the grid check) moved the drop only a little, since
the bars, not the cuts, carry it::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           fail drop/VDD: 3.6507 % (at most 3), 25.6 mV at u_metric.g_bank[0].u_bank.u_macro
                       fail drop/VSS: 4.8246 % (at most 3), 33.8 mV at u_metric.g_bank[2].u_bank.u_macro
    FAIL  drc          fail rule/M7.W.2: 48 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
    figures: setup_slack_ns=0.049988 hold_slack_ns=0.005286 power_mw=206.93 cell_area_um2=13349
    SIGNOFF FAIL sfa (not signed off): 26 passed; failed: ir, drc

The full rows of cuts leave M7 pads 0.8 um wide in the stacks, over the
deck's 640 nm.  These figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (flow check)
     - this run
   * - setup slack at SS
     - +21.7 ps
     - +50.0 ps
   * - hold slack (worst corner)
     - +8.0 ps
     - +5.3 ps
   * - placed cells
     - 93,250
     - 92,896
   * - static drop VDD / VSS
     - not run
     - 3.65% / 4.82%
   * - power at the workload
     - not run
     - 206.9 mW

The project's own scripts passed on this layout: 8 of 8 chains shift through
(13,769 flops), no control output is unknown after reset, SLVT is 14.1% of
cells, clock latency is at most 299.3 ps at SS, and the floorplan check finds
no miss.  Power and drop rest on the macros' stated power, since their views
are typical only, so both are estimates.
