Copy engine integration notes
=============================

The copy engine is delivered as one hard block, ``copy_engine``, 169.83 um square, with four clocks, three functional resets and sixteen scan chains.
Every interface is registered at the block's edge and belongs to one clock domain, so the chip needs no synchronizers around it.

The measured figures in these notes are from run rel14_eco, the ECO variant of run rel14 of RTL c4f823b with flow fdd1917 (run record *rel14*), unless they name another run.
We took them from the views that ``make views`` built on that final database (``make view-figures``), from scripts/check_clocks.py, scripts/check_hold_buffers.py and scripts/check_reservation.tcl on the same database (``make own-checks``), from the scan chain report of rel14's stitching and from the whole sign-off of rel14_eco from commit 66ad630.
The ECO stage of rel14 gave seven drivers their RVT twins and routed no net again, so it left the scan chains as stitched.
The project's checks of clocks, hold buffers, threshold voltages, scan flush, shift data, X propagation and the M7 reservation pass on rel14_eco.
The README of release 1.4 gives the block's sign-off status and what is still open.

Release 1.4
-----------

Release 1.4 mends one defect of release 1.3 (*Design review*, P8).
On release 1.3 a register read whose response left the ring node in the few ``ring_clk`` cycles after ``core_rst_n`` fell, before the node saw the reset, could be answered with status 00 and data 0.
``csr_bank`` now keeps its read data and error flag through a core reset, so a read answered with status 00 always carries the register's content, which is its value before the reset (*Copy engine interface*, section Register ring).
No port, pin, register or timing rule changes at the chip.

The layout is a new run of the mended RTL, rel14 with its ECO variant rel14_eco, and not an ECO of release 1.3's database, so every cell was placed and every clock tree built again.
The LEF built from rel14_eco is byte for byte that of releases 1.1 to 1.3, so no pin has moved.
The Liberty views in views/ are new, and the figures of these notes moved slightly with the new layout.
The mean ``core_clk`` arrival at SS, from which the port budgets count, is 278.3 ps against 294.2 ps on rel13_eco.
In the views the register ring's setup is -28.8 ps against -47.9 ps, still negative for the reason given under Pins and port budgets, and the AXI4 read and write outputs leave 490.9 ps and 504.6 ps after the clock pin at SS and 4 fF, against 530.2 ps and 483.5 ps.
The sign-off of rel14_eco times every port against its budget and passes, and the block's IR drop stays at 1.99% on VDD and 1.81% on VSS.

Release 1.3
-----------

Release 1.3 mends the defects of release 1.2 listed in *Design review*, rows P1 to P7.
Its layout is a new run of the mended RTL, rel13 with its ECO variant rel13_eco, and not an ECO of release 1.2's database, so every cell and every clock tree was placed and built again.
The chip sees these changes at the ports:

- ``axi_rlast`` is now read, and the memory must assert it on the last beat of each burst and on no other beat.
- At most nine read bursts are outstanding per link, 36 in all, also when chunks are read in one-beat bursts (*Copy engine interface*, section AXI4 read port).
- A credit or flit decided in the cycle in which ``rx_retrain`` or ``tx_retrain`` rises does not leave, also when the pin is high for that cycle alone (*Copy engine interface*, section Link channels).
  A retrain of any length therefore leaves at most 64 credits with the far sender, and no flit leaves on a credit that the retrain took away.
- Transmit and loopback throughput hold their rate when the memory returns reads of different IDs out of order.

``LINK_ENABLE`` is unchanged from release 1.2.
It sits at ring address 0x0F and is read and written over the register ring like the other registers.
Its bits [3:0] take links 0 to 3 out of the choice for new chunks, it reads 0xF after a core reset, and its other bits read 0 (*Copy engine interface*, sections Link enable and Software rules).
On release 1.1 the address reads as an unknown one.
Software that takes a link out of use must follow the rules of *Copy engine interface*, section Software rules: the resend window of the pair of engines, the read after a ring reset that may have met a write, and the write again after a core reset before any descriptor.

The views of release 1.3 were built from rel13_eco, and eco/views/ keeps the views of release 1.2.
The LEF built from rel13_eco is byte for byte that of release 1.2 (eco/views/copy_engine.lef), so no pin has moved against release 1.1 or 1.2, and the ports, pin order and outline are unchanged.
The Liberty views are new, and the chip must take its port timing from them.
On rel13_eco the AXI4 read outputs leave 530.2 ps after the clock pin at SS and 4 fF, against 468.2 ps on rel11_le (release 1.2), and the AXI4 write outputs 483.5 ps, against 462.6 ps on rel11_eco (release 1.1); both still meet the port budgets under Pins and port budgets, which the sign-off of rel13_eco times.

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

Port budgets count from the mean clock arrival at the block's registers, so a chip register that talks to a port should be clocked that long after the block's clock pin.
The table gives the arrivals at the register clock pins as scripts/check_clocks.py measures them on rel14_eco (``make check-clocks``), late and with the 5% derate, counted from the BUFx2 that drives the clock port.
The script prints the latest arrival and the skew, and its timing sessions also log the mean, which the table takes from them.

.. list-table::
   :header-rows: 1

   * - Clock (ps)
     - SS
     - TT
     - FF
   * - ``core_clk`` mean arrival, 15,032 registers
     - 278.3
     - 213.8
     - 180.3
   * - ``core_clk`` latest arrival (insertion delay), 15,032 registers
     - 315.6
     - 241.8
     - 204.2
   * - ``core_clk`` skew
     - 69.7
     - 51.3
     - 42.7
   * - ``lnk_clk`` mean arrival, 2,642 registers
     - 291.4
     - 226.2
     - 192.7
   * - ``lnk_clk`` latest arrival (insertion delay), 2,642 registers
     - 301.5
     - 235.6
     - 201.9
   * - ``lnk_clk`` skew
     - 21.2
     - 19.2
     - 18.9
   * - ``ring_clk`` mean arrival, 142 registers
     - 292.5
     - 226.7
     - 192.9
   * - ``ring_clk`` latest arrival (insertion delay), 142 registers
     - 294.7
     - 228.8
     - 195.0
   * - ``ring_clk`` skew
     - 4.2
     - 4.1
     - 4.3

The Liberty views of rel14_eco carry the same trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, counted from the clock pin without driver or derate (``make view-figures``, rising edge).

.. list-table::
   :header-rows: 1

   * - Clock tree path, rising edge (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 215.0 to 296.2
     - 168.3 to 227.5
     - 143.4 to 192.6
   * - ``lnk_clk``
     - 249.4 to 282.8
     - 194.5 to 221.5
     - 165.9 to 190.4
   * - ``ring_clk``
     - 259.8 to 276.3
     - 202.6 to 215.1
     - 173.6 to 183.8
   * - ``scan_clk`` (shift)
     - 264.7 to 393.7
     - 210.4 to 320.3
     - 182.0 to 283.1

In shift ``scan_clk`` reaches all three trees, which is why its spread is wider.

Resets
------

The three resets are active low.
Each is sampled by a two-flop synchronizer in every domain that it reaches, which needs that clock running, and the domain's flops take the result as a synchronous reset.
Each may be asserted alone, and the chip must meet these conditions:

- Each reset is held low for at least 40 ns with all clocks running, so each domain that samples it sees it.
  For ``core_rst_n`` this covers the time that the ring node needs to see a core reset (*Copy engine interface*, section Register ring).
- The AXI4 interconnect port of the block is reset together with ``core_rst_n`` and discards all outstanding transactions (ARESETn behaviour).
  Otherwise a W beat or an R beat left over from before the reset is paired with a new transaction and corrupts memory.
- ``lnk_rst_n`` always comes with a retrain of all four links at both ends.
  ``tx_retrain`` and ``rx_retrain`` of all links must stay high until at least 4 ``lnk_clk`` cycles after ``lnk_rst_n`` is released.
  Without the retrain the far sender keeps credits that the reset has taken away, and transmission stops.
- After a core reset of the receiving engine every row of its transfer table is done, so each {id, generation} is retired before its first use.
- After a core reset at either end, software waits for the resend window and retires the open transfers of that pair of engines under the retire rules of *Copy engine interface*, section Software rules.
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

Pins and port budgets
---------------------

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and every output to see 4 fF.
An input budget is the time that the chip may take from its clock edge to the block's pin, and an output budget the time that it may take from the block's pin to its own register, both against the mean clock arrival at the block's registers.
Spans run along the edge from the south-west corner, and the pins sit on the layer's tracks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge, layer
     - Span (um)
     - Clock
     - Budget in and out (ps)
   * - link 0 to link 3
     - 137 each
     - north, M5
     - 2.27 to 41.82, 44.17 to 83.72, 86.08 to 125.63, 127.98 to 167.53
     - ``lnk_clk``
     - 400
   * - ``lnk_clk``, ``lnk_rst_n``
     - 2
     - north, M5
     - 84.40 to 85.40
     -
     -
   * - AXI4 read (``axi_ar*``, ``axi_r*``)
     - 324
     - south, M5
     - 2.22 to 83.77
     - ``core_clk``
     - 400
   * - AXI4 write (``axi_aw*``, ``axi_w*``, ``axi_b*``)
     - 358
     - south, M5
     - 86.03 to 167.63
     - ``core_clk``
     - 400
   * - descriptor
     - 140
     - west, M4
     - 73.60 to 127.40
     - ``core_clk``
     - 445
   * - ``core_clk``, ``core_rst_n``
     - 2
     - west, M4
     - 68.89 to 70.19
     -
     -
   * - completion
     - 34
     - west, M4
     - 50.36 to 65.44
     - ``core_clk``
     - 445
   * - register ring, with ``ring_clk`` and ``ring_rst_n``
     - 36
     - west, M4
     - 25.93 to 47.24
     - ``ring_clk``
     - 4,000
   * - scan, with ``scan_clk``, ``test_mode`` and ``scan_en``
     - 35
     - west, M4
     - 2.70 to 22.72
     - ``scan_clk``
     - 4,000 in shift

``scan_en`` and ``scan_in`` must hold still while the functional clocks run, because in ``func`` they are bounded only by one period of each receiving clock and have no hold check.

The Liberty views give the port timing that the chip sees at the block's pins.
Setup and hold are relative to the clock edge at the block's clock pin, so the insertion delay inside shows as a long hold and a short setup.
The worst figures of each interface in ``func`` in the views of rel14_eco are these, with the clock-to-output read at 4 fF by linear interpolation in the view's load table (``make view-figures``):

.. list-table::
   :header-rows: 1

   * - Interface (ps)
     - Setup, SS
     - Clock to output, SS
     - Hold, FF
     - Shortest clock to output, FF
   * - links
     - 196.4
     - 405.9
     - 53.4
     - 232.5
   * - AXI4 read
     - 111.9
     - 490.9
     - 114.9
     - 241.1
   * - AXI4 write
     - 99.6
     - 504.6
     - 117.0
     - 219.1
   * - descriptor
     - 19.7
     - 426.7
     - 108.3
     - 240.8
   * - completion
     - 32.7
     - 482.3
     - 91.4
     - 257.9
   * - register ring
     - -28.8
     - 393.4
     - 121.6
     - 235.1

A negative setup means that the data may reach the pin after the clock edge at the clock pin, because the first register sits behind the block's insertion delay.

M7 reservation
--------------

A third of the M7 tracks over the block is kept for the chip's link-to-fabric buses, which cross the block from north to south.
The reserved tracks form 14 vertical bands over the full height.
Each band is 64 tracks at the M7 pitch of 0.064 um, 4.032 um between the centre lines of its outer tracks, and the bands repeat about every 12.1 um.
Together they hold 896 of the block's 2,654 M7 tracks (33.8%).

.. list-table::
   :header-rows: 1

   * - Band
     - Track centre lines (um)
     - Open in the LEF (um)
   * - 0
     - 3.984 to 8.016
     - 3.936 to 8.064
   * - 1
     - 16.144 to 20.176
     - 16.096 to 20.224
   * - 2
     - 28.240 to 32.272
     - 28.192 to 32.320
   * - 3
     - 40.400 to 44.432
     - 40.352 to 44.480
   * - 4
     - 52.560 to 56.592
     - 52.512 to 56.640
   * - 5
     - 64.656 to 68.688
     - 64.608 to 68.736
   * - 6
     - 76.816 to 80.848
     - 76.768 to 80.896
   * - 7
     - 88.912 to 92.944
     - 88.864 to 92.992
   * - 8
     - 101.072 to 105.104
     - 101.024 to 105.152
   * - 9
     - 113.168 to 117.200
     - 113.120 to 117.248
   * - 10
     - 125.328 to 129.360
     - 125.280 to 129.408
   * - 11
     - 137.488 to 141.520
     - 137.440 to 141.568
   * - 12
     - 149.584 to 153.616
     - 149.536 to 153.664
   * - 13
     - 161.744 to 165.776
     - 161.696 to 165.824

- Inside the block the bands are routing blockages, and no block shape lies on their tracks.
- In the LEF the bands are open over the full height, and the rest of M7 is obstructed over the whole die except the supply pins themselves.
  Below and above the ends of the supply straps the obstruction reaches the die edge.
- M1 to M6 are obstructed from x = 0 to 168.75 um over the full height, which covers every block shape on them, and M8 and above are free.

The chip router can therefore use the bands and nothing else on M7 over the block.
A band takes a 64-bit bus at minimum width and spacing, or 32 wires at double spacing, and the chip reaches its wires from M8 through V7 anywhere along the band.
A bus that needs more than one band is split over neighbouring bands, which keeps its bits within about 16 um of each other.
scripts/check_reservation.tcl reads the routed block and the hand-off LEF together, and on rel14_eco it finds no block shape on a reserved track (the block has 1,980 M7 shapes elsewhere) and every other M7 track obstructed or covered by a supply pin (101 M7 obstructions in the LEF).

Power
-----

The block's supply pins are 56 vertical M7 straps, 28 for VDD and 28 for VSS, each 0.544 um wide and running from y = 1.071 to 168.759 um.
Each of the 13 gaps between two bands holds two pairs, one beside each band, with 0.4 um between the VSS and VDD strap of a pair.
In gap k (k = 0 to 12) the first pair has VSS at x = 8.144 + 12.135k to 8.688 + 12.135k um and VDD at 9.088 + 12.135k to 9.632 + 12.135k um, and the second pair has VSS at 13.984 + 12.135k to 14.528 + 12.135k um and VDD at 14.928 + 12.135k to 15.472 + 12.135k um.
One more pair stands in each strip between an outer band and the core edge: VSS at x = 1.516 to 2.060 um and VDD at 2.460 to 3.004 um on the west, VSS at 166.248 to 166.792 um and VDD at 167.192 to 167.736 um on the east.

The IR-drop figure assumes a chip M8 grid of 20 um pitch, centred on the block, that feeds each strap on its centre line at y = 4.915 + 20k um (k = 0 to 8), 252 points per rail.
The top must place its M8 grid at that phase, or take the block's drop again from its own points.
The static IR-drop limit of 3% per rail is shared between the chip grid and the block grid, because their drops add.
The block takes 2% (12.6 mV at 0.63 V), measured from those points, so the chip grid must deliver the supply to them within 1%.
On rel14_eco the block's own drop is 1.99% on VDD (12.55 mV), worst at link 1's transmit FIFO, and 1.81% on VSS (11.4 mV), worst at link 2's transmit FIFO, within the block's share (its whole sign-off).
The power at the workload (bench run test=workload, func, SS) is 110.3 mW on rel14_eco, 82.5 mW of it in the macros; the run's activity includes its loopback phase.
A power figure of the block is an estimate, because the activity comes from the workload run without cell delays and the macros' power is only what their Liberty states.

Scan
----

Shift is entered with ``test_mode`` and ``scan_en`` at 1 and ``scan_clk`` at 100 MHz, and all ports then have 4 ns of ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - 0
     - 0
     - Functional operation. The clock muxes pass the functional clocks, and ``scan_clk`` must be held low.
   * - 1
     - 1
     - Shift. The clock mux at the root of each functional tree passes ``scan_clk``, every scan flop loads its scan input and every clock gate is open. ``core_clk``, ``lnk_clk`` and ``ring_clk`` must be held low.
   * - 1
     - 0
     - The functional logic runs on ``scan_clk``. This state is not timed and is not part of the hand-off.
   * - 0
     - 1
     - Not used.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the chain report that ``make views`` hands off with the netlist gives every flop in order.
A chain that changes domain does so once, through a DLLx1 lockup latch clocked by the launching segment's tree and placed at the end of that segment, so the bit moves half a scan period after the launch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Trees in shift order
   * - 0
     - 1,113
     - ``ring_clk`` (141), lockup latch ``scan_lockup_0``, ``core_clk`` (972)
   * - 1, 3, 4, 6, 8, 9, 11 and 12
     - 1,113
     - ``core_clk``
   * - 2, 5, 7 and 10
     - 1,114
     - ``core_clk``
   * - 13
     - 1,114
     - ``core_clk`` (699), lockup latch ``scan_lockup_13``, ``lnk_clk`` (415)
   * - 14
     - 1,113
     - ``lnk_clk``
   * - 15
     - 1,114
     - ``lnk_clk``

The chains of rel14 hold 17,814 flops and 2 lockup latches (the chain report of rel14's stitching), and the shift flush of rel14_eco's final netlist (``make scan-flush``) passes all 16.
Only shift is timed, and capture timing is not part of the hand-off.

Hand-off views
--------------

``make views`` builds the views into build/views from the final database.
The LEF and the Liberty views are also committed in views/, where sign-off checks that they equal a fresh build.
The committed views are those of rel14_eco.
The LEF is unchanged from release 1.0, and the Liberty views changed with the new database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - final layout
   * - LEF
     - abstract with pins, the M7 bands open, the rest of M7 and all of M1 to M6 obstructed
   * - Liberty
     - one timing model per mode (``func``, ``shift``) at each of SS, TT and FF (slow, typical and fast)
   * - Netlist
     - final Verilog netlist with the scan chains stitched, and the chain report
   * - SPEF
     - one per corner, all from the one extraction that the kit's single set of rules gives
   * - SDC
     - one constraint file per mode, with the port drivers and the derates

Each Liberty view is written in a session that has only its own corner loaded, from the mode's SDC without its port drivers, so its arcs hold no driver delay.
Its delays are the nominal late delays of that corner, without the 5% derate and without early figures.
On r2 the fast view gives 262.3 ps from ``core_clk`` to ``axi_arvalid`` at 4 fF, where flat timing at FF gives 262.9 ps late without derate and 238.7 ps early with it.
Hold at the chip on paths from the block's outputs is therefore about 24 ps better with the views than with flat timing, and the chip should keep that margin there or time those paths flat with the netlist and SPEF.
Input hold was not compared with flat timing.
The macros have only a typical Liberty, which every view uses as it is, so paths through the macro pins are estimates.

The hold buffers are cells of the one layout, so their count and area are the same at every corner, and only the slack differs.

.. list-table::
   :header-rows: 1

   * - Hold buffers on rel14_eco
     - SS
     - TT
     - FF
   * - cells
     - 9,560
     - 9,560
     - 9,560
   * - area (um²), of 12,768 um² of standard cells
     - 925.2
     - 925.2
     - 925.2
   * - share of standard-cell area (limit 8%)
     - 7.25%
     - 7.25%
     - 7.25%
   * - worst hold slack, ``func`` / ``shift`` (ps)
     - 18.3 / 18.3
     - 7.3 / 7.3
     - 2.1 / 2.1

By what they serve, the 9,560 cells are 6,360 on scan inputs (636.9 um²), 1,628 on port inputs (148.2 um²), 1,214 on other register inputs (115.3 um²) and 358 on macro inputs (24.9 um²) (``make check-hold-buffers``).
