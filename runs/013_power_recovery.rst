013 Power recovery (release 1.1)
================================

This run builds release 1.1: the macro clock gates, 19 register gates on
top of the detector's, classifier's and IDFT lanes' own, and a clock tree
that carries them with release 1.0's clock arrivals.  Power is the sign-off's
power at the workload's activity at TT, split by class with
``scripts/power_classes`` from the sign-off's table of instances.

Gating, step by step
--------------------

Each step was built to the final layout with the flow of its time and
taken through the sign-off's power group alone.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.0 (run 009)
     - macro gates (trunk1)
     - and 10 register gates (int1)
     - and all 19 (int6)
     - release 1.1 (runs/014)
   * - macros, stated
     - 83.00
     - 83.00
     - 83.00
     - 83.00
     - 83.00
   * - macro views
     - 100.19
     - 11.65
     - 11.64
     - 11.65
     - 11.65
   * - registers
     - 13.71
     - 13.66
     - 8.90
     - 7.01
     - 7.02
   * - clock network
     - 7.18
     - 6.86
     - 5.73
     - 4.77
     - 4.76
   * - other logic
     - 4.39
     - 4.13
     - 4.08
     - 4.07
     - 4.12
   * - hold buffers
     - 0.15 (2,755)
     - 0.13 (1,133)
     - 0.11 (3,449)
     - 0.03 (1,979)
     - 0.02 (1,115)
   * - standard cells
     - 25.43
     - 24.78
     - 18.82
     - 15.88
     - 15.92
   * - total
     - 208.63
     - 119.42
     - 113.47
     - 110.53
     - 110.57

The macro gates take the views' clock-pin power from 97 mW to about 8.5 mW,
since the subframe-buffer banks are accessed in 0.1 to 7.2% of the
workload's cycles, the channel-estimate memory and twiddle table in about
1%, the IDFT banks in 16% and the metric banks in 3.5 to 10.4%.  That share
rests on the views' flat energy a clock edge and is an estimate.  The
standard cells' share comes from the register gates: the channel estimate
(3,350 flops behind four gates), the report FIFO, job control and the
sequence generator save most, since they are idle for most of the
workload.

Clock tree for the gates
------------------------

The first build with every register gate (int2) missed the clock figures
against release 1.0 on the flow's own parasitics: the mean ``clk`` arrival
was 13.2, 12.0 and 11.6 ps late at SS, TT and FF, the latest register came
at 357.5 ps, macro pins came up to 30.6 ps late, and repair took 4,380 hold
buffers.  Three causes were found in the tree stage's log.

- Each tap's room was counted over the free registers alone, which the
  register gates cut to about 1,400, so every tap took 144 and far
  registers went to far taps.  One such tap set the balance target for all
  others at 311 ps.  With the room counted over all registers the target
  fell to 292 ps, and the mean at the tree stage came to +0.4 ps of release
  1.0.
- Two taps were left empty, read a latest register of 0 ps, and drew 38
  balance buffers each round.  They are now skipped.
- Taps with few registers are padded late, so a macro gate fed above its
  nearest leaf came late.  Each macro's gates are now fed from their column
  through a chain of their own against release 1.0's arrival at that pin.

With the trunk balance on the global routes, which sets each branch around
the mean of its registers at both corners, the hold buffers fell from 1,979
(int6) to 1,115 (rc1), and the sign-off's worst hold slack rose from
+0.9 ps to +7.4 ps.

ECO on the new base
-------------------

The ECO stage ran unchanged on the new base database.  Its metric loop is
launched at ``u_metric.update_bank`` on a free tap and captured at a
metric bank's write clock, which the macro feeds now bring about 9 ps
earlier than in release 1.0, and the first ECO build met it by only 0.9 ps
on the router's estimates.  Run 010 had read 6.7 ps worse at sign-off than
on those estimates, so the ECO's repair now aims at 15 ps.  The loop then
came to +18.6 ps, with 0 base cells moved or resized.  The cone copy also
stopped on a register name with a dollar sign, which synthesis writes
without escaping, and now reads it.

Result
------

The base revision's whole sign-off from a clean checkout is in runs/014.
Against release 1.0 (run 009), on the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - power at the workload's activity, TT
     - 208.6 mW
     - 110.6 mW
   * - standard cells
     - 25.4 mW
     - 15.9 mW
   * - insertion delay at SS (own script, without derates)
     - 342.5 ps
     - 340.2 ps
   * - mean ``clk`` arrival SS / TT / FF (sign-off)
     - 322.2 / 261.8 / 230.3 ps
     - 324.3 / 264.2 / 233.1 ps
   * - mean ``pclk`` arrival SS / TT / FF (sign-off)
     - 90.2 / 68.1 / 56.2 ps
     - 90.6 / 68.8 / 57.4 ps
   * - macro clock pins against release 1.0
     -
     - all earlier, by at least 7.9 ps at SS and 2.0 ps at FF
   * - hold buffers
     - 2,755
     - 1,115
   * - worst hold slack (sign-off)
     - +1.4 ps
     - +7.4 ps
   * - setup slack (sign-off)
     - +35.8 ps
     - +20.8 ps
   * - SLVT share
     - 16.9%
     - 4.1%

The macros' share of the saving (88.5 mW) rests on the views' flat
clock-pin energy and is an estimate; the standard cells' share (9.5 mW) is
the sign-off's own figure.  The own scripts' insertion delay is now taken
without the derates, midway between early and late as the sign-off takes
the mean; with the derates the latest register of release 1.0 reads 368.1
ps on the sign-off's parasitics and that of release 1.1 364.6 ps.
