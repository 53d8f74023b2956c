r2: the second full run, with the shift-mode and stacking fixes
================================================================

Run r2 (``FLOW_VARIANT=r2``) went from synthesis to GDS with the RTL of commit 3b510a8 and the flow scripts of commit 98b65e0: stacked macros 0.96 um apart, the scan_out ties taken off at stitching, the shift-hold pass timing the registers behind clock gates (:doc:`shift_gates`), and 10 threads for detailed routing.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - shift-hold pass
     - -73.4 ps before, 786 delay cells, +10.0 ps after (estimated wires)
   * - global route
     - core_clk +4.68 ps, lnk_clk +37.0 ps at SS, TNS 0, hold +10.0 ps after 404 hold buffers, overflow 0, utilization 59%
   * - detailed route
     - 22,583 markers after the first pass, 0 after the sixth; 2 hours 45 minutes on 10 threads (peak 28.5 GB)
   * - final report (flow)
     - core_clk -65.9 ps, TNS -1,044 ps; lnk_clk +51.8 ps

The stacked-macro markers of the base run are gone.
Setup fell by 70 ps from global to detailed route on one path::

    axi_wready (in)                                    697.37
    u_rx_path/u_wr_issue/place6171/Y (BUFx10)    68 loads 882.99
    u_rx_path/u_wr_issue/_09320_/A (OR4x1)       slew 331.6 ps, wire 110.6 ps    993.58
    u_rx_path/u_wr_issue/axi_wdata[224]$_DFF_P_/D                                1139.88
    slack -65.94

The W data select of the write issuer is driven from ``axi_wready`` after its 400 ps input budget, and its last buffer drives 68 loads spread over the 256 data flops, so the routed wire is long and slow.

Sign-off before the ECO
-----------------------

The whole ``signoff run`` ran on r2's final database (see :doc:`signoff_r2`).

ECO
---

The timing sessions of the ECO stage (one mode and corner each) found setup -66.4 ps at SS on 26 endpoints and hold -4.1 ps at FF on the descriptor SRAM's data pins; shift mode at SS and TT was clean, so the shift-hold fix holds.
The ECO stage (``make eco FLOW_VARIANT=r2``) buffered scan_clk, test_mode, one scan_in and six scan_out ports, put 62 delay cells in front of hold endpoints under 8 ps, repaired slew, and cloned and resized on the W data select (9 cells resized, 2 cloned).

Its detailed route stopped 29 minutes in, at 70% of the first pass::

    [ERROR DRT-1231] Pin u_tx_path/u_rd_issue/g_entry\[1\].data\[218\]$_DFF_P_/SE does not have access point

The flop was not touched by the ECO, but it sits beside a cell that was moved, and its old wires kept the router from reaching the pin.
The ECO stage now also takes the wires off every signal net of a cell within 2 um of a changed one, and the ECO of r2 was started again with that change; it had not finished when this record was written.
The first attempt shows that the edits themselves work: 76 cells new, resized or moved and 151 nets to route again.
