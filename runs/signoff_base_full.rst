signoff_base_full: the whole sign-off on the routed base run
============================================================

We ran ``signoff run signoff/copy_engine.toml -D final=base -j 3`` on the routed base run (:doc:`route_base`, RTL commit 3b510a8, before any ECO), every check in both modes and all three corners.
It took 95 minutes, most of it in the constraint audit (sdc, constrained and exceptions, 90 minutes on one thread) and DRC::

    SIGNOFF FAIL copy_engine (not signed off): 17 passed; failed: gatesim, equiv, rtl, power, ir,
      electrical, goals, record; open: mutants, structure, routing, slack; not applicable: frozen,
      antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, placement, grid, lvs, macros, coverage, bench, drc, corners, parasitics, crossings, clocks, sdc, constrained, exceptions
     - pass
     -
   * - gatesim
     - 12 of 24 (every final-netlist run fails)
     - placement changed the logic of 35 registers (:doc:`equiv_base`)
   * - equiv
     - 35 of 16,749 registers differ
     - the same
   * - power, ir
     - did not run
     - the workload fails on the final netlist
   * - rtl
     - 1,732 of 16,639 registers, 10 macro inputs
     - the 35 above, and three register arrays whose words synthesis merged, so that the check pairs the wrong registers (see below)
   * - electrical
     - slew at the clock muxes' A1 and A2 up to 447 ps against 320 ps, 14 inputs without a buffer
     - scan_clk and test_mode cross the die unbuffered, and the scan_in ports were joined after the flow buffered its ports
   * - slack
     - setup -3.3 ps (func SS), hold -1.9 ps (func FF), -58.4 ps (shift SS)
     - as in :doc:`signoff_base`
   * - routing
     - 2 M4 markers
     - stacked macros, as in :doc:`route_base`
   * - structure
     - 16 scan_out nets with two drivers
     - ties left by the old stitching script
   * - mutants
     - 25 of 30
     - survivors unreachable within the specification (signoff/pending)
   * - goals, record
     - no IR figure; no runs/signoff.csv row
     - IR did not run; the record is written by the first run with ``--record``

Register arrays
---------------

The Yosys slang front end reads an unpacked array as a memory, and synthesis merged the words of three of them into wider words named after the new word: ``count`` of the descriptor intake (8 x 6 bits into 2 x 24), ``beats_issued`` of the read issuer (4 x 5 into 2 x 10) and ``cost`` of the link selector (4 x 11 into 1 x 44).
The ``rtl`` check then pairs netlist ``count[1]`` with RTL ``count[1]``, while it holds ``count[4]``.
Side-by-side simulation of the RTL and the synthesized modules for 20,000 random cycles showed equal outputs and confirmed the mapping, so the netlist is right and only the pairing fails.
This explains the transmit-side registers and the 10 SRAM address inputs.
A register named by its parent's net (``dec_accept`` of the receive checker) probably explains the receive side; that part is reasoning only.
The fix is in the RTL: each element of the three arrays in a generate block, as ``g_debit`` already is, and ``dec_accept`` named inside the checker.
It needs a new synthesis and a new routed run, which this run does not include.
