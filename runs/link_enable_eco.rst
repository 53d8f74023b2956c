link_enable_eco: LINK_ENABLE as an ECO on release 1.1
======================================================

``make link-enable-eco FLOW_VARIANT=rel11 NUM_CORES=8``, from the work at 89c0570 with the round loop of e5f5a5e, took release 1.1's routed ECO database (rel11_eco) to the variant rel11_le.
This page first gives that run, then the earlier run of the stage that copied whole cones, whose database failed sign-off and was replaced.

The stage
---------

The patched RTL is synthesized with the flow's settings (rel11_le_synth) and compared with rel11's own synthesized netlist register by register, by their next-state values over 7,680 patterns and by the registers, ports and macro pins that their cones reach.
The same 14 registers changed as in the earlier run: the five new flops ``cfg_link_enable[3:0]`` and ``register_select[15]`` of ``csr_bank``, and the next state of ``ring_rdata[3:0]``, ``ring_error`` and the four ``eligible`` flops of ``link_select``.

eco/changed_registers.py then reads the routed database too (its netlist dump) and looks for each changed register's patch: one cell that takes over the loads of a net of the old cone that no other register reads (the point), and joins that net with one to three signals.
A signal is a net of the routed database, a net of the patched netlist whose cone is copied in (stopping at nets that the routed database already has with the same values and leaves), or a new gate of two new-register outputs.
The values that the point must take follow from the patterns; candidates are tried cheapest first, and each is proved with a yosys SAT miter of the register's whole next state against the patched netlist.
A counterexample of a failed proof rules out every later candidate that it breaks.
The new registers' cones are copied in the same way and proved too.

.. list-table::
   :header-rows: 1

   * - Register
     - Patch or copy
     - Cells
   * - ``cfg_link_enable[0]`` to ``[3]``
     - cone copied, 4 gates each with the write decode they share, 2 routed nets reused
     - 16 for the five new registers, shared gates once
   * - ``register_select[15]``
     - cone copied, 3 gates, 3 routed nets reused
     - 
   * - ``ring_error``
     - AND2 at ``u_csr_bank/_2239_`` with the new select's output
     - 1
   * - ``ring_rdata[0]``, ``[1]``
     - OA21 at a term of the read multiplexer, with the new select and enable bit
     - 1 each
   * - ``ring_rdata[2]``, ``[3]``
     - OR2 at a term of the read multiplexer, with a new NOR2 of the select and the enable bit
     - 2 each
   * - ``eligible[0]`` to ``[3]``
     - OR2 at ``list_full[i]``, with the enable bit's inverted output
     - 1 each

That is 16 copied gates, 2 made gates and 9 patch cells, from 16 proofs, 14 proved and 2 refuted (both ``ring_rdata[2]`` candidates that the patterns could not tell apart).
No gate of the old cones lost its loads, so none was swept.

The placement session adds the cells at the mean of the pins they connect, legalizes them with every start cell locked, makes the five new flops SDFH scan flops on the clock leaf of the nearest register of their module, and puts them into chain 7 (four after ``beats_left[10]`` of the chunker, one after ``data_word[8]`` of the completion output), with a delay cell on each of two scan inputs that missed hold.
A leaf whose new loads lie more than 10 um from its driver gets a buffer beside the driver (8 leaves).
It takes the wires off the nets whose pins changed (70) and off the nets whose M1 or M2 wires (or vias from them) cross a new cell (49).

The route holds every other net as fixed special metal and routes the rest.
After it, the router's rule check runs in a session of its own on a box around the nets just routed; markers between two nets, one of them just routed, list their nets for another round of both sessions, in which they are routed again from their own guides.
Markers of one net alone are left to sign-off: the check reads the database as it is and marks such shapes that sign-off's routing check passes (25 in a 20 um square of the descriptor intake on rel11_eco itself, the same 25 as in the first round on rel11_le).

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router passes (violations)
     - Markers between two nets
     - Markers of one net left
   * - 1
     - 119
     - 308, 34, 8, 0
     - 8, on 14 nets
     - 275
   * - 2
     - 127 (8 more from round 1)
     - 313, 30, 6, 0
     - 0
     - 275

Each route took about 4 minutes and 9.6 GB at 8 threads, and check_antennas found no violation.
Two ways of routing the marked nets again in the route session itself failed and were dropped: without their guides (which the held nets lose) they stayed unrouted (ODB-0232 on 8 nets), and with their guides put back the router stopped with DRT-0053.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rel11_eco (1.1)
     - rel11_le (1.2)
     - From
   * - cells added / removed / moved
     - 
     - 42 / 0 / 0 (5 flops, 16 copied, 2 made, 9 patch cells, 8 leaf buffers, 2 delay cells)
     - sign-off frozen figures
   * - nets routed again
     - 
     - 125
     - sign-off frozen figures
   * - func SS setup / hold (ps)
     - +32.96 / +20.16
     - +32.81 / +20.15
     - ECO timing sessions
   * - func FF setup / hold (ps)
     - 
     - +226.93 / +2.38
     - ECO timing sessions
   * - shift FF hold (ps)
     - +2.39
     - +2.38
     - ECO timing sessions
   * - core_clk insertion / skew at SS (ps), registers
     - 332.2 / 69.1, 13,930
     - 332.3 / 69.1, 13,935
     - scripts/check_clocks.py
   * - hold-buffer area at SS, TT, FF
     - 6.77%
     - 6.77%
     - scripts/check_hold_buffers.py
   * - SLVT share of cells
     - 19.6%
     - 19.6% (15,153)
     - scripts/check_vt.tcl
   * - M7 reservation, against the release's LEF
     - pass
     - pass
     - scripts/check_reservation.tcl
   * - scan flush
     - 16 of 16 chains, 16,708 flops
     - 16 of 16 chains, 16,713 flops
     - scripts/scan_flush.py
   * - four-state check of the RTL
     - pass
     - pass (patched RTL, ``make link-enable-xprop``)
     - scripts/xprop_check.sh

The rel11_eco figures are those of the release 1.1 record (runs: rel11); rel11_eco's func FF setup was not among them.

Sign-off
--------

``signoff run signoff/copy_engine_le.toml -j 8 --record --out build/signoff-le``, from commit e5f5a5e with the patched design file of ``make link-enable-design``, ended (23 minutes)::

    PASS  frozen       7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS copy_engine_le: 30 passed; not applicable: antenna, levels, faults, record

and wrote the 16 figures of copy_engine_le to runs/signoff.csv.

- Frozen against rel11_eco: ports, pins, pin order, outline, placement and clock tree unchanged, the five new flops excepted as the clock tree's only new sinks; cells added 42, removed 0, resized 0, moved 0; nets routed again 125.
- Goals: cells added 42 (at most 120), nets routed again 125 (at most 400), transmit and receive 16.79 and 16.87 lnk_clk cycles per chunk (at most 17), IR drop 1.99% (at most 2).
- Routing: no open, short or rule violation on 77,680 signal nets.
- Slack: setup +32.8 ps at SS, hold +20.2, +10.3 and +2.4 ps at SS, TT and FF; clock port skew and slew within their limits.
- Equivalence with the patched synthesis, comparison with the patched RTL, gate-level simulation (24 of 24), the patched bench (18 of 18 items, ``FIGURE tx_three_links_lnk_cycles_per_chunk 22``), coverage 97.9% of lines and 97.6% of branches, mutants 26 of 30 (15 of 20 in control), IR 1.99% VDD and 1.81% VSS, power 106.4 mW, DRC, LVS and the rebuilt check of eco/views/ pass.

The project's checks on rel11_le (``make -k check-vt check-clocks check-hold-buffers FLOW_VARIANT=rel11 ECO_VARIANT=rel11_le``, ``make check-reservation`` with ``HANDOFF_LEF=build/link_enable/views/copy_engine.lef``, ``make check-floorplan DATABASE=.../rel11_le/6_final.odb`` and ``make link-enable-xprop``) pass, with the figures in the table above.
The shift-data proof (``make prove-shift-data``) reads only the kit's scan flop views, and passes as for release 1.1.

Earlier run: whole cones
------------------------

The stage as it stood at the first sign-off of release 1.2 (the work at 91bf6ec) wrote an earlier rel11_le, which the run above replaced.
It copied each changed register's whole cone from the patched netlist and routed every net of a cell within 1 um of a new cell again.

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

Its sign-off
~~~~~~~~~~~~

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
