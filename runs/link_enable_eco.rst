link_enable_eco: LINK_ENABLE as an ECO on release 1.1
======================================================

``make link-enable-eco FLOW_VARIANT=rel11`` took release 1.1's routed ECO database (rel11_eco) to the variant rel11_le.
The patched RTL was synthesized with the flow's settings and compared with rel11's own synthesized netlist register by register.
Two syntheses of the same RTL differ in structure here, so registers are compared by their next-state values over 7,680 patterns and by the registers, ports and macro pins that their cones reach.

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - u_csr_bank cfg_link_enable[3:0], register_select[15]
     - new, made SDFH scan flops on the clock leaf of count_pulse[0]
   * - u_csr_bank ring_rdata[3:0], ring_error
     - next state
   * - u_tx_path/u_link_select eligible[3:0]
     - next state

Their cones (159 gates) were copied in, the 77 gates of the old cones were swept, and the five new flops joined chain 5 after dsc_out[10].
A leaf whose new loads lay more than 10 um away got a buffer beside its driver (24 leaves).
The first pass left the core reset synchronizer driving the new gates directly::

    u_core_reset_sync/rst_n_out$_DFF_P_/QN  7.6 fF  103.0 ps   (1.2 fF, 63.7 ps before)
    worst slack max -10.21   tns max -110.17   (receive gather address_page, link 2)

With the leaf buffers the setup loss went.

The detailed route of a changed block sweeps the whole die in its first passes (19 minutes and 28 GB a pass on r6, and DRT-1231 on the first ECO).
Every net that keeps its wires is held as a special net for the route, with its shapes copied as special wires and its own wire detached, so the router routes only the 3,684 changed and neighbouring nets.
Pin access is written by the placement session, because the router's write-back crashed (signal 11 in dbITerm::setAccessPoint) when it computed pin access with the nets held.
The route took 11 minutes and 15.7 GB and ended with no violation after 7 passes (3,666, 539, 346, 4, 1, 1, 0); check_antennas found none.

.. list-table::
   :header-rows: 1

   * - Session
     - rel11_eco
     - rel11_le
   * - func SS setup (ps)
     - +32.96
     - +27.54
   * - func SS hold (ps)
     - +20.16
     - +19.55
   * - func FF hold (ps)
     - +2.39
     - +2.37
   * - shift FF hold (ps)
     - +2.39
     - +2.37

The scan flush passed on all 16 chains (16,713 flops).
While the stage was written, the routed netlist was also compared with the patched synthesis register by register over the same patterns, and every register matched; that compare was then removed from the stage, since sign-off's equivalence check judges it.
On r6 the stage ran up to the placed database; its routes were stopped for memory while release 1.1 was routed and signed off, and r6_le was not finished.

Sign-off of rel11_le
--------------------

``signoff run signoff/copy_engine_le.toml -j 6 --out build/signoff-le``, from a checkout of the release 1.2 work at 91bf6ec with the patched design file of ``make link-enable-design``, ended::

    FAIL  routing      4 of 12 items passed, 1217 s
    FAIL  goals        5 of 7 items passed, 0 s
            fail cells_added: 189 (at most 120)
            fail nets_rerouted: 2701 (at most 400)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL copy_engine_le (not signed off): 27 passed; failed: routing, goals, record;
      not applicable: antenna, rebuilt, levels, faults

Frozen passes on ports, pins, pin order, outline and placement, with the 77 swept gates of the old cones excepted.
Equivalence with the patched synthesis, the comparison with the patched RTL, gate-level simulation, the patched bench (with ``FIGURE tx_three_links_lnk_cycles_per_chunk 22``), coverage, mutants (26 of 30), slack (setup +27.5 ps at SS, hold +2.4 ps at FF), clocks, IR (1.99%), DRC and LVS pass.

- Routing: 77 markers of the technology LEF's spacing rules between changed and held nets, though the router reported none. The route held every unchanged net as fixed special metal, and the router does not apply these rules against it. The next step is a repair pass of the detailed router over the markers' regions with the nets no longer held, followed by the final stages and sign-off again.
- Goals: the targets in signoff/copy_engine_le.toml were set from the gates of the change alone (about 60 with their cones), but the stage copies the 14 changed registers' cones whole (159 gates) and routes again every net of a cell within 1 um of a new cell. Either the stage brings in only the change's own gates, or the targets are derived again from the cones; neither was done here.
- Record: runs/signoff.csv holds no row for copy_engine_le, since the release is not settled.

The project's checks on rel11_le (``make -k check-clocks check-hold-buffers check-vt check-reservation FLOW_VARIANT=rel11 ECO_VARIANT=rel11_le``, with release 1.1's LEF) pass: core_clk insertion 336.1 ps and skew 69.4 ps at SS, hold-buffer area 6.77%, SLVT 19.6%, reservation.
The views were not built from rel11_le, the four-state check was not run on the patched RTL, and the floorplan and scan check was not run on rel11_le.
