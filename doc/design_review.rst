Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through it.
Findings R1 to R19 come from that review, and S1 to S5 from a second review of the plan.
R20 to R28 come from a review of the first routed run (r2) and its run records, in which nothing was run.
R29 and R30 come from going over the surviving mutants of the sign-off's draw against the specification and the interface.
E1 to E8 come from a review of the ``LINK_ENABLE`` change of release 1.2, as written into the specification and the interface before its RTL.
P1 to P7 are defects of release 1.2 found by driving its ports with legal input, each mended in release 1.3, and P8 is one of release 1.3, mended in release 1.4.
CE-1 to CE-5 are counterexamples found by the Murphi models ``chunk_protocol`` and ``rx_pipeline``.
Each fix is part of the specification, and the last column names the testbench run, model or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - One 16-beat read per chunk fills a link's two staging beats at once, and R then waits on that link's FIFO while the other links starve.
       This gives about 52 ``lnk_clk`` cycles per chunk against 17.
     - serious
     - Reads are 64-byte bursts, each into reserved space, in round robin over the links.
     - ``test=workload``, ``tx_lnk_cycles_per_chunk`` at 17 or less
   * - R2
     - Reserving TX space for a whole chunk lets the next chunk start only when the previous one has nearly drained, so each link idles for the read latency (about 23 to 25 cycles per chunk).
     - serious
     - Space is reserved per 64-byte read.
     - ``test=workload``
   * - R3
     - With beat-aligned addresses a two-beat burst at page offset 0xFE0 crosses a 4 KB boundary.
     - serious
     - ``rd_issue`` and ``wr_issue`` split such a burst into single beats.
     - ``test=limits``, with the memory model failing on a 4 KB crossing
   * - R4
     - The header fields left no room for the 4-bit target endpoint.
     - serious
     - The last-chunk index became a last-chunk flag, and the endpoint fits.
     - header checks against the descriptor in all runs (``test=workload``)
   * - R5
     - A full chunk needs more flits than the 64-credit pool holds, so waiting for a whole chunk of credit never picks a link.
     - serious
     - Links are ranked by a credit view that may go negative, eligibility depends on local space, and only ``lnk_tx`` spends credits.
     - ``test=limits`` (minimal link credit), ``chunk_protocol`` deadlock check
   * - R6
     - Two gather beats used as one group wait for W together, about 19.8 cycles per chunk.
     - minor
     - A ring of ``GATHER_DEPTH`` beats is filled in alternating groups.
     - ``test=workload``, ``rx_lnk_cycles_per_chunk`` at depth two
   * - R7
     - Four chunks of one transfer finishing in consecutive cycles read a stale count from the table row, so no completion is ever sent.
     - serious
     - ``xfer_track`` merges back-to-back updates of one row through a bypass.
     - ``test=backtoback``, ``rx_pipeline`` completion property
   * - R8
     - A full chunk does not fit in the 64-entry TX FIFO, so it can neither be kept there until credited nor be resent after a retrain.
     - serious
     - A resend list per link keeps chunk records and re-reads them over AXI4 after a retrain.
     - ``test=retrain``, ``chunk_protocol``
   * - R9
     - A chunk resent after its transfer completed found its bit clear and was written again, and a later reuse of the generation could count it.
     - serious
     - A done row drops all headers and stays done until it is retired after the resend window.
     - ``test=retrain``, ``chunk_protocol``
   * - R10
     - An lnk reset alone empties the sender's credits while the far side returns none, and a core reset alone strands the credits of flushed flits.
     - serious
     - ``lnk_rst_n`` always comes with a retrain at both ends, and during a core reset the lnk side discards flits and returns their credits.
     - ``test=lnk_reset``, ``test=core_reset``
   * - R11
     - A sender's core reset cuts a chunk, and the receiver either writes the next chunk at the wrong place or keeps the bit set so the chunk is never resent.
     - serious
     - A head flit in mid-chunk, a cut marker after a retrain or a local reset aborts the open chunk and clears its bit.
     - ``test=core_reset`` (sender in mid-chunk), ``chunk_protocol``
   * - R12
     - Counting a chunk only on OKAY leaves a transfer one chunk short after SLVERR, and a read error is sent on as good data.
     - serious
     - A chunk counts whatever its responses, a read error sets poison, and errors are flagged in the completion and in STATUS.
     - ``test=errors``
   * - R13
     - A lockup latch on the capturing tree is still open when the early tree launches, and a ring-to-core hop misses hold in shift by about 90 ps at FF.
     - serious
     - The latch is clocked by the launching segment's tree at the end of that segment.
     - shift-mode hold in sign-off, scan shift simulation
   * - R14
     - A ring access during a core reset is lost or hangs the ring.
     - minor
     - The ring node answers at once with status "core in reset".
     - ``test=core_reset``
   * - R15
     - The don't-use list named DFFHQNx4, which does not exist, so flops would map to DFFHQx4, which has no scan twin.
     - serious
     - DFFHQx4 of all flavours is a don't-use cell.
     - first synthesis report, floorplan and scan check (all flops swapped)
   * - R16
     - The cell ceiling of 100,000 was called too loose.
     - not changed
     - The ceiling is twice the plan on purpose, because synthesis settings alone move the count by half.
       The planned 50,000 is measured and reported beside it.
     - project cell count, sign-off size check
   * - R17
     - The macro footprints add up to 4,340 um², not 4,243, the link columns were not sized, and an outline taken before scan insertion lands near 55%.
     - minor
     - The outline is set from the area after scan insertion, and the queue SRAMs are set back from the pin edge.
     - floorplan and scan check (utilization, channel widths, pin sides)
   * - R18
     - A 25 fF macro clock pin hung on a balanced leaf adds about 30 ps and breaks the 60 ps clock slew bar.
     - minor
     - Each macro clock pin gets a separate leaf buffer ahead of timing repair.
     - sign-off clock and electrical checks, project skew script
   * - R19
     - The specification's limits did not bound ``set_max_delay``.
     - minor
     - The limits bound it at 10 ns.
     - sign-off SDC check
   * - R20
     - The 14 M7 bands leave a strip at each die edge, and the grid put a strap pair only midway between two bands.
       The link 0 TX FIFO and the link 3 RX FIFO at the west and east edges were fed sideways over M6, and they were the two hot spots of r2's static drop (VDD 5.01%, VSS 4.21%).
     - serious
     - A strap pair in each edge strip, so that every macro has M7 straps over it, and the feed points written again from the grid.
       r5 still dropped 3.15% on VDD at link 1's receive FIFO, fed from one pair in the middle of each gap, so from r6 on each gap between two bands holds two pairs, one beside each band.
     - sign-off IR check, the IR maps of r2, r5 and r6
   * - R21
     - A core reset of the receiving engine alone cleared its rows to idle while a far sender kept sending.
       Its later chunks reopened the row, a retire after the resend window came before the sender had finished, and a new use of {id, generation} dropped the old chunks' indices as duplicates and completed with chunks never written.
       The testbench loops every link back to the same engine, so it could not show this.
     - serious
     - Every row is done after a core reset and drops headers until it is retired, and software retires a transfer lost by a receiver reset only once its sender has sent the last chunk.
     - ``chunk_protocol`` (receiver reset, with a switch that restores the old behaviour and fails), ``test=core_reset`` (far sender that keeps running)
   * - R22
     - ``set_timing_derate -cell_delay`` leaves setup and hold checks alone, so the 10% derate of the typical-only macros did not reach their check times.
     - minor
     - The macros' checks are derated by ``-cell_check`` on both sides (hold takes the early derate).
     - sign-off slack, hold at the macro pins in the run records
   * - R23
     - The hand-off LEF left 208 M7 tracks outside the bands neither obstructed nor covered, because the straps stop 1.08 um short of the die edge.
     - minor
     - The LEF obstructs all of M7 outside the bands except the supply pins.
     - M7 reservation check on the hand-off LEF
   * - R24
     - ``axi_wready`` drove the 256 selects of the W port register through one buffer with 68 loads and missed setup by 66.4 ps after detailed routing of r2.
     - serious
     - The port register selects its source on the skid entry's valid bit, which equals the old select whenever the register loads, so ``axi_wready`` reaches only the valid bits and two clock-gate enables.
     - sign-off slack and equivalence on r4
   * - R25
     - ``scan_clk`` and ``test_mode`` reached the three clock muxes unbuffered (520 ps slew at SS), and seven scan ports met logic without a buffer.
     - minor
     - Both nets are buffered at the pin and beside each mux before the trees are built, and the stitching puts a buffer at every scan port.
     - sign-off electrical checks
   * - R26
     - Hold buffers took 7.95% of the cell area on r2 against 8%, three quarters of it on scan hops.
     - minor
     - The hold margins are split by endpoint from r2's measured loss: 6 ps on scan hops, 10 ps on other register inputs and 20 ps on macro inputs.
       On r6_eco the hold buffers take 6.45% (781.4 um²), 515.7 um² of it on scan inputs.
     - project hold-buffer script, by what the buffers serve (run record *r6*)
   * - R27
     - The Gray pointers from ``core_clk`` to ``lnk_clk`` were bounded by the receiving period (1,000 ps) instead of the launching one (888 ps).
     - minor
     - Each crossing is bounded by the shorter of the two periods.
     - sign-off crossing and SDC checks
   * - R28
     - A write response that returns after a retire counts its chunk into the idle row, which the resend window rule did not bound, since write responses wait while completions are held back.
     - minor
     - The interface rule bounds write responses to 1 µs and stops the window while a completion is held back.
     - ``test=errors`` (late write responses around a retire)
   * - R29
     - No testbench run sent a packet while the ring node was busy, so a mutant that starts the response with a word in the input stage survived.
       Sent at every offset across an access, a packet whose first word arrived in the two cycles after the response started lost the words that met it, and its remainder left as a new packet.
       The interface did not say what the node does when a response meets forwarded words.
     - serious
     - The node drops such a packet whole, and the interface gives the response's output slot and the drop rule.
       With one request outstanding, as the ring master keeps it, the case is never seen.
     - ``test=ring`` (second request for this node and a packet for a node further down, at every offset)
   * - R30
     - After a retrain of four idle links, a chunk that waited through it went to link 1 where the tie rule gives link 0.
       The link became eligible two cycles after its debited count was rebased, while its cost still held the flits sent before the retrain.
     - minor
     - A rebased link stays out of the choice for the two cycles that the cost pipeline takes.
       Only the balance between links was affected, never the data.
     - ``test=select`` (a chunk waiting through a retrain of four idle links, with each link as the last winner)
   * - S1
     - A read error on a later burst of a chunk cannot reach a poison bit in the header, which has already left, so bad data completes as good.
       Holding the header back would stop reads of the next chunk from overlapping.
     - serious
     - Poison moved to a status flit after the data, and a chunk counts only once that flit has arrived.
       A full chunk is 66 flits, 16.5 cycles per chunk.
     - ``test=errors`` (error on a later burst), ``test=workload``
   * - S2
     - A chunk of generation 0 waits on a retraining link's resend list while generation 0 completes and generation 1 of the id completes too, which returned the generation 0 row to idle.
       The resend is then accepted and overwrites a reused buffer.
     - serious
     - A done row stays done until software retires it, after the resend window.
     - ``test=retrain`` (resend after both generations completed), ``chunk_protocol``
   * - S3
     - A core reset alone while the NoC keeps running leaves an accepted AW without its W and reads outstanding, which are then paired with new transactions.
     - serious
     - The AXI4 port is reset with ``core_rst_n`` and discards outstanding transactions, as an integration requirement.
     - ``test=core_reset``, with the memory model reset by ``core_rst_n`` and its protocol check
   * - S4
     - A core reset at the sender leaves the receiver's row open with bits set for ever, so a reuse of the id either reports success with data missing or never completes.
     - serious
     - The RETIRE register clears a row and its chunk record and closes a chunk of it still open on a link, and software retires the open transfers after a core reset at either end.
     - ``test=core_reset`` (retire, then reuse of the id), ``rx_pipeline``
   * - S5
     - The LEF obstructed the reserved M7 bands, so the chip router could not use the tracks kept free for it, while all block checks passed.
     - serious
     - The bands are blockages inside the block only, and the LEF opens them and obstructs the other two thirds of M7 except the supply pins.
     - M7 reservation check on the routed block and on the hand-off LEF
   * - E1
     - A link that stays down or keeps retraining holds up to four chunks that never complete, and while any link retrains the resend window never ends, so no transfer can be retired and the ids run out.
       Disabling the link, the stated use, did not help.
     - serious
     - Chunks chosen for a disabled link complete once it trains again, and wait while it stays down.
       A software rule keeps a retrain of a link from restarting the resend window of a transfer that was sent wholly while that link was disabled.
     - ``test=select`` (a retrain of a disabled link with chunks to resend, which complete on it)
   * - E2
     - The cycle in which the register bank "takes" a write was not defined, and the two statements that used it were one cycle apart.
     - minor
     - The specification gives the cycle in which ``csr_bank`` carries the write out and the two choices that can still go to the link, and the interface states the bound from the write's response only.
     - ``test=select`` (a link disabled in mid-traffic)
   * - E3
     - The interface gave the header decision as 5 core cycles without its condition (C11 with four headers at once).
     - minor
     - The interface refers to the latencies under Units and pipeline, which the change leaves as they are.
     - ``rx_pipeline``, ``test=backtoback``
   * - E4
     - The reset table said that a core reset clears the registers, which would leave every link disabled.
     - minor
     - Registers return to their reset values, in both documents.
     - ``test=select`` (a core reset with bits cleared, which reads 0xF after it)
   * - E5
     - After a core reset every link is enabled again before software can write the register, so resubmitted chunks go to a link that software had taken out.
     - minor
     - A software rule: write ``LINK_ENABLE`` again after a core reset before offering a descriptor.
     - ``test=select`` (the same case, with an access in the first cycle after the reset)
   * - E6
     - A ring reset in the middle of a write leaves no port-visible outcome, so the bound had no start.
     - minor
     - The write takes effect or is lost, software reads the register back, and the bound runs from that read's response.
     - ``test=select`` (a ring reset in the middle of a write, then a read-back)
   * - E7
     - The bound at the link ports had no end and did not define a first header.
     - minor
     - The bound runs until a later write sets the bit or a core reset, counts chunks the link has not sent before, and also bounds ``TX_CHUNKSi``.
     - ``test=select`` (a link disabled in mid-traffic and enabled again)
   * - E8
     - No testbench run covered the register.
     - minor
     - The cases are folded into ``test=select`` and ``test=ring``, so the testbench keeps 12 runs.
     - ``test=select``, ``test=ring``
   * - P1
     - A chunk dropped right behind an accepted chunk writes the end-of-chunk and poison fields of the gather slot that ``fill_slot`` has gone back to, which can still hold an earlier group of the accepted chunk.
       That chunk then counts at the wrong write response and again at its real end, so a transfer completes before all its chunks are written.
     - serious
     - The slot's last and poison fields are written only for an accepted chunk.
     - ``test=errors``
   * - P2
     - A read issued for a link in the first cycle of its ``link_stop`` escapes the drain, and its beats are staged as the resent chunk's first beats.
       A retrain that meets a new chunk's first flits ends on the flush of an earlier retrain, so those flits leave and the later flush cuts the chunk.
     - serious
     - No read is issued for a stopped link, and ``lnk_tx`` ends a request only on a flush seen while it is high, with a toggle that makes the core side flush again when two retrains reach it as one.
     - ``test=retrain``
   * - P3
     - A credit decided in the cycle in which ``rx_retrain`` rises leaves after a one-cycle retrain and is forgotten, so the far sender holds 65 credits.
       A flit taken from the TX FIFO as ``tx_retrain`` rises leaves on a credit that the retrain took away.
     - serious
     - The retrain pins themselves hold back ``rx_credit`` and ``tx_valid`` in that cycle.
     - ``test=limits``
   * - P4
     - A one-beat read reserves 4 flits of TX space, so up to 18 bursts per link can be outstanding against the interface's nine.
     - serious
     - Every burst reserves 8 flits, and a one-beat read gives 4 back when its beat arrives.
     - ``test=backtoback``
   * - P5
     - With bursts of different IDs returned out of order, two or three beats of one link fill its staging buffer and stop R for every link (23.9 ``lnk_clk`` cycles per chunk).
     - serious
     - A six-beat R queue offers the oldest beat whose link has room.
     - ``test=backtoback``, ``tx_reorder_lnk_cycles_per_chunk`` at 17 or less
   * - P6
     - At a gather depth of two, a slot reads as free a cycle after its beat is taken for W, so with four links in loopback the receive side returns credits late (17.11 ``lnk_clk`` cycles per chunk).
     - serious
     - A slot takes flits again in the cycle in which its beat is taken for W.
     - ``test=workload``, ``loopback_lnk_cycles_per_chunk`` at 17 or less
   * - P7
     - The assertion of the link choice latency could not fail, and no assertion checked the debit, the C11 bound or the abort's extra slot.
     - minor
     - Assertions of each bound, each seen to fail on a broken copy of the RTL kept as a release fault.
     - ``test=select``, ``test=limits``, ``test=reset_cases``
   * - P8
     - A register read whose response leaves 3 or 4 ``ring_clk`` edges after ``core_rst_n`` falls is answered with status 00 and data 0, because ``csr_bank`` clears its read data on the core reset while the ring node, which sees the reset only through its synchronizer, captures them.
     - serious
     - The read data and error flag of ``csr_bank`` have no reset and change only when an access is served. A cleared acknowledge is seen no earlier than the node's synchronized core reset, whose abort takes priority.
     - ``test=core_reset``
   * - CE-1
     - A credit that reaches a sender while its ``tx_retrain`` is high is dropped with the pool.
       If the far end releases ``rx_retrain`` and advertises its credits before that, they are lost for good and the link runs short of credit.
     - serious
     - The link layer takes a retrain down at both ends before it trains again and releases ``rx_retrain`` only after ``tx_retrain`` at the sending end, as an integration requirement.
     - ``chunk_protocol`` credit invariant, the link model of every testbench run, ``test=select`` (full rate after a retrain)
   * - CE-2
     - Flits were numbered from 1 only after a retrain.
       A core reset at the sender flushes the TX FIFOs without a retrain, so the acked count went on from before the reset and new records left the resend list before their flits were credited.
     - serious
     - The acked count restarts at every TX FIFO flush, after ``lnk_tx`` has taken the credits still due to fill its pool.
     - ``chunk_protocol``, ``test=reset_cases``
   * - CE-3
     - A chunk left open in a gather when its transfer is retired is aborted later and clears a bitmap bit that the next use of the id has set.
     - serious
     - A retire closes the open chunks of its transfer in every gather without clearing a bit.
     - ``chunk_protocol``, ``test=reset_cases``
   * - CE-4
     - After a core reset at the sender, chunks already on the links can still complete a transfer.
       Software that had counted the transfer as abandoned, retired it and sent it again then received a completion for a transfer that was no longer running.
     - serious
     - A completion that arrives after the sender's core reset is final, and software neither retires that transfer as abandoned nor sends it again.
     - ``chunk_protocol``, ``test=reset_cases``
   * - CE-5
     - With the bitmap rows of a whole transfer cleared before its row reads done, a late resend decided in between finds its bit clear in an open row and is accepted.
     - serious
     - The final count writes done, the four bitmap rows are cleared after it, and the completion is queued after the clears.
     - ``rx_pipeline``, ``test=reset_cases``
