rel14: the release 1.4 run
==========================

Run rel14 (``FLOW_VARIANT=rel14``) lays out RTL c4f823b, release 1.3's RTL with the mend of *Design review*, P8: ``csr_bank`` no longer clears the read data and error flag of a register access on the core reset.
The testbench case of the mend is at the end of test=core_reset (5c5c891, merged in the merge after it).
On the RTL before the mend it fails with::

    26665.000 ns ERROR read of register 0f answered with status 00 and 00000000 at ring edge 10, with core_rst_n falling 6.04 ring cycles after its first word and held 60 ns, expected 00000003 or 0000000f

On c4f823b the run passes and prints ``core reset across 12 ring reads: 2 answered 01, 7 answered 00 after the fall, 4010 ns``.
The committed bench stops at the first failure; in a scratch copy that goes on after one, 4 of the 12 reads failed on the old RTL, all with status 00 and data 0, for falls 6.0 to 7.4 ``ring_clk`` cycles after the first word.

Repeatable global route
-----------------------

The rebuild of rel13 from beec4f1 (run record *rel13*, section Rebuild from beec4f1) wrote a different global route database from the same clock tree database.
We ran the global route stage twice from rel14's ``4_cts.odb``, at 8 threads each, side by side.
The two ``5_1_grt.odb`` differed, while ``route.guide``, ``5_1_grt.sdc``, the endpoint slacks and the log were the same.
A dump of every instance and its preferred access points showed 186 instances with another pin access pattern number, 184 of them hold buffers (``hold17270`` and on) that the stage's own repair had added after the full pin access.
The pin access of those cells ran on the stage's 8 threads and numbered the new patterns in an order that changed from run to run.

The stage now keeps its threads for the full pin access and runs the rest on one (fdd1917, ``flow/scripts/pre_global_route.tcl``).
Two runs of the changed stage side by side gave the same pattern numbers and access points on every instance, and it took 11 minutes, as before.
Their databases still differed in about 1 MB of the access point records, and after a fresh ``pin_access`` on each, which detailed routing also runs first, the two databases were byte for byte the same.
Whether detailed routing read the old pattern numbers, and so whether they caused the rebuild's other route, was not tested.
The proof that the flow now repeats is the clean ``make signoff`` below.

Run
---

Run A is the stages of ``make signoff FLOW_VARIANT=rel14`` with their thread counts, from a fresh clone of c4f823b with an empty build/, started at 16:18 UTC.
It was stopped in detailed route when the global route stage was changed, and that stage and all after it ran again with fdd1917's script, which is the only flow change between the two commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figure
   * - synthesis to clock tree
     - 16:36
     - synthesized cell area 14,096.0 um2 (rel13: 14,094.5)
   * - global route (fdd1917)
     - 17:13
     - setup +0.29 ps, TNS 0; overflow 0; 609,747 um of global wire
   * - detailed route
     - 18:18
     - 23,256 markers after the first pass, 2,328, 1,437, 26, 9, 9 and 0 after the seventh; 469,073 um of wire, 778,692 vias; 12 threads, 59 minutes, peak 31.1 GB
   * - final report
     - 18:24
     - setup +32.07 ps (func, SS)
   * - ECO
     - 18:40
     - core_clk skew 69.7 ps and lnk_clk 21.2 ps at SS, so no skew swap; no synchronizer first stage ends a segment; seven hold shortfalls at SI pins, 3.6 ps and less, mended by RVT twins of their drivers; no net routed again
   * - views
     - 18:57
     - LEF byte for byte release 1.3's; the six Liberty views committed in 66ad630

Sign-off of run A
-----------------

With the views committed, ``signoff run signoff/copy_engine.toml -D variant=rel14 -D final=rel14_eco -j 6`` from 66ad630 on run A's database took 30 minutes, beside run B's first stages::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  crossings    14 of 14 items passed, 197 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS copy_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared with the rows of rel13_eco, not yet written again then (setup 32.1 ps against 19.3, within the 17.8 ps that 2% of the period allows).
``make own-checks xprop FLOW_VARIANT=rel14 NUM_CORES=4`` from 66ad630 passes on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13_eco (release 1.3)
     - rel14_eco, run A
   * - setup at SS, func / shift (ps)
     - +19.3 / +4,513.0
     - +32.1 / +4,502.2
   * - hold at SS, TT, FF (ps)
     - +21.3, +9.2, +2.5
     - +18.3, +7.3, +2.1
   * - IR drop VDD / VSS, power
     - 1.99% / 1.81%, 110.3 mW
     - 1.99% / 1.81%, 110.3 mW
   * - synthesized cells, placed cell area (um2)
     - 68,487, 12,708
     - 67,711, 12,768
   * - wire length (um)
     - 467,857
     - 469,074
   * - core_clk / lnk_clk skew at SS (ps)
     - 72.1 / 33.6
     - 69.7 / 21.2
   * - hold buffers, SLVT share
     - 6.93%, 17.2%
     - 7.25%, 17.7%
   * - bench, tx / rx / loopback / reordered
     - 16.50 each
     - 16.50 each
   * - mutants, coverage
     - 26 of 30, 15 of 20; 98.0% / 97.7%
     - 26 of 30, 15 of 20; 98.0% / 97.7%

In the func views the register ring's worst setup at SS is -28.8 ps, against -47.9 on rel13_eco (``make view-figures``); a negative setup means that data may reach the pin after the clock edge there, because the first register sits behind the insertion delay.

Clean ``make signoff`` (run B)
------------------------------

``make signoff FLOW_VARIANT=rel14`` ran once from a fresh clone of 66ad630, whose views are run A's, with an empty build/, from 19:01 UTC, its sign-off ending at 21:35 and the target at 21:42, beside run A's sign-off for its first half hour.
Its databases are byte for byte run A's from ``1_synth.odb`` through ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb``; its ``5_1_grt.odb`` agrees with run A's on every instance's pin access pattern and access points; its detailed route gave the same marker counts in each pass; and its GDS differs only in the creation dates of its records.
The ECO made the same seven RVT twins and routed no net, and its six Liberty views equal those committed.
Its sign-off::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  rtl          7 of 7 items passed, 959 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS copy_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures line is the same as run A's, figure for figure (setup_slack_ns=0.032065, hold_slack_ns=0.002072, power_mw=110.28, wire_length_um=4.6907e+05).
The project's checks that ``make signoff`` runs after it passed with run A's figures (core_clk skew 69.7 ps, hold buffers 7.25%, SLVT 17.7%, 16 chains and 17,814 flops flushed, 21 outputs known), and the target ended with exit status 0 at 21:42.
So release 1.4 is signed off by one ``make signoff`` from a clean checkout.
``signoff run --release`` was not run then: a try on run A's database beside run B's detailed route (``-j 3``) was stopped after crossings when free memory fell to 2 GB.

Release run and record
----------------------

Both ran alone on the machine, from a fresh clone of f656428 (66ad630's RTL, testbench, flow and views, with later documents) with build/ holding run A's databases, which run B rebuilt byte for byte.
``signoff run signoff/copy_engine.toml -D variant=rel14 -D final=rel14_eco --release -j 8`` took 29 minutes (11.5 GB at most)::

    PASS  faults       9 of 9 items passed, 244 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS copy_engine: 31 passed; not applicable: frozen, antenna, levels

Its figures line is run A's and run B's, figure for figure.
The same command with ``--record`` in place of ``--release`` then gave SIGNOFF PASS with 29 checks and wrote the 18 rows of copy_engine in runs/signoff.csv, which held rel13_eco's until then: setup 0.032065 ns for 0.019253, hold 0.002072 for 0.002508, cell area 12,767.8 um2 for 12,707.9, synthesized cells 67,711 for 68,487, wire length 469,074 um for 467,857 and power 110.283 mW for 110.269; the other 12 rows are unchanged.
The rows of copy_engine_le (release 1.2) are unchanged.
