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

Fourth set: power recovery and hand-off findings
------------------------------------------------

The power recovery of release 1.1 went through the design review before
the RTL was changed, as findings P1 to P4.  Findings H1 to H3 come from the
hand-off review of release 1.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - P1
     - A weak gate cell in place of the strong buffer that fed each macro clock pin makes the macros late: a 256x256 pin about 19 ps, a register file about 10 ps, which eats the ECO's metric-loop slack, pushes a pin past 350 ps and brings back the hold misses at the register files' inputs.
     - high
     - Fixed.  The macro gate cell is ``ICGx8DC`` in SLVT, a register file's two gates share one feed net, and each macro gate is fed from its column through a buffer chain of its own, sized to reach the pin no later than in release 1.0.  On the release 1.1 base layout every macro pin arrives 7.9 to 51.3 ps earlier than in run 009 at SS and 2.0 to 38.0 ps earlier at FF (runs/014), and the ECO revision's metric loop keeps +40.0 ps at SS on the flow's extraction of its final layout (runs/014).
     - the clock figures of every macro pin at SS and FF against run 009 (``make clock-figures``); the metric loop's slack in both revisions; the sign-off's hold
   * - P2
     - Gates inserted by synthesis have their test enable tied off, so a group whose enable register shifts a 0 gets no edges in shift mode and its chain is corrupted; they also have no name for the equivalence proof and the ECO.
     - high
     - Fixed.  Registers are gated only through ``sfa_clock_gate`` in the RTL, with the test enable on ``scan_en``, and synthesis adds no gates.
     - the scan shift simulation of every chain with random contents on the final netlist (``make scan-shift``); the sign-off's equiv and rtl groups and the equivalence proof
   * - P3
     - The core's copy of the settings, cleared by either reset, gated with the core reset alone stays shut during an APB reset alone, so the core keeps taking subframes.
     - medium
     - Fixed.  A gate is held open by every reset that clears a register behind it, as the clock gate rule now says; the settings gate takes both resets.  The locked bench's ``reset_apb`` run does not see the fault, because the APB side sends the reset values again after release, so the register comparison with release 1.0 under an APB reset during processing stands in for it.
     - ``make compare-registers`` (every register equal to release 1.0's with the allocation mend of release 1.3, cycle for cycle, with an APB reset alone in mid-traffic) and its bad case, which gates the copy with the core reset alone and fails; the four-state check
   * - P4
     - A rebuilt tree moves the mean clock arrival that the front end and the report processor are matched to, by tens of picoseconds, and the block's own sign-off cannot see it.
     - medium
     - Fixed.  The mean arrival of each clock is matched to release 1.0 at the clock-tree stage, with buffers at the root where the tree is faster.  The mean arrival of ``clk`` is 324.3 / 264.2 / 233.1 ps and of ``pclk`` 90.6 / 68.8 / 57.4 ps at SS / TT / FF, within 2.8 ps of run 009 (runs/014).
     - the clock figures against run 009 at SS, TT and FF; the integration notes
   * - H1
     - Run 009's worst hold path (+1.4 ps at FF) is a scan link between two band branches of the trunk whose clocks drift 50 ps apart at FF, and the chains are stitched across branches.
     - medium
     - Fixed at both causes.  After the tree the chains on ``clk`` are stitched again in the tree's order, so that a link leaves its branch only where a subtree ends, and the taps and gates are balanced once more on the global routes at SS and FF.  In the tree comparison the scan links needed one hold buffer, against 1,766 in run 009, and run 009's worst path no longer exists.  The worst hold slack of the release 1.1 base is +7.4 ps, against +1.4 ps, with 1,115 hold buffers against 2,755 (runs/014).  The restitch left three chains ending inverted against the chain file, found by the scan shift check; a scan tail stage after routing corrects such tails (runs/014).
     - the sign-off's hold at FF; runs/012; ``make scan-shift`` on both final layouts
   * - H2
     - Finding C3 recorded that a trunk without the feed repeater added 1,300 hold buffers, but not which paths needed them.
     - low
     - Traced for the trunk and for the tree builder's own tree (runs/012).  Two thirds of run 009's hold buffers served scan links between branches of the trunk, the likeliest cause of C3's extra buffers, whose layout was not kept.  The trunk stays: the tree builder's tree cost 1.5 mW less clock power, but its mean arrival came 40 ps before release 1.0's, its latest register missed 350 ps, and it needed 2,208 hold buffers against the trunk's 507.
     - runs/012
   * - H3
     - The rebuild of run 009 raised the SLVT share from 9.7% to 16.9%, and nothing recovered it.
     - low
     - Fixed.  After the last repair at global route, cells with slack go back to LVT or RVT, and swaps on paths that fall under the setup floor or break a slew limit are taken back.  The SLVT share is 4.1%, against 16.9% (runs/014).
     - ``make slvt-share``; the flow report

Fifth set: spare cells, metal-only revision and hand-off findings
-----------------------------------------------------------------

The spare-cell plan and the metal-only revision went through the design
review as findings SC1 to SC3.  Findings H4 and H5 come from the hand-off
review of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - SC1
     - A level clear loses a clamp inside it.  The request flop is high for one ``pclk`` cycle (10 ns), so the synchronized request is high for 10 or 11 ``clk`` cycles.  With the flag cleared in each of them, a clamp in the fourth cycle sets the flag (set wins) and the fifth cycle clears it again.  ``STATUS.SATURATED`` then reads 0 while a metric written after the clear holds full scale.
     - high
     - Fixed.  A third ``clk`` flop detects the synchronized request's rising edge, and the flag is cleared in exactly one ``clk`` cycle, with set winning in that cycle.
     - a bench case of ``sfa_metal`` with a clamp in each of the 12 cycles after the synchronized request rises, and its bad case (``make metal-bench-bad``, a level clear), which fails; the four-state and equivalence runs of ``sfa_metal``
   * - SC2
     - Marking the spares dont_touch at creation stops the tree, the restitch and the ECO.  A dont_touch instance refuses any pin change, so the trunk's reconnection of every free register's clock pin, the chain restitch in clock-tree order, the functional ECO's chain insertion and the metal stage's rewiring each stop at the first spare.  Keeping hold repair off the spares' scan links would also leave shift-mode hold at FF unfixable where a spare's leaf and its neighbour's drift apart.
     - high
     - Fixed.  The spares are created unmarked and placed FIRM on legal sites.  Their gates lie on no timing path, placement holds their tie nets, threshold recovery swaps only SLVT and LVT cells that are not FIRM while the spares are RVT and FIRM, and the report of every stage fails if a spare's master has changed.  The tree, the restitch and hold repair treat their clock and scan pins like any chain flop's, and the ECO's chain insertion passes over a link whose next flop is a spare.
     - the base build with spares through routing; shift-mode hold at FF in the sign-off; the scan shift simulation of all three revisions; the functional ECO's figures on the new base
   * - SC3
     - The grid misses its coverage and count.  At a 35 um pitch the centre of a grid square is 35 um (Manhattan) from its four groups, over the 30 um target.  A channel without groups has sites about 84 um from the band, and the west margin's corners are about 86 um away.  42 groups of 13 cells are 0.6% of 92,651 cells, not 1%.
     - medium
     - Fixed.  The grid has a pitch of 28 um over the whole standard-cell area, channels and margins included, and groups are added where narrow parts leave sites out of reach.  The base has 85 groups (58 on the grid, 27 for reach) and 1,105 spare cells, 1.18% of the placed cells, and its farthest site is 29.1 um from a group's centre (runs/016).  The plan's 65 groups counted grid points alone.
     - the spare reach figure of the floorplan check (every site's distance to its nearest group, and the count by cell type) on the placed and final layouts, and its bad case (``make check-spares-bad``), which leaves out the group nearest the least covered site and fails
   * - H4
     - The restitch in clock-tree order leaves each chain's tail polarity to whatever inverters repair built for the old last flop.  Release 1.1 corrected it by a stage after routing that removes a routed inverter (runs/014).
     - medium
     - Fixed at the cause, in the clock stage.  Each chain ends at the farthest of its tail's repeaters from which the scan output is reached through an even number of inverters, and the repeaters before it are removed.  The database that routing writes is the final one, and the scan tail stage is gone.
     - ``make scan-shift`` on all three final layouts: 8 of 8 chains on each (runs/016)
   * - H5
     - The largest transition at a clock-tree pin was 195.3 ps at SS, 194.5 ps at TT and 197.7 ps at FF on the release 1.1 base.  Being the same at every corner, it is the RC of a long trunk or feed net with too few repeaters, not a weak cell.  The constraints set no clock-path transition limit, so only the library's 320 ps held the tree.
     - medium
     - Fixed.  The constraints limit the clock-path transition to 100 ps on both clocks in both modes, the tree is built to meet the limit at SS, and the clock figures fail on any tree pin over it.  The trunk halves now carry only their columns, the register gates hang on drivers of their own at the split with their balance buffers spread along the way, and the feed's repeater stands at 0.65 of the way (0.55 up to release 1.2), so that the trunk's middle net, which ends in four buffer inputs at the split, stays short.  The largest tree-pin transition is 86.9 / 86.6 / 89.8 ps at SS / TT / FF on the release 1.2 base (runs/016), 86.7 / 76.9 / 79.8 ps on the release 1.3 base (runs/020) and 73.9 / 72.9 / 75.4 ps on the release 1.4 candidate's base (runs/021), on the sign-off's parasitics.
     - the sign-off's electrical check against the constraints' limit; ``make clock-figures`` and its bad case
