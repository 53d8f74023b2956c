rebuild: releases 1.1 and 1.2 from a clean checkout
===================================================

Both release databases were built again on a new machine, from a fresh clone of commit eaaad3f with an empty build/ and an empty HOME, to show that the committed files rebuild them.
rtl/, tb/ and the flow of eaaad3f are release 1.1's, except that flow/scripts/eco.tcl reads the SPEF after the SDC once, at the top of the session, where release 1.1 read it twice.

Release 1.1: ``make signoff FLOW_VARIANT=rel11``
--------------------------------------------------

The one command ran every stage, the ECO, the views, the whole sign-off and the project's checks, from 11:59 to 14:07 UTC on 15 cores with no other work beside it until 13:38, when the ECO stage below was started beside its views and sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figure, compared with the release run rel11 / rel11_eco
   * - synthesis to global route
     - 12:25
     - 345 hold buffers after global route, as in rel11
   * - detailed route
     - 13:13
     - 0 markers; 445,684 um of wire and 741,514 vias, as in rel11; 12 threads, peak 29.0 GB
   * - final report, ECO
     - 13:25
     - core_clk skew 83.0 to 69.1 ps by the same RVT swap; the same 2.6 ps hold shortfall at an SI pin of ``u_chunker``, mended the same way
   * - views
     - 13:39
     - the LEF and the six Liberty views equal those committed in views/, byte for byte
   * - sign-off
     - 13:55
     - SIGNOFF PASS, 30 checks (frozen, antenna, levels and faults not applicable), with rebuilt 7 of 7 and record 17 of 17
   * - project checks
     - 14:07
     - all pass, with release 1.1's figures

Excerpt of the sign-off's summary::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  bench        18 of 18 items passed, 86 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  routing      5 of 5 items passed, 712 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  clocks       16 of 16 items passed, 963 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.032963 hold_slack_ns=0.00239 ... power_mw=106.43 ...
    SIGNOFF PASS copy_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Excerpt of the project's checks::

    core_clk skew, 13930 registers         69.1     55.3     49.8      80  pass
    hold-buffer area (% of cells)      6.77     6.77     6.77      8%  pass
    SLVT              15147    19.6%     1904.4      35%  pass
    M7 tracks reserved (% of 2654)                       33.8    >= 33.3  pass
    SCAN FLUSH PASS: 16 chains, 16708 flops, 2 lockup latches
    XPROP PASS: 21 control outputs known over 64 core, 64 lnk and 64 ring cycles, from 600, 600 and 40 cycles after reset

Release 1.2: ``make link-enable-eco FLOW_VARIANT=rel11 NUM_CORES=8``
----------------------------------------------------------------------

The ECO stage ran from the same clone on the rebuilt rel11_eco.
Its first attempt was stopped by the kernel's out-of-memory killer while the sign-off above ran beside it: the session that checks the routed nets for markers (drt::check_drc) held 32.3 GB when it was killed, and the route session that waits for it had reached a peak of 9.3 GB.
The two together come to about 41 GB, so the stage is run with nothing heavy beside it on this 48 GB machine; its peak was not measured in a run alone.

The second attempt, alone, gave release 1.2's figures: 14 changed registers, 9 patch points, 42 cells added and none removed, 8 markers on 14 nets after the first route round and none after the second, flow slack +32.81 ps setup and +20.15 ps hold at SS and +2.38 ps hold at FF, and the scan flush passing 16 chains with 16,713 flops.
Its views, written by the views target at 4 threads from a copy of the rel11_le variant's results and reports, equal the LEF and the six Liberty views committed in eco/views/, byte for byte.

Not run on the rebuilt rel11_le: its sign-off (``signoff run signoff/copy_engine_le.toml``) and the project's checks other than the scan flush.
The released figures of rel11_le come from the release run (runs: link_enable_eco).
