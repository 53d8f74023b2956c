place_trial: trial netlist through detailed placement
=====================================================

This run took the RTL of 17:44 through synthesis, floorplan, scan swap, global placement with scan stitching, resizing and detailed placement, on 4 threads in 25.6 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 65,552 (61,392 without 4,160 buffers), 16,491 flops
   * - synthesized area
     - 9,210 um2 of standard cells and 4,340 um2 of macros
   * - core outline
     - 167.67 um square (from this synthesis with flops counted as scan flops, at 52%)
   * - placed utilization
     - 53.2%
   * - SLVT share of cells
     - 23% at synthesis, 18% after placement
   * - core_clk setup at SS, ideal clocks
     - WNS -36.9 ps, TNS -231.6 ps, 15 endpoints
   * - lnk_clk, ring_clk setup
     - +207.6 ps, +4640 ps
   * - crossings (``set_max_delay`` paths)
     - +193.2 ps
   * - unconstrained endpoints
     - none
   * - scan
     - 16 chains of 1,030 or 1,031 flops, one ring_clk to core_clk hop and one core_clk to lnk_clk hop
   * - M7 reservation
     - 14 bands, 896 of 2,654 tracks (33.8%)

The floorplan check passed and ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.

Worst path
----------

All 15 failing endpoints are ``slot_state`` or ``write_beat`` registers of ``rx_gather``, reached from ``axi_wready`` or ``axi_awready``.
The input arrives 400 ps into the cycle by its budget, then passes five levels of ``wr_issue`` and an AND3 that fans out to all four gathers, then six levels in each gather::

    arrival 874.6 ps, required 838.0 ps

The design is within 5% of the period, which is the trial netlist's target, so we went on to the clock tree with it.
Registering the W and AW acceptance before it updates the gather state is the RTL fix if repair after the tree does not close the path.

Known weaknesses
----------------

- The channel between the two FIFOs of a link column is 25.2 um, and the two 10 um keep-outs leave a 5.2 um strip, so the link logic sits north and south of the FIFO row rather than in the channel.
- The two descriptor SRAMs stacked are 84 um tall, so the lower one reaches into the south half.
- The flow repaired only func-mode paths at this stage.
