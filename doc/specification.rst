Copy engine specification
=========================

Design
------

The copy engine moves bulk data between accelerators over the scale-up fabric.
Software submits a descriptor, and we cut the transfer into 512-byte chunks, read each chunk over AXI4 and send it on one of four links.
At the far end the same block checks each chunk header against a bitmap, drops chunks that a link retrain made it receive twice, writes the data at its offset over AXI4 and reports a finished transfer as one completion.
Both directions run at once.

The block is one flat level named ``copy_engine`` in ASAP7, closed at 1.125 GHz at SS, 0.63 V and 100 C.
It is planned at about 50,000 placed cells and contains 12 macros.
Everything seen at the ports and registers is defined in *Copy engine interface*, and the chip-level assumptions are in *Copy engine integration notes*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 0.888 ns
     - engine, AXI4 ports, core side of the eight FIFOs, registers
   * - ``lnk_clk``
     - 1.000 ns
     - link side of the eight FIFOs, flit and credit ports
   * - ``ring_clk``
     - 10 ns
     - register ring node
   * - ``scan_clk``
     - 10 ns
     - all flops, in scan shift only

The three functional clocks are asynchronous to each other.
A signal crosses between them only inside a wrapper, as a Gray-coded pointer, through a two-flop synchronizer (``sync_2ff``) or under a request and acknowledge handshake.
In the SDC each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of the shorter of the launching and receiving periods together with ``set_false_path -hold``, so a Gray pointer's bits arrive within one period of the launching clock.
The one exception is ``core_clk`` to ``ring_clk``, which is bounded by one ``ring_clk`` period (10 ns), because the acknowledge toggle and the read data stay stable until the next request.
A core reset clears the acknowledge toggle at the third ``core_clk`` edge after ``core_rst_n`` falls and leaves the read data as they are, so the ring node, which samples the pin through its own synchronizer, sees the reset no later than the cleared toggle and answers the request with status 01.
We use no clock groups, so the crossing paths stay timed.

Each domain has an active-low reset pin (``core_rst_n``, ``lnk_rst_n``, ``ring_rst_n``).
The pin is sampled by ``reset_sync`` in its domain, and functional flops take the result as a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
Wide data registers have no reset.
What a reset of one domain alone does is described under `Reset of one domain`_.

There are two modes.
In ``func`` the three functional clocks run.
In ``shift``, ``test_mode`` and ``scan_en`` are 1, and a ``clock_mux`` at the root of each functional tree selects ``scan_clk``, so ``scan_clk`` reaches three trees of different latency.
Capture is not a sign-off mode.

Units and pipeline
------------------

The top contains four subsystems and four ``link_port`` instances (``g_link[0].u_link`` to ``g_link[3].u_link``).

.. list-table::
   :header-rows: 1

   * - Unit
     - In
     - Clock
     - Function
   * - ``dsc_intake``
     - ``tx_path``
     - core
     - takes descriptors into eight queues of 32 held in two 256x64 SRAMs (word 0 and word 1, row = queue × 32 + slot)
   * - ``dsc_sched``
     - ``tx_path``
     - core
     - round robin over non-empty queues, one descriptor read per two cycles
   * - ``chunker``
     - ``tx_path``
     - core
     - cuts a descriptor into chunks of at most 16 beats in chunk order and asks for a link
   * - ``link_select``
     - ``tx_path``
     - core
     - ranks the eligible links and debits the chosen one by the chunk's flits within two core cycles
   * - ``rd_issue``
     - ``tx_path``
     - core
     - issues 64-byte reads into reserved TX space, round robin over links, and re-reads resent chunks
   * - ``resend_list`` (×4)
     - ``tx_path``
     - core
     - up to four records per link of chunks not yet fully credited
   * - ``tx_stage`` (×4)
     - ``tx_path``
     - core
     - two-beat staging buffer, header and status flits, 64-bit writes into the TX FIFO
   * - ``cdc_fifo_64x64`` (×2 per link)
     - ``link_port``
     - core and lnk
     - two-clock 64x64 FIFO macro with a head-flag column, Gray pointers, a flush handshake and a 3-entry show-ahead queue on the read side
   * - ``lnk_tx``
     - ``link_port``
     - lnk
     - sends flits under link credits and counts credits and marks for the core side
   * - ``lnk_rx``
     - ``link_port``
     - lnk
     - writes flits into the RX FIFO, returns credits and marks a chunk cut by a retrain
   * - ``rx_check``
     - ``rx_path``
     - core
     - arbitrates headers from the four RX FIFOs and decides accept or drop from the bitmap and the transfer table
   * - ``rx_gather`` (×4)
     - ``rx_path``
     - core
     - packs 64-bit flits into 256-bit beats in a ring of ``GATHER_DEPTH`` beats, behind a one-flit input register so that the FIFO pop is a flop
   * - ``wr_issue``
     - ``rx_path``
     - core
     - AXI4 AW, W and B, one burst per gather group
   * - ``xfer_track``
     - ``rx_path``
     - core
     - counts finished chunks through an 8-entry event queue, closes whole transfers through a 2-entry finish queue and carries out retire commands
   * - ``cpl_out``
     - ``rx_path``
     - core
     - completion queue and port
   * - ``csr_bank``
     - top
     - core
     - configuration and statistics registers
   * - ``ring_node``
     - top
     - ring
     - register ring node, handshake into ``csr_bank``

Macros, clock gates, clock muxes and synchronizers are instantiated only inside their wrappers (``sram_256x64``, ``sram_128x64``, ``cdc_fifo_64x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``).

The transmit pipeline takes two cycles for the descriptor read, one for the chunk cut and address, two for the link choice and debit, and one for the AR issue.
``link_select`` takes at most one chunk every 4 core cycles, while four links at full rate need about one every 19.

On receive, ``rx_check`` and ``xfer_track`` share one operation pipeline, which owns both single-port macros.
The operations are header, abort, count, clear and retire step, and they issue only on alternate cycles (issue slots).

- In the cycle before a slot, ``rx_check`` picks one of the four links' requests in round robin.
- At a slot a link operation goes first, then a retire step, then an operation of ``xfer_track`` (a row clear before a count).
  Count and clear operations therefore never delay a header.

An operation issued in cycle E passes these stages.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - E
     - read of bitmap row {id, index[7:6]} and table row {generation, id} in parallel
   * - E+1
     - capture, and compare of both rows with the operation one slot earlier, whose write happens in this cycle
   * - E+2
     - decision and update as given under `Receive rules`_
   * - E+3
     - write of both rows, and the decision is visible to ``rx_gather``

The forwarding in E+1 serves back-to-back headers of one transfer and back-to-back counts of one row (the merge bypass), so no update is lost.
Back-to-back updates of one row are the normal case, because the chunks of a transfer are striped over four links and finish together.

We count the cycle in which a header appears at the FIFO output of an idle link as C0.
The header is popped in C0 and its request stands from C1.
A lone header is decided in C4 or C5, depending on the slot phase.
The RTL assertions check these bounds:

- The decision comes by C5 when no other link has a request in C1 or C2 (uncontended).
- With four headers at once they take slots 2 cycles apart, and the last is decided by C11.
- A header that aborts an open chunk first issues the abort, which adds one slot (2 cycles) to its decision.
  ``rx_gather`` pops no further head flit until that abort has issued.

Chunk events come from ``wr_issue`` when the B response of the burst that carries the status flit returns, with the write error gathered since the first burst of the chunk.
The bursts of an aborted chunk produce no event.
``xfer_track`` holds up to 8 events and lowers ``bready`` while it holds more than 3.
A count that finishes a transfer goes to the 2-entry finish queue, which issues the four bitmap row clears, and the completion is pushed once all four clears are written and ``cpl_out`` has room.

While ``cpl_ready`` is low the completion queue (2 entries and the output register) fills first, then the finish queue.
Counting then stops, the event queue fills and ``bready`` falls, after which W and AW, the gather rings and the RX FIFOs back up in turn.
Header and abort operations keep issuing meanwhile.

Formats
-------

The descriptor, chunk header, status flit and completion are visible at the ports, and their bit layouts are given in *Copy engine interface*.
In short:

- A descriptor names a source and a destination beat address (32-byte beats), a length of 1 to 4096 beats, a target endpoint, a 6-bit transfer id and a 1-bit generation.
- Chunk k covers beats 16k to min(16k + 15, length − 1), so a transfer has 1 to 256 chunks.
- A chunk on a link is one header flit, four data flits per beat and one status flit, so a full chunk is 66 flits.
- The header carries the chunk's destination, endpoint, transfer id, generation, chunk index, a last-chunk flag and its beat count.
- The status flit carries the poison bit, which is set when any read of the chunk returned an error response.
  Poison is sent after the data because a read error can arrive after the header has left.

The bitmap (``u_bitmap``, 256x64) has one bit per chunk.
Its row is {transfer id, chunk index[7:6]} and the bit is chunk index[5:0].
The rows carry no generation, so the two generations of one id share them, and only one generation of an id may be open at a time.

The transfer table (``u_xfer_table``, 128x64) has one row per {generation, transfer id}.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - state: 0 idle, 1 open, 2 done
   * - [10:2]
     - counted chunks (0 to 256)
   * - [18:11]
     - last chunk index
   * - [19]
     - last index known
   * - [20]
     - read error (a counted chunk carried poison)
   * - [21]
     - write error (a B response of a counted chunk was not OKAY)
   * - [63:22]
     - zero

Transmit rules
--------------

A queue is first in, first out.
``dsc_sched`` reads the queues in round robin, so each read goes to the first non-empty queue after the one read last, counting up and wrapping from 7 to 0.
It starts at most one read every two cycles.
Between the queues and ``link_select`` the pipeline holds one descriptor read ahead, one descriptor in the chunk cut and one chunk request waiting for its link choice.
The chunker takes the next descriptor as soon as it has cut the last chunk of the current one, even while the request for that chunk still waits.

These stages do not fix the cycle in which a descriptor taken at the port joins the round robin, nor how many cycles after a link choice the chunker cuts its next chunk, and with it the cycle in which it takes its next descriptor.
Descriptors of different queues therefore leave in an order that depends on timing.

When the links return no credit, no record leaves a resend list, so no more than 16 chunks (four records per link) are chosen, and once no link is eligible the waiting request stops the pipeline.
A queue that ``dsc_sched`` keeps reading then takes its 32 entries, the descriptors whose chunks were all chosen, and those that the pipeline holds.
For descriptors of three chunks this is at most 39, either with five descriptors chosen whole and two held (the one in the cut, whose request waits, and the one read ahead) or with four chosen whole and three held (the one whose last chunk waits, the one in the cut and the one read ahead).

- The chunks of a descriptor are issued in chunk order, each to the link that ``link_select`` chooses.
- A link is eligible when its ``LINK_ENABLE`` bit is set, its resend list is not full and its TX space can take the next read.
  The bit joins the other terms in the eligibility register.
  A write changes ``LINK_ENABLE`` at the end of the cycle in which ``csr_bank`` carries it out, so a choice in that cycle or the next can still go to a link whose bit the write clears, and no later choice can.
  ``csr_bank`` acknowledges the write in the next cycle, and the response leaves the ring node at least two ``ring_clk`` cycles after that.
  Its rank is its credit view less its congestion weight, and the highest rank wins, with ties going to the lowest link number after the last winner.
- The credit view of link i is 64 + acked[i] − debited[i], a signed value that may go negative.
  A choice debits the chunk's flits (4 × beats + 2).
- The weight of link i grows by ``MARK_WEIGHT`` for each new congestion mark and saturates at 255.
  It falls by 1 every 16 core cycles down to 0.
  At most one mark is counted per cycle, and a decay step that falls on a mark is skipped.
  From the start of a retrain until the link's debited count is rebased in step 5 under `Credits and retrain`_, the mark count from the lnk side is taken as a new baseline, so marks that reach it then are not counted.
- Reads are 64-byte bursts at even beat offsets of the chunk.
  A final odd beat, and a pair of beats starting at byte offset 0xFE0 of a 4 KB page, are read as single beats.
- A read is issued only into TX space (staging and FIFO) already reserved for its link, in round robin over the links.
- A record (source beat address, header, flit end count) stays on the resend list until the link's acked count reaches its flit end count.
  Flits are numbered from 1 after each flush of the link's TX FIFO, which comes with every retrain and every core reset.
- Only ``lnk_tx`` spends flit credits.
  It keeps a pool of 0 to 64 credits and sends a flit when the FIFO holds one, the pool is not empty and the link is not retraining.
- The acked count restarts at every TX FIFO flush.
  ``lnk_tx`` first takes the credits still due to fill its pool (64 less the pool) and then counts each further credit.
  Restarting only at a retrain lets records leave the resend list early after a core reset at the sender (*Design review*, CE-2).

Receive rules
-------------

A header of row {generation, id} is decided as follows.

.. list-table::
   :header-rows: 1

   * - Row state
     - Bitmap bit
     - Decision
   * - idle
     - any
     - accept, row becomes open
   * - open
     - clear
     - accept
   * - open
     - set
     - drop (duplicate)
   * - done
     - any
     - drop

- An accepted header sets its bit, and one with the last-chunk flag records the last index.
- The flits behind a header are gathered while the decision is pending, and they are discarded if the chunk is dropped.
- An accepted chunk that is aborted before its status flit has its bit cleared and is not counted.
  A head flit in mid-chunk aborts it, and so does a cut marker that ``lnk_rx`` writes when the link retrains.
  Beats already written stay written, and the resend rewrites them.
- A data flit when no chunk is open is discarded.
- A chunk is counted once its status flit has arrived and all its write responses have returned, whatever their status.
  Counting adds the status flit's poison to the read error and any B response other than OKAY to the write error.
- A chunk is counted exactly once and is never written after its count.
  An aborted chunk may be rewritten by its resend.
- When the last index is known and the count reaches last index + 1, the transfer is whole.
  The count writes done into the row, the four bitmap rows {id, 0..3} are cleared after it, and the completion is queued after the clears.
  A header of the row that is decided after the last chunk was counted must be dropped, and with the clears first a late resend would find its bit clear in an open row (*Design review*, CE-5).
- A done row stays done until software retires it.
- After a core reset every row is done, so headers are dropped until software retires the row.
  A sender whose core kept running through the reset could otherwise reopen the row with its later chunks, which a new use of {id, generation} would then drop as duplicates while its count completes early (*Design review*, R21).

A retire of {generation, id} runs in this order:

1. Bitmap rows {id, 0} to {id, 2} are cleared.
2. Bitmap row {id, 3} is cleared together with the table row, which goes idle with all fields zero.
3. Chunks of {generation, id} still open in any ``rx_gather`` are closed without clearing a bit, and a pending abort operation for the row is cancelled.
4. ``retire_ready`` rises one cycle later, and with it ``busy`` in RETIRE falls.

A header of the row issued between the first and the last retire operation is dropped.
A chunk whose decision is still in flight is decided against the idle row and counts toward the next use of the row.
Without step 3 a later abort of such a chunk would clear a bit of the next use (*Design review*, CE-3).

One case is left to software.
A chunk whose status flit arrived before the retire, but whose write responses return after it, is still counted into the idle row.
Software avoids it by the resend window rule of *Copy engine interface*, section Software rules, because then no copy of the transfer is left anywhere when it retires.
The window holds only if every write response returns within 1 µs of its last W beat, and it does not run while a completion is held back (``cpl_valid`` high with ``cpl_ready`` low), because ``axi_bready`` then falls.

The retire command was added after the second design review (*Design review*, S2 and S4).
Without it a late resend could reopen a row that the other generation had returned to idle, and a transfer abandoned by a core reset would keep its row open for ever.

Credits and retrain
-------------------

Credits are end-to-end flit credits of the far RX FIFO.
After a reset or a retrain the sender holds no credits, and the receiver advertises its free entries, up to 64, one credit per cycle.
A retrain of the transmit direction of link i runs as follows:

1. ``tx_retrain`` rises, or ``lnk_rst_n`` is released (``lnk_tx`` leaves reset in this state).
   ``lnk_tx`` stops sending, empties the pool, clears acked and raises its retrain request.
   A flit taken from the FIFO in the cycle in which ``tx_retrain`` rises is not sent, even when the retrain lasts one cycle.
2. The core side sees ``retrain`` high, stops writing FIFO i and issuing reads for link i, waits for its outstanding reads of link i and discards their beats, clears the staging buffer and asks for a flush.
3. The FIFO wrapper flushes both sides.
4. ``lnk_tx`` drops its request once ``tx_retrain`` is low and a flush asked for by the core side, and seen on the lnk side while the request is high, has ended, and then it may send.
   An earlier flush does not count, because writes that followed it may still be crossing the pointer synchronizer.
   After ``lnk_rst_n`` the reset's own flush counts.
5. The core side sees ``retrain`` low, sets debited[i] to the flits of the records on its list, resends those records in order on link i, and then continues with new chunks.

The core-side ``retrain`` is the synchronized retrain request ORed with the flush busy of the TX FIFO, and it is held for 6 core cycles after both have fallen.
The acked and mark counts from the lnk side (``acked_gray``, ``mark_gray``) are not valid while it is high, and they are not used.

Two retrains close together can reach the core side as one, with no gap in ``retrain`` between them, while ``lnk_tx`` waits for a flush of its own for the second.
``lnk_tx`` therefore flips a toggle bit at every new request, synchronized to the core side beside the request.
The core side notes the toggle when it asks for the flush, and if the toggle has moved by the time the flush ends, it asks for another before step 5.
Where ``lnk_tx`` counts a flush that the core side noted under the old toggle, the extra flush follows with nothing written since, so it cuts no chunk.

Credits that arrive while ``tx_retrain`` is low are counted from the first cycle, even while steps 2 and 3 are still running, so the far side's advertisement is not lost.
The link layer must deliver no credit while ``tx_retrain`` is high (*Copy engine integration notes*, section Link layer), because such a credit is dropped (*Design review*, CE-1).

Each side of a FIFO owns one four-phase flush request, raised by its own reset and, on the core side of a TX FIFO, by step 2.
The other side echoes and acknowledges it, and a request that arrives while a flush is running merges into it.
After an echo falls, the FIFO stays busy for 15 more cycles, which sets the clock ratio limit in *Copy engine integration notes*, section Clocks.

On the receive side, ``lnk_rx`` decides a credit in any cycle where the FIFO's free entries exceed the credits already given and not used, unless a cut marker is waiting or ``rx_retrain`` is high in that cycle or the one before, and the credit leaves on ``rx_credit`` in the next cycle.
The free count covers only the 64 entries of the macro, not the show-ahead queue.
When ``rx_retrain`` rises it forgets the credits given, and if a chunk is open (it tracks the chunk length from the header) it writes a cut marker into the FIFO before any credit is returned.
Flits that arrive while ``rx_retrain`` is high or a cut marker is waiting are dropped, since the link layer never sends them then.
While the RX FIFO is flushed it reports no free entry, so credits are held back and the far sender stalls until the flush ends.

Reset of one domain
-------------------

While a domain is in reset none of its ports accepts or offers a transfer.
A reset of either side of a FIFO flushes it on both sides through the wrapper's handshake.

- ``core_rst_n`` alone clears the queues, resend lists and gather buffers, returns the registers to their reset values, and abandons all open transfers in both directions.
  The lnk side keeps running.
  It discards arriving flits during the RX FIFO flush and returns their credits when the flush ends, so the far sender's accounting stays correct.
  A TX FIFO flushed in mid-chunk ends that chunk early, and the far side aborts it when the next head flit arrives.
  Each link then runs steps 2 to 5 of the retrain sequence under `Credits and retrain`_ once, with an empty resend list, and becomes eligible only after them.
  After the release ``rx_check`` clears the whole bitmap and writes every table row done (256 cycles) before it takes the first header, and headers wait in the FIFOs meanwhile.
  The AXI4 port is reset together with ``core_rst_n``.
- ``lnk_rst_n`` always comes with a retrain of all four links at both ends.
  The core side keeps its resend lists and resends after the retrain.
  An open receive chunk is aborted by the first head flit after the flush.
- ``ring_rst_n`` alone stops the ring node, and the registers keep their values.
  A RETIRE write that is waiting for ``busy`` is withdrawn and dropped.
  A write that ``csr_bank`` has already taken still takes effect, without a response.
- While ``core_rst_n`` is low, seen through a synchronizer in ``ring_clk``, the ring node answers a request for itself at once with status "core in reset".

Throughput and buffers
----------------------

A full chunk is 66 flits, so four busy links carry one chunk every 16.5 ``lnk_clk`` cycles.
The target of one chunk per 17 cycles allows each link 68 cycles per chunk, which leaves 2 cycles (2.9%) for credit gaps and decision time.

- Payload per direction is 512 bytes per 16.5 ns, or 31.0 GB/s, against 30.1 GB/s at the target rate.
- AXI4 moves 32 bytes per core cycle, or 36.0 GB/s per direction, so R and W are each busy 86% of the time at full link rate (84% at the target).
  AR runs at 0.43 bursts per core cycle.
- A link takes one 64-bit FIFO write per core cycle, 1.125 times its drain rate.
  Round robin gives each link a two-beat burst every eight core cycles, which is one flit per core cycle.
- Beats of different links can return in any order and interleaved, so R beats enter a queue of six in ``rd_issue``.
  In each cycle the oldest beat whose staging buffer is sure to have room is offered, so a beat for a full staging buffer holds up no other link and R does not wait on one link.

The TX space of a link is the 64-entry FIFO and two staging beats (8 flits), 72 flits or 576 bytes.
Reads are reserved into it 8 flits at a time, whether they read one beat or two, so at most nine bursts per link are outstanding.
The first and last read of a chunk reserve one more flit each, for the header and the status flit.
A one-beat read gives its unused 4 flits back once its beat has arrived, which ``rd_issue`` sees as a beat with ``axi_rlast`` set and no earlier beat of the burst.
The link drains one flit per ``lnk_clk`` cycle, so the space covers a read loop of 72 ns, or 81 core cycles.
The loop inside the block takes about 28 of these.
On the core side the free-space synchronizer and its two registers, read issue with up to three cycles of round robin, and the AR register take 9 cycles, and the R queue, staging and FIFO write take 6.
On the link side the FIFO's read pointer, the write pointer synchronizer, the fetch into the show-ahead queue and the pin register take 9 ``lnk_clk`` cycles, or about 10 core cycles, and waiting for the edges of the two crossings adds about one more.
The stages named here come to about 26 cycles; the other 2 follow from the measured budget below and are not traced to a stage.
This leaves 53 core cycles of memory latency at the AXI4 pins, the most at which the bench's loopback meets 17 ``lnk_clk`` cycles per chunk at each of 48 clock phases (run record *read_latency*).
The testbench memory answers in 32 core cycles.

A record enters the resend list when its chunk is chosen and leaves when its last flit is credited.
The flits between those points are at most the 72 of TX space and the 64 that the far FIFO can hold, and a window of 136 flits touches at most four 66-flit chunks, so four records keep a link busy with full chunks.
Short chunks fill the list sooner and then make the link ineligible, which lowers throughput for short transfers only.

The 64 credits cover a credit round trip of 64 ``lnk_clk`` cycles.
About 15 of them are spent inside the two engines (pin registers, FIFO pointers and credit logic), so the link layer must carry a flit and its credit within about 49 cycles together for a link to run at full rate.

On receive, the core side pops each FIFO at one flit per core cycle, 1.125 times the link rate.
The gather ring of ``GATHER_DEPTH`` beats per link is filled in groups of max(1, ``GATHER_DEPTH``/2) beats, so one group fills while the other is written.

- At a depth of two, single-beat groups alternate.
  A beat fills in 4.5 core cycles at link rate, and four links need 0.86 AW, W and B transfers per core cycle in total, so W keeps up.
  A slot takes flits again from the cycle in which its beat is taken for W, 5 core cycles after its last flit when no other link waits, which the other slot's fill of 4 cycles covers.
  The ring holds 8 flits, which also covers an uncontended header decision without a stall.
  A later decision, up to C11 with four headers at once, stalls the pop for a few cycles, and the pop rate recovers them within the chunk (a full chunk arrives over about 74 core cycles and is popped in 66).
- At a depth of one, the link's only beat must be written before the next flit is popped, which takes about 8 core cycles per beat, or 0.56 flits per ``lnk_clk`` cycle.
  The block still works, but the RX FIFO backs up and the far sender is throttled by credits.
  The throughput target is therefore held only at a depth of two or more.

Each link keeps at most 16 bursts waiting for their write responses, so the receive figure also depends on how fast they return.
It holds with write responses within 50 core cycles of the last W beat at a depth of two, and within about 100 at four (run record *doc_figures*).

``GATHER_DEPTH`` (1 to 4, default 2) is the only sizing parameter.
Each step adds about 1,000 flops and 2,500 cells.
It is set after the first synthesis to come nearest 50,000 placed cells while staying at 2 or more.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Placement
   * - ``u_dq_word0``, ``u_dq_word1``
     - fakeram_256x64
     - descriptor queues
     - west side, stacked below the link row, pins facing east
   * - ``u_bitmap``
     - fakeram_256x64
     - chunk bitmap
     - east edge, middle, pins facing west
   * - ``u_xfer_table``
     - fakeram7_128x64
     - transfer table
     - east edge below the bitmap, pins facing west
   * - ``u_tx_fifo``, ``u_rx_fifo`` in each link
     - fakeregfile_64x64
     - link FIFOs
     - north row, 10 um below the edge, in link order

The kit's simulation models of fakeram7_128x64 and fakeregfile_64x64 cannot be used, so behavioural models with the LEF's pins are kept in the simulation sources.
The macro Liberty files are typical only, so sign-off derates them by 10%, and timing figures on macro paths are estimates.
Each macro input needs about 50 ps of hold at all corners, and 55 ps with the derate.

Hold is repaired before routing with a margin that depends on the endpoint, because the loss from estimated to extracted wires differs by kind of path.
On r2 at FF, 1.3% of the scan hops lost more than 6 ps, 6.7% of the other register inputs did, and macro inputs lost up to 19 ps.
The tree stage repairs every endpoint to 6 ps, and two passes after it (one per mode) put delay cells in front of other register inputs under 10 ps and macro inputs under 20 ps.
Scan hops are three quarters of all hold buffers, so their margin sets the hold-buffer area.

Floorplan
---------

The outline is square.
The figures below are estimates, and they hold only until the first synthesis.
The outline is set explicitly from the synthesized standard-cell area with the scan cells counted, not from ``CORE_UTILIZATION`` on the netlist before scan insertion, and it is frozen at RTL freeze.
The measured area and side are given in the README's results table.

- The macro footprints in the LEFs add up to 4,340 um² (three 16.72 × 42 um, one 16.72 × 21.6 um and eight 8.36 × 28 um).
- With logic of about 7,000 um² after the scan swap, 52% utilization gives a core of (7,000 + 4,340) / 0.52 = 21,800 um², about 148 um on a side.
- The link row sets a lower bound.
  Each of the four columns needs two 8.36 um FIFOs and a channel of at least 18 um, so the side must be at least 4 × 34.7 = 139 um.
  If the logic comes out smaller than about 5,700 um², the side is held at 139 um and utilization falls below 52%.

The north band is split into four link columns of a quarter of the width, in link order from west to east.
In column i the TX FIFO sits at the west side, mirrored so its pins face east, and the RX FIFO at the east side with its pins facing west.
The link logic sits in the channel between them (20.3 um at a side of 148 um), and neighbouring columns meet with their FIFOs back to back.
The FIFO row lies 10 um below the north edge, and the ``lnk_clk`` flops sit in that band between the FIFOs and the north pins.

TX staging sits in the link columns, so one 256-bit R bus runs north from the south edge.
RX gather sits along the south edge next to the W pins, so four 64-bit flit buses run south.
Each direction crosses the block on about 256 long wires.

The descriptor queues and scheduler sit in the north-west, with the intake registers between the queue SRAMs and the descriptor pins.
Completion and ring logic sit in the south-west, AR at the west half of the south edge and AW, W and B at the east half.
``rx_check`` and ``xfer_track`` sit beside their macros on the east edge.
Macros other than the FIFOs keep a channel of at least 10 um on their pin side for hold buffers, and soft blockages keep logic out of narrow channels.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
   * - north
     - M5
     - links 0 to 3 from west to east, ``lnk_clk`` between links 1 and 2, ``lnk_rst_n`` beside it
     - 550
   * - south, west half
     - M5
     - AXI4 AR and R
     - 324
   * - south, east half
     - M5
     - AXI4 AW, W and B
     - 358
   * - west
     - M4
     - descriptor (north), ``core_clk`` and completion (middle), ring and its clock, scan (south), ``core_rst_n``, ``ring_rst_n``
     - 247

The densest stretch is the east half of the south edge, with 358 pins in about 74 um, which uses about one M5 track in four.

Signals route on M2 to M7.

Power grid and IR budget
------------------------

- M1 rails and M2 followpins, M5 vertical and M6 horizontal straps, and M7 vertical straps that are the block's supply pins.
- Macro grids on M5 reach the M4 supply pins of each macro.
- The M7 straps lie in the part of M7 that the block keeps, outside the reserved bands.
- For IR analysis the supply is fed at the points of the M7 straps where a chip M8 grid of 20 um pitch would cross them.

The static IR-drop limit of 3% per rail covers the drop from the chip's supply to the cells, and the drops of the chip grid and of the block grid add.
The block's share, measured from its M7 supply pins, is set in *Copy engine integration notes*, section Power.
The analysis uses the workload run's activity at SS, with 3 mW for each 256x64 SRAM, 2 mW for the 128x64 SRAM and 1.5 mW for each 64x64 FIFO macro (23 mW of macros in total).

M7 reservation
--------------

The chip reserves one third of the M7 tracks over the block for link-to-fabric buses that cross it.
The block has about 2,310 M7 tracks across a 148 um side (0.064 um pitch), so about 770 are reserved.

- Inside the block, routing blockages on M7 form vertical bands spread evenly across the width, over the full height, covering one third of the M7 tracks.
  Block signals and M7 straps use the other two thirds.
- In the LEF that the block hands off, the bands are left open, and the other two thirds of M7 are obstructed except for the supply pins, so the chip router can use the reserved bands and no other M7 tracks.

Writing the bands as obstructions in the LEF would block the very tracks that they keep free, and the fault would show only when the chip is routed.
The reservation check therefore reads both the routed block and the hand-off LEF.

Scan and clock gating
---------------------

- Full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``).
  ``scan_out`` is tied low in the RTL, and the chains are stitched in layout.
- Flops are swapped for SDFH cells by an odb script after floorplan and stitched by location after global placement, because ``scan_replace`` does not work on ASAP7.
  DFFHQx4 of every flavour is a don't-use cell, because it has no scan twin.
- A chain stays within one clock domain where the count allows.
  A chain that changes domain does so once, through a DLLx1 lockup latch clocked by the launching segment's tree and placed at the end of that segment, so the bit moves half a scan period after the launch.
- The chain order, lengths and domain hops are written to a report that the shift simulation reads, and each hop is timed in ``shift``.
- Clock gates are ICG cells behind ``clock_gate``, used on register groups with an enable of 16 bits or more (staging, gather, statistics, queues).
  Their test enable is ``scan_en``.

Clock trees
-----------

- ``core_clk`` enters at the middle of the west edge and ``lnk_clk`` at the north edge between links 1 and 2.
- Each functional tree starts at its ``clock_mux``.
- The SRAM and FIFO clock pins (25 fF each, about as much as 55 flop clock pins) are taken off before the tree is built and hung on the register tree afterwards, each through its own leaf buffer, ahead of timing repair.
- The tree buffers are SLVT ``BUFx12f`` cells, and the clock wires are estimated with the resistance of M5, where the trunks are routed.
- The clock muxes and clock gates use their SLVT twins, and each mux is placed at its clock pin and fixed there before the tree is built.
- In ``shift`` one ``scan_clk`` edge reaches all three trees, so the lnk and ring trees are delayed at their roots to the mean latency of the core tree (about 287 ps at SS). Without this the ring tree arrived about 200 ps before the core tree and the chain hops and crossings missed hold in shift.
- ``scan_clk`` and ``test_mode`` come in on the west edge and reach the three muxes through a buffer at the pin, a repeater every 80 um and a buffer beside each mux, all placed before the trees. The ``scan_clk`` branches are the top of the shift trees, and the lnk branch, which crosses to the north edge, is the longest.
- The SDC is read again after the clock tree with ``clock_tree_built`` set, so the port budgets follow the tree.
- Skew and insertion delay are measured at the register clock pins from the late rising arrivals with the 5% derate, at SS, and the macro clock pins are reported apart.

Timing targets
--------------

All timing is at SS with 5% OCV unless noted.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Setup uncertainty
     - 27 ps ``core_clk``, 30 ps ``lnk_clk``, 300 ps ``ring_clk`` and ``scan_clk``
     - sign-off
   * - Hold uncertainty
     - 10 ps
     - sign-off
   * - Link flit ports
     - 400 ps of ``lnk_clk``, in and out
     - sign-off
   * - AXI4 ports
     - 400 ps
     - sign-off
   * - Descriptor and completion ports
     - 445 ps
     - sign-off
   * - Ring ports
     - 4 ns
     - sign-off
   * - All ports in ``shift``
     - 4 ns of ``scan_clk``
     - sign-off
   * - Port drive and load
     - BUFx2_ASAP7_75t_R, 4 fF
     - sign-off
   * - Crossing and asynchronous input bound
     - 10 ns at most
     - sign-off
   * - Setup and hold
     - met in both modes at SS and FF, including FIFO macro pins and scan hops between domains
     - sign-off
   * - Hold at TT
     - met in both modes
     - project script
   * - Skew
     - 80 ps or less per domain
     - project script
   * - Insertion delay
     - 350 ps or less for ``core_clk`` and ``lnk_clk``
     - project script
   * - Hold-buffer area
     - 8% or less of standard-cell area at each corner
     - project script
   * - SLVT share
     - 35% of cells or less
     - project script
   * - Static IR drop
     - the block's share of 3% per rail, measured from the M7 pins
     - sign-off
   * - Throughput
     - 17 ``lnk_clk`` cycles per chunk or less, each direction
     - workload run
   * - Link choice and debit
     - 2 core cycles
     - RTL assertion
   * - Header decision
     - C5 uncontended, C11 with four headers at once
     - RTL assertion
   * - Placed cells
     - about 50,000 planned, 100,000 ceiling
     - project count, sign-off size check


Verification
------------

The specification and a Python reference model come before the RTL.
The self-checking top-level testbench is written from this specification and the interface document, not from the RTL.
Its memory model checks AXI4 rules, including that no burst crosses 4 KB, and it keeps order within an AXI ID only.
Each run checks the written data, each header field against its descriptor, and that each transfer completes once, after all its data.
It also checks that on each link the chunks of one queue are first sent in the order in which their descriptors were taken, and each descriptor's chunks in chunk order.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - sustained traffic in both directions at once on four links, printing ``FIGURE tx_lnk_cycles_per_chunk`` and ``FIGURE rx_lnk_cycles_per_chunk`` (17 or less), and the activity for power.
       A loopback phase follows at link delays of 10, 12, 14 and 16 ``lnk_clk`` cycles each way, each with eight transfers of 2048 beats in eight queues, reads returned in AR order after 32 core cycles and write responses 20 core cycles after the last beat.
       The slowest rate of either direction over 640 chunks after the first 64 is printed as ``FIGURE loopback_lnk_cycles_per_chunk`` (17 or less)
   * - ``test=retrain``
     - retrains in mid-chunk on each side and on all links at once, full resend lists, resends first and in order, duplicates on the same link and on another, and short retrains of link 1 alone as a new chunk starts (its first read in flight against a memory latency of 32, 60 or 150 core cycles, its first flits in the TX FIFO, and two retrains 40 ``lnk_clk`` cycles apart).
       Each link alone then takes a new chunk through two retrains, the second starting 26 to 33 ``lnk_clk`` cycles after the first ends, which spans the gap at which the core side sees the two as one and must flush once more for the second
   * - ``test=backtoback``
     - four chunks of one transfer finishing together, back-to-back headers of one transfer on one link and on several, resends after completion, an id reused with both generations and retired after the resend window.
       Then chunks read as nine bursts with a 4 KB split each, on link 0 alone from a memory with slow second beats (at most nine bursts outstanding per link and 36 in all), and transmit alone to far receivers 12 ``lnk_clk`` cycles away from a memory that returns the beats of all links in random order, printing ``FIGURE tx_reorder_lnk_cycles_per_chunk`` (17 or less).
       Last, a far engine sends six chunks on each link in turn while the write responses of the first chunk come 300 core cycles late, which stalls the link with its RX FIFO full.
       Once they have returned, the next three full chunks must be written within 200 core cycles, which is one flit per core cycle with a cycle at each end for the header decision
   * - ``test=core_reset``
     - core reset alone in mid-traffic and in mid-chunk, a ring access during the reset, an access in the first cycle after it (a descriptor whose chunks all meet the done row), retire of the abandoned transfers, and a core reset of the receiver alone at chunk 60 of a 256-chunk transfer that a far engine keeps sending, retired after its last chunk and the resend window and then used again (R21), and twelve reads of ID, ``MARK_WEIGHT`` and ``LINK_ENABLE`` with ``core_rst_n`` falling 5.1 to 10.05 ``ring_clk`` cycles into each, whose status 00 responses must carry the register's content or reset value (P8)
   * - ``test=lnk_reset``
     - lnk reset alone with a retrain of all four links at both ends, in mid-traffic
   * - ``test=ring_reset``
     - ring reset alone in mid-traffic, in mid-packet and with a request waiting, an access in the first cycle after it, no register effect, and a ring reset while a RETIRE write waits for ``busy`` (after an even and after an odd number of ring accesses): no response, the waiting write has no effect and the retire before it stands
   * - ``test=limits``
     - lengths of 1 and 4096 beats, a full queue with the links stopped that takes no more than the count under `Transmit rules`_ and then lowers its ready while another queue still takes, zero and minimal link credit, addresses at 0xFE0 of a page, a short last chunk, address wrap, completions held back, and one-cycle retrains at eight points of a chunk, each followed by an audit of the idle link's 64 receive credits
   * - ``test=errors``
     - SLVERR and DECERR on reads (first and later bursts) and on writes, completion flags and the sticky status, a ring reset after a STATUS write, which leaves STATUS unchanged, and late write responses: a transfer abandoned by its far engine with responses 900 ns after their last W beat, retired after a resend window paused by a held-back completion and used again whole, and a row retired against the software rules while a response is 1 µs late with SLVERR, whose next use completes after its last chunk alone with the write error and then drops its first chunk, and a poisoned copy of a done row's chunk right behind chunk 0 of a transfer whose last groups wait for late write responses, with chunk 1 held back, so that the transfer must not complete until chunk 1 arrives
   * - ``test=ring``
     - all registers, unknown addresses, hop counts, retire while busy, a RETIRE write that waits while copies of finished one-beat chunks on all four links hold the retire before it busy, answered only after that retire, with new uses of both rows completing, and a second packet at every ``ring_clk`` offset across an access (a write for this node, dropped with no effect or served, and a request for a node further down, forwarded or dropped whole where it meets the response).
       ``LINK_ENABLE`` at 0xF after reset with bits [3:0] written and read back and the others reading 0
   * - ``test=select``
     - descriptors of eight queues served in round robin, link choice on equal credit (round robin after the last winner), with congestion marks on one link and after a link reset that follows marks, a fixed number of core cycles from an idle descriptor to its first read, every slot of every resend list resent after a retrain, a retrain of idle links that resends nothing, the first link choice after a retrain of idle links whose debited counts differ (16 chunks on one link, 4 on each other), with the last winner on each link and the descriptor offered 8 lnk_clk cycles before, at and 8 cycles after the end of the retrain, full rate after a retrain in mid-traffic.
       The ``LINK_ENABLE`` cases follow, with descriptors in their own case files: a link disabled in mid-chunk that sends at most four new chunks and none of a later descriptor and then carries chunks again, the traffic meanwhile on three links giving ``FIGURE tx_three_links_lnk_cycles_per_chunk`` (reported, no limit), every bit clear until a queue fills and then one link enabled, a bit cleared in the retrain of a link whose chunks wait and then complete on it, a ring reset in the middle of a write with a lost write in the first cycle after it and a read-back, and a core reset with the bits cleared, a read in the first ring cycle after it and the register written again before any descriptor
   * - ``test=reset_cases``
     - the model counterexamples: a chunk left open by the sender's core reset, its transfer retired and used again on another link and then ended by a head flit (CE-3), copies of a finished chunk arriving from 15 core cycles before to 13 after its last write response (CE-5), a sender core reset in mid-chunk with the transfers resubmitted and the link retrained before their credits return (CE-2), a sender core reset just after the last flit of a transfer (CE-4).
       After CE-5 a chunk is cut short and then resent whole on the same link while the other links are idle, so the resend's head flit aborts the open copy with no other request waiting (the abort bound under `Units and pipeline`_)
   * - ``test=scan_clock``
     - ``test_mode`` at 1 and ``scan_en`` at 0 with the functional clock pins held low, a short transfer and ring accesses on ``scan_clk``

The testbench loops each link back to the same engine, so a sender's core reset also resets its receiver.
CE-3 and CE-5 therefore stand in for the far sender with copies that the link model injects.
In far-sender mode the link models instead take the engine's own flits and return their credits, and a far engine sends the chunks of its transfers on the engine's receive credits, striped over the four links, so the receiver can be reset while the sender keeps running.

The link model of the testbench keeps the retrain order that the link layer must keep (CE-1), and test=select checks that the rate returns to full after a retrain in mid-traffic.
The link partners also check that no chunk credited long before a retrain is resent, and that each idle link has all 64 receive credits given out.

Two Murphi models run under ``make model`` and were written before the RTL they cover.
Both check the counting rule for chunks under `Receive rules`_, that each transfer has one completion, sent only after all its data, and that nothing deadlocks.

- ``chunk_protocol`` models the messages: two links, generations 0 and 1 of one id sharing their bitmap rows, two chunks each, a retrain, a core reset at the sender or at the receiver, RETIRE, credits and the resend list.
  A message that a state does not expect is an error.
  After a receiver reset the sender keeps sending, and software retires the lost transfer by the rule of *Copy engine interface*, section Software rules, and then uses the same {id, generation} again.
  Each use must write every chunk before its completion.
- ``rx_pipeline`` models ``rx_check`` and ``xfer_track`` cycle by cycle with the bitmap and the table, four links bringing the four chunks of one transfer, and only the stalls and bypasses stated here.
  It checks the decision bounds given under `Units and pipeline`_.

.. list-table::
   :header-rows: 1

   * - Model
     - Left out or cut down
     - States
     - Time (2 threads)
   * - ``chunk_protocol``
     - Chunks of three flits against an RX FIFO of two, a TX FIFO of one flit and a resend list of two records.
       A flit or credit crosses the link in the step that sends it.
       Only chunk 0 of transfer 0 can be poisoned, and any eligible link may be chosen.
       A run has one core reset, at the sender or at the receiver (both in one run give 25.5 million states and 381 s), and one retrain, so the toggle that gives two close retrains a flush each is left out.
       Data values, addresses, AXI4 timing and the congestion weight are left out.
     - 8,569,672
     - 110 s
   * - ``rx_pipeline``
     - Retire, the reset clear, error flags and completion back-pressure are left out, as are the gather buffers and the AXI4 write channel beyond the order of B responses.
     - 1,397,542
     - 22 s

A disabled link needs no change to ``chunk_protocol``, because the model already lets any eligible link take a chunk, so a clear bit only removes choices, and its retire waits until no copy of the transfer is left rather than for a time after a retrain.

Neither model has a liveness property.
In ``chunk_protocol`` the stuck-state detection stands in for it, since the state graph has no cycle other than the final state.
In ``rx_pipeline`` a bound of 32 cycles to drain every operation, together with an invariant, replaces it.
One path is never exercised by the models: a head flag in mid-chunk that clears a bit (only the cut marker path clears one).
A data or status flit with no chunk open occurs in ``chunk_protocol`` only as the tail of a chunk cut by the receiver reset.

``chunk_protocol`` keeps a constant ``IDLE_ROWS_AFTER_RESET``, false by default, that restores the earlier receiver reset.
The reset then leaves every row idle, and software retires a lost transfer once the resend window has passed, whether or not the sender is done.
``make model`` also runs the model with the constant set and passes only if it stops on an assertion.
It stops 10 rules after the start state.
The receiver is reset before the sender has sent anything, software retires the row at once, and the sender's first chunk reopens the row and is written after the retire.
In a one-off run of a copy without the four assertions on writes and counts of an earlier use, it stops 38 rules after the start state on the failure described under `Receive rules`_.
Chunk 0 reopens the row after the reset and chunk 1 after the retire, the new use has its chunk 0 accepted and counted, and the row completes while chunk 1 of the new use was never written.
Each half of the fix alone also fails in one-off runs.
With rows done and the earlier software rule the model stops after 9 rules, as above.
With rows idle and the new software rule it stops after 48 rules, because a resend of a completed transfer after a retrain reopens its row after the reset and is written.

Each counterexample of the models is listed in *Design review* and is a case of the testbench run named beside it in the table above.

Scripts of the project cover the rest:

- a shift simulation through every scan chain, reading the chain report,
- a four-state simulation (Icarus) in which no control output is unknown after reset,
- the targets in the table above that sign-off does not measure,
- the floorplan and scan check in CI (utilization, keep-outs, pin sides, macro orientation, chains, routing layers, the M7 reservation in the block and in the LEF).

The block is one flat level, so no timing across a hierarchy is needed.
