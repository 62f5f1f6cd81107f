010 Functional ECO
==================

The ECO revision clamps the metric sums at full scale and adds the sticky
``STATUS.SATURATED`` flag.  It was made on the routed database frozen in run
009 by the scripted ECO stage (``make eco``): the patched RTL from eco/ is
synthesized alike, the fan-in cones of every register, macro pin and port
whose function changed are copied into a copy of the database, the dead
gates are swept, the new cells are placed and legalized with every base cell
held, and the changed nets are routed again, filled and extracted.

Patch
-----

The first patch formed each sum as a 33-bit add.  Synthesis then built all
five adders anew, so the changed cones reached down to the adders' inputs:
684 cells to copy, and -597 ps on placement estimates.  The patch now keeps
the 32-bit adds of the base revision and forms the carry out from the top
bits of the operands and of the sum, and the select's output is kept through
synthesis.  The cones then stop at the base revision's selects.

.. list-table::
   :header-rows: 1

   * - patch
     - cells to copy
     - endpoints changed
     - worst slack before repair
   * - 33-bit adds
     - 684
     - 385
     - -597 ps (placement estimates)
   * - carry from the top bits, select kept (recorded)
     - 316
     - 385
     - -58.0 ps (global routes)

The endpoints are the 256 write-data pins of the four metric banks, the D
pins of the 128 forwarded-sum flops and the STATUS read register's bit 3.
The three new flops are the flag and the two stages of its synchronizer.

Placement, clock and scan
-------------------------

Each new cell starts at the mean of what it connects to and is legalized with
every base cell held, into the sites held free beside the accumulator and
the APB status multiplexer.  Each new flop takes the leaf net of the nearest
register on the same ungated branch of its clock, so no tree cell is added,
and the scan enable of that register.  The flag joins core chain 4, one of
the shortest, so the core chains stay within one flop of each other; both
synchronizer stages join chain 7 after a flop that drives the next one's
scan input directly, so no chain ends on either stage.  A first build put
the flag on chain 5, which left the core chains two flops apart, and the
floorplan check failed on it::

    FAIL clk chains are not balanced: [1910, 1911, 1910, 1911, 1910, 1912, 1911]

Repair on global routes saw every base cell held, so it sized and buffered
the new cells alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 009)
     - ECO
     - source
   * - cells added / removed
     -
     - 378 / 191
     - sign-off frozen (the ECO stage's own count: 378 / 191)
   * - base cells moved / resized
     -
     - 0 / 0 (goal at most 200)
     - sign-off frozen and goals, and the ECO stage's own count
   * - nets rerouted
     -
     - 962 (the ECO stage's own count: 720)
     - sign-off frozen
   * - metric loop, setup at SS
     - +94.5 ps (``forward_sum[0][25]``)
     - +21.5 ps (``forward_sum[2][19]``)
     - flow/metric_loop.tcl on the extracted layout
   * - metric loop, hold at FF
     - +22.3 ps
     - +26.7 ps
     - flow/metric_loop.tcl
   * - setup slack, whole block
     - +35.8 ps
     - +14.8 ps (the metric loop)
     - sign-off slack
   * - hold slack, whole block
     - +1.4 ps
     - +1.8 ps
     - sign-off slack
   * - placed cells
     - 95,657
     - 95,844
     - sign-off placement
   * - power at TT (estimate)
     - 208.6 mW
     - 208.6 mW
     - sign-off power

The sign-off counts every net whose wires differ, and the ECO stage only the
nets whose pins it changed, which is why the two counts of rerouted nets
differ.  The sign-off's STA and the flow's put the loop 6.7 ps apart
(+14.8 ps against +21.5 ps), both from the same extracted parasitics.  The
worst path runs from a metric bank's read data through the half select, the
adder, the new carry and its OR to a forwarded-sum flop.

Equivalence
-----------

The sign-off's equiv group proved every output, register and macro input of
the ECO netlist equal to the patched RTL's synthesis, and its rtl group
compared the netlist with the patched RTL (11,913 of 13,729 registers proved,
the rest by 64 random runs of 20,000 cycles with no difference).  The
equivalence tool proved the ECO's final netlist equal to the patched RTL
with scan held off (``make eco-eq``): its verdict was equivalent, with exit
status 0.

Sign-off
--------

The whole sign-off of signoff/sfa_eco.toml on the recorded layout passed,
and runs/signoff.csv holds its figures::

    PASS  frozen       6 of 6 items passed, 436 s
    PASS  lvs          7 of 7 items passed, 656 s
    PASS  drc          3 of 3 items passed, 1677 s
    PASS  rtl          7 of 7 items passed, 1936 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=208.64 period_ns=0.943 setup_slack_ns=0.014802 hold_slack_ns=0.001797 ... eco_cells_changed=0
    SIGNOFF PASS sfa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first ECO layout (flag on chain 5) also gave SIGNOFF PASS, which does
not judge chain balance.  The project's own scripts on the recorded layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state (patched RTL)
     - no unknown control output after reset, ``STATUS`` read as 0x00000002
   * - scan shift
     - 8 of 8 chains shift through, 13,707 flops
   * - SLVT share
     - 16.9%
   * - clock figures
     - latency at most 341.0 ps at SS, clock-pin slew 36.6 ps at TT, as in run 009
   * - floorplan check
     - no miss; chains [1910, 1911, 1910, 1911, 1911, 1911, 1911, 332]

Repeatability
-------------

The release build from a clean checkout of commit 4fee274 gave the base
revision's final DEF and netlist with the digests of run 009, and the ECO's
final DEF with the digest of the recorded ECO layout
(``a38347d55d8db0cd2bd5f4e57364859dba9e898f8fa24cb7613662c43caf3e60``).
