signoff_r2: the whole sign-off on r2 before its ECO
===================================================

We ran ``signoff run signoff/copy_engine.toml -D variant=r2 -D final=r2 -j 5 --record`` on the final database of :doc:`r2`, from a checkout of commit 98b65e0 (RTL 3b510a8, the RTL that r2 was built from).
Every check ran, in both modes and at all three corners, and the last one ended after 3,731 s::

    SIGNOFF FAIL copy_engine (not signed off): 20 passed; failed: rtl, structure, routing, ir,
      electrical, goals; open: mutants, slack; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, placement, grid, lvs, macros, coverage, bench, gatesim, equiv, drc, corners, parasitics, crossings, clocks, power, sdc, constrained, exceptions
     - pass
     -
   * - structure, routing
     - pass but for a pending row that no longer fails
     - the scan_out ties and the stacked-macro markers are gone; both rows are removed
   * - slack
     - setup -66.4 ps (func SS, 26 endpoints), hold -4.1 ps (func and shift FF, 3 endpoints); shift at SS and TT passes
     - the W data select of wr_issue (:doc:`r2`); descriptor SRAM data pins
   * - electrical
     - slew up to 520 ps on 27 pins at SS against 320 ps; 7 ports without a buffer
     - scan_clk and test_mode unbuffered across the die, the W data select, and scan_out ports moved onto flop outputs at stitching
   * - ir
     - VDD 5.01% (31.6 mV), VSS 4.21%, against 3%
     - worst at the FIFO register files on the west and east edges
   * - goals
     - ir_drop_pct 5.01 against 2
     - as ir
   * - rtl
     - 1,631 of 16,635 registers and 10 SRAM address inputs not proved
     - the register names of RTL 3b510a8 (:doc:`rtl_names`)
   * - mutants
     - 25 of 30
     - as before

Figures written to runs/signoff.csv by ``--record``::

    power_mw=108.26 cell_area_um2=12268 die_area_um2=28842 wire_length_um=4.4988e+05
    setup_slack_ns=-0.066413 hold_slack_ns=-0.004134 timed_endpoints=87304 exceptions=26

Gate-level simulation passed all twelve runs on the synthesized and the final netlist from three random starts and from all ones, and equivalence passed, so the change of logic seen in the base run (:doc:`equiv_base`) did not recur.
The power check's activity comes from the workload without cell delays, and the macros' power is only what their Liberty states, so power and IR are estimates.

The project's own checks on the same database (``make check-clocks check-hold-buffers check-vt scan-flush``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - core_clk insertion, 13,971 registers (ps)
     - 318.7
     - 247.7
     - 211.4
     - 350
   * - core_clk skew (ps)
     - 61.5
     - 51.3
     - 48.2
     - 80
   * - lnk_clk insertion, 2,638 registers (ps)
     - 308.5
     - 241.1
     - 207.6
     - 350
   * - lnk_clk skew (ps)
     - 24.7
     - 22.7
     - 23.0
     - 80
   * - ring_clk skew, 142 registers (ps)
     - 3.2
     - 3.3
     - 3.4
     - 80
   * - hold-buffer area (% of cell area)
     - 7.95
     - 7.95
     - 7.95
     - 8

SLVT cells are 19.9% (15,685), against 35%, and the scan flush passes all 16 chains (16,749 flops, 2 lockup latches).
The M7 reservation check on r2's hand-off LEF finds all 14 bands open (896 of 2,654 tracks) and no block M7 shape on them, but 208 other M7 tracks neither obstructed nor covered by a supply pin, as on the base run.
