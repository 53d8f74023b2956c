grt_base: global route of the base run
======================================

Attempt 1 had no overflow (M3 at 45%, M2 at 34%, 587 mm of wire), but timing repair stuck at -28.9 ps on the ``scan_en`` to SE pins at about 2 s an iteration and was stopped.
The ``scan_en`` budget starts at the mean clock arrival, which leaves about 500 ps for a net of 17,000 pins.
``flow/scripts/pre_global_route.tcl`` now makes all 469 ``scan_en`` buffers BUFx12f before global route.

Attempt 2 had no overflow, and 31 setup endpoints went from -13.9 ps to +0.38 ps with 269 hold cells added::

    core_clk period_min = 887.62 fmax = 1126.61
    lnk_clk period_min = 977.90 fmax = 1022.60
    Total          3499405        787953           22.52%             0 /  0 /  0

Fresh sessions on this database with global-route parasitics gave the figures below.
The func setup figure differs from the flow's because a fresh session picks the port budgets' reference pins again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - func setup at SS
     - -4.81 ps (TNS -18.4 ps)
   * - func and shift hold
     - +8.14 ps
   * - hold cells
     - 893.6 um2, 7.27% of standard-cell area
   * - SLVT share of cells
     - 19.7%
   * - insertion delay and skew at SS, core_clk
     - 258 to 331 ps, 72.6 ps
   * - insertion delay and skew at SS, lnk_clk
     - 279 to 310 ps, 30.5 ps
   * - insertion delay and skew at SS, ring_clk
     - 290 to 312 ps, 21.6 ps
   * - utilization
     - 60% (16,745 um2)

Detailed routing started from this database.
