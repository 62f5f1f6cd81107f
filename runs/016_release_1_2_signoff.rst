016 Release 1.2 sign-off
========================

Release 1.2 was signed off from clean checkouts, each with an empty build
folder and an empty home folder, by ``make signoff SIGNOFF_FLAGS=--record``.
That target rebuilds the base revision from synthesis, the ECO revision
from the base's routed database, the metal-only revision from the ECO
revision's, and the views of all three, then runs the sign-off command on
the three configurations, recording their figures in runs/signoff.csv, and
the project's own scripts on the three layouts.

First run: the clock tree early against release 1.0
---------------------------------------------------

The checkout of f727735 built the three revisions; the base revision's
sign-off gave::

    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +30.9 ps and hold +8.3 ps.  The own clock figures on the same
layout and the sign-off's parasitics (run in the main checkout, whose build
of the same commit gave the same final DEF) found the core clock early::

    ss_func   clk       313.6        322.2     -8.6
    tt_func   clk       252.6        261.9     -9.3
    ff_func   clk       220.4        230.3     -9.8
    clock-figures: FAIL max latency 332.4 ps at SS (at most 350.0) ... 3 misses, 3 against release 1.0

The clock-tree stage matches the mean arrival on placement estimates to
release 1.0's figures at that stage (281.4 and 186.0 ps at SS and FF), and
read 280.1 and 182.3 ps.  Release 1.0's tree gained 40.8 and 44.3 ps from
there to the sign-off; the trunk of finding H5, whose clock gates take
drivers of their own, gains 33.5 and 38.1 ps.  The stage now aims at
release 1.0's sign-off means less that gain, 288.7 and 192.2 ps (424a45d),
and puts one root buffer in.  The run was stopped after the base
revision's sign-off, so that one whole sign-off runs at a time.

Second run
----------

The checkout of 424a45d rebuilt the three revisions.  Its base, ECO and
metal-only final DEFs and netlists equal those of a build of the same
commit in the main checkout (DEF sha256 ``1a765c3c...``, ``ada09ee1...``
and ``eb6b1bc9...``), so two builds of one commit give the same layouts.
The base revision's sign-off::

    SIGNOFF PASS sfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.035706 hold_slack_ns=0.010089 power_mw=111.18 ir_drop_pct=1.54

The own clock figures on its parasitics::

    scene     clock   mean ps  release 1.0   change
    ss_func   clk       326.6        322.2     +4.4
    ss_func   pclk       87.3         90.2     -2.8
    tt_func   clk       262.2        261.9     +0.4
    tt_func   pclk       66.3         68.1     -1.8
    ff_func   clk       228.4        230.3     -1.9
    ff_func   pclk       55.1         56.2     -1.0
    ss_func   34 macro pins from 238.3 to 314.3 ps, at most -15.4 ps against release 1.0
    ff_func   34 macro pins from 166.1 to 227.0 ps, at most -7.4 ps against release 1.0
    clock-figures: PASS max latency 344.4 ps at SS (at most 350.0) ..., 0 misses, 0 against release 1.0

and the largest transition at a tree pin is 86.9 / 86.6 / 89.8 ps at SS /
TT / FF.  Power by class (``make power-classes``, mW)::

    macros, stated      83.00
    macro views         11.65      24
    registers            7.01   13721
    clock network        5.22     936
    other logic          4.08  276813
    hold buffers         0.01     897
    spare cells          0.21    1105
    standard cells      16.53  293472
    power-classes: FAIL standard cells 16.5 mW (at most 16.5)

The standard cells draw 16.53 mW against the 16.5 mW aim, 0.6 mW more
than release 1.1's 15.92 mW: the clock network gains 0.46 mW (two more
trunk drivers for the clock gates, the root buffer of the latency match and
the clock pins of 170 spare flops, which sit in the clock network's
leaves), the spare cells draw 0.21 mW, and the registers and other logic
0.06 mW less.  The miss stands in signoff/pending with these figures.

The ECO revision's sign-off failed on one hold endpoint::

    FAIL  slack        34 of 36 items passed
      hold/func/FF: -0.004475 ns (at least 0), u_control.main_v[1]$_DFFE_PP_/QN to u_metric.saturated$_DFFE_PP_/SI; 1 of 32224 endpoints miss
      hold/shift/FF: the same endpoint
    SIGNOFF FAIL sfa_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: frozen 6 of 6 (0 cells moved or resized, 1,248
added, 309 removed), equiv, rtl, gatesim, crossings, setup +35.7 ps, power
111.22 mW, IR drop 1.55%.  The failing path is the scan link that the ECO
inserts ahead of the flag's flop.  The ECO stage repairs hold on the
router's estimates with a 5 ps margin and leaves ends that meet it alone;
this link read at least +5 ps there and -4.5 ps at the sign-off's FF
extraction.  The ECO stage now aims hold at 15 ps, as its setup repair
already does (7f49ce2 and after); that change has been built in the main
checkout only (below), not yet from a clean checkout.

The own clock figures on the ECO layout and its sign-off parasitics: clk
326.7 / 262.3 / 228.5 ps and pclk 87.5 / 66.4 / 55.2 ps (within 4.5 ps of
release 1.0's ECO layout), latest register 344.9 ps, every macro pin
earlier by 15.7 ps at SS and 7.5 ps at FF at least, largest tree-pin
transition 89.8 ps; 895 hold buffers; 4.8% SLVT; metric loop +52.9 ps at
SS (``make metric-loop``, the flow's extraction).

The metal-only revision of this build used 89 spares (4 ``SDFHx1``, 23
``NOR2x1``, 21 ``NAND2x1``, 15 ``INVx2``, 14 ``OA21x2``, 5 ``AO21x1``, 5
``AOI21x1``, 2 ``OAI21x1``), rerouted 171 nets and changed no cell;
``make metal-layers`` found shapes changed on M2 to M7 and V1 to V6 only
(294,420 cells compared, none changed).  Its new paths miss setup on the
flow's extraction (``make metal-paths``)::

    figure: metal_func_setup_ss_ps -167.5
    figure: metal_func_hold_ff_ps 23.3
    figure: metal_shift_setup_ss_ps -218.1
    figure: metal_shift_hold_ff_ps 23.3

The flag's D input is the worst in the function mode.  The ECO revision's
own path there has +47.3 ps; the metal revision's runs from the metric
add's carry through four spare gates of x1 drive (NAND2, NOR2, AOI21,
OAI21) in groups up to 55 um apart, since the mapping takes the nearest
free spare of each type with no regard to timing.  In the shift mode the
flag's and the ``ID`` bits' inputs miss their maximum delay by 218.1, 93.8
and 14.1 ps.  The row stands in signoff/pending.

The metal-only revision's sign-off, when the session stopped the run::

    FAIL  electrical   9 of 13 items passed
      slew/func/SS: 44 pins over; worst spare_84_nor2/B 0.5161 ns (at most 0.32)
      slew/func/TT: 3 pins over; worst spare_84_nor2/B 0.3421 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
      setup/func/SS: -0.16695 ns, u_metric.update_bank[2]$_DFFE_PP_/QN to u_metric.saturated$_DFFE_PP_/D
      setup/shift/SS: -0.24693 ns, rst_n to u_metric.saturated$_DFFE_PP_/D; 3 of 32234 endpoints miss
      hold/func/FF and hold/shift/FF: -0.004539 ns, the ECO revision's end
    PASS  lock, size, placement, structure, grid, bench, design, crossings (9 of 9),
          parasitics, corners, macros, coverage, frozen (10 of 10), lvs,
          exceptions, constrained, clocks, sdc, gatesim (24 of 24), power, routing

The rest (equiv, rtl, ir, drc, mutants and the record) had not run when the
run was stopped to land the session, and ``signoff run --release`` has run
on none of the three configurations.

Own scripts
-----------

The stop ended the run before its own scripts.  They ran in the main
checkout instead, on the same layouts (the clean checkout's ECO and metal
DEFs and netlists copied out, the base's equal by digest) and, where they
read parasitics, on the clean checkout's sign-off extraction:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - ECO
     - metal-only
   * - four-state
     - PASS
     - PASS
     - PASS (both patches)
   * - scan-shift
     - PASS, 8 of 8, 13,877 flops
     - PASS, 8 of 8, 13,880 flops
     - PASS, 8 of 8, 13,880 flops
   * - slvt-share
     - PASS, 4.1% (at most 6%)
     - PASS, 4.8%
     - PASS, 4.8%
   * - clock-figures
     - PASS
     - PASS
     - PASS
   * - power-classes
     - FAIL, standard cells 16.53 mW (at most 16.5)
     - PASS, 16.58 mW (at most 19)
     - not run (the stopped sign-off wrote no report)
   * - hold-buffers
     - PASS, 897 (at most 1,300)
     - PASS, 895
     - PASS, 895
   * - check-floorplan
     - PASS, 85 groups, farthest site 29.1 um
     - PASS
     - PASS
   * - metal-layers, metal-paths
     -
     -
     - layers PASS (M2 to M7, V1 to V6); paths as above

runs/signoff.csv still holds release 1.1's figures.  The run's ``--record``
wrote this build's base and ECO figures into its own checkout, but the ECO
revision changes again with its hold repair and the metal-only revision
has not passed, so the next clean-checkout run records all three.
