003 Placement of the committed RTL
==================================

The RTL of commit f904978 (``LANES`` = 1, the restructured metric loop) ran
through synthesis, floorplan, placement, the flow checks, the equivalence
check and the early sign-off run. Runs 001 and 002 had read RTL that was
still being edited; this one read a copy of the commit.

The core is 349.22 x 269.46 um (aspect 1.296, starting utilization 52.9%,
55.0% after scan and repair). Synthesis gave 81,348 cells with 13,783
registers, placement 90,646 cells. Setup is met at SS before the clock tree:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - worst endpoint (``u_chest.s6_c_i[0]`` to ``u_chest.s7_part[0][2][21]``)
     - +9.7
   * - metric loop (``u_metric.g_bank[3]`` to ``u_metric.forward_sum[0][29]``)
     - +54.8
   * - buffer read at the channel mouth (``g_buffer[1].u_buffer.rd_data[39]``)
     - +65.4
   * - element input to ``u_capture.beat_symbol_start``
     - +262.9
   * - ``u_report`` to ``rpt_data[49]``
     - +213.7

The metric loop keeps 54.8 ps, a little under the 60 ps that the plan holds
for the ECO's clamp. Hold at FF misses by 5.1 ps into the working banks'
write data, which waits for the clock tree and hold repair.

The equivalence check of the placed netlist passed in 41 s (mode reset, both
resets held, ``scan_en`` and ``scan_mode`` at 0). Its reference holds six
unknowns, reads past the end of tables (``u_control.work_blocks``,
``u_chest.u_cordic.step_angle``, ``u_idft.u_drain.word`` and three in the
top), so the job lets an unknown of the RTL take any value. An earlier job in
mode replace, without the resets, ended with no answer after 15 minutes.

The early sign-off run passed lock, placement (taps), constrained,
exceptions and sdc in both modes. The flow check and the floorplan check
passed, and both bad cases failed as they should. The clock tree, routing,
IR drop, DRC and the shift simulation were not run. Macro timing rests on
typical views, so every slack here is an estimate.
