001 First synthesis at full size
================================

The complete RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
LVT, RVT and SLVT cells, registers kept by name, for each value of
``LANES``. The specification sets ``LANES`` to the value whose layout comes
nearest 50,000 placed cells. All three builds read the same RTL.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2)
     - slack by the estimate (ps)
   * - 1
     - 80,468
     - 13,688
     - 11,272
     - -74
   * - 2
     - 99,283
     - 16,323
     - 13,958
     - -64
   * - 3
     - 119,999
     - 18,592
     - 16,683
     - +20

Cells exclude the 24 macros. The count by unit at ``LANES`` = 2
(``build/sfa/synth/unit_counts.txt``) shows where the plan's estimate was
left behind:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
   * - u_idft (two lanes of about 19,500 each)
     - 49,127
     - 8,880
   * - u_chest
     - 21,021
     - 4,339
   * - u_classify
     - 6,895
     - 969
   * - u_metric
     - 4,487
     - 1,736
   * - all other units
     - 17,753
     - 2,034

A lane costs about 19,000 cells against the 9,000 of the plan, and the
design without lanes about 61,000 against some 27,000. Even at one lane the
placed count is near 91,000 (run 002), so the rule gives ``LANES`` = 1. The
parameter is set in the RTL, whose default was still 2 for this run.

Figures rest on the synthesis estimate and on the macros' typical views, so
they are estimates. The RTL was still being written and was not yet
committed; later builds moved the count by about 1%.
