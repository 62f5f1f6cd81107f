Bismite-SFA integration notes
=============================

The block ``sfa`` is delivered in three revisions with the same outline,
pins, supply straps, clock tree and scan ports.  The base revision is the
design frozen at netlist freeze, with the clock gates of release 1.1 and
the spare cells of release 1.2.  The ECO revision adds the clamp of the
metric sums and the ``STATUS.SATURATED`` flag by a functional ECO on the
base revision's routed database.  The metal-only revision makes that flag
write-one-to-clear by rewiring spare cells of the ECO revision in the metal
layers alone.  Figures below name the run that made them: release 1.0's
come from runs 009 and 010, release 1.1's from runs/014, release 1.2's from
runs/017 (whose base layout equals that of runs/016), those of release
1.3, which mends allocation detection and was laid out again, from
runs/020, and those of the release 1.4 candidate, which bounds the split
search and mends the level step and was laid out again, from runs/021.  Power and drop are estimates, because
the macros have typical-only views and stated power.

Clocks
------

Both clocks enter at their ports and are balanced inside the block.  The
element, report and APB budgets below are taken from the mean arrival of
each clock at its registers, so the front end and the report processor must
launch and capture against a clock delayed by that mean arrival at the same
corner.  Releases 1.2 and 1.3 and the release 1.4 candidate are drop-in
replacements for release 1.0: the mean arrivals of each of their revisions
are within 5 ps of release 1.0's at every corner.

.. list-table::
   :header-rows: 1

   * - clock, mean arrival SS / TT / FF
     - release 1.0 (run 009)
     - release 1.3 base (runs/020)
     - release 1.4 candidate base (runs/021)
     - release 1.4 candidate ECO (runs/021)
     - release 1.4 candidate metal (runs/021)
   * - ``clk`` (port ``clk``, 943 ps)
     - 322.2 / 261.8 / 230.3 ps
     - 324.3 / 259.9 / 225.8 ps
     - 326.3 / 261.9 / 227.9 ps
     - 326.6 / 262.1 / 228.0 ps
     - 326.6 / 262.1 / 228.0 ps
   * - ``pclk`` (port ``apb_pclk``, 10 ns)
     - 90.2 / 68.1 / 56.2 ps
     - 89.2 / 68.3 / 57.0 ps
     - 88.5 / 67.6 / 56.5 ps
     - 88.5 / 67.7 / 56.5 ps
     - 88.7 / 67.8 / 56.6 ps

.. list-table::
   :header-rows: 1

   * - clock, release 1.4 candidate base (runs/021)
     - insertion delay SS / TT / FF
     - clock-pin slew SS / TT / FF
     - largest tree-pin transition SS / TT / FF
   * - ``clk``
     - 341.7 / 274.6 / 242.5 ps
     - 45.8 / 33.6 / 28.0 ps
     - 73.9 / 72.9 / 75.4 ps
   * - ``pclk``
     - 89.9 / 69.2 / 58.3 ps
     - 37.4 / 28.7 / 24.9 ps
     - 37.4 / 31.1 / 30.0 ps

The ECO and metal-only revisions of the release 1.4 candidate have their
latest register at 342.7 ps at SS and their largest tree-pin
transition at 73.9 / 72.9 / 75.4 ps, and their macro pins arrive earlier than
those of release 1.0's ECO revision by at least 2.1 ps at SS and 0.6 ps at FF.

The arrivals and transitions are the project's clock figures on the
sign-off's parasitics.  The insertion delays are the largest arrival at a
register, midway between early and late.  Every macro clock pin of the base
revision arrives earlier than in release 1.0, by at least 2.6 ps at SS and
0.9 ps at FF.  The constraints limit every clock-tree pin to a 100 ps
transition.  The block was closed with a clock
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

Users must not arrive before the front end's FFT timing, so the front end
places its FFT window ahead of the earliest user, though by as little as its
timing allows.  An early user's record takes a wrong cyclic shift, and a late
one lowers the peak share of small allocations (specification, section
Hypothesis search).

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

Every flop is on a chain except the eight flops of the reset synchronizers
and the first stage of each of the six data synchronizers (the request and
acknowledge synchronizers of the settings, twiddle and status handshakes),
which are plain flops.  The ECO revision adds its flops as scan flops on the
routed database, so both flops of the flag's synchronizer are on chain 7,
and the metal-only revision builds both flops of the clear's synchronizer
from spare flops, which stay on their chains on ``clk``.

.. list-table::
   :header-rows: 1

   * - chain
     - flops, base (runs/021)
     - flops, ECO and metal-only (runs/021)
   * - 0, 3
     - 1,938 each
     - 1,938 and 1,939
   * - 1, 2, 4, 5, 6
     - 1,939 each
     - 1,939 each
   * - 7
     - 336
     - 338

The chains hold the 170 spare flops of the base with the registers, the
spare flops on ``pclk`` in chain 7.  The metal-only revision keeps the ECO
revision's chains, and a spare flop that it uses keeps its place in them.

Release 1.1 stitches the chains on ``clk`` again in the clock tree's order,
so the order of flops in chains 0 to 6 differs from release 1.0's.  The
chain file of each build lists it.  The ECO's flag flop is on chain 3.  No
chain ends on a synchronizer's first stage.

Spare cells
-----------

The base revision holds 85 groups of spare cells, 1,105 cells in all (1.16%
of the 94,874 placed cells), which the ECO revision leaves unused and in
place.  A change after tapeout can use them in the metal layers alone, as
the metal-only revision does.  Each group holds one ``TIELOx1``, two
``INVx2``, one each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``AO21x1``, ``OA21x2``, ``XOR2x1`` and ``BUFx4f``, and two ``SDFHx1``, all
RVT.  Group ``NN``'s cells are named ``spare_NN_*`` and its tie net
``spare_NN_low``; every gate input and both flops' D are on that net, gate
outputs are open.  The flops sit in the scan chains of their clock on
ungated leaves of its tree.  Every standard-cell site lies within 29.1 um
(Manhattan) of a group's centre, and the six groups nearest the APB
registers (7.4 to 54.6 um from their centre) have one flop on ``pclk``.

.. generated by scripts/spare_map from the final DEF of runs/021 (base revision, the same in the ECO and metal revisions)

.. csv-table::
   :header: "group", "centre x (um)", "centre y (um)", "flop_0", "flop_1"

   spare_00, 16.2, 15.9, clk, clk
   spare_01, 72.2, 15.9, clk, clk
   spare_02, 268.2, 15.9, clk, clk
   spare_03, 324.2, 15.9, clk, clk
   spare_04, 16.2, 44.0, clk, clk
   spare_05, 72.2, 44.0, clk, clk
   spare_06, 268.2, 44.0, clk, clk
   spare_07, 324.2, 44.0, clk, clk
   spare_08, 16.2, 72.1, clk, clk
   spare_09, 72.2, 72.1, clk, clk
   spare_10, 268.2, 72.1, clk, clk
   spare_11, 324.2, 72.1, clk, clk
   spare_12, 16.2, 99.9, clk, clk
   spare_13, 44.2, 99.9, clk, clk
   spare_14, 72.2, 99.9, clk, clk
   spare_15, 100.2, 99.9, clk, clk
   spare_16, 128.3, 99.9, clk, clk
   spare_17, 156.2, 99.9, clk, clk
   spare_18, 184.2, 99.9, clk, clk
   spare_19, 212.2, 99.9, clk, clk
   spare_20, 240.2, 99.9, clk, clk
   spare_21, 324.2, 99.9, clk, clk
   spare_22, 16.2, 128.0, clk, clk
   spare_23, 44.2, 128.0, clk, clk
   spare_24, 72.2, 128.0, clk, clk
   spare_25, 100.2, 128.0, clk, clk
   spare_26, 240.2, 128.0, clk, clk
   spare_27, 324.2, 128.0, clk, clk
   spare_28, 16.2, 156.1, clk, clk
   spare_29, 44.2, 156.1, clk, clk
   spare_30, 72.2, 156.1, clk, clk
   spare_31, 100.2, 156.1, clk, clk
   spare_32, 240.2, 156.1, clk, clk
   spare_33, 324.2, 156.1, clk, pclk
   spare_34, 16.2, 184.1, clk, clk
   spare_35, 44.2, 184.1, clk, clk
   spare_36, 72.2, 184.1, clk, clk
   spare_37, 100.2, 184.1, clk, clk
   spare_38, 128.3, 184.1, clk, clk
   spare_39, 156.2, 184.1, clk, clk
   spare_40, 184.2, 184.1, clk, clk
   spare_41, 212.2, 184.1, clk, clk
   spare_42, 240.2, 184.1, clk, clk
   spare_43, 268.2, 184.1, clk, clk
   spare_44, 296.2, 184.1, clk, pclk
   spare_45, 324.2, 184.1, clk, pclk
   spare_46, 16.2, 211.9, clk, clk
   spare_47, 72.2, 211.9, clk, clk
   spare_48, 268.2, 211.9, clk, clk
   spare_49, 324.2, 211.9, clk, pclk
   spare_50, 16.2, 240.0, clk, clk
   spare_51, 72.2, 240.0, clk, clk
   spare_52, 268.2, 240.0, clk, clk
   spare_53, 324.2, 240.0, clk, pclk
   spare_54, 16.2, 268.1, clk, clk
   spare_55, 72.2, 268.1, clk, clk
   spare_56, 268.2, 268.1, clk, clk
   spare_57, 324.2, 268.1, clk, clk
   spare_58, 169.7, 16.5, clk, clk
   spare_59, 169.7, 256.5, clk, clk
   spare_60, 286.7, 111.5, clk, clk
   spare_61, 145.7, 143.6, clk, clk
   spare_62, 196.7, 141.5, clk, clk
   spare_63, 171.7, 57.5, clk, clk
   spare_64, 286.7, 144.4, clk, clk
   spare_65, 169.7, 223.6, clk, clk
   spare_66, 347.7, 123.7, clk, clk
   spare_67, 347.7, 159.6, clk, clk
   spare_68, 347.7, 245.4, clk, clk
   spare_69, 165.7, 116.6, clk, clk
   spare_70, 339.7, 90.5, clk, clk
   spare_71, 183.7, 158.5, clk, clk
   spare_72, 287.7, 90.5, clk, clk
   spare_73, 162.7, 29.4, clk, clk
   spare_74, 259.7, 115.6, clk, clk
   spare_75, 341.7, 183.6, clk, pclk
   spare_76, 124.7, 139.6, clk, clk
   spare_77, 83.7, 6.5, clk, clk
   spare_78, 83.7, 47.5, clk, clk
   spare_79, 162.7, 63.5, clk, clk
   spare_80, 219.7, 157.4, clk, clk
   spare_81, 263.7, 156.6, clk, clk
   spare_82, 125.9, 156.6, clk, clk
   spare_83, 83.7, 231.7, clk, clk
   spare_84, 347.7, 260.5, clk, clk

The metal-only revision uses 25 of the spares: 4 ``SDFHx1`` (one on
``pclk``), 9 ``NOR2x1``, 7 ``NAND2x1``, 3 ``INVx2``, 1 ``AOI21x1`` and 1
``OA21x2``, in groups spare_43, spare_44, spare_45, spare_49, spare_53,
spare_57, spare_68, spare_75 and spare_84 around the APB unit and the flag
(runs/021).  A used
flop keeps its instance name; its ``QN`` net carries the register's name
with ``_n`` (``u_apb.clear_request_n``, ``u_clear_sync.stage_n``,
``u_clear_sync.q_n``, ``u_metric.clear_seen_n``).  The other 1,080 spares
stay free for a later change.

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
