002 First placement
===================

The first full-size netlist (``LANES`` = 2, the RTL's default) went through
floorplan, power grid, scan swap, timing-driven global placement, scan
stitch, repair and detailed placement. The same flow was run at
``LANES`` = 1 to give the count that decides the parameter.

The floorplan came out at 358.83 x 277.02 um (aspect 1.295, starting
utilization 52.9%). The 28 um pin channels leave a 40 um east strip, and the
rest of the width (35.3 um) stands west of the macro rows and holds the
capture logic. The early sign-off run passed in both modes (lock, placement,
exceptions, constrained, sdc), and the floorplan check passed.

.. list-table::
   :header-rows: 1

   * - LANES
     - placed cells
     - cell area (um2)
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - SLVT
     - overflow
   * - 2
     - 111,372
     - 16,060
     - -2.2 / -4.3
     - +22.5 / -5.6
     - 13.4%
     - 0.100
   * - 1
     - 91,313
     - 13,107
     - -30.7 / -231
     - +29.9 / -5.5
     - 11.9%
     - 0.099

Timing is at SS with scan flops, clock gates, 5% derates (10% on the macros)
and 28 ps of setup uncertainty, with ideal clocks before the tree. At two
lanes the late paths are multiplies inside the lanes and the metric loop::

    u_idft.g_lane[0].u_lane.k2_low[1][9]  -> product_q[1][35]    -1.38  (multiply, 38 levels)
    u_metric.g_bank[1].u_bank.u_macro     -> u_metric.forward_sum[31]  -13.33 (22 levels after the macro)

The metric loop spends 897 ps from the macro's clock to the forward sum,
against the plan's 650 ps, and leaves none of the 60 ps that the ECO's clamp
needs. The buffer reads (15 ps spare at the channel mouths) and the ports
(element inputs 233 ps, report outputs 189 ps) meet.

Hold at FF is missed by up to 5.6 ps into the IDFT working banks' write
data. This is before the clock tree and hold repair and decides nothing yet.
The clock tree, routing, IR drop and DRC were not run.
