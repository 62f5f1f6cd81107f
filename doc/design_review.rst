Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and a second set of cases was read from the
plan later.  Each finding below gives the failing case, its severity, the
change made to the specification, and the bench run or flow run that covers
it.  Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A full report FIFO stalls processing and the next-but-one subframe start rewrites the buffer in processing.  A stray start after symbol 5 hands on a partial buffer.
     - high
     - Buffers are free, filling, full or in processing.  A start takes only a free buffer, else the subframe is counted as overrun.  Short, long and misaligned subframes are counted as frame errors.  Processing stalls, never drops.
     - ``backpressure``, ``markers``
   * - R2
     - A reset of one domain during an APB write to a core register hangs the bus, loses or repeats the write, or lets a half-reset value reach the twiddle table.
     - high
     - Each reset is synchronized into both domains and clears both halves of every handshake.  Core-side accesses during core reset complete at once with ``apb_pslverr``.  Both resets last at least 40 ns.
     - ``reset_core``, ``reset_apb``, ``reset_both``, ``apb``
   * - R3
     - A synchronous reset cannot reach registers behind a closed clock gate.
     - medium
     - The domain's reset opens every clock gate.
     - ``reset_core`` (reset while idle, then traffic); four-state simulation
   * - R4
     - 100 one-block allocations exceed the cycle budget when each pass pays its pipeline fill.
     - medium
     - Passes overlap in the IDFT, so the fill is paid once a slot.
     - ``workload`` (``FIGURE subframe_cycles``)
   * - R5
     - Adjacent users at one level merge into one run that no sequence matches.
     - high
     - Records carry the peak share; a run below the share threshold is searched again from its left edge (see case S1).
     - ``adjacent``
   * - R6
     - A frequency offset of 100 Hz floors the EVM of 64-QAM and 256-QAM.
     - high
     - Slot 1's estimate is correlated with slot 0's and each data symbol is rotated by its share of the phase.
     - ``freq_offset``
   * - R7
     - With group hopping the group differs between slots, and a two-slot sum finds it in one slot only.
     - high
     - Each slot takes its own best hypothesis; a joint mode serves cells that do not hop.
     - ``hopping``
   * - R8
     - PUCCH at the band edges and hopped PUSCH become false two-slot users.
     - medium
     - Energy is kept per slot; a run present in one slot only is reported as single-slot and not equalized; the PUCCH width is a register.
     - ``pucch``
   * - R9
     - A whole stage's twiddle set in flops costs 9,000 to 14,000 cells that the estimate lacks.
     - medium
     - Butterflies issue in twiddle-index order across the transforms of a factor, so only the current words are held.
     - first synthesis's cell count by unit (runs/)
   * - R10
     - At three lanes the radix-4 and radix-5 stages need more points a cycle than the six banks give.
     - medium
     - Stages issue at the bank rate and the cycle model counts the waits.  ``LANES`` is still set by the size rule.
     - ``workload`` at the chosen ``LANES``; trial synthesis record
   * - R11
     - At 329 x 253 um the rows, channels and strip leave no room for halos.
     - medium
     - Widths are derived from the outline at run time and the aspect may move toward 1.33.
     - floorplan check in CI; placed layout

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - Adjacent users of 4 and 6 blocks at one level form a run of 10.  Halves and quarters never try the true boundary, so two users are reported as unconfirmed runs.
     - high
     - Fixed in the specification: the split search tries every valid length shorter than the run from its left edge, longest first, and continues from the boundary it finds, within the split budget.
     - ``adjacent`` (4 + 6, 60 + 40, 24 x 4)
   * - S2
     - The cover code ``[1 -1]`` on the pilots reads as a 180-degree phase between the slots and rotates clean data by up to 77 degrees.
     - high
     - Fixed: the correlation's angle is reduced modulo half a turn before it is shared out.
     - ``freq_offset`` (cover-code user)
   * - S3
     - A reset of one domain leaves the APB registers and the core with different settings, and an APB reset alone leaves the core running.
     - high
     - Fixed: the core's copy returns to reset values on either reset, the APB side sends every setting again after either reset, and the core itself accepts twiddle writes only while disabled and idle.
     - ``reset_core``, ``reset_apb``, ``apb``
   * - S4
     - An asynchronously asserted reset reaches synchronously reset registers on different edges and can release a wrong record.
     - high
     - Fixed: assertion and release are both synchronized by two flops in each domain; ``rpt_valid`` falls within three cycles.
     - ``reset_core``; crossings check
   * - S5
     - A long subframe is already in processing when it must be dropped, and a short one can cost the next good subframe its buffer.
     - medium
     - Fixed: element 16,799 completes the subframe, later beats count one frame error, and a start that ends a short subframe reuses its buffer.
     - ``markers``
   * - S6
     - A threshold written during capture takes effect in the middle of that subframe's processing.
     - medium
     - Fixed: all settings are latched together when processing takes a buffer.
     - ``apb``
