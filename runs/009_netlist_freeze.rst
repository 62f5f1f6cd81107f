009 Netlist freeze
==================

This run closes the base revision.  It takes the corrected locked limits
(a ceiling of 190,000 cells and the frozen outline as a goal), the
classification rule of finding C1, the exact CORDIC of finding C2 and one
attempt at the clock trunk (finding C3), and rebuilds the layout from
synthesis on the frozen outline.

Classifier
----------

The ``classify`` bench run was written from the specification's new rule
and run on the unchanged classifier before the RTL was changed.  The bench
had no entry for the run yet, so the case went through the plain path, and
15 of its 27 records differed::

    ERROR 45565.636 ns cycle 48319: test freq_offset: record 0 (case subframe 0, record 0): expected 0x000afff20e138080 got 0x000afffe0e138080, expected/got: MOD 0/3
    ERROR 49629.966 ns cycle 52629: test freq_offset: record 1 (case subframe 0, record 1): expected 0x000b2ff045814082 got 0x000b28ec45814082, expected/got: MOD 0/3 EVM 255/142
    ERROR 74015.946 ns cycle 78489: test freq_offset: record 7 (case subframe 0, record 7): expected 0x000f7af64611808e got 0x000f711e4611808e, expected/got: MOD 1/3 EVM 175/17

The old rule reported QPSK and 16-QAM records as 256-QAM.  The classifier
now keeps the sign of each order's fit pass and measures the EVM in a last
pass against the decided order.  The best-error compare phase and its
registers went, so the unit lost 65 flops.  After the change all twelve
bench runs pass bit-exact against the model, and the classifier takes
about 240 cycles after the last sample.  The workload subframe takes
848,405 cycles against 1,060,000.

The model's statistical test draws 2,000 flat-channel and 1,000
frequency-selective records a point (seed 1) at each order's lowest ratio
and every 3 dB above it up to 40 dB. Every point on the flat channel reaches
99%, and the test fails on the old rule. The frequency-selective figures and
the review's limitations are in the specification.

Clock trunk attempt
-------------------

Run 008 left the trunk at 329.7 ps of latency and 2,874 hold buffers,
against 283.2 ps and 1,574 for the tree builder's own tree.  The trunk is
already the shortest tree in which every column buffer is reached over the
same wire.  The west columns' detour through the band's middle is what
equalizes them, and a tree that takes the west columns directly balances
wire against cells, which drifts apart at FF as the repeater chain of run
008 did.  The stage count was the part left to change.  The attempt removed
the repeater halfway along the feed, so the root drives the 214 um feed to
the two middle drivers directly and every branch has one cell fewer.

It was built from run 008's placement (same netlist and flow, with only the
trunk script changed) through the tree, global route with its repair, and
the final database.

.. list-table::
   :header-rows: 1

   * - trunk
     - latency at SS (own script)
     - hold buffers
     - cells
     - setup / hold FF in the flow
   * - run 008 (feed repeater)
     - 329.7 ps
     - 2,874
     - 94,184
     - +28.7 / +6.3 ps
   * - no feed repeater
     - 321.4 ps
     - 4,173
     - 95,274
     - +24.8 / +6.4 ps

The tree builder's report put the common path 18 ps shorter, and the
latency fell by 8 ps, but repair at global route added 3,350 hold buffers
against 2,140.  Which paths needed the extra buffers was not traced.  The
attempt fails the rule set for it (fewer hold buffers), so no whole
sign-off run was spent on it, and the trunk of run 008 is kept unchanged.

Rebuild
-------

The layout was rebuilt from synthesis at commit 3686320 with the floorplan
taking the frozen die and core as fixed.  Nothing broke that needed a fix:
setup, hold, slew and capacitance, the router's check, the drop, the
crossings and the equivalence all passed on the first build.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold SS / FF
     - cells
     - SLVT
   * - placement
     - +17.7 ps
     - +28.9 / -3.7 ps
     - 92,018
     - 10.0%
   * - clock tree
     - +17.0 ps
     - +20.9 / +6.0 ps
     - 93,246
     - 10.6%
   * - global route
     - +20.3 ps
     - +20.4 / +6.8 ps
     - 95,657
     - 16.9%
   * - final
     - +26.9 ps
     - +20.6 / +6.4 ps
     - 95,657
     - 16.9%

The SLVT share rose from 9.7% in run 008 to 16.9%.  At global route the
hold repair inserted 2,318 buffers and left setup at +11.5 ps, where run 008
had +27.8 ps.  The setup pass that follows then changed the threshold of
4,035 cells, where in run 008 it changed none.  The share stays well under
the 32% limit, and the sign-off's power grew by 0.2 mW.

Repeatability
-------------

Two builds from synthesis at the same commit, side by side at the pinned
thread counts (four, and eight for the tree and the route), gave the same
final DEF and netlist.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 of both builds
   * - ``6_final.def``
     - ``b8148fb1f07dcc18d61f63032e709969a071714389b72fd95f5554e4a7bb79d4``
   * - ``6_final.v``
     - ``20c970aa0c8a24b7005924607c50c749ba5439cbb216beb065e0978655b3fd5f``

Sign-off
--------

The whole sign-off on this layout passed every check, and runs/signoff.csv
was renewed with its figures::

    PASS  slack        36 of 36 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 477 s
    PASS  gatesim      24 of 24 items passed, 956 s
    PASS  ir           2 of 2 items passed, 1262 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  rtl          7 of 7 items passed, 1716 s
    figures: bench_subframe_cycles=8.484e+05 synth_cells=83563 die_area_um2=96984 core_area_um2=94289 cell_area_um2=13596 wire_length_um=1.0766e+06 power_mw=208.63 period_ns=0.943 setup_slack_ns=0.035771 hold_slack_ns=0.001387 ...
    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's hold slack fell from +6.1 ps in run 008 to +1.4 ps, at FF on
a scan link (``u_control.main_u[0][3]`` to the scan input of
``u_control.found_v[0]``), which the flow's own figure at FF (+6.4 ps) does
not single out.  It passes, with the least margin of the layout.

The project's own scripts pass on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state
     - no unknown control output after reset (3,511 clk and 328 pclk cycles, 3 reads)
   * - scan shift
     - 8 of 8 chains shift through, 13,704 flops
   * - SLVT share
     - 16.9% of 95,657 cells (at most 32%)
   * - clock figures
     - latency at most 341.0 ps at SS (at most 350 ps), clock-pin slew 36.6 ps at TT
   * - floorplan check
     - no miss; die 354.24 x 273.78 um, core aspect 1.299

The latency is 11.3 ps above run 008's 329.7 ps with the same trunk.  The
worst sink (``u_chest.s8_product[1][19]``) sits on a tree that the tree
builder grew below its tap from the new placement.  It meets the 350 ps
limit with 9 ps to spare, and the 300 ps aim stays missed.

Netlist freeze
--------------

The RTL, the flow's scripts and settings, the clock trunk and the outline of
commit 3686320 are frozen.  The functional ECO starts from this routed
database and changes none of them.
