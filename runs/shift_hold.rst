shift_hold: hold in scan shift across three trees
=================================================

In ``shift`` the clock muxes send scan_clk down the core, lnk and ring trees.
After the tree of the base run the ring and lnk trees were about 200 ps and 90 ps earlier than the core tree at SS, and shift-mode hold was -211 ps.

Attempts
--------

- Plain ``repair_timing -hold`` in a shift-mode session put an HB4 cell on the ``axi_wready`` input, whose functional path that session cannot see, and cost functional setup -114.8 ps.
- Delay cells placed right in front of each failing endpoint moved the damage to the ring to core crossings (``csr_bank`` ``access_wdata``, -198 ps).
- Buffers at the lnk and ring tree roots balance the three trees to mean latencies of 286.2, 286.4 and 287.6 ps at SS.
  The first buffer made the lnk tree 5.5 ps faster, so the delay of the balancing buffers is measured at the second one.

After the root balancing, shift-mode hold went from -89.12 ps to +10.00 ps with 1,228 delay cells (``shift_hold_<N>``), and func setup stayed at +3.85 ps.

Functional data pins in shift
-----------------------------

The worst remaining shift-mode paths after the tree ended on functional D pins of scan flops (``u_ring_node`` ``ring_req`` to ``u_csr_bank`` ``u_req_sync`` first stage, -233.5 ps).
With ``scan_en`` at 1 a scan flop loads SI, so nothing is captured through D, but the cells check hold on D without a condition.
``flow/constraints/shift.sdc`` now cuts hold from registers to those D pins, and ``scripts/prove_shift_data.py`` proves from every SDFH view's next_state that D cannot reach the flop with SE at 1.
The base run's shift pass ran before this cut, so some of its 1,228 delay cells serve paths that are no longer timed.
