own_check_faults: project checks on bad inputs
==============================================

Every check that the project writes must be seen to fail on a bad input.
We fed each of the seven checks one bad input and compared it with the clean one.
The bad inputs are made by the scripts and the patch in tests/cases/faults/, always on a copy.

The floorplan check read r3's placed database (3_place.odb, RTL 9a3cdea).
The other layout checks read r2's final database (6_final.odb with its 6_final.spef, 6_final.v and the stitch's scan_chains.tsv, RTL 3b510a8), because no ECO variant has been routed yet.
These files were copied into build/flow as the default variant's (base and base_eco), where ``make signoff`` leaves them, so the make targets and the fault entries read them unchanged.
The four-state check reads the RTL.
Every run used two cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Clean input
     - Bad input result
     - Time a run
   * - scripts/check_floorplan.tcl
     - transfer table moved down one 48 nm grid step, with a keep-out over its new pin channel
     - table 0.960 um under the bitmap, passed
     - 1.008 um, failed
     - 4.5 min
   * - scripts/check_vt.tcl
     - every RVT cell swapped for its SLVT twin
     - SLVT 19.9% of cells, passed
     - 70.3%, failed
     - 5 s
   * - scripts/check_reservation.tcl
     - a VDD strap on M7 down the middle of the first band
     - failed on the hand-off LEF (208 other tracks open)
     - 1 block shape on reserved tracks, failed
     - 16 s
   * - scripts/scan_flush.py
     - scan inputs of the flops at position 500 of chains 3 and 4 swapped in the netlist
     - 16 of 16 chains, passed
     - chains 3 and 4 broken, failed
     - 2 min
   * - scripts/xprop_check.sh
     - descriptor queue counts without reset (patch on dsc_intake)
     - 21 outputs known, passed
     - dsc_ready unknown, failed
     - 4 s
   * - scripts/check_clocks.py
     - the driver of the busiest core_clk leaf (24 sinks) swapped for an HB4xp67 delay cell
     - 318.7 ps insertion, 61.5 ps skew at SS (r2, not rerun)
     - 486.3 ps, 229.2 ps, failed
     - 5 min
   * - scripts/check_hold_buffers.py
     - the 404 BUFx2 hold buffers swapped for BUFx6f
     - 7.95% of cell area (r2, not rerun)
     - 8.18%, failed
     - 8 min

Short checks as faults
----------------------

The five short checks have a ``[[fault]]`` entry each in the sign-off configuration, with ``release = true``.
signoff plants such faults only in a release run, and a release takes no ``--only``::

    N/A   faults       5 faults are planted only at a release; no [[fault]] is listed for this run
    SIGNOFF ERROR: a release runs every check: drop --only

So we ran them from a scratch copy of the configuration in build/ without the ``release`` lines (455 s)::

    taskset -c 0,1 signoff run build/faults_try.toml --only faults --out build/faults -j 2 -v

    ERROR faults       4 of 5 items passed, 455 s
            pass vt_all_slvt: the command exited with 2 and printed 'VT CHECK FAILED: SLVT above 35.0% of cells'
            error reservation_strap_in_band: the command fails without the fault: make: *** [Makefile:57: check-reservation] Error 1
            pass scan_flush_swapped_inputs: the command exited with 2 and printed 'SCAN FLUSH FAIL: 2 of 16 chains broken'
            pass xprop_queue_count_unreset: the command exited with 2 and printed 'XPROP unknown dsc_ready'
            pass floorplan_table_moved: the command exited with 2 and printed 'FAIL macros: transfer table under the bitmap'

The lines that each check printed on its bad input::

    FAIL macros: transfer table under the bitmap, 1.008 um apart, not 0.96
    FLOORPLAN CHECK FAILED: 1 failures

    SLVT              55470    70.3%     5512.1      35%  FAIL
    VT CHECK FAILED: SLVT above 35.0% of cells

    block M7 shapes on reserved tracks                      1          0  FAIL
      on a reserved track: VDD
    RESERVATION CHECK FAILED: 2 figures beyond their limits

        3   1047  -                         never  FAIL (output 1100101001111001...)
        4   1047  -                         never  FAIL (output 1100110011001100...)
    SCAN FLUSH FAIL: 2 of 16 chains broken

    XPROP unknown dsc_ready = xxxxxxxx first at 732.600 ns
    XPROP FAIL: 1 outputs unknown in 64 samples

The reservation fault cannot be planted yet, because its clean run fails on the 208 M7 tracks that the hand-off LEF leaves open (the m7_reservation row of signoff/pending).
Its bad input was shown by hand (the lines above), and the entry will work once the LEF is mended.

The floorplan check used to accept the transfer table anywhere within 1.5 um of the bitmap.
On the same moved database the previous script printed ``FLOORPLAN CHECK PASSED``, and the check now holds both macro stacks to 0.96 um within 24 nm.

Long checks by hand
-------------------

The clock and hold-buffer checks time the routed database with its parasitics in three and six sessions, so each was run once by hand on its bad input::

    DATABASE=build/flow/results/asap7/copy_engine/base_eco/6_final.odb OUTPUT=build/explore/slow_clock_leaf.odb \
      openroad -no_init -no_splash -exit tests/cases/faults/slow_clock_leaf.tcl
    fault: clkbuf_leaf_94_core_clock_regs on clknet_leaf_94_core_clock_regs (24 sinks) is now a HB4xp67
    python3 -B scripts/check_clocks.py --database build/explore/slow_clock_leaf.odb \
      --spef build/flow/results/asap7/copy_engine/base_eco/6_final.spef --work build/explore/clocks_bad --jobs 2

    figure (ps)                              SS       TT       FF   limit  result
    core_clk insertion, 13971 registers    486.3    348.4    275.1     350  FAIL
    core_clk skew, 13971 registers        229.2    152.0    111.9      80  FAIL
    lnk_clk insertion, 2638 registers     308.5    241.1    207.6     350  pass
    lnk_clk skew, 2638 registers           24.7     22.7     23.0      80  pass
    ring_clk skew, 142 registers            3.2      3.3      3.4      80  pass
    CLOCK CHECK FAILED: 2 figures over their limits at SS

    DATABASE=build/flow/results/asap7/copy_engine/base_eco/6_final.odb OUTPUT=build/explore/upsize_hold_buffers.odb \
      openroad -no_init -no_splash -exit tests/cases/faults/upsize_hold_buffers.tcl
    fault: 404 hold buffers from BUFx2 to BUFx6f
    python3 -B scripts/check_hold_buffers.py --database build/explore/upsize_hold_buffers.odb \
      --spef build/flow/results/asap7/copy_engine/base_eco/6_final.spef --work build/explore/hold_bad --jobs 2

    figure                               SS       TT       FF   limit  result
    hold buffers                       9824     9824     9824       -  -
    hold-buffer area (% of cells)      8.18     8.18     8.18      8%  FAIL
    func hold slack (ps)               23.3     11.9     -4.1 0 at TT  pass
    shift hold slack (ps)              16.0     11.9     -4.1 0 at TT  pass
    HOLD BUFFER CHECK FAILED: 1 figures beyond their limits

Not checked
-----------

- No release run was made, so the five entries have not been planted from the configuration itself.
- The clean figures of the clock and hold-buffer checks are r2's recorded ones and were not run again here.
- The layout checks ran on r2 before its ECO, and on r3 only up to placement.

ECO checks of release 1.2
-------------------------

The LINK_ENABLE ECO stage has two checks of its own.
Each was seen to fail on a bad input in the run of ``make link-enable-eco FLOW_VARIANT=rel11`` that wrote rel11_le (run record *link_enable_eco*):

- The patch proof of eco/changed_registers.py proves each patch with a yosys SAT miter of its register's next state.
  Of its 16 miters, two were wrong patches for ``ring_rdata[2]`` that the 7,680 patterns could not tell from the right one; yosys found a counterexample for each (``proofs/patch_8.log`` and ``patch_9.log`` in the stage's objects folder), and the third candidate was proved.
- The rule check of eco/route_markers.tcl, which the ECO route runs on boxes around the nets that it routed, was run by hand with 4 threads on two 10 um boxes of the first ECO database (the one with the 77 sign-off routing markers) and reported 9 markers there, among them the corner spacing between ``u_csr_bank/_0065_`` and ``u_csr_bank/_0225_`` that sign-off reported.
  On the released database rel11_eco, a 20 um box of the descriptor intake gave 25 markers of single nets, which sign-off's routing check passes; the ECO route therefore acts only on markers between two nets.
