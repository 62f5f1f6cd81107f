Bismite-SFA integration notes
=============================

The block ``sfa`` is delivered in two revisions with the same outline, pins,
supply straps, clock tree and scan ports.  The base revision is the design
frozen at netlist freeze, with the clock gates of release 1.1.  The ECO
revision adds the clamp of the metric sums and the ``STATUS.SATURATED``
flag by a functional ECO on the base revision's routed database.  Figures
below name the run that made them: release 1.0's come from runs 009 and
010, release 1.1's from runs/014.  Power and drop are estimates, because
the macros have typical-only views and stated power.

Clocks
------

Both clocks enter at their ports and are balanced inside the block.  The
element, report and APB budgets below are taken from the mean arrival of
each clock at its registers, so the front end and the report processor must
launch and capture against a clock delayed by that mean arrival at the same
corner.  Release 1.1 is a drop-in replacement for release 1.0: its mean
arrivals are within 2.8 ps of release 1.0's at every corner.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival SS / TT / FF, release 1.0 (run 009)
     - mean arrival SS / TT / FF, release 1.1 base (runs/014)
   * - ``clk`` (port ``clk``, 943 ps)
     - 322.2 / 261.8 / 230.3 ps
     - 324.3 / 264.2 / 233.1 ps
   * - ``pclk`` (port ``apb_pclk``, 10 ns)
     - 90.2 / 68.1 / 56.2 ps
     - 90.6 / 68.8 / 57.4 ps

.. list-table::
   :header-rows: 1

   * - clock, release 1.1 base (runs/014)
     - insertion delay SS / TT / FF
     - clock-pin slew SS / TT / FF
   * - ``clk``
     - 340.2 / 273.6 / 241.9 ps
     - 49.7 / 37.7 / 34.2 ps
   * - ``pclk``
     - 92.9 / 71.3 / 60.1 ps
     - 34.2 / 24.9 / 20.6 ps

The mean arrivals are the sign-off's.  The insertion delays are the
largest arrival at a register, from the project's clock figures on the
sign-off's parasitics, midway between early and late; with the derates the
latest ``clk`` register reads 364.6 ps at SS (368.1 ps in release 1.0).
Every macro clock pin arrives earlier than in release 1.0, by at least
7.9 ps at SS and 2.0 ps at FF.  The block was closed with a clock
uncertainty of 28 ps for setup and 8 ps for hold on both clocks, and with
derates of 5% on cells and wires (10% on the macros).  The two clocks are
asynchronous; every crossing is synchronized inside the block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - external delay (max / min) in function mode
   * - ``clk``, ``rst_n``, ``re_*``
     - west, in the band's middle (``clk`` on M6)
     - ``clk``
     - ``re_*``: input 380 / 0 ps
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - east
     - ``clk``
     - input and output 470 / 0 ps
   * - ``apb_*``
     - north
     - ``pclk``
     - input and output 4 / 0 ns
   * - ``scan_*``
     - south
     - ``clk`` (chains 0 to 6), ``pclk`` (chain 7)
     - 40% of the period in function mode, 4 ns in shift mode

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
as loading 10 fF.  The pins are on M4 to M7 and their positions are in the
abstract view.  Each data port meets a buffer next to its pin.

Resets
------

``rst_n`` (core) and ``apb_presetn`` (APB) are active low and asynchronous.
Each is asserted and released through two flops in each clock domain, and
each must be held low for at least 40 ns with both clocks running.  In
``scan_mode`` the synchronizers are bypassed and each domain's reset comes
straight from its port.

Supplies
--------

The block's supply pins are M9 straps of ``VDD`` and ``VSS``, 0.8 um wide
with one strap of each net every 8 um, over the whole block.  Nothing of the
block's own grid lies above M9, so the chip's grid joins the straps with
M10 and above at any spacing that meets each net's strap.  M8 is used only
over the large macros.  The static drop inside the block, with ideal
supplies at the M9 straps, is the block's share of the drop.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 base (run 009)
     - release 1.1 base (runs/014)
   * - static drop (at most 3%)
     - 1.77 / 1.65% (``VDD`` / ``VSS``)
     - 1.06% (worst rail)
   * - power at TT, sustained workload (estimate)
     - 208.6 mW
     - 110.6 mW

The power is the sign-off's figure for the bench's workload run, annotated
on every pin, at TT.  It rests on the macros' stated power (5.0 mW for each
256x256 bank, 2.0 mW for each register file, 1.5 mW for the channel-estimate
memory and for the twiddle table) and takes no glitch power into account.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]`` with ``scan_en``
high and ``scan_mode`` high.  Chains 0 to 6 shift on ``clk`` and chain 7 on
``apb_pclk``.  The shift mode is closed at 100 MHz on both clocks.  Every
chain is checked to shift through on the final netlist of each revision.

.. list-table::
   :header-rows: 1

   * - chain
     - flops, base
     - flops, ECO
   * - 0, 1, 3, 4, 5, 6
     - 1,911 each
     - 1,911 each
   * - 2
     - 1,911
     - 1,912
   * - 7
     - 330
     - 332

Release 1.1 stitches the chains on ``clk`` again in the clock tree's order,
so the order of flops in chains 0 to 6 differs from release 1.0's.  The
chain file of each build lists it.  The ECO's flag flop is on chain 2 and
both flops of its synchronizer are on
chain 7.  No chain ends on a synchronizer's first stage.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - metric sums
     - ``STATUS.SATURATED`` (bit 3)
     - ``ID`` bits 7:0
   * - base
     - wrap modulo ``2^32``
     - reads 0
     - 0x01
   * - ECO
     - clamp at ``2^32 - 1``
     - set by a clamp, cleared by the core reset only, 0 while ``STATUS.CORE_RESET`` is set
     - 0x01
   * - metal
     - clamp at ``2^32 - 1``
     - as in the ECO revision, and cleared by a write of 1 to bit 3
     - 0x02

In the ECO revision the flag reads 1 from the second or third ``pclk`` edge
after the clamping write, within 30 ns, and survives an APB reset.  The
specification's ECO revision section gives the full behaviour.  Every other
register and the record format are the same in all three revisions.

The metal revision is made from the ECO revision's layout in the metal
layers alone.  Its cells, fill included, and its M8, M9, V7 and V8 are those
of the ECO revision, so the same base layers serve both, and only M1 to M7
and V1 to V6 differ.  The interface description gives the clear's timing and
read latency.

Views
-----

``make views`` builds the hand-off views of the three revisions, each in its
own folder (``make views-sfa``, ``make views-sfa_eco``, ``make
views-sfa_metal`` for one).

.. list-table::
   :header-rows: 1

   * - file in build/views/sfa/, build/views/sfa_eco/ and build/views/sfa_metal/
     - contents
   * - ``sfa.gds``
     - layout, cells merged from the kit's GDS
   * - ``sfa.lef``
     - abstract with pins and blockages
   * - ``sfa.v``
     - final netlist
   * - ``sfa_slow.lib``, ``sfa_typical.lib``, ``sfa_fast.lib``
     - timing models at SS, TT and FF
   * - ``sfa_slow.spef``, ``sfa_typical.spef``, ``sfa_fast.spef``
     - extracted parasitics (one extraction serves every corner)
   * - ``sdc/sfa_func.sdc``, ``sdc/sfa_shift.sdc``, ``sdc/sfa.sdc``
     - constraints of the function and shift modes, without the board's driving cell
   * - ``sfa.sdc``
     - the constraints as the timing tool wrote them back

``make signoff`` rebuilds the three revisions from a clean checkout, writes
the views, runs the sign-off on each and the project's own checks on each
layout.
