rtl_names: register names for the comparison with the RTL
==========================================================

The ``rtl`` check of sign-off failed on every database of the base run, also on one that ``equiv`` proves equal to the synthesized netlist (:doc:`signoff_base_full`)::

    FAIL  rtl          4 of 6 items passed
      fail registers: 1106 of 16639 registers' next states differ from the RTL (103 differ, 1003 unmatched)
      fail macros: 10 of 1451 macro inputs differ from the RTL: u_tx_path.u_dsc_intake.u_dq_word1.u_macro/addr_in[0], ...

Diagnosis
---------

Side-by-side simulation of each RTL module and its synthesized netlist (20,000 random cycles, ASAP7 cell models) gave equal outputs, so the netlist is right and the check could not pair its registers.
Three causes were found, each from the check's list of points not proved:

- Register arrays read as memories. The slang front end reads an unpacked array of registers as a memory, and synthesis merged the words of ``count`` in the descriptor intake (8 x 6 bits into 2 x 24), ``beats_issued`` in the read issuer (4 x 5 into 2 x 10) and ``cost`` in the link selector (4 x 11 into 1 x 44). Netlist ``count[1]`` then held RTL ``count[4]``.
- The chunk bit held twice. The header checker kept ``capture_bit`` and ``compare_bit`` beside the low bits of ``capture_index`` and ``compare_index``, loaded from the same value. Synthesis merged the copies, and the unreset RTL copies found no partner, which left ``dec_accept`` and everything behind it unmatched.
- Zero bits of the completion word. Bits 31 to 17 of the completion word were registered in unreset flops that only ever load zero, so the netlist's flops start at random while the flattened RTL folds them to zero.

Fix
---

RTL commit 9a3cdea holds each element of the three arrays in a generate block, takes the chunk bit from the index registers, and ties the zero completion bits off (they are listed as constant outputs in the sign-off configuration).
Naming the ``dec_accept`` register inside the checker was tried first and changed nothing.

Each step was checked on the floorplan database of a fresh synthesis, with ``--only equiv,rtl``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Registers not proved
     - Macro inputs
     - Random runs
   * - 3b510a8 (base run, stitched)
     - 1,106 of 16,639
     - 10 of 1,451
     - not reached
   * - arrays only
     - 862 of 16,711
     - 10 of 1,451
     - not reached
   * - arrays and chunk bit
     - 0 (100 on random runs)
     - 0
     - 15 differences (cpl_data[31:17], cycle 0)
   * - 9a3cdea
     - 0 (55 on random runs)
     - 0
     - 0 differences in 64 runs of 20,000 cycles

With 9a3cdea, ``rtl`` passes 7 of 7 items and ``equiv`` 6 of 6 on that floorplan database, and the bench passes at 16.73 lnk_clk cycles per chunk in both directions.
Synthesis gives 66,065 cells and 16,704 flops, against 66,332 and 16,749 before.
Run r3 (``FLOW_VARIANT=r3``) was built from 9a3cdea through global route (setup +4.48 ps at SS, TNS 0, hold +10.0 ps in the flow, overflow 0, 729 shift-hold delay cells and 297 hold buffers).
On its global-route database, placed, stitched and with its clock trees, ``--only equiv,rtl,structure`` gave::

    PASS  equiv        6 of 6 items passed   (16,704 of 16,704 registers)
    PASS  rtl          7 of 7 items passed   (16,638 of 16,693 registers proved, 55 on 64 random runs of 20,000 cycles, 1,451 of 1,451 macro inputs)

Its structure check failed only on the pending row for scan_out drivers, which no longer fails and has been removed.
The routed run r2 is of the older RTL, so sign-off's ``rtl`` check fails on it (:doc:`signoff_r2`); r3 has not been routed yet.
