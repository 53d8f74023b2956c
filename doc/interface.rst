Copy engine interface
=====================

The copy engine has a descriptor port and a completion port toward the command processor, an AXI4 read port and an AXI4 write port toward the NoC, four link channels toward the link layer, and a node on the chip's register ring.
Every port is registered inside the block, and no path runs combinationally from an input to an output.
The top parameter ``GATHER_DEPTH`` (default 2) changes no port.

Ports
-----

Links are numbered i = 0 to 3.
Valid and ready pairs follow the usual rule: a transfer happens in a cycle where both are high, and a valid, once raised, stays high with its payload stable until the transfer, except where noted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dsc_valid``
     - in
     - 1
     - core
     - a descriptor is offered
   * - ``dsc_queue``
     - in
     - 3
     - core
     - queue of the offered descriptor
   * - ``dsc_data``
     - in
     - 128
     - core
     - descriptor
   * - ``dsc_ready``
     - out
     - 8
     - core
     - bit q: queue q takes a descriptor in this cycle
   * - ``cpl_valid``
     - out
     - 1
     - core
     - a completion is offered
   * - ``cpl_data``
     - out
     - 32
     - core
     - completion
   * - ``cpl_ready``
     - in
     - 1
     - core
     - the completion is taken
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - core
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - core
     - byte address, bits [4:0] zero
   * - ``axi_arlen``
     - out
     - 8
     - core
     - 0 or 1
   * - ``axi_arsize``
     - out
     - 3
     - core
     - 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - core
     - INCR
   * - ``axi_arid``
     - out
     - 4
     - core
     - [1:0] link, [3:2] zero
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - core
     - read data handshake
   * - ``axi_rdata``
     - in
     - 256
     - core
     - read beat
   * - ``axi_rid``
     - in
     - 4
     - core
     - equal to the burst's ``axi_arid``
   * - ``axi_rresp``
     - in
     - 2
     - core
     - beat status
   * - ``axi_rlast``
     - in
     - 1
     - core
     - last beat of a burst
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - core
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - core
     - byte address, bits [4:0] zero
   * - ``axi_awlen``
     - out
     - 8
     - core
     - 0 or 1
   * - ``axi_awsize``
     - out
     - 3
     - core
     - 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - core
     - INCR
   * - ``axi_awid``
     - out
     - 4
     - core
     - {2'b00, link}
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - core
     - write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - core
     - write beat
   * - ``axi_wstrb``
     - out
     - 32
     - core
     - all ones
   * - ``axi_wlast``
     - out
     - 1
     - core
     - last beat of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - core
     - write response handshake
   * - ``axi_bid``
     - in
     - 4
     - core
     - equal to the burst's ``axi_awid``
   * - ``axi_bresp``
     - in
     - 2
     - core
     - burst status
   * - ``lnk<i>_tx_valid``
     - out
     - 1
     - lnk
     - a flit is sent
   * - ``lnk<i>_tx_head``
     - out
     - 1
     - lnk
     - the flit is a header
   * - ``lnk<i>_tx_flit``
     - out
     - 64
     - lnk
     - flit
   * - ``lnk<i>_tx_credit``
     - in
     - 1
     - lnk
     - pulse, one flit credit of the far RX FIFO
   * - ``lnk<i>_tx_mark``
     - in
     - 1
     - lnk
     - pulse, one congestion mark
   * - ``lnk<i>_tx_retrain``
     - in
     - 1
     - lnk
     - level, the transmit direction is retraining
   * - ``lnk<i>_rx_valid``
     - in
     - 1
     - lnk
     - a flit is received
   * - ``lnk<i>_rx_head``
     - in
     - 1
     - lnk
     - the flit is a header
   * - ``lnk<i>_rx_flit``
     - in
     - 64
     - lnk
     - flit
   * - ``lnk<i>_rx_retrain``
     - in
     - 1
     - lnk
     - level, the receive direction is retraining
   * - ``lnk<i>_rx_credit``
     - out
     - 1
     - lnk
     - pulse, one flit credit returned
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - ring word
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - scan
     - selects ``scan_clk`` on the functional trees
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs (low in the RTL, chains are stitched in layout)
   * - ``core_clk``, ``lnk_clk``, ``ring_clk``, ``scan_clk``
     - in
     - 1 each
     - 
     - clocks
   * - ``core_rst_n``, ``lnk_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - 
     - active-low resets, asynchronous to the clocks

Descriptor port
---------------

A descriptor is taken in a cycle where ``dsc_valid`` and ``dsc_ready[dsc_queue]`` are both high.
``dsc_ready`` is registered and does not depend on ``dsc_valid`` or ``dsc_queue`` of the same cycle, so the producer may offer to any queue whose ready bit is high, and it may change or withdraw an offer that was not taken.
A queue holds 32 descriptors and sends them in the order taken.
``dsc_ready[q]`` is low while queue q is full.
It can also be low for a cycle while the queue has room, because the intake and the scheduler share the single-port queue SRAMs, so a producer must not count on a take in a given cycle.
The queues are served in round robin, so descriptors of different queues go out in no fixed order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [34:0]
     - source beat address (byte address [39:5])
   * - [69:35]
     - destination beat address
   * - [81:70]
     - length in beats less one (1 to 4096 beats)
   * - [85:82]
     - target endpoint
   * - [91:86]
     - transfer id
   * - [92]
     - generation
   * - [127:93]
     - reserved, ignored

Chunk k covers beats 16k to min(16k + 15, length − 1), and its source and destination beat addresses are the descriptor's plus 16k, modulo 2\ :sup:`35`.
A transfer has ceil(length / 16) chunks.
All lengths and all beat address alignments are legal.

AXI4 read port
--------------

- Each chunk is read in 64-byte bursts (``arlen`` 1) at even beat offsets of the chunk.
  A final odd beat is read alone (``arlen`` 0).
  A pair starting at byte offset 0xFE0 of a 4 KB page is read as two single beats, so no burst crosses 4 KB, and pairing restarts from the next even beat.
- ``arid[1:0]`` is the link that will carry the data, and the memory must return ``rid`` equal to ``arid``.
- The memory must keep AXI4 order within an ID.
  Beats of different IDs may return in any order and interleaved.
- At most nine bursts per link are outstanding, 36 in all.
- SLVERR or DECERR on any beat of a chunk sets the poison bit in that chunk's status flit.
  The beat's data is sent as returned.
- Reads of the chunks of one link are issued in order, and the links are served in round robin.
- The port is reset together with ``core_rst_n`` and discards all outstanding transactions.
  No R beat or B response of a transaction issued before a core reset may reach the engine after it.

AXI4 write port
---------------

- Each gather group is written as one burst of max(1, ``GATHER_DEPTH``/2) beats (``awlen`` 0 at depths 1 to 3, 1 at depth 4), or of one beat at the end of a chunk with an odd beat count.
  A two-beat group starting at byte offset 0xFE0 of a page is split into two single beats.
- ``awid`` is {2'b00, receiving link}, ``wstrb`` is all ones and W follows AW order.
- The engine takes a B response for each burst.
  A response other than OKAY sets the write error of its chunk, and the chunk still counts.
- Responses for a chunk that was aborted are taken and have no effect.

Link channels
-------------

A chunk on a link is its header flit (``tx_head`` high), four data flits per beat and one status flit, with ``tx_head`` low on all but the header.
Flit j of a beat carries beat bits [64j+63:64j], low flit first.
A chunk of b beats is 4b + 2 flits, and a full chunk is 66.
Chunks do not interleave on a link.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
   * - [34:0]
     - destination beat address of the chunk
   * - [38:35]
     - target endpoint
   * - [44:39]
     - transfer id
   * - [45]
     - generation
   * - [53:46]
     - chunk index (0 to 255)
   * - [54]
     - last chunk of the transfer
   * - [58:55]
     - beats in the chunk less one
   * - [62:59]
     - reserved, sent as 0, ignored on receive
   * - [63]
     - 0 on the link

The status flit carries poison in bit 0 and zero in bits [63:1].
A received head flit with bit 63 set is a cut marker.
It ends an open chunk and is otherwise ignored.

Transmit side:

- The engine sends a flit only while it holds a credit.
  It starts with none after a reset or a retrain, gains one for each ``tx_credit`` pulse received while ``tx_retrain`` is low and can hold 64.
- ``tx_credit`` pulses while ``tx_retrain`` is high are ignored.
- A flit can still leave in the ``lnk_clk`` cycle in which ``tx_retrain`` rises, and none leaves in the later cycles of the retrain.
  The link layer drops that flit, and it counts as not credited.
  After the retrain the engine resends, on the same link and in their original order, every chunk whose last flit had not been credited, and then goes on with new chunks.
  A chunk whose last flit's credit was sampled less than one ``lnk_clk`` period and 6 ``core_clk`` periods before ``tx_retrain`` was sampled high may be resent as well.
- ``tx_mark`` may pulse in any cycle, and each pulse adds ``MARK_WEIGHT`` to the link's congestion weight.
  The link choice reads the new weight at most 10 core cycles after the ``lnk_clk`` edge that samples the pulse.
  A pulse that reaches the core side while the link retrains, from ``tx_retrain`` rising until the link may be chosen again, is not counted.

Receive side:

- The engine returns one credit per ``rx_credit`` pulse, at most one per cycle.
  After a reset or a retrain it returns credits for its free RX FIFO entries, up to 64, once ``rx_retrain`` is low.
- A credit can still leave in the ``lnk_clk`` cycle in which ``rx_retrain`` rises, and none leaves in the later cycles while it is high.
  The link layer drops that credit.
- Flits must arrive only against credits returned, and ``rx_valid`` must stay low while ``rx_retrain`` is high.
- A header is accepted or dropped as set out in `Received chunks`_.
- A head flit in mid-chunk, or a retrain in mid-chunk, aborts the open chunk.
  A data flit while no chunk is open is discarded.
  Each flit received is credited back, whether it was written, dropped or discarded.

Received chunks
---------------

Each transfer at the receiving engine is named by {transfer id, generation} and has a row with the state idle, open or done.
Every row is done after a core reset.

- A header of an idle row is accepted and opens the row.
- A header of an open row is accepted unless its chunk was already accepted and not aborted, in which case it is a duplicate and dropped.
- A header of a done row is dropped.
- An accepted chunk is written at its destination.
  If it is aborted before its status flit, beats already written stay written, and the chunk counts only when it arrives again whole.
- A chunk counts when its status flit has arrived and all its B responses have returned.
- When the chunk with the last flag is known and all chunks up to it have counted, the row becomes done and one completion is sent.
- A done row stays done until software retires it through ``RETIRE``.

Completion port
---------------

One completion is sent for each transfer, after all its data has been written and acknowledged.
Completions leave in the order that transfers become whole.
While ``cpl_ready`` is low they wait in order.
Once the completion queue and the queues behind it are full, ``axi_bready`` falls and the receive path stops taking flits, so the links are throttled by credits and nothing is lost.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - transfer id
   * - [6]
     - generation
   * - [7]
     - read error (some chunk carried poison)
   * - [8]
     - write error (some B response was not OKAY)
   * - [16:9]
     - chunk count less one
   * - [31:17]
     - zero

Register ring
-------------

A packet is three words on consecutive cycles with ``ring_in_valid`` high.
Word 1 carries data [15:0] and word 2 data [31:16].
Word 0 is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:14]
     - type: 01 read request, 10 write request, 11 response
   * - [13:12]
     - status of a response: 00 OK, 01 core in reset, 10 unknown address
   * - [11:8]
     - hop count
   * - [7:0]
     - register address

- A request with hop count 0 is for this node.
  The node takes it and, once the register access is done, sends a response packet in its place with the same address, the read data or the written data, and the status.
  The data of a response with status 01 has no meaning.
- A request with a hop count above 0 leaves with the hop count less one.
  Responses leave unchanged.
  Forwarded words leave two ``ring_clk`` cycles after they arrive.
- The ring master keeps one request outstanding at a time, so packets never meet in the node.
  A request is in progress from its first word until the cycle in which its response's first word leaves.
  A request for this node whose first word arrives while another is in progress is dropped without a response and has no register effect.
  One that arrives later is served.
- Each cycle's arriving word has its output slot two cycles later.
  Once the register access is done, the response's first word takes the slot of the first cycle in which no word arrives, counting the words of a packet that is dropped, so a response waits while words pass through the node.
  Its other two words take the slots of the next two cycles, and a packet whose first word arrives in either of those cycles is dropped whole, without a response.
  With one request outstanding, as the ring master keeps it, this is never seen, but a top with a second ring master must allow for it.
- While ``core_rst_n`` is low, a request for this node is answered at once with status 01, in the slots of its own three words, and has no register effect.
  So is one that arrives while the node still sees the core reset through its synchronizer, after the pin has risen.
  A request that was in progress when the core reset began is also answered with status 01, unless its response starts within 3 ``ring_clk`` cycles of ``core_rst_n`` falling, and the reset clears any effect it had.

.. list-table:: Register map (32-bit registers, word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0xCE000000 + ``GATHER_DEPTH``
     - block identification
   * - 0x01
     - STATUS
     - RW1C
     - 0
     - [0] a completion carried a read error, [1] a completion carried a write error, both sticky
   * - 0x02
     - MARK_WEIGHT
     - RW
     - 8
     - [7:0] weight added per congestion mark
   * - 0x03
     - RETIRE
     - RW
     - 0
     - write: [5:0] transfer id, [6] generation, starts a retire. Read: [31] busy, [6:0] last written
   * - 0x04 to 0x07
     - TX_CHUNKS0 to TX_CHUNKS3
     - RO
     - 0
     - chunks whose header was first written into the TX FIFO of link 0 to 3, before it leaves on the link
   * - 0x08 to 0x0B
     - RESENT0 to RESENT3
     - RO
     - 0
     - chunks resent on link 0 to 3, including a record written before a retrain and sent again
   * - 0x0C
     - RX_ACCEPTED
     - RO
     - 0
     - headers accepted
   * - 0x0D
     - RX_DROPPED
     - RO
     - 0
     - headers dropped
   * - 0x0E
     - COMPLETIONS
     - RO
     - 0
     - completions taken at the port
   * - 0x0F
     - LINK_ENABLE
     - RW
     - 0xF
     - [3:0] link 0 to 3 may be chosen for a new chunk (release 1.2)

- Any other address is answered with status 10 and has no effect, and a read of it returns 0.
- A write to a read-only register is answered with status OK and has no effect.
- A write response returns the written data.
- Bits that a register does not define read as 0 and ignore writes.
- Counters are 32 bits wide, wrap, and clear only on a core reset.
- A retire sets the row {generation, id} to idle with all fields zero, forgets which chunks of the id were accepted (the two generations share this record) and closes any chunk of that transfer still open on a link.
  It works in any row state.
  ``busy`` stays high until the retire has taken effect, and a header decided after ``busy`` falls sees the idle row.

Link enable
-----------

``LINK_ENABLE`` takes a link out of the choice for new chunks while traffic runs, for example a link that retrains again and again.
It came with release 1.2. Release 1.1 does not have it and answers its address as an unknown one.

- A link whose bit is clear is not chosen for a new chunk.
  Chunks already chosen for it, and their resends after a retrain, complete on it once it trains again, and while it stays down they and their transfers wait.
  Its receive side is unchanged.
- Every choice that can still go to a link whose bit a write clears is made before the write's response leaves the node, so no chunk is chosen for the link after that response.
  The response counts from the ``ring_clk`` edge at which its first word is on ``ring_out``.
- From that response until a later write sets the bit again or a core reset, the link sends the headers of at most four chunks that it has not sent before (its resend list holds four records), and a later read of ``TX_CHUNKSi`` returns at most four more than the first read after the response.
  No header is sent on it of a chunk whose descriptor was taken after the response.
  A resend of a header already sent is not counted.
- With all four bits clear no chunk is chosen, the request waiting for a link stops the transmit pipeline, and descriptors wait in their queues, which fill and then hold ``dsc_ready`` low.
  A queue then takes at most its 32 entries and the descriptors that the pipeline holds (three of one chunk each, two otherwise).
  Setting a bit again resumes with the waiting request, and no descriptor or chunk is lost.
- The choice among the enabled links is unchanged and the receive path does not read the register, so the latencies under Units and pipeline in *Copy engine specification* still hold.

Reset of one domain
-------------------

While a domain is in reset none of its ports accepts or offers a transfer.
Each reset is held low as *Copy engine integration notes*, section Resets, requires.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
     - Effect
     - After release
   * - ``core_rst_n``
     - ``dsc_ready``, ``cpl_valid``, the ``axi_*valid`` outputs, ``axi_rready`` and ``axi_bready`` are low.
       Ring requests get status 01.
       Flits still arrive and are discarded, and no credit is returned from the sixth rising edge of ``lnk_clk`` after ``core_rst_n`` falls.
     - Queues, resend lists and open transfers in both directions are cleared, registers return to their reset values in the register map, and counters are cleared.
       A chunk in the TX FIFO is cut short.
     - ``dsc_ready`` rises at the third rising edge of ``core_clk``, counting the first that samples ``core_rst_n`` high as one, and a descriptor offered from the first cycle is taken once it does.
       Each link runs its retrain sequence once before it carries a chunk.
       The credits of the discarded flits are returned once the RX FIFO flush ends.
       Headers wait 256 core cycles while the receive tables are cleared, and every row of the transfer table is then done until it is retired.
   * - ``lnk_rst_n``
     - All ``tx_valid`` and ``rx_credit`` outputs are low.
     - All eight FIFOs are flushed.
       Each link runs a retrain, and chunks not yet credited are resent.
     - Sending starts once credits arrive.
       Credits are returned once ``rx_retrain`` is low.
   * - ``ring_rst_n``
     - Counting the first rising edge of ``ring_clk`` that samples ``ring_rst_n`` low as cycle 1, no word is taken from cycle 3 on and ``ring_out_valid`` is low from cycle 4 on.
     - Packets on the node are lost, and a packet that is leaving the node when the reset begins can be cut short.
       Registers keep their values.
       A write already passed to the register bank still takes effect, without a response.
     - Counting the first rising edge of ``ring_clk`` that samples ``ring_rst_n`` high as cycle 1, a packet starting in cycle 4 or later is served.
       An earlier packet is discarded whole, with no effect and no response, and so is a packet that follows it with no idle cycle between them.
       The release is asynchronous, so cycle 1 can come one cycle later than the pin suggests.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Case
     - Outcome
   * - Descriptor queue
     - a descriptor is taken in the cycle that the scheduler reads the same queue
     - both happen, and order within the queue is the order taken
   * - Descriptor queues
     - descriptors in different queues
     - order is free
   * - Transfer id
     - two transfers with the same id and generation open at once, or both generations of one id open at once
     - not allowed, and not detected, so which of their chunks are written is undefined
   * - Transfer
     - chunks of one transfer arrive on several links, in any order
     - each chunk is written once, and the completion follows the last
   * - Chunk
     - the original and a resend of one chunk both arrive
     - the first whole copy is written and counted, the other is dropped, and a copy aborted before its status flit does not count
   * - Bitmap row
     - headers of one transfer in consecutive cycles, on one link or several
     - decided in arbitration order, each seeing the earlier decisions
   * - Bitmap row
     - a header of a transfer whose last chunk has just counted
     - dropped
   * - Table row
     - a header decision and a chunk count of one row in the same or consecutive cycles
     - both take effect
   * - Table row
     - a retire and a header of the same row
     - the header is decided against the old state or the idle row, or dropped if it issues while the retire is running, and a header decided against the idle row counts toward the next use of the row
   * - Table row
     - a retire while a counted chunk of the row still waits for write responses (against the software rules)
     - the chunk is counted into the idle row
   * - AXI address
     - writes of one link to the same address, including a resend after an abort
     - land in issue order (same ID)
   * - AXI address
     - writes of different links, or of different transfers, to the same address
     - order is free
   * - AXI address
     - a read and a write of the same address (a source that another transfer is writing)
     - order is free
   * - Link
     - a credit in the same cycle as ``tx_retrain`` rises
     - the credit is ignored
   * - Completion port
     - completions of different transfers
     - in the order the transfers became whole, which is free between transfers
   * - STATUS
     - an error is flagged in the cycle that software clears the bit
     - the bit stays set
   * - Counters
     - a read in the cycle of an increment
     - returns the value before or after the increment, never a mixture
   * - MARK_WEIGHT
     - written while marks arrive
     - marks counted after the write use the new weight, and the change point relative to marks in flight is free
   * - RETIRE
     - written while ``busy`` is high
     - the response waits until the pending retire has taken effect, and then the new retire starts
   * - RETIRE
     - a ring reset while a write waits for ``busy``
     - the write is dropped, with no effect and no response
   * - LINK_ENABLE
     - a write in the cycle of a link choice
     - the choice can still go to the link whose bit the write clears, and it is one of the chunks that the bound under `Link enable`_ allows
   * - LINK_ENABLE
     - a ring reset after the node has passed the write to the register bank
     - the write takes effect or is lost, without a response, and software reads the register back once the ring is served again.
       A write that takes effect does so before the first request served after the reset is answered
   * - LINK_ENABLE
     - a link's bit cleared during its retrain
     - the resends after the retrain go on that link, and it takes no new chunk
   * - Ring
     - a request for this node while the core is in reset
     - answered with status 01, no effect
   * - Ring
     - a request for this node while another is in progress
     - dropped, with no effect and no response
   * - Ring
     - a packet that arrives while a response is leaving
     - the response waits for a cycle with no arriving word, and a packet that would meet its later words is dropped whole

Software rules
--------------

- The receiving side allocates the transfer id and generation.
  A pair {id, generation} names one transfer at a time at a receiving engine, over all senders.
- Only one generation of an id may be open at a time.
  The other generation of an id may be used as soon as the completion of the first has been seen.
- Before an {id, generation} is used again, software retires it through ``RETIRE`` after its resend window has ended and while the other generation of the id is not open, and then reads ``RETIRE`` until ``busy`` is 0.
  A retire at any other time is not allowed.
- The resend window of a transfer is the time in which a copy of one of its chunks can still be on a resend list, on a link or in an RX FIFO.
  It ends when 2 µs have passed since its completion with no link in retrain at either end.
  The window also covers the transfer's write responses, so the memory system must return each of them within 1 µs of the last W beat, and the 2 µs do not run while a completion is held back (``cpl_valid`` high and ``cpl_ready`` low).
  A retrain at either end in that time restarts the 2 µs from the end of the retrain.
- After a core reset of the receiving engine, every {id, generation} is done there and is retired before its first use.
- After a core reset at either end, software waits for the resend window (counted from the end of the reset) and then retires each {id, generation} of that pair of engines that was open, that is, sent and not completed.
  When only the receiving engine was reset, a sender can still be sending such a transfer, and its later chunks are dropped while the row is done.
  Software then retires the row only once that sender has sent the last chunk of every descriptor it was given (the sum of its TX_CHUNKS0 to TX_CHUNKS3 has reached their chunk total) or its own core was reset, and the resend window has passed since then.
  A completion that arrives after a core reset at the sender is final, and that transfer is neither retired as abandoned nor sent again.
- A retrain of a link does not restart the resend window of a transfer if the sending engine had that link's ``LINK_ENABLE`` bit clear from before the transfer's descriptor was taken until the transfer completed, counted from the response of the clearing write, since none of its chunks was chosen for that link.
- ``LINK_ENABLE`` is 0xF after a core reset.
  Software that keeps a link out of use writes the register again after the reset and offers no descriptor until that write's response has returned.
- After a ring reset that may have met a write to ``LINK_ENABLE``, software reads the register once the ring is served again, and the bound under `Link enable`_ runs from the response of the read that returns the new value.
- A resend that arrives after its row was retired is accepted as a new chunk, so retiring early can write stale data.

The 2 µs follow from the resend list.
After the last retrain ends, a sending link holds at most four records of up to 66 flits.
Re-reading and resending them takes about 4 × 68 ``lnk_clk`` cycles, one memory read of up to 53 core cycles and one credit round trip of 64 cycles, about 0.4 µs.
The window leaves room for a memory that is four times slower.
