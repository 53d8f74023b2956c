rel13: the release 1.3 run
==========================

Run rel13 (``FLOW_VARIANT=rel13``) is the only run of RTL d5b1db2, the RTL of release 1.2 (``LINK_ENABLE`` folded into rtl/) with the mends of *Design review*, P1 to P7.
The flow scripts are those of release 1.2's commit fc37938.
The run is one ``make signoff FLOW_VARIANT=rel13`` from a fresh clone of d5b1db2 with an empty build/, started at 04:14 UTC on 15 cores, with testbench work of two to five threads beside it.

Before the repairs were merged, a trial of the folded release 1.2 RTL (174ba37, variant fold, 8 threads) reached global route at +1.71 ps with no overflow, and it was stopped in detailed route to leave the cores to rel13.

Clean run
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figure
   * - synthesis, floorplan
     - 04:18
     - synthesized cell area 14,094.5 um2, 3.4% over the folded release 1.2 RTL's 13,626.7
   * - placement
     - 04:27
     - setup -17.2 ps after detailed placement, on a core reset path through an RX FIFO's flush busy into ``rx_gather``
   * - clock tree and repair
     - 04:38
     - setup +3.0 ps after repair, 3,977 hold buffers; shift hold 931 delay cells
   * - global route
     - 04:49
     - setup +11.72 ps, TNS 0; 445 hold buffers; overflow 0; M3 46.6%, M2 36.3%, M4 18.3%, M7 0.41% of resources
   * - detailed route
     - 05:53
     - 22,996 markers after the first pass, 2,368, 1,359, 46, 10, 10 and 0 after the seventh; 467,854 um of wire, 777,495 vias; 12 threads, peak 31.0 GB
   * - final report
     - 05:59
     - setup +19.25 ps (func, SS), 61% utilization
   * - ECO
     - 06:56, stopped
     - core_clk skew 72.1 ps at SS, so no skew swap; two hold shortfalls, 2.2 ps at a D pin of ``u_chunker`` whose driver is an SLVT AO21x1, and 0.2 ps at an SI pin mended by an RVT twin; the delay cell for the first moved 100 cells, and the detailed route of 144 nets stopped in its third pass with DRT-1231 at an SI pin of ``rx_gather``

The stopped ECO is the failure that the stage's swaps were written to avoid on r6.
The stage now takes the RVT twin of an SLVT driver as it does of an LVT one (commit 12eb992), under the same setup checks, and ``make eco views FLOW_VARIANT=rel13`` was run again from 12eb992 on the routed database of the clean run::

    [INFO FLW-1010] eco: u_tx_path/u_chunker/source[5]$_DFFE_PP_/D short by 2.2 ps, driver u_tx_path/u_chunker/_0870_ made AO21x1_ASAP7_75t_R, setup through it 302.766327 ps
    [INFO FLW-1010] eco: g_link[1].u_link/u_tx_fifo/queue_entry[1][61]$_DFFE_PP_/SI short by 0.2 ps, driver g_link\[1\].u_link/u_tx_fifo/queue_entry\[2\]\[64\]$_DFFE_PP_ made SDFHx1_ASAP7_75t_R, setup through it 808.033081 ps
    [INFO FLW-1005] eco: 0 hold endpoints, 0 delay cells, 2 drivers made RVT, 0 setup endpoints listed
    [INFO FLW-1006] eco: 0 cells new, resized or moved, 0 cells near them, 0 nets to route again

The rerun took 3 minutes, and the views 14 more.

Sign-off
--------

``signoff run signoff/copy_engine.toml -D variant=rel13 -D final=rel13_eco -j 8 --record`` from 002ea1e, with the views of this database committed, took 23 minutes::

    FAIL  crossings    12 of 14 items passed, 148 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: g_link[3].u_link.u_lnk_tx.retrain_toggle (lnk_clk) to g_link[3].u_link.u_sync_retrain_toggle.first_stage (core_clk)
            fail reset/core_rst_n: core_rst_n to u_ring_node.u_core_reset_sync.first_stage: stage 1 of 2 (u_ring_node.u_core_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_ring_node.u_core_reset_sync.q
    FAIL  rtl          4 of 6 items passed, 1381 s
            fail registers: 155 of 17755 registers' next states differ from the RTL: u_tx_path.u_rd_issue.entry_offer[1], u_tx_path.u_rd_issue.entry_offer[2], u_tx_path.u_rd_issue.entry_before[0], ...
            fail macros: 10 of 1451 macro inputs differ from the RTL: u_tx_path.u_dsc_intake.u_dq_word1.u_macro/addr_in[0], ...
    SIGNOFF FAIL copy_engine (not signed off): 27 passed; failed: rtl, crossings; not applicable: frozen, antenna, levels, faults, record

Every other check passed, with setup +19.3 ps (func, SS), hold +21.3, +9.2 and +2.5 ps at SS, TT and FF, IR drop 1.99% on VDD and 1.81% on VSS, 110.3 mW at the workload, 0 DRC markers and 26 of 30 mutants.

The retrain toggle is a new crossing of the repairs, a two-flop synchronizer of one bit that flips once at each retrain request, and it is now listed with the other retrain signals (c394690).

The scan stitch keeps a synchronizer's first stage off the end of a chain but not off the end of a domain's segment within one.
In this run's walk the core reset synchronizer of ``ring_clk`` was the last ring_clk flop of chain 0, so its first stage drove the lockup latch before the chain's core_clk segment, which is open in func mode.
The ECO stage now moves such a flop one place up its chain, ahead of the flop before it, rewiring three scan nets and writing the chain table that the views and the scan flush read (d530fc9).

The RTL comparison failed on names, not on logic.
Synthesis packs the six 6-bit age rows of the R queue (``entry_before``) two to a 12-bit word and drops the diagonal bits, which are zero in every reachable state, so the netlist's ``entry_before[0][1]`` is the RTL's ``entry_before[0][1]`` but its ``entry_before[0][8]`` is the RTL's ``entry_before[1][2]``.
Pairing by name gave wrong pairs, and the pairs that depend on them fell away in a cascade through the read and link logic.
With the rows listed under [[retimed]] (34b22ed), ``signoff run --only rtl`` on a copy of the same final netlist passes 7 of 7 in 316 s, with 74 of 55,526 compare points resting on 20,000 random cycles.
From c8e48af, with the toggle listed and the synchronizer's row in signoff/pending, ``signoff run --only crossings`` on the same database reads OPEN with 13 of 14 items passing; the whole sign-off was not run again.

ECO of d530fc9
--------------

``make eco views FLOW_VARIANT=rel13`` from d530fc9 on the same routed database::

    [INFO FLW-1014] eco: u_ring_node/u_core_reset_sync/first_stage$_SDFF_PN0_ moved ahead of u_ring_node/line_framed$_SDFFE_PN0N_ in chain 0
    [INFO FLW-1016] eco: 1 synchronizer first stages moved off a lockup latch
    [INFO FLW-1005] eco: 0 hold endpoints, 0 delay cells, 2 drivers made RVT, 0 setup endpoints listed
    [INFO FLW-1006] eco: 0 cells new, resized or moved, 0 cells near them, 3 nets to route again

Its detailed route of the three nets checks the whole block in each pass: 605 markers after the first pass (22 minutes) and 604 after the second (16 minutes).
The third pass stopped after a minute and a half::

    [ERROR DRT-1231] Pin u_rx_path/g_link\[0\].u_rx_gather/op_gen$_DFF_P_/SI does not have access point
    Error: eco.tcl, 533 DRT-1231

No net of that flop was changed, and the first ECO of the run, which added a delay cell in ``u_chunker``, stopped at the same pin in the same pass.
Those passes reported 605 markers although the clean route had ended with none and only three nets lacked wires, so the router was ripping up and routing nets that no change touched when it stopped.

ECO of f6ac9c3
--------------

The ECO stage now routes as release 1.2's ECO did (run record *link_enable_eco*).
The ECO session ends with pin access and writes its database, and a route session of its own (``flow/scripts/eco_route.tcl``) holds every net that keeps its wires as fixed special metal and routes only the nets without wires.
The router's rule check then runs on a box around those nets, and nets with markers against held metal go back for another round, at most three.
``make eco views FLOW_VARIANT=rel13 NUM_CORES=8`` from f6ac9c3 on the same routed database took 10 minutes to GDS, and the views 12 more::

    [INFO FLW-1019] eco: u_ring_node/u_core_reset_sync/first_stage$_SDFF_PN0_ moved ahead of u_ring_node/line_framed$_SDFFE_PN0N_ in chain 0
    [INFO FLW-1005] eco: 0 hold endpoints, 0 delay cells, 2 drivers made RVT, 0 setup endpoints listed
    [INFO FLW-1006] eco: 0 cells new, resized or moved, 0 cells near them, 0 nets of earlier markers, 3 nets to route again
    [INFO FLW-1022] eco route: 80558 routed nets held as special nets, 3 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1025] eco route: round 0, 1 boxes checked, 0 markers on 0 nets, 0 markers of one net or of held nets alone left
    [INFO ANT-0002] Found 0 net violations.

The route itself took under a minute at 2.9 GB, and pin access in the ECO session 4 minutes.
The LEF is byte for byte the one before, and the six timing views differ in a few pin loads and arcs (``cpl_data[1]`` 0.4691 to 0.4752 fF); they are committed (3889b94).
The project's checks, ``make own-checks xprop FLOW_VARIANT=rel13 NUM_CORES=4`` from 9fc629d, pass on this database with the figures of 12eb992's ECO: core_clk skew 72.1 ps and lnk_clk 33.6 ps at SS, hold buffers 6.93% of cell area, SLVT 17.2%, the M7 reservation, and the scan flush of 16 chains and 17,814 flops with the reordered chain 0.

Sign-off of f6ac9c3's ECO
-------------------------

A first whole sign-off from 9fc629d failed ``rebuilt`` on the six timing views, which were not yet committed (``copy_engine/bus/cpl_data[1]/capacitance (0.4691 against 0.4752)``), and it was stopped.
With the views committed, ``signoff run signoff/copy_engine.toml -D variant=rel13 -D final=rel13_eco -j 8 --record`` from 3889b94 took 24 minutes::

    PASS  crossings    14 of 14 items passed, 146 s
    PASS  rtl          7 of 7 items passed, 1308 s
    PASS  mutants      2 of 2 items passed, 1221 s
    SIGNOFF PASS copy_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its record rows are committed in runs/signoff.csv (513c3c7).
``signoff run signoff/copy_engine.toml -D variant=rel13 -D final=rel13_eco --release -j 8`` from 513c3c7 took 23 minutes and gives SIGNOFF PASS with 31 checks passing, all nine faults caught and the record check passing 20 of 20 items.
The same run from 2fe4e86, the release commit, took 24 minutes with the same result.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12eb992's ECO (from 002ea1e)
     - f6ac9c3's ECO (from 3889b94)
   * - verdict
     - FAIL, crossings and rtl
     - PASS, 29 checks
   * - setup at SS, func / shift (ps)
     - +19.3 / +4,513.0
     - +19.3 / +4,513.0
   * - hold at SS, TT, FF (ps)
     - +21.3, +9.2, +2.5
     - +21.3, +9.2, +2.5
   * - IR drop VDD / VSS
     - 1.99% / 1.81%
     - 1.99% / 1.81%
   * - power at the workload (mW)
     - 110.3
     - 110.3
   * - wire length (um)
     - 467,850 (printed as 4.6785e+05)
     - 467,857
   * - bench, tx / rx / loopback / reordered (lnk_clk cycles per chunk)
     - 16.50 / 16.50 / 16.50 / 16.50
     - 16.50 / 16.50 / 16.50 / 16.50
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20
   * - coverage, lines / branches
     - 98.0% / 97.7%
     - 98.0% / 97.7%

Rebuild from beec4f1
--------------------

``make signoff FLOW_VARIANT=rel13`` ran once from a fresh clone of beec4f1 (the release commit's RTL, flow and views, with later README and run record changes) with an empty build/, alone on the machine, from 10:52 to 13:05 UTC.
Its databases are byte for byte rel13's up to the clock tree (``4_cts.odb``), and its global route log reads the same line for line, but its ``5_1_grt.odb`` differs, and the detailed route took another path (22,976 markers after the first pass against 22,996, and 0 after the seventh).
The ECO made the same three changes (the scan hop, and RVT twins for shortfalls of 3.5 and 0.4 ps) and routed its three nets with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13_eco (release)
     - rebuilt rel13_eco
   * - setup at SS, func (ps)
     - +19.3
     - +20.2
   * - hold at SS, TT, FF (ps)
     - +21.3, +9.2, +2.5
     - +21.9, +9.5, +2.1
   * - IR drop VDD / power (mW)
     - 1.99% / 110.3
     - 1.99% / 110.3
   * - core_clk / lnk_clk skew at SS (ps)
     - 72.1 / 33.6
     - 72.3 / 33.6
   * - hold buffers, SLVT share
     - 6.93%, 17.2%
     - 6.93%, 17.2%

Its sign-off gave SIGNOFF FAIL with 29 checks passing and the record check passing 20 of 20 items; only ``rebuilt`` failed, since the views built from the rebuilt database differ from the committed ones::

    fail views/copy_engine_func_slow.lib: 264 entries differ from build/views/copy_engine_func_slow.lib: copy_engine/axi_awready/timing/rise_constraint/values (17.28901 against 16.19888), ...

Every project check passed on it.
Why the global route stage wrote a different database from the same input and thread count was not found.
So ``make signoff`` rebuilds a design that passes every other check with figures within the record's 2%, but not the release's database and views exactly.

Repairs and their cases
-----------------------

Each repair has a case in the testbench that was committed before the mend and seen to fail on the RTL of release 1.2 (commit 174ba37, rtl/ and tb/ with the ``LINK_ENABLE`` patch folded in), and that passes on d5b1db2.
The lines below are from ``signoff run --only lock,design,bench`` on each case's commit, or from the run's own log.

.. list-table::
   :header-rows: 1

   * - Defect (*Design review*)
     - Case (run)
     - Before the mend
     - After
   * - P1, a dropped chunk behind an accepted one
     - poisoned copy of a done row's chunk right behind chunk 0, late write responses, chunk 1 held back (test=errors, de86b60)
     - ``completion 0000048c for descriptor 12, expected 0000040c``; ``completion of descriptor 12 before its beat 16 was written``
     - BENCH PASS (63f8fcc)
   * - P2, a short retrain as a new chunk starts
     - link 1 alone, retrains of 2 to 22 cycles against read latencies of 32, 60 and 150 (test=retrain, a741df3)
     - ``link 1: flit 9 of chunk 0 of descriptor 16 is 10004005c5c2ffc0, expected 1000400605c2ffde`` (79 failures); with the read issue mended alone, ``header 07c014b20003207c with 61 flits of the previous chunk missing``
     - BENCH PASS (2bcfa8f)
   * - P3, a credit or flit through a one-cycle retrain
     - one-cycle retrains at eight points of a chunk, then an audit of the idle link's credits (test=limits, de86b60)
     - ``link 0: flit 1 sent with 0 credits given``; with ``lnk_tx`` mended alone, ``link 2: 65 credits outstanding at the receiver``
     - BENCH PASS (6642525)
   * - P4, more than nine read bursts a link
     - link 0 alone, sources at beat 123 of a page, slow second beats (test=backtoback, 48e74b8)
     - ``10 read bursts outstanding for link 0, at most 9 allowed``
     - BENCH PASS (79561d5)
   * - P5, transmit rate with reordered reads
     - eight transfers of 1024 beats, beats of all IDs returned in random order (test=backtoback, 48e74b8)
     - ``FIGURE tx_reorder_lnk_cycles_per_chunk 23.76``, read with the nine-burst case and check left out, since they fail first
     - 16.50 (508fe2d)
   * - P6, loopback rate at a gather depth of two
     - each link's transmit side into its own receive side at delays of 10 to 16 cycles each way (test=workload, 4f357cf)
     - ``17.09 lnk_clk cycles per chunk in loopback, at most 17 allowed``
     - 16.50 (6b7baa4)
   * - P7, latency assertions
     - four broken copies of the RTL under tests/cases/faults/, kept as release faults
     - each fails the bench with its assertion's message, for example ``link_select: link 0 not debited within two cycles of its choice``
     - no assertion fails on the RTL

Mutants
-------

The draw of 30 over all modules moved with the new RTL, and at d5b1db2's bench 24 were caught.
Two new survivors were answered with better cases, both from rules of the specification:

- 2, link 0's synchronized retrain toggle stuck at 1. The two close retrains of test=retrain ran on link 1 only, and at a gap that the core side saw as two retrains or that merged on the link side. test=retrain now takes each link alone through two retrains 26 to 33 ``lnk_clk`` cycles apart, which the core side sees as one; with the mutant the link hangs (``no progress for 8 us with 1 transfers open``).
- 12, link 1's early slot release turned off (``slot_pair[write_slot]`` stuck at 1 in ``slot_freeing``). Link 1 then pops 8 flits in 9 core cycles, about the link rate, so no run at link rate shows it, and the link choice moved loopback traffic to the other links. test=backtoback now fills each link's RX FIFO behind late write responses and bounds the drain of three chunks to 200 core cycles (198 at one flit per core cycle, and a cycle at each end for the header decision); with the mutant link 1 takes 222.

``signoff run --only lock,design,bench,mutants,coverage -j 3`` on 5d17e14 then gives 26 of 30 over all modules and 15 of 20 in control logic, with lines and branches at 98.0% and 97.7%.
The four survivors are release 1.1's (runs: rel11, section Mutants), numbered 11, 21, 27 and 31 in this draw.
For 27 the sweep that rel11 left out was run on a branch: a ring reset at every offset from 0 to 13 ``ring_clk`` cycles across a read and a write, each followed by a write in cycle 4 after the release.
It passes with and without the mutant, and traces showed why: ``csr_bank`` reads ``ring_write`` only when an access starts, and the node's guard is closed at its issue step only while a core reset aborts the access.
The sweep found nothing, so it was not merged.
