Bismite-SFA interface
=====================

The block sits between the FFT front end, which delivers resource elements on
``clk``, and the report processor, which takes records on ``clk``.  Both share
the core clock.  Software reaches the block over APB on ``pclk``.  This
document gives what is seen at the ports and in the registers, fully enough to
verify from.  The arithmetic behind each field is in the specification
(doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, at least 40 ns
   * - ``re_valid``
     - in
     - 1
     - clk
     - west
     - one resource element this cycle
   * - ``re_i``, ``re_q``
     - in
     - 10 each
     - clk
     - west
     - element, two's complement
   * - ``re_symbol_start``
     - in
     - 1
     - clk
     - west
     - first element of a symbol (subcarrier 0)
   * - ``re_subframe_start``
     - in
     - 1
     - clk
     - west
     - first element of a subframe (symbol 0, subcarrier 0)
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 64
     - clk
     - east
     - report record
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - east
     - report processor accepts
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1 each
     -
     - north
     - APB clock (100 MHz) and reset (active low, at least 40 ns)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - north
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - pclk
     - north
     - byte address (bits 1:0 ignored) and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - north
     - APB response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - south
     - shift enable, test mode (both 0 in function)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk or pclk
     - south
     - chains 0 to 6 on ``clk``, chain 7 on ``pclk``

``scan_out`` is tied low in the RTL and driven by the chains after scan
insertion.  In ``scan_mode`` the reset synchronizers are bypassed and each
domain's reset comes straight from its port.

Element input
-------------

A beat is a cycle with ``re_valid`` high.  There is no backpressure.  The beat
rules (start, short, long and misaligned subframes, overrun, disabled core)
are given in the specification, section Capture and subframe buffers.  Beats
are ignored while the core is in reset.  After ``rst_n`` rises the core stays
disabled until the APB side has sent the settings again, so beats are ignored
for up to 55 ns more (44 ns when no synchronizer resolves late).

Report output
-------------

``rpt_valid`` and ``rpt_data`` follow valid/ready rules: a record moves on a
cycle with both ``rpt_valid`` and ``rpt_ready`` high, and ``rpt_data`` is
stable while ``rpt_valid`` is high and ``rpt_ready`` low.  Records leave in the
order of their subframes and, within a subframe, of their first block.

.. list-table:: Record fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - ``START``
     - first block, 0 to 99
   * - 13:7
     - ``NBLOCKS``
     - number of blocks, 1 to 100; 0 for an empty subframe
   * - 18:14
     - ``U0``
     - slot 0 sequence group
   * - 19
     - ``V0``
     - slot 0 base sequence number
   * - 23:20
     - ``CS0``
     - slot 0 cyclic shift, 0 to 11
   * - 28:24
     - ``U1``
     - slot 1 sequence group
   * - 29
     - ``V1``
     - slot 1 base sequence number
   * - 33:30
     - ``CS1``
     - slot 1 cyclic shift
   * - 35:34
     - ``MOD``
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - 43:36
     - ``EVM``
     - mean error power in units of 1/4096 of the unit power, at most 255
   * - 51:44
     - ``SHARE``
     - peak share in units of 1/256 (lower of the two slots)
   * - 52
     - ``SINGLE``
     - present in one slot only: not equalized, ``MOD`` and ``EVM`` zero
   * - 53
     - ``SLOT``
     - with ``SINGLE``, the slot that holds the run; the other slot's fields are zero
   * - 54
     - ``UNCONFIRMED``
     - peak share below ``SHARE_THRESHOLD`` after the split search
   * - 55
     - ``JOINT``
     - the two slots were searched jointly
   * - 59:56
     - ``SUBFRAME``
     - processed-subframe count, modulo 16
   * - 60
     - ``LAST``
     - last record of its subframe
   * - 63:61
     -
     - zero

Registers
---------

APB transfers take no wait state, except twiddle writes, which wait for the
core's acknowledge (at most 20 ``pclk`` cycles).  The APB side leaves reset at
the second ``pclk`` edge after ``apb_presetn`` rises, or the third when its
synchronizer resolves late, and a transfer that begins before then waits until
it has.  Reads of unused addresses and of bits that no field names return
zero, and writes to them are ignored.  ``apb_pslverr`` is raised only in the
cases listed under Outcomes where requests meet, so writes to read-only
registers and to unused addresses are otherwise ignored without it.

Core-side registers are read from a snapshot that the core sends
continuously.  A read shows a change in the core when its setup phase ends at
the 14th ``pclk`` edge after the ``clk`` edge of the change or later (the 11th
when no synchronizer resolves late).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x5FA0_0LRR
     - constant; bits 11:8 give ``LANES``, bits 7:0 the revision (``RR``, see below)
   * - 0x004
     - ``CTRL``
     - RW
     - APB
     - 0x000A_0000
     - 0 ``ENABLE``; 1 ``JOINT``; 11:8 ``PUCCH_BLOCKS``; 19:16 ``PILOT_SHIFT`` (6 to 13; other values read back as written and act as the nearest bound)
   * - 0x008
     - ``DET_THRESHOLD``
     - RW
     - APB
     - 0x0001_0000
     - 22:0 block-energy threshold
   * - 0x00C
     - ``SHARE_THRESHOLD``
     - RW
     - APB
     - 0x0000_00FD
     - 7:0 peak-share threshold (1/256)
   * - 0x010
     - ``SPLIT_BUDGET``
     - RW
     - APB
     - 0x0000_0100
     - 15:0 split budget a subframe, in units of 1,024 cycles, charged the listed cost of each prefix search (specification, Confirmation and the split search)
   * - 0x014
     - ``STATUS``
     - RO, bit 3 W1C in the metal revision
     - APB
     - 0x0000_0001
     - 0 ``CORE_RESET`` (core in reset); 1 ``CORE_IDLE`` (from the snapshot, set while the core's copy of ``ENABLE`` is low and no subframe is being filled, processed or transformed, whatever the report FIFO holds, which is when twiddle writes are accepted); 2 ``SYNC_PENDING`` (settings not yet acknowledged by the core); 3 ``SATURATED`` (a metric sum has clamped at full scale since the core reset, or since the last clear in the metal revision, kept over an APB reset and 0 while ``CORE_RESET`` is set; reads 0 in the base revision)
   * - 0x018
     - ``OVERRUN_COUNT``
     - RO
     - core
     - 0
     - 15:0 subframes lost for want of a free buffer
   * - 0x01C
     - ``FRAME_ERROR_COUNT``
     - RO
     - core
     - 0
     - 15:0 short, long or misaligned subframes
   * - 0x020
     - ``SUBFRAME_COUNT``
     - RO
     - core
     - 0
     - 15:0 subframes processed
   * - 0x024
     - ``RECORD_COUNT``
     - RO
     - core
     - 0
     - 15:0 records written to the FIFO
   * - 0x028
     - ``LAST_CYCLES``
     - RO
     - core
     - 0
     - 20:0 ``clk`` cycles from taking the last processed buffer to freeing it, 0x1F_FFFF for that many or more
   * - 0x400 to 0x7FC
     - ``TWIDDLE[0..255]``
     - WO
     - core
     -
     - twiddle table word ``(address - 0x400) / 4``; reads return zero

``SYNC_PENDING`` reads 0 while ``CORE_RESET`` is set.  ``CORE_IDLE`` reads 0
from the second ``pclk`` edge at which ``CORE_RESET`` reads 1 until the first
snapshot after release, and a read whose setup phase ends at the first such
edge can still show the last snapshot's value.  Settings written during a
core reset are kept, and after release the APB side sends every setting
again.  ``SYNC_PENDING`` then reads 1 until the core has them, except in a
read whose setup phase ends at the first ``pclk`` edge after ``CORE_RESET``
clears, which shows 1 only when a settings write was still waiting to be
sent, such as one made during the reset.

Counters saturate at 0xFFFF.  ``ID`` reads ``0x5FA0_0000 | (LANES << 8) |
RR``, where the revision field ``RR`` tells software which of the three
revisions it runs on.

.. list-table::
   :header-rows: 1

   * - revision
     - configuration
     - ``ID`` bits 7:0
     - ``STATUS.SATURATED``
   * - base
     - ``sfa``
     - 0x01
     - reads 0
   * - ECO
     - ``sfa_eco``
     - 0x01
     - sticky until the core reset
   * - metal
     - ``sfa_metal``
     - 0x02
     - sticky until the core reset or a write of 1

Clearing SATURATED
------------------

In the metal revision a write to ``STATUS`` with bit 3 set clears
``SATURATED``.  The other bits of the write are ignored, and the rest of
``STATUS`` stays read-only.  The write completes in its access phase without
wait state or ``apb_pslverr``.  In the base and ECO revisions a write to
``STATUS`` has no effect.

The write is taken at the rising ``pclk`` edge that ends its access phase,
called W below.  From W a request flop is high for one ``pclk`` cycle, which
is 10 or 11 ``clk`` cycles.  Two ``clk`` flops carry it into the core, where
it rises at the second ``clk`` edge after W, or at the third when the first
stage resolves late.  The flag is cleared once, at the next ``clk`` edge,
which therefore comes at most 4 x 0.943 ns = 3.8 ns after W.  A clamp in the
``clk`` cycle that ends at that edge leaves the flag set, and a clamp in any
later cycle sets it again, also while the synchronized request is still high.

The flag reaches ``STATUS`` through the existing two-flop synchronizer, whose
first stage therefore samples the cleared flag at W + 1.  A read returns
``STATUS`` as it stands at the ``pclk`` edge that ends its setup phase, so,
with no clamp after the clear, reads return the following.

.. list-table::
   :header-rows: 1

   * - setup phase of the read ends at
     - idle ``pclk`` cycles between the write and the read
     - ``SATURATED``
   * - W + 1
     - 0 (back to back)
     - the flag as it was before the write
   * - W + 2
     - 1
     - the flag as it was before the write
   * - W + 3 or later
     - 2 or more
     - 0

The read latency is therefore 3 ``pclk`` cycles from W to the end of the
read's setup phase.  A clamp after the clear makes later reads return 1, from
the first read whose setup phase ends two ``pclk`` edges after the first
synchronizer stage sampled the new clamp.

Each write with bit 3 set clears the flag once.  Of two writes back to back,
whose requests are one ``pclk`` cycle apart, the second clears a clamp that
came after the first.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB access during core reset
     - core-side registers and the twiddle table: completes in the access phase with ``apb_pslverr`` and no effect; APB-side registers: as usual
   * - core reset during a twiddle write's wait
     - the write completes with ``apb_pslverr``, and the table word may or may not have been written.  When the core's acknowledge reaches the APB side before the reset does, the write completes without ``apb_pslverr`` and the word has been written.
   * - twiddle write while enabled or processing
     - rejected: completes with ``apb_pslverr`` and no effect
   * - twiddle write while ``SYNC_PENDING`` reads 1
     - judged against the core's ``ENABLE`` either before or after the pending settings reach the core
   * - settings written during processing
     - take effect at the next subframe that processing takes after the core has them.  Processing takes a full buffer at the second ``clk`` edge after the edge that samples its last element, or, while another subframe is in processing, at the second ``clk`` edge after that subframe's last record enters the report FIFO.  The core has a write's settings by the time ``SYNC_PENDING`` reads 0 after it, so a subframe taken in between uses the settings from before or after the write, never a mixture.
   * - two settings writes before the first is acknowledged
     - the core receives the later values; intermediate values may never reach it
   * - subframe start with both buffers busy
     - overrun counted, subframe ignored
   * - short subframe (start before element 16,799)
     - frame error counted, same buffer reused for the new subframe
   * - long subframe (beats after element 16,799)
     - one frame error counted; the subframe is processed
   * - symbol marker misplaced or missing
     - frame error counted, subframe dropped
   * - report FIFO full
     - processing stalls; nothing is dropped
   * - markers during core reset
     - ignored
   * - ``ENABLE`` cleared while filling
     - the filling subframe is dropped, full buffers not yet taken are freed, the subframe in processing completes
   * - ``STATUS`` write with bit 3 set during core reset (metal revision)
     - completes in its access phase without ``apb_pslverr`` and has no effect, since the core reset has already cleared the flag
   * - ``apb_presetn`` alone during a clear (metal revision)
     - a write whose access phase has ended still clears the flag, because the request flop is already set and the flops in the core are not reset by the APB reset.  A write that the reset cuts short is not taken, and the flag is kept.
   * - ``rst_n`` alone during a clear (metal revision)
     - the flag reads 0 while ``CORE_RESET`` is set and after release until the next clamp, and the write completes without ``apb_pslverr``
   * - both resets during a clear (metal revision)
     - as ``rst_n`` alone
   * - clamp in the ``clk`` cycle in which a clear takes effect (metal revision)
     - the flag stays set
