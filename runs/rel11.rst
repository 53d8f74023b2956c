rel11: the release 1.1 run
==========================

Run rel11 (``FLOW_VARIANT=rel11``) is the first run of RTL 322be92, which differs from r6's RTL 3c48fe4 in two places, both found by going over the surviving mutants against the specification (*Design review*, R29 and R30):

- ``ring_node`` drops whole a packet that arrives while a response leaves, where it used to lose the words that met the response and send the rest on as a new packet.
- ``link_select`` keeps a rebased link out of the choice for the two cycles that its cost takes to show the rebased count, so the first chunk after a retrain of idle links follows the tie rule.

The flow scripts are r6's.
The run is one ``make signoff FLOW_VARIANT=rel11`` from a fresh clone of commit 322be92 with an empty build/ and an empty HOME, started at 23:32 UTC on 15 cores while other work ran beside it.

Clean run
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure
   * - synthesis
     - 2 min
     - 66,350 cells
   * - floorplan
     - 2 min
     -
   * - placement
     - 12 min
     -
   * - clock tree and repair
     - 8 min
     - 6,904 hold buffers; mean latency at SS 292.5 (core), 297.1 (lnk), 289.3 ps (ring); func endpoint pass 348 delay cells
   * - global route
     - 10 min
     - setup +9.31 ps, TNS 0; 345 hold buffers; overflow 0; M3 44.7%, M2 34.5%, M4 17.3%, M7 0.58% of resources
   * - detailed route
     - 58 min
     - 21,770 markers after the first pass, 2,341, 1,233, 15 and 0 after the fifth; 445,684 um of wire, 741,514 vias; 12 threads, peak 29.9 GB
   * - final report
     - 5 min
     - setup +32.96 ps (func, SS)
   * - ECO timing sessions and ECO
     - 15 min
     - one hold shortfall of 2.6 ps at an SI pin of ``u_chunker``, mended by the RVT twin of its driver; no net routed again
   * - views
     - 14 min
     - Liberty per mode and corner, LEF equal to r6's

The flow stages took about two hours, from 23:32 to 01:34.
The sign-off step of the run was spoilt: a memory guard started beside the run to protect it from running out of memory matched the sign-off's own working folders and stopped 9 of its openroad sessions at 01:35, so parasitics, slack, clocks, crossings and the timing checks after them ended in ERROR, and the step was stopped by hand.
The views built by the run were committed in 9747d1e, and the whole sign-off was run again on the run's database from that commit (below).
``make signoff`` then ran the project's checks, and the first of them failed::

    core_clk insertion, 13930 registers    332.2    254.1    213.4     350  pass
    core_clk skew, 13930 registers         83.0     64.1     54.6      80  FAIL
    CLOCK CHECK FAILED: 1 figures over their limits at SS

Clock skew
----------

The earliest core_clk registers were the 131 descriptor port registers of ``u_dsc_intake``, behind their clock gate, from 249.2 ps at SS; the latest were the address page registers of the receive gather of links 0 and 1, behind theirs, up to 332.2 ps.
The port branch is one SLVT BUFx12f below its gate driving 16 leaf buffers.
Its RVT twin, which has the same layout, delays the branch by about 14 ps at SS, and a trial session gave 69.1 ps of skew at SS, with hold at FF into those registers at +2.51 ps (scan hops) and setup from them at +218 ps.
``flow/scripts/eco.tcl`` (commit 5d5ac8c) now makes that swap as a rule: where a domain's skew at SS passes 75 ps, the first buffer below each gated branch with a register ahead of the window is tried as its RVT twin, and the swap stays only if the skew falls, no register arrives later than the latest did, and paths from the branch keep 35 ps of setup.
The ECO stage was then run again on rel11's routed database (``make eco FLOW_VARIANT=rel11``, from a clone of 5d5ac8c, with the timing lists of the clean run, whose inputs had not changed)::

    [INFO FLW-1012] eco: core_clk skew 83.0 ps at SS
    [INFO FLW-1013] eco: core_clk skew 83.0 to 69.1 ps, clkbuf_0_u_tx_path\/u_dsc_intake\/port_clk made RVT
      above 131 registers, setup from them 218.034531 ps
    [INFO FLW-1012] eco: lnk_clk skew 19.7 ps at SS

rel11_eco is that ECO's result, and ``make views`` built its views again.
``make signoff`` from the release commit would give the same database, since each stage is repeatable at its thread count, but it was not run again.

Whole sign-off
--------------

Sign-off ran twice on rel11's databases, each time in full, both modes and every corner:

- on the clean run's rel11_eco, before the clock swap, from commit 9747d1e with its views committed: SIGNOFF PASS, 29 checks passing, setup +33.0 ps at SS, hold +2.4 ps at FF;
- on rel11_eco after the clock swap, the release run, ``signoff run signoff/copy_engine.toml -D variant=rel11 -D final=rel11_eco -j 8 --record --out build/signoff-record``, from commit 2f4c1cf, which holds that database's views; its longest check took 1,400 s::

    SIGNOFF PASS copy_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

    bench_tx_lnk_cycles_per_chunk=16.79 bench_rx_lnk_cycles_per_chunk=16.87 synth_cells=66350
    die_area_um2=28842 core_area_um2=28113 cell_area_um2=12085 wire_length_um=4.4568e+05
    power_mw=106.43 period_ns=0.888 setup_slack_ns=0.032963 hold_slack_ns=0.00239
    timed_endpoints=87129 exceptions=26 excepted_endpoints=55807 max_delays_ns=11.888

.. list-table::
   :header-rows: 1

   * - Figure of the release run
     - SS
     - TT
     - FF
   * - setup, func / shift (ps)
     - +33.0 / +4,485.9
     - +173.5 / +4,551.8
     - +227.1 / +4,585.3
   * - hold, func / shift (ps)
     - +20.2 / +20.2
     - +10.3 / +10.3
     - +2.4 / +2.4

Against the clean run's database, the swap moved the worst setup at FF by 1.8 ps (+228.9 to +227.1 ps) and no other slack figure of sign-off by more than 0.2 ps.
Static IR drop at the workload's power (106.4 mW, 82.5 mW of it the macros' Liberty power) is VDD 1.99% (12.5 mV) at link 1's transmit FIFO and VSS 1.81% (11.4 mV) at link 2's, as on r6.
The record check wrote the figures to runs/signoff.csv and compared nothing, as ``--record`` does.

Mutants
-------

The draw is r6's: the RTL changes of this release moved none of the 30 mutants.
The ring case of test=ring catches survivor 0 (``reply_index[0]`` stuck at 1 in ``reply_active``), so 26 of 30 are caught over all modules, and 15 of 20 in control logic.
The other four were gone over against the specification once more, each by hand in a copy of the RTL with the nearest bench runs:

- 10, the reset of link 2's ``lnk_rx`` outstanding count lost. Tried: a link reset with a retrain at both ends in mid-traffic (test=lnk_reset and the link reset in test=select) and the power-up reset of every run; a core reset does not reach ``lnk_rx``. The receiver leaves reset two edges after the pin, and the retrain, which must stay high for 4 ``lnk_clk`` cycles after the release, clears the count on the fourth edge, while the RX FIFO is still flushing and returns no credit. The 4-cycle bound was worked out by hand.
- 20, ``grant[3]`` stuck at 1 in the chunker's ``grant_valid``. Tried: the round robin of the queues, the fixed delay from an idle descriptor to its first read and the choice on equal credit (test=select), the full-queue take bound (test=limits) and the workload's rate. The mutant lets the chunker cut its next chunk a cycle sooner, after the grant has recorded the chunk, and the settle count still holds the next request, so each choice comes in the same cycle on the same link; only the next descriptor's take moves by a cycle, which the interface leaves free. The choice timings of mutant and RTL were not compared with a probe.
- 27, ``ring_node``'s handshake guard stuck open for ``ring_write``. Tried: ring resets in mid-traffic, in mid-packet and with a request waiting, and an access in the first cycle after (test=ring_reset), and an access during a core reset. The earliest packet served after a ring reset reaches the issue step about eight ``ring_clk`` cycles after the release, when ``csr_bank`` has finished any access it still had, and a stray access would read ID. A sweep of ring reset offsets across an access followed by a write in cycle 4 was not run.
- 30, link 2's saturated outstanding count written as 1022. The count saturates only during a retrain, when the debited count has not yet been rebased against the restarted acked count, and since R30 a rebased link stays out of the choice until its cost shows the rebase, so the saturated value never reaches a choice (test=select's choice after a retrain of idle links with unequal debits saturates the counts and passes on the mutant). In running traffic the count stays under the resend list's 264 flits.

Project checks on rel11_eco
---------------------------

Each ran on the release database, from a checkout of 2f4c1cf (``make -k own-checks xprop FLOW_VARIANT=rel11``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - pass: insertion at SS 332.2 ps (core_clk), 317.1 ps (lnk_clk), skew 69.1, 19.7 and 3.5 ps at SS (83.0 ps for core_clk on the clean run's database)
   * - ``make check-hold-buffers``
     - pass: 8,381 hold buffers, 818.3 um², 6.77% of the standard-cell area at SS, TT and FF; 5,516 on scan inputs, 1,459 on port inputs, 1,060 on register inputs, 346 on macro inputs
   * - ``make check-vt``
     - pass: 15,147 of 77,276 cells SLVT (19.6%, limit 35%)
   * - ``make check-reservation``
     - pass: 14 bands, 33.8% of the M7 tracks, no block shape on them, 101 M7 obstructions in the LEF and no other track left uncovered
   * - ``make scan-flush``
     - pass: 16 chains, 16,708 flops, 2 lockup latches
   * - ``make prove-shift-data``
     - pass: 48 scan flop views in 12 files
   * - ``make xprop``
     - pass: 21 control outputs known

The stock final report also wrote a routing congestion picture of the routed block (reports, final_congestion.webp.png); read by eye, the densest region is south of the centre, and no overflow was reported.
It was not committed, since it is 2.4 MB.

Release bars
------------

``signoff run signoff/copy_engine.toml -D variant=rel11 -D final=rel11_eco -j 8 --release``, from commit d340f0f, which holds the record above, ended::

    PASS  faults       5 of 5 items passed, 174 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS copy_engine: 31 passed; not applicable: frozen, antenna, levels

All five [[fault]] entries were caught in their copies of the project, and the record check found the run's figures within 2% of runs/signoff.csv.
