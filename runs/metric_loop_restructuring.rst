Metric loop restructuring
=========================

The metric unit updates one 32-bit metric a cycle. The word is read in the
cycle before the update, added to the sample's energy and written back at
the end of the update cycle. A sample that follows another of the same
window reads the word in the cycle in which the previous sum is written, so
that sum is forwarded into the add. The statement of work (Requirements,
item 1) asks for this loop to close at one cycle by RTL restructuring and
placement alone, with the same port and metric-write trace as the prior
revision. About 60 ps of the loop are kept for the clamp that the ECO
revision adds to the sum.

The prior revision is kept as ``patches/metric_prior_revision.patch``. Applied
with ``patch -p1`` to a copy of the repository, it turns the restructured
``rtl/sfa_metric.sv`` back into the classic loop.

Timing estimate
---------------

Both revisions were synthesized with Yosys and timed with OpenSTA in
OpenROAD at the slow corner (SS, 0.63 V, 100 C, LVT and RVT cells), with
the macro's Liberty view, its clock-to-output of 218 ps derated by 1.1 and
its setup of 50 ps, and 28 ps of setup uncertainty on an ideal clock.
Every register is kept and the adders are parallel prefix trees. The unit
was placed alone in a 60 x 100 um test floorplan that stands the four
banks in two columns with their pins facing the logic between them,
followed by timing-driven global placement, buffering and sizing on wires
estimated from the kit's resistance and capacitance per micron.
``tests/unit/metric/loop_timing/run_loop_timing.sh`` repeats the run for
both revisions.

The prior revision selects the operand ahead of one adder for all banks: the
word of the read bank and half, or the forwarded sum when the registered
addresses of this and the previous sample match, or zero for the first
sample of a window. The sum drives one write-data bus to all four banks.

::

   Startpoint: g_bank[2].u_bank.u_macro
   Endpoint: g_bank[0].u_bank.u_macro
     239.8  239.8 v g_bank[2].u_bank.u_macro/rdata_out[37] (fakeregfile_128x64)
      66.4  306.2 v _06608_/Y (AO222x2_ASAP7_75t_L)
      ...
      58.9  729.1 ^ _06871_/Y (XOR2x2_ASAP7_75t_L)
      34.4  763.6 ^ wire4/Y (BUFx4f_ASAP7_75t_L)
      ...
      34.9  866.0 ^ load_slew1/Y (BUFx3_ASAP7_75t_L)
            867.0   data arrival time
            865.0   data required time
             -2.0   slack (VIOLATED)

A first restructuring decoded the match a cycle early from the registered
addresses, added both candidates (word plus energy, forwarded sum plus
energy) and selected after the adders. It gained nothing (-2.5 ps), because
neither the select nor the match decode was what limited the path. The
limits were the AND-OR select of the four banks' read data after the long
read wires and the spread of each sum bit to the write-data pins of four
macros, which took two to four buffers.

The restructured revision therefore gives every bank its own adder for its
own word, placed next to its macro, with its own registered copy of the
half select and of the write mask. The forwarded sum is kept per bank as
well. The other candidate (zero or the forwarded sum of the bank, plus the
energy) comes from registers only and is formed early, so each bank is left
with a two-way select after its adder. The match is decoded in the read
stage from registered addresses.

::

   Startpoint: g_bank[2].u_bank.u_macro
   Endpoint: g_bank[2].u_bank.u_macro
     239.8  239.8 v g_bank[2].u_bank.u_macro/rdata_out[37] (fakeregfile_128x64)
      31.8  271.6 v _09816_/Y (AND2x2_ASAP7_75t_R)
      ...
      51.6  662.5 ^ _09878_/Y (XOR2x2_ASAP7_75t_R)
     127.8  790.3 ^ _09879_/Y (AO21x1_ASAP7_75t_R)
       8.1  798.4 ^ g_bank[2].u_bank.u_macro/wdata_in[62] (fakeregfile_128x64)
            798.4   data arrival time
            865.0   data required time
             66.6   slack (MET)

.. list-table:: Loop path from the read macro to a write-data pin, ps
   :header-rows: 1

   * - segment
     - prior
     - two candidates, one write bus
     - restructured
   * - macro clock to output, 218 x 1.1
     - 239.8
     - 239.8
     - 239.8
   * - select of the four banks' read data
     - 66.4
     - 70.7
     - none
   * - half select, forward select and 32-bit add
     - 422.9
     - 353.8
     - 422.7
   * - select after the adders
     - none
     - 98.5
     - 127.8
   * - spread of the sum to the write-data pins, with wire
     - 137.9
     - 104.7
     - 8.1
   * - arrival
     - 867.0
     - 867.5
     - 798.4
   * - slack against 915 ps less 50 ps setup
     - -2.0
     - -2.5
     - 66.6

In the restructured revision the path from a macro to its bank's forwarded
sum register has 71.8 ps of slack, and every other path of the unit meets
the clock (the next worst has 24.2 ps). Both loop paths keep the 60 ps for
the clamp. The restructuring costs about 850 cells by the synthesis
estimate (3,847 cells with 737 registers before, 4,697 with 823 after):
three more 32-bit adders, the per-bank forwarded sums and the copies of the
half select.

Trace comparison
----------------

``tests/trace/run_trace.sh`` builds the prior revision from the patch in a
copy under ``build/``, runs the same testbench on both revisions and
compares the traces line by line. A trace line holds, for every cycle, the
four banks' write enables, the address, data and mask of each bank that is
written in that cycle, and the unit's outputs (``metric`` mode) or the
report port (``sfa`` mode). The address, data and mask of a bank that is
not written are left out, because the macro ignores them and the prior
revision drives one write bus to all banks where the restructured one
drives one per bank. In ``sfa`` mode the trace starts when the first core
reset ends, since the registers hold power-up values before it.

.. list-table::
   :header-rows: 1

   * - mode
     - stimulus
     - cycles compared
     - cycles with a metric write
     - differences
   * - ``metric``
     - random pilot passes of all sizes (mostly one to six blocks), back to back and with gaps, with data passes between them, in joint mode and with both slots searched alone, seed 1
     - 446,308
     - 378,000
     - 0
   * - ``sfa``
     - the whole block under the ``workload`` case (two subframes, 105 records, all received)
     - 731,907
     - 181,440
     - 0

To see the comparison fail, the restructured copy was broken by ignoring the
forward match in the final select
(``BREAK='s/assign other_select = update_first || update_match;/assign other_select = update_first;/'``).
The script then exited with status 1, with 411,855 of 446,308 cycles
different in ``metric`` mode and 418,411 of 731,907 in ``sfa`` mode.

Not checked
-----------

The timing figures are estimates. They rest on the macro's typical view, a
test floorplan of the unit alone rather than the block's, an ideal clock,
plain D flops in place of the scan flops that the flow swaps in, and wires
estimated from placement without routing. Hold was not timed. The clamp of
the ECO revision is not part of either revision. The ``sfa`` trace counts
depend on the other units' RTL, which was still changing, and only the
``workload`` case was run at that level.
