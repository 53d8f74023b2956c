equiv_base: the base run's netlist changed logic at placement
=============================================================

We ran the logic and power checks of ``signoff run`` on the routed base run (:doc:`route_base`, RTL commit 3b510a8) with ``--only gatesim,equiv,rtl,structure,crossings,power,ir,electrical,sdc,constrained,exceptions,corners,parasitics``.
The bench failed on the final netlist in every run, and the equivalence check found registers whose next state differs from the synthesized netlist::

    FAIL  gatesim      12 of 24 items passed, 600 s
      fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: link 2: flit 6 of chunk 2
           of descriptor 0 is 100010086dc0ffad, expected 100000086dc0ffad (6 failures)
    FAIL  equiv        5 of 6 items passed, 639 s
      fail registers: 35 of 16749 registers' next states differ from the synthesised netlist:
           u_rx_path.u_wr_issue.g_burst[0].entry_address[9], ...

The 35 registers are bit 9 and up of the write issuer's split address, one bit of each link's ``txf_wr_data`` (bit 44 of link 2, the bit the bench saw) and one read cursor bit.
Power and IR did not run, since both need the workload to pass on the final netlist.

Bisection
---------

We pointed the equivalence check at the run's intermediate databases, one at a time:

.. list-table::
   :header-rows: 1

   * - Database
     - Registers that differ
   * - 1_synth, 2_1_floorplan, 2_floorplan
     - 0
   * - 3_3_place_gp
     - 62
   * - 3_4_place_resized, 3_place, 4_1_cts, 5_1_grt, 6_final
     - 35

So the change came in the global placement step, which removes the synthesis buffers, buffers the ports, places with timing-driven repair and then stitches the scan chains.
Each part repeated alone on the base run's 3_2_place_iop database left the logic unchanged: buffer removal with port buffering, the stitching script, timing-driven global placement (with and without kept repair) and placement followed by stitching all passed the equivalence check.
The run r2, made with the same scripts from synthesis, also passed it at 3_3_place_gp and at 4_cts.
We did not find the cause.
The base run's placement was made before the stitching script took the scan_out ties off, and its logs hold no message that points to the change.

Consequences
------------

- The base run's database is not a valid implementation of the RTL, and every figure of it that rests on function (gatesim, power, IR) is void. Timing, DRC and the layout checks on it stand as figures of the flow.
- Sign-off's equivalence check is the guard against a repeat, and it runs on every final database.

The same check also failed ``rtl`` on a stitched database that ``equiv`` proves equal to the synthesized netlist (1,106 of 16,639 registers not proved against the RTL, and 10 address inputs of the descriptor SRAMs), so that failure is not from placement.
