Runs
====

Each row is one run of the flow on the full design.
runs/signoff.csv holds the figures that ``signoff run --record`` wrote on rel14_eco, the release 1.4 run (rows copy_engine), and on rel11_le, the release 1.2 run (rows copy_engine_le); sign-off's record check compares later runs with them.
The rows of release 1.1's rel11_eco are those of commit d340f0f.
WNS and TNS are setup figures for core_clk at SS in ps (lnk_clk in parentheses), after the last stage reached.
Hold, overflow and DRC are blank where the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place_adder_map
     - 17:00 snapshot
     - synthesis
     - -337 (csr_bank counters, unplaced)
     -
     -
     -
     -
     -
     - :doc:`place_adder_map`
   * - place_first
     - 17:00 snapshot
     - global placement
     - -49.4
     -
     -
     -
     -
     -
     - :doc:`place_first`
   * - place_trial
     - 17:44 snapshot
     - detailed placement
     - -36.9 (+207.6)
     - -231.6
     -
     -
     -
     - 11,295
     - :doc:`place_trial`
   * - place_base
     - 3b510a8
     - detailed placement
     - +61.4 (+204.4)
     - 0
     -
     -
     -
     - 15,083 (with macros)
     - :doc:`place_base`
   * - cts_tree
     - 17:44 snapshot
     - clock tree
     -
     -
     -
     -
     -
     -
     - :doc:`cts_tree`
   * - hold_margin
     - 17:44 snapshot
     - clock tree, repair stopped (RSZ-0060)
     -
     -
     -
     -
     -
     -
     - :doc:`hold_margin`
   * - base, tree
     - 3b510a8
     - clock tree and shift hold
     - +3.85
     -
     - +10.0 (shift)
     -
     -
     -
     - :doc:`shift_hold`
   * - base, global route
     - 3b510a8
     - global route
     - +0.38 (+22.1)
     - 0
     - +8.14
     - 0
     -
     - 16,745 (with macros)
     - :doc:`grt_base`
   * - base, route 1
     - 3b510a8
     - detailed route, stopped at 80% of the first pass
     -
     -
     -
     -
     - 10,558 (first pass)
     -
     - :doc:`route_stopped`
   * - base, route 2
     - 3b510a8
     - final
     - +1.47 (+30.7)
     - 0
     -
     -
     - 2
     -
     - :doc:`route_base`
   * - base, sign-off subset
     - 3b510a8
     - sign-off on the routed database
     - -3.3
     - -8.3
     - -1.9 (func FF), -58.4 (shift SS)
     -
     -
     -
     - :doc:`signoff_base`
   * - base, equivalence
     - 3b510a8
     - logic and power checks on the routed database
     -
     -
     -
     -
     -
     -
     - :doc:`equiv_base`
   * - base, shift-mode timing
     - 3b510a8
     - timing sessions on the routed database
     - -3.28
     -
     - -58.39 (shift SS)
     -
     -
     -
     - :doc:`shift_gates`
   * - r2, global route
     - 3b510a8
     - global route
     - +4.68 (+37.0)
     - 0
     - +10.0
     - 0
     -
     - 16,720 (with macros)
     - :doc:`r2`
   * - base, full sign-off
     - 3b510a8
     - sign-off on the routed database, every check
     - -3.3
     - -8.3
     - -1.9 (func FF), -58.4 (shift SS)
     -
     - 2
     - 12,293
     - :doc:`signoff_base_full`
   * - rtlfix3, floorplan
     - 9a3cdea
     - floorplan, equiv and rtl checks
     -
     -
     -
     -
     -
     -
     - :doc:`rtl_names`
   * - r2, route
     - 3b510a8
     - final
     - -65.9 (+51.8)
     - -1,044
     -
     -
     - 0
     -
     - :doc:`r2`
   * - r2, full sign-off
     - 3b510a8
     - sign-off on the routed database, every check
     - -66.4
     - -1,056
     - -4.1 (func and shift FF)
     -
     - 0
     - 12,268
     - :doc:`signoff_r2`
   * - r3, global route
     - 9a3cdea
     - global route; equiv and rtl pass on its database
     - +4.48 (+46.6)
     - 0
     - +10.0
     - 0
     -
     - 16,713 (with macros)
     - :doc:`rtl_names`
   * - own checks, bad inputs
     - 9a3cdea (r3), 3b510a8 (r2)
     - project checks on bad copies of r3's placed and r2's final database
     -
     -
     -
     -
     -
     -
     - :doc:`own_check_faults`
   * - r4, global route
     - 51180bb
     - global route, with the closure fixes; not routed
     - +0.04
     - 0
     - +6.0
     - 0
     -
     - 16,547 (with macros)
     - :doc:`r4`
   * - r5, route and whole sign-off before the ECO
     - 3c48fe4
     - GDS; every sign-off check
     - +35.8
     - 0
     - +0.001 (func FF)
     - 0
     - 0
     - 12,139
     - :doc:`r5`
   * - r6 and r6_eco, the release run
     - 3c48fe4
     - GDS, ECO variant, hand-off views; every sign-off check on r6 and again on r6_eco with ``--record``
     - +21.2 (r6_eco, flow)
     - 0
     - +2.3 (func FF, r6_eco)
     - 0
     - 0
     - 12,120
     - :doc:`r6`
   * - rel11 and rel11_eco, release 1.1
     - 322be92
     - GDS, ECO variant with the clock skew swap, hand-off views; every sign-off check on the clean run's database and again on rel11_eco with ``--record``
     - +33.0 (rel11_eco, sign-off)
     - 0
     - +2.4 (func FF, rel11_eco)
     - 0
     - 0
     - 12,085
     - :doc:`rel11`
   * - rel11_le (first), LINK_ENABLE ECO on rel11_eco, whole cones
     - 322be92 with eco/link_enable.patch
     - GDS of the ECO variant; whole sign-off FAIL on routing (77 spacing markers), the ECO's size targets and the missing record; replaced by the run below
     - +27.5 (func SS, sign-off)
     - 0
     - +2.4 (func and shift FF)
     -
     - 0 by the router and the DRC deck, 77 by sign-off's routing rules
     - 12,096
     - :doc:`link_enable_eco`
   * - rel11_le, LINK_ENABLE ECO on rel11_eco, proved patch cells (release 1.2)
     - 322be92 with eco/link_enable.patch, ECO stage of e5f5a5e
     - GDS of the ECO variant; whole sign-off PASS (30 checks), 42 cells added, 125 nets routed again
     - +32.8 (func SS, sign-off)
     - 0
     - +2.4 (func and shift FF)
     -
     - 0
     - 12,090
     - :doc:`link_enable_eco`
   * - rel11 and rel11_le rebuilt from a clean checkout of eaaad3f
     - 322be92, and 322be92 with eco/link_enable.patch
     - GDS of both; ``make signoff`` whole sign-off PASS (30 checks) on the rebuilt rel11_eco; both sets of views equal to those committed; the rebuilt rel11_le not signed off again
     - +33.0 (func SS, sign-off, rel11_eco); +32.81 (func SS, flow, rel11_le)
     - 0
     - +2.4 (func FF, rel11_eco)
     - 0
     - 0
     - 12,085 (rel11_eco)
     - :doc:`rebuild`
   * - rel13 and rel13_eco (release 1.3)
     - d5b1db2; ECO stage of 12eb992, d530fc9, then f6ac9c3
     - GDS of the ECO variant; whole sign-off of 12eb992's ECO FAIL on crossings and rtl; the ECO of d530fc9 stopped with DRT-1231; the ECO of f6ac9c3 routed its three nets with the rest held, whole sign-off PASS (29 checks) from 3889b94
     - +19.3 (func SS, sign-off)
     - 0
     - +2.5 (func and shift FF)
     - 0
     - 0
     - 12,708
     - :doc:`rel13`
   * - rel13 rebuilt from a clean checkout of beec4f1
     - d5b1db2, ECO stage of f6ac9c3
     - GDS and views; whole sign-off FAIL only on rebuilt (views differ from those committed), record 20 of 20; every project check passes
     - +20.2 (func SS, sign-off)
     - 0
     - +2.1 (func and shift FF)
     - 0
     - 0
     - 12,708
     - :doc:`rel13`
   * - rel14 and rel14_eco, run A (release 1.4)
     - c4f823b, flow fdd1917
     - GDS and views (committed in 66ad630); whole sign-off from 66ad630 PASS (30 checks), record 20 of 20; every project check passes; ``--release`` from f656428 PASS (31 checks, 9 of 9 faults), and ``--record`` wrote the copy_engine rows
     - +32.1 (func SS, sign-off)
     - 0
     - +2.1 (func and shift FF)
     - 0
     - 0
     - 12,768
     - :doc:`rel14`
   * - rel14 and rel14_eco, run B, ``make signoff`` from a clean checkout of 66ad630
     - c4f823b, flow fdd1917
     - databases equal to run A's, GDS apart from its record dates, views identical to those committed; whole sign-off PASS (30 checks), rebuilt 7 of 7, record 20 of 20
     - +32.1 (func SS, sign-off)
     - 0
     - +2.1 (func and shift FF)
     - 0
     - 0
     - 12,768
     - :doc:`rel14`
   * - doc_figures, write-response latency
     - f6ac9c3
     - bench only: test=workload with every write response held back 50 to 120 core cycles, at gather depths 2 and 4
     -
     -
     -
     -
     -
     -
     - :doc:`doc_figures`
   * - read_latency, transmit rate against read latency
     - c4f823b (f656428)
     - bench only: loopback of test=workload at a link delay of 12 with reads of 50 to 56 core cycles, at 48 clock phases
     -
     -
     -
     -
     -
     -
     - :doc:`read_latency`
