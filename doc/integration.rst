Copy engine integration notes
=============================

The copy engine is delivered as one hard block, ``copy_engine``, with four clocks, three functional resets and sixteen scan chains.
Every interface is registered at the block's edge and belongs to one clock domain, so the chip needs no synchronizers around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``core_clk``
     - 1.125 GHz
     - fabric PLL
     - west edge, middle
   * - ``lnk_clk``
     - 1.0 GHz
     - link-layer PLL, asynchronous to ``core_clk``
     - north edge, between links 1 and 2
   * - ``ring_clk``
     - 100 MHz
     - chip register ring, asynchronous to both
     - west edge
   * - ``scan_clk``
     - 100 MHz
     - tester, shift only
     - west edge

No clock is divided inside the block, and each interface is timed against the clock it arrives with.
Neither ``core_clk`` nor ``lnk_clk`` may run more than about 2.5 times slower than the other, because the flush handshake of the link FIFOs relies on it (*Copy engine specification*, section Credits and retrain).
The chip must deliver the AXI4, descriptor and completion ports on ``core_clk``, the link channels on ``lnk_clk`` and the ring on ``ring_clk``.
Port budgets and the driver and load assumptions are listed under Timing targets in *Copy engine specification*.

Resets
------

The three resets are active low, asserted asynchronously and released synchronously inside the block.
Each may be asserted alone, and the chip must meet these conditions:

- Each reset is held low for at least 40 ns with all clocks running, so each domain that samples it sees it.
  For ``core_rst_n`` this covers the 3 ``ring_clk`` cycles (30 ns) that the ring node needs to see a core reset.
- ``lnk_rst_n`` always comes with a retrain of all four links at both ends.
  ``tx_retrain`` and ``rx_retrain`` of all links must stay high until at least 4 ``lnk_clk`` cycles after ``lnk_rst_n`` is released.
  Without the retrain the far sender keeps credits that the reset has taken away, and transmission stops.
- The AXI4 interconnect port of the block is reset together with ``core_rst_n`` and discards all outstanding transactions (ARESETn behaviour).
  Otherwise a W beat or an R beat left over from before the reset is paired with a new transaction and corrupts memory.
- The ring master waits after ``ring_rst_n`` is released, as set out in *Copy engine interface*, section Reset of one domain.

What each reset does inside the block and at its ports is described in *Copy engine interface*, section Reset of one domain.

Link layer
----------

The block assumes the following of the link layer on each of the four links:

- A retrain drops the flits and credits that were in flight when it began.
- A retrain takes the link down at both ends before it trains again.
- The receiving end of a direction releases ``rx_retrain`` only after the sending end has released ``tx_retrain``, so no credit reaches a sender while its ``tx_retrain`` is high.
  The sender drops such a credit, and it is lost for good.
- ``rx_valid`` stays low while ``rx_retrain`` is high.
- A flit and its returned credit travel through the link layer within the budget derived under Throughput and buffers in *Copy engine specification*.
  A slower link layer lowers throughput but not correctness.
- ``tx_mark`` pulses once per congestion mark.

Software that reuses transfer ids must keep to the resend window and the retire rules in *Copy engine interface*, section Software rules.
This includes retiring the open transfers after a core reset at either end.

Pins and edges
--------------

- The link channels are on the north edge in link order from west to east, on M5.
- The AXI4 read port is on the west half of the south edge and the write port on the east half, on M5, facing the NoC router.
- Descriptor, completion, ring, scan, ``core_clk``, ``ring_clk``, ``scan_clk``, ``core_rst_n`` and ``ring_rst_n`` are on the west edge, on M4.
- ``lnk_clk`` and ``lnk_rst_n`` are on the north edge between links 1 and 2.

Pin counts per edge are given under Floorplan in *Copy engine specification*.

M7 reservation
--------------

One third of the M7 tracks over the block is kept for the chip's link-to-fabric buses.
The reserved tracks form vertical bands spread evenly across the width, over the full height.

- Inside the block the bands are routing blockages, and no block shape lies in them.
- In the LEF the bands are open.
  The other two thirds of M7 are written as obstructions, except for the block's M7 supply pins.

The chip router can therefore use the reserved bands and nothing else on M7 over the block.
The band positions are those of the LEF.

Power
-----

The block's supply pins are its vertical M7 straps, which lie outside the reserved bands.
We assume a chip M8 grid of 20 um pitch that connects to them where it crosses them.

The static IR-drop limit of 3% per rail is shared between the chip grid and the block grid, because their drops add.
The block takes 2% (12.6 mV at 0.63 V), measured from its M7 pins, so the chip grid must deliver the supply to those pins within 1%.

Scan
----

- There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
- Shift is entered with ``test_mode`` and ``scan_en`` at 1, with ``scan_clk`` at 100 MHz, and all ports have 4 ns of ``scan_clk``.
- In shift, ``scan_clk`` drives all three functional trees.
  Chains that change domain do so through lockup latches, so they shift correctly from one clock.
- The chain order and lengths are in the chain report that the build writes beside the netlist.
- Only shift is timed.
  Capture timing is not part of the hand-off.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - final layout
   * - LEF
     - abstract with pins, the M7 bands open and the rest of M7 obstructed
   * - Liberty
     - one timing model per mode (``func``, ``shift``) at the slow and fast corners
   * - Netlist
     - final Verilog netlist with scan stitched
   * - SPEF
     - parasitics extracted from the final layout, per corner
   * - SDC
     - one constraint file per mode

The hold-buffer area at each corner and the other measured figures are given in the README's results table.
The macro timing in these views rests on typical-only macro Liberty derated by 10%, so macro path figures are estimates.
