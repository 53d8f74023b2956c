place_first: first placement of the full design
================================================

The first global placement of the whole RTL (snapshot of 17:00) missed core_clk by 49.4 ps at SS with ideal clocks.

Worst path
----------

From the report of that run::

    Startpoint: u_core_reset_sync/rst_n_out$_DFF_P_
    Endpoint: g_link[0].u_link/u_rx_fifo/queue_entry[0][4]$_DFFE_PP_
         26   45.7  156.6 v u_core_reset_sync/_3_/Y (CKINVDCx16_ASAP7_75t_R)
          ...
                   -49.4   slack (VIOLATED)

The synchronized core reset fanned out into the read logic of every RX FIFO wrapper, then through the gather's pop logic and back into the FIFO's show-ahead queue, 17 levels in all.
The pop was combinational from the FIFO's output flit across the north-south wires.

Fix
---

``rx_gather`` now holds one flit in an input register, so the FIFO pop is a flop that means "input register empty".
Throughput is unchanged (the gather's own bench drains a chunk every 15.6 lnk_clk cycles at full rate) and the decision latency is unchanged.
The path disappeared from the next run, :doc:`place_trial`.
