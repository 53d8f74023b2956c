place_base: RTL with registered AXI write readies, through detailed placement
=============================================================================

This run took the RTL of commit 3b510a8 through synthesis, floorplan, scan swap, global placement with scan stitching, resizing and detailed placement on 8 threads in 21.5 minutes.
It is the start of the routed pass.

Cause of the change
-------------------

In :doc:`place_trial` every failing endpoint was a gather register reached from ``axi_wready`` or ``axi_awready``.
``wr_issue`` now takes a beat from its gather ring on registered state alone and parks it in a skid entry behind the W port register when the port is held, so the two readies stop at the output stage.
The same commit fixed the link choice after a link reset, which ``test=select`` had found.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_trial
     - place_base
   * - synthesized cells (``signoff`` size check)
     - 65,552
     - 66,320
   * - core_clk setup WNS at SS, ideal clocks
     - -36.9 ps
     - +61.4 ps (minimum period 826.6 ps)
   * - core_clk setup TNS
     - -231.6 ps
     - 0
   * - lnk_clk minimum period
     -
     - 795.6 ps
   * - placed utilization
     - 53.2%
     - 54%
   * - scan chains
     - 16 of 1,030 or 1,031
     - 16 of 1,046 or 1,047

From the detailed placement report::

    core_clk period_min = 826.61 fmax = 1209.77
    lnk_clk period_min = 795.59 fmax = 1256.92
    Design area 15083 um^2 54% utilization.

Gather depth
------------

At the default ``GATHER_DEPTH`` of 2 the design synthesizes to 66,320 cells, above the planned 50,000.
A depth of 1 would save about 2,500 cells but stalls each link while its single beat waits for W (28.7 lnk_clk cycles per chunk in the receive path's own bench, against 17), so the depth stays at 2, the nearest to 50,000 that keeps the throughput.
The logic was not cut or padded to reach the planned count.
