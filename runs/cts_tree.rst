cts_tree: clock tree on the trial placement
===========================================

The stock tree on the placement of :doc:`place_trial` gave core_clk 464 ps of insertion delay and 81.5 ps of skew at SS, against 350 ps and 80 ps.
The tree builder put the 138 clock gates on a tree of their own and then moved each clock mux to the middle of its sinks, so every branch started far from its root pin.

Fixes, each measured on the same placement at SS (core_clk, ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Max insertion
     - Mean insertion
     - Skew
   * - stock tree
     - 464
     -
     - 81.5
   * - SLVT tree buffers (BUFx12f)
     - 423
     - 387
     - 72
   * - clock muxes and gates swapped to SLVT (AO22x2, ICGx2)
     - 362
     - 327
     - 79
   * - muxes placed at their pins and made firm
     - 330
     - 296
     - 73

The wire resistance of the tree is that of M5 (``set_wire_rc -clock -layer M5``) in ``flow/scripts/pre_cts.tcl``.
The mux and gate swaps change the kit cells that the RTL names to their SLVT twins of the same function.
