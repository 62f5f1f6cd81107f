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

Third set: closure findings
---------------------------

C1 changed the architecture after RTL freeze, so its rule went through the
design review before the RTL was changed.  The reviewer had no part in the
rule and read the requirements and the changed Classification section.  Its
findings are C1-R1 to C1-R6.  The ``classify`` bench run failed on the old
rule (15 of its 27 records differed in order or EVM) before the RTL was
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - C1
     - The least-error rule reports a one-block QPSK user at 10 dB as 256-QAM with a small EVM, because a denser grid always leaves less error once noise fills its cells.
     - high
     - Fixed in the specification, model and RTL: QPSK when its normalized error is below 8/16 of the error that noise spread evenly over its decision cell would leave, else the highest of 16-, 64- and 256-QAM below 15/16, 13/16 and 12/16, else QPSK.  The EVM is measured against the decided order.
     - ``classify``; the model's statistical test (2,000 flat-channel and 1,000 selective-channel trials a point, seed 1), which fails on the old rule; unit bench of the classifier
   * - C2
     - The channel estimate's CORDIC differs from the exact ``rint(1024 atan2 / 2 pi)`` near a rounding boundary, so model and RTL are not bit-exact there and mutant 5 survives.
     - medium
     - Fixed: the specification gives the CORDIC as the RTL computes it (iterations, widths, rounding) and the model does the same bit for bit.
     - ``freq_offset`` (a subframe at a rounding boundary, which catches mutant 5); unit bench of the channel estimate
   * - C3
     - The clock trunk costs about 46 ps of latency and about 1,300 hold buffers against the tree builder's tree.
     - medium
     - Attempted and rejected: a trunk without the feed repeater gave 321.4 ps instead of 329.7 ps, but 4,173 hold buffers instead of 2,874.  The trunk of run 008 is kept.
     - runs/009 (trial at global route and final flow)
   * - C1-R1
     - On a three-tap channel the zero-forcing equalizer raises the noise where the channel fades, so records of 6 blocks or more are mostly misread near their order's lowest ratio.
     - medium
     - Stated as a limitation with its figures; the rule is not the cause (98 to 100% at 60 dB).  A minimum mean-square error equalizer would change the architecture.
     - the review's trials, in the specification
   * - C1-R2
     - A degraded 256- or 64-QAM record falls to QPSK or 16-QAM rather than to the next lower order, and the record has no field that marks it.
     - medium
     - Stated as a limitation with its figures.
     - the review's trials, in the specification
   * - C1-R3
     - The EVM has almost no resolution in the range where 256-QAM is used (median 0 to 1 at 35 to 40 dB).
     - medium
     - Stated as a limitation.
     - the review's trials, in the specification
   * - C1-R4
     - The widths of ``E_Q`` and of ``E_Q - T`` were not shown to fit 64 bits.
     - low
     - Stated: ``E_Q`` is below ``2^63`` at 100 blocks and ``T`` below ``2^44``, so both are exact in 64-bit two's complement.
     - unit bench of the classifier (full-scale records)
   * - C1-R5
     - The rule holds only over a window of input levels.
     - low
     - Stated: every point reaches 99% from 15 to 300 rms.
     - the review's trials, in the specification
   * - C1-R6
     - Some percentiles quoted for the fractions came from too few trials.
     - low
     - Corrected in the specification from the review's trials.
     - the specification's Classification section
