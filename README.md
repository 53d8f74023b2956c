# Copy engine

The copy engine moves bulk data between accelerators over the scale-up fabric.
Software submits a 128-bit descriptor, the engine cuts the transfer into 512-byte chunks, reads each chunk over a 256-bit AXI4 port and sends it on one of four 64-bit links.
On the receiving engine each chunk header is checked against a chunk bitmap, so that chunks resent after a link retrain are dropped, the data is written at its offset over AXI4, and a finished transfer is reported on the completion port.
Both directions run at once.

The block is one flat level, `copy_engine`, hardened in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) with four clocks (core_clk, lnk_clk, ring_clk, scan_clk), two modes (func, shift) and 12 macros.
The design is described in doc/ (reStructuredText): *Copy engine specification*, *Copy engine interface*, *Copy engine integration notes* and *Design review*.

![Routed layout of the copy engine](doc/images/layout.png)

Routed layout of rel14_eco, the release 1.4 database, drawn by `make layout-image` at 1000 pixels: the cells' gate layer in grey, so the standard-cell area reads between the macros, the 12 macros outlined in red (eight link FIFOs along the north edge, the two descriptor SRAMs on the west side, the bitmap and transfer table on the east side), the M7 supply straps in purple and the 14 M7 bands left open for the top hatched in green.
The floorplan after the clock tree of run rel13, with pin sides, rows, M5 to M7 straps and port groups, is doc/images/floorplan.png (`make floorplan-image`), and the placement picture of run place_base, with the scan flops marked, is doc/images/placement.png (`make placement-image`).

## Release 1.4

Release 1.4 is **signed off**: `make signoff FLOW_VARIANT=rel14` from a fresh clone of 66ad630 with an empty build/ (run B, 19:01 to 21:42 UTC) rebuilt rel14_eco with databases byte for byte those of run A, whose views are the committed ones, and its sign-off gives SIGNOFF PASS with 30 checks passing (frozen, antenna, levels and faults not applicable), the rebuilt and record checks among them, and the project's checks pass (runs: rel14).
The RTL, testbench, flow and views of release 1.4 are those of 66ad630, and the commits after it change documents and run records only.
`signoff run --release` from f656428 on run A's database gives SIGNOFF PASS with 31 checks, all nine [[fault]] entries caught, and the record rows in runs/signoff.csv are now rel14_eco's (runs: rel14, section Release run and record).

Release 1.4 mends one defect of release 1.3 (*Design review*, P8).
A register read whose response left the ring node in the few `ring_clk` cycles before the node saw a core reset was answered with status 00 and data 0, because `csr_bank` cleared its read data on the reset while the node captured them.
The read data and error flag of `csr_bank` now have no reset and change only when an access is served, so a response with status 00 always carries the register's content.
The case at the end of test=core_reset, twelve reads of ID, `MARK_WEIGHT` and `LINK_ENABLE` with the reset falling across each, failed on release 1.3's RTL and passes now (runs: rel14).
The global route stage now runs on one thread after its pin access, because the pin access of the buffers that its repair adds numbered their patterns differently on each run, and so two runs of `make signoff` gave different layouts (runs: rel14, section Repeatable global route).

The figures below are those of rel14_eco in the whole sign-off of `make signoff` from 66ad630 (run B), whose figures equal those of run A's whole sign-off from the same commit, unless they name another run.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, routed (func / shift) | 0 | +32.1 ps / +4,502.2 ps | rel14_eco, sign-off |
| hold at SS, TT and FF, routed (func and shift) | 0 | +18.3 ps, +7.3 ps, +2.1 ps | rel14_eco, sign-off |
| static IR drop | 3% (block's 2% goal) | VDD 1.99% (12.6 mV), VSS 1.81% (11.4 mV) | rel14_eco, sign-off |
| power at the workload | | 110.3 mW, 82.5 mW of it in the macros (estimate: macros by their Liberty only) | rel14_eco, sign-off |
| comparison with the RTL, equivalence, gate-level simulation, DRC, LVS, clocks, crossings, constraints, placement, grid, macros, routing, parasitics, corners, electrical, rebuilt views, record | pass | pass | rel14_eco, sign-off |
| throughput, transmit and receive at once | 17 `lnk_clk` cycles per chunk or less | 16.50 / 16.50 | rel14_eco, sign-off bench |
| loopback, and transmit with reordered reads | 17 or less | 16.50, 16.50 | rel14_eco, sign-off bench |
| transmit with three links enabled | reported | 22.00 | rel14_eco, sign-off bench |
| bench runs | all pass | 18 of 18 items | rel14_eco, sign-off bench |
| line and branch coverage | 90% | 98.0% and 97.7% | rel14_eco, sign-off coverage |
| mutants caught, all modules / control | 26 of 30 / 70% | 26 of 30 / 15 of 20 | rel14_eco, sign-off mutants |
| synthesized cells | 100,000 ceiling, 50,000 planned | 67,711 | rel14, sign-off size |
| utilization | starts at 52% | 61.3% routed | rel14_eco, sign-off |
| router markers / global route overflow | 0 | 0 / 0 | rel14 |
| setup after global route | 0 | +0.29 ps | rel14 |
| SLVT share of cells, routed | 35% or less | 17.7% (14,185 of 80,340) | rel14_eco, scripts/check_vt.tcl |
| hold-buffer area at SS, TT and FF | 8% of cell area or less | 7.25% at each (9,560 cells) | rel14_eco, scripts/check_hold_buffers.py |
| core_clk / lnk_clk insertion delay at SS | 350 ps or less | 315.6 / 301.5 ps | rel14_eco, scripts/check_clocks.py |
| core_clk / lnk_clk / ring_clk skew at SS | 80 ps or less | 69.7 / 21.2 / 4.2 ps | rel14_eco, scripts/check_clocks.py |
| scan shift flush, final netlist | every chain | 16 of 16 chains, 17,814 flops, 2 lockup latches | rel14_eco, scripts/scan_flush.py |
| M7 reservation, routed block and hand-off LEF | one third of the tracks | 33.8% of 2,654 tracks, no block M7 shape on them | rel14_eco, scripts/check_reservation.tcl |
| Murphi models | pass | chunk_protocol 8.57 M states, rx_pipeline 1.40 M states, no error | `make model` on commit 34b22ed, not run again, since the mend is outside both models |
| four-state reset check | no unknown control output | 21 outputs known | `make xprop` from 66ad630 |

The project checks are `make own-checks xprop FLOW_VARIANT=rel14 NUM_CORES=4` from 66ad630 on run A's database, which run B rebuilt byte for byte; `make signoff` ran them again on run B's.
The hand-off views in views/ are those of rel14_eco (66ad630); the LEF is byte for byte that of releases 1.1 to 1.3.

### Release note, 1.4

- RTL: `csr_bank` keeps the read data and error flag of the last access through a core reset (P8). No port, pin or register changes, and the LEF is byte for byte that of releases 1.1 to 1.3.
- Testbench: twelve ring reads cut by a core reset at the end of test=core_reset, seen to fail on release 1.3's RTL; still 12 runs.
- Flow: the global route stage runs on one thread after its pin access, so that a clean `make signoff` rebuilds the committed views.
- Documents: the interface no longer gives such read data no meaning, the resend window after `tx_retrain` is given in `lnk_clk` and `core_clk` periods, so that it holds at every allowed clock ratio, and the integration notes say of a one-cycle retrain what the interface says.

## Release 1.3

Release 1.3 (commit 2fe4e86) mends seven defects of release 1.2 that were found by driving its ports with legal input (*Design review*, P1 to P7), with `LINK_ENABLE` folded into rtl/ and tb/, and each mend has a bench case that failed before it (runs: rel13).
Its RTL (d5b1db2) was laid out once, as run rel13 from a fresh clone, and the ECO stage was then changed three times and run again by hand on that routed database, the last time from f6ac9c3 (3889b94, views).
The whole sign-off of that database from 3889b94 and its `--release` run from 2fe4e86 give SIGNOFF PASS (29 and 31 checks), and the project's checks pass on it.
Release 1.3 is **not signed off** as the requirements define it, because no single `make signoff` from a clean checkout gave SIGNOFF PASS: the one that ran, from beec4f1, rebuilt a layout whose global route differed from rel13's and failed the rebuilt check alone (runs: rel13, section Rebuild from beec4f1).
It also answers a register read cut by a core reset with wrong data (P8), which release 1.4 mends.

## Release 1.2

Release 1.2 adds the `LINK_ENABLE` register (ring address 0x0F), which takes a link out of the choice for new chunks while traffic runs (*Copy engine interface*, section Link enable).
It was made the way a change to a handed-off block is made: at commit fc37938, rtl/, tb/ and the flow are release 1.1's, and the change is eco/link_enable.patch, which `make link-enable-sources` applies to a copy, with the ECO stage `make link-enable-eco FLOW_VARIANT=rel11` on release 1.1's routed database and `make link-enable-views FLOW_VARIANT=rel11` for its views.
The patch has since been folded into rtl/ and tb/, and eco/ is kept outside the build, so release 1.1 is rebuilt with `make signoff FLOW_VARIANT=rel11` from d340f0f and release 1.2 with those ECO targets from fc37938.
The text of the change was reviewed before its RTL (*Design review*, E1 to E8), and its testbench cases sit in test=select and test=ring of the patched bench, which keeps 12 runs.

The ECO patches each changed register with one cell at a net of its old cone, proved with a SAT miter against the patched synthesis, copies in the cones of the five new flops, and routes only the changed nets and those whose wires cross a new cell, holding the rest as fixed metal; nets with spacing markers against the held metal are routed again in a second round (runs: link_enable_eco).
Release 1.2 is **signed off**: `signoff run signoff/copy_engine_le.toml -j 8 --record` on the ECO variant rel11_le, from commit e5f5a5e, gives SIGNOFF PASS with 30 checks passing (antenna, levels, faults and record not applicable), and the project's checks pass on rel11_le.
Release 1.2 is commit fc37938 on main: release 1.1's RTL, testbench and flow with eco/link_enable.patch, the ECO stage that wrote rel11_le (e5f5a5e, with the cone search's Liberty reading merged into one reader in bc142f9, which gives the same cone file), the views of rel11_le in eco/views/ and the record rows of copy_engine_le.
`signoff run signoff/copy_engine_le.toml --release -j 8` from fc37938 gives SIGNOFF PASS with 31 checks passing (antenna, levels and faults not applicable: the project's [[fault]] entries are in signoff/copy_engine.toml) and the record check passing 18 of 18 items.

| figure | target | rel11_le | run |
|---|---|---|---|
| frozen ports, pins, pin order, outline, placement, clock tree against rel11_eco | unchanged | pass, the five new flops excepted from the clock tree | rel11_le, sign-off |
| cells added / removed | 120 at most | 42 / 0 | rel11_le, sign-off |
| nets routed again | 400 at most | 125 | rel11_le, sign-off |
| routing rules of the technology LEF | no marker | pass | rel11_le, sign-off |
| equivalence, RTL comparison, gate-level simulation, DRC, LVS, clocks, rebuilt views | pass | pass | rel11_le, sign-off |
| setup at SS / hold at SS, TT, FF | 0 | +32.8 ps / +20.2, +10.3, +2.4 ps | rel11_le, sign-off |
| static IR drop / power | 3% (2% goal) | 1.99% VDD, 1.81% VSS / 106.4 mW | rel11_le, sign-off |
| patched bench, coverage, mutants | all pass, 90%, 26 of 30 | 18 of 18 items, 97.9% / 97.6%, 26 of 30 | rel11_le, sign-off |
| transmit rate with three links enabled | reported | 22.00 lnk_clk cycles per chunk | rel11_le, sign-off bench |
| clock insertion and skew, hold-buffer area, SLVT share, M7 reservation, floorplan and scan | as release 1.1 | 332.3 ps and 69.1 ps (core_clk, SS), 6.77%, 19.6%, pass, pass | rel11_le, project checks |
| scan flush | every chain | 16 of 16 chains, 16,713 flops | rel11_le, `make link-enable-eco` |
| four-state reset check of the patched RTL | pass | pass | `make link-enable-xprop` |

The hand-off views of release 1.2 are in eco/views/ (the LEF is release 1.1's, byte for byte), and the integration notes give the new register and the figures that moved (*Copy engine integration notes*, section Release 1.2).
An earlier run of the stage, which copied whole cones, failed sign-off on 77 routing markers and both size targets (189 cells, 2,701 nets); it is kept in runs: link_enable_eco.

### Release note, 1.2

- Signed off: the LINK_ENABLE register as an ECO on release 1.1's routed database, with the frozen check against release 1.1 and the ECO's size targets (42 cells added, 125 nets routed again) passing.
- ECO stage: each changed register gets one patch cell at a net of its old cone that only it reads, proved by a SAT miter against the patched synthesis; only the new registers' cones are copied in; the route holds unchanged nets as fixed metal and routes nets with markers against it again in a second round.
- RTL and testbench: eco/link_enable.patch (register, link choice, bench cases in test=select and test=ring); rtl/ and tb/ stay release 1.1's.
- Views: eco/views/, the LEF unchanged from release 1.1; `axi_arvalid` leaves 5.4 ps later at SS because three new flops share its clock leaf (*Copy engine integration notes*, section Release 1.2).

## Release 1.1

Release 1.1 is commit d340f0f on main: the RTL, testbench and flow of commit 322be92, the ECO stage of commit 5d5ac8c, the hand-off views of rel11_eco committed in 2f4c1cf and the sign-off record in d340f0f.
The design is **signed off**: `signoff run signoff/copy_engine.toml -D variant=rel11 -D final=rel11_eco -j 8 --record` from commit 2f4c1cf gives SIGNOFF PASS with 29 checks passing (frozen, antenna, levels, faults and record not applicable), `signoff run ... --release` from commit d340f0f gives SIGNOFF PASS with 31 checks passing, all five [[fault]] entries caught and the record check passing 17 of 17 items against runs/signoff.csv, and every project check passes on the same database.
*Copy engine integration notes* carries the release run's figures for the top.

The release database was built as follows (runs: rel11).
`make signoff FLOW_VARIANT=rel11` ran once from a fresh clone of 322be92 with an empty build/ and an empty HOME, and its flow stages took about two hours on the machine's 15 cores, shared with other work.
Its sign-off step was spoilt by a memory guard started beside the run, which stopped nine of its timing sessions, and the whole sign-off was run again on its database from 9747d1e: SIGNOFF PASS, 29 checks.
Its project checks then found 83.0 ps of core_clk skew at SS against 80 ps, at the descriptor port registers behind their clock gate.
The ECO stage now swaps the first buffer of such a branch to its RVT twin (commit 5d5ac8c), and `make eco` and `make views` were run again on the clean run's routed database, giving 69.1 ps.
That single invocation was later run on a new machine from a fresh clone of eaaad3f, whose RTL and base flow are the release commit's apart from where the ECO session reads the SPEF: it rebuilt rel11_eco with the same figures, its views equal to those committed, and SIGNOFF PASS with 30 checks (runs: rebuild).
The figures below come from the record run on rel11_eco unless they name another.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, routed, sign-off (func / shift) | 0 | +33.0 ps / +4,485.9 ps | rel11_eco, sign-off |
| hold at SS, TT and FF, routed, sign-off (func and shift) | 0 | +20.2 ps, +10.3 ps, +2.4 ps | rel11_eco, sign-off |
| slew, capacitance, fanout (sign-off electrical) | Liberty limits | pass | rel11_eco, sign-off |
| static IR drop, sign-off | 3% (block's 2% goal) | VDD 1.99% (12.5 mV), VSS 1.81% (11.4 mV) | rel11_eco, sign-off |
| power at the workload, sign-off | | 106.4 mW, 82.5 mW of it in the macros (estimate: macros by their Liberty only) | rel11_eco, sign-off |
| comparison with the RTL, equivalence, gate-level simulation, DRC, LVS, clocks, crossings, constraints, placement, grid, macros, routing, parasitics, corners (sign-off) | pass | pass | rel11_eco, sign-off |
| committed hand-off views equal to those built (sign-off rebuilt) | pass | pass | rel11_eco, sign-off |
| router markers | 0 | 0 | rel11 |
| setup after global route | 0 | +9.31 ps | rel11 |
| global route overflow | 0 | 0 | rel11 |
| throughput, transmit and receive | 17 lnk_clk cycles per chunk or less | 16.79 / 16.87 | rel11_eco, sign-off bench |
| bench runs | all pass | 18 of 18 items | rel11_eco, sign-off bench |
| line and branch coverage | 90% | 97.8% and 97.5% | rel11_eco, sign-off coverage |
| mutants caught, all modules / control | 26 of 30 / 70% | 26 of 30 / 15 of 20 | rel11_eco, sign-off mutants |
| synthesized cells | 100,000 ceiling, 50,000 planned | 66,350 | rel11 |
| die area (goal fixed at RTL freeze) | 28,842.0 to 28,842.5 um2 | 28,842.2 um2 (169.83 um square) | rel11_eco |
| utilization | starts at 52% | 58.8% routed (core 167.67 um square) | rel11_eco, sign-off |
| SLVT share of cells, routed | 35% or less | 19.6% (15,147 of 77,276) | rel11_eco, scripts/check_vt.tcl |
| hold-buffer area at SS, TT and FF, routed | 8% of cell area or less | 6.77% at each (8,381 cells, 818.3 um2) | rel11_eco, scripts/check_hold_buffers.py |
| core_clk / lnk_clk insertion delay at SS, routed | 350 ps or less | 332.2 / 317.1 ps | rel11_eco, scripts/check_clocks.py |
| core_clk / lnk_clk / ring_clk skew, routed | 80 ps or less | 69.1 / 19.7 / 3.5 ps at SS (83.0 ps for core_clk before the ECO's swap) | rel11_eco, scripts/check_clocks.py |
| scan shift flush, final netlist | every chain | 16 of 16 chains, 16,708 flops, 2 lockup latches | rel11_eco, scripts/scan_flush.py |
| M7 reservation, routed block and hand-off LEF | one third of the tracks | 14 bands, 896 of 2,654 tracks (33.8%), no block M7 shape on them, every other track obstructed or a supply pin | rel11_eco, scripts/check_reservation.tcl |
| Murphi models | pass | chunk_protocol 8.57 M states (with the receiver's core reset), rx_pipeline 1.40 M states, no error | `make model` on commit 2f4c1cf |
| four-state reset check | no unknown control output | 21 outputs known | `make xprop` on commit 2f4c1cf |

The hold-buffer area is the same at every corner, since the buffers are cells of the one layout.
Sign-off's slack check times hold at SS, TT and FF; scripts/check_hold_buffers.py shows the slack beside the buffer area and judges the area only.
With one flat level, sign-off's own timing is the flat timing.

### Release note, 1.1

- Signed off: every sign-off check passes, with mutants at 26 of 30 after the test=ring case of a second packet at every offset across an access, which caught the response start mutant of `ring_node`.
- RTL: `ring_node` drops whole a packet that arrives while a response leaves (*Design review*, R29), and `link_select` keeps a rebased link out of the choice until its cost shows the rebase (R30). The interface now says when a request is in progress and what the node does when a response meets forwarded words.
- Testbench: the ring meet case in test=ring and the first choice after a retrain of idle links in test=select, each seen to fail on the RTL before its fix.
- Flow: the ECO stage holds each domain's skew to 75 ps at SS by RVT twins of gated branches' first buffers, and `make signoff` runs the project's checks whatever the sign-off verdict.
- The layout picture shows the cell area, the macros, the M7 straps and the bands.
- The hand-off views are rebuilt from rel11_eco; the LEF is unchanged from release 1.0, and the Liberty views follow the new timing.

## Release 1.0

Release 1.0 is commit e99cf8e: run r6_eco of RTL 3c48fe4, handed off with SIGNOFF OPEN and **not signed off**, since mutants stood at 25 of 30 against 26 (runs: r6).
Release 1.1 replaces it.

## Closed and open

### Closed

- The register read cut by a core reset (*Design review*, P8) is mended in release 1.4, with a bench case at the end of test=core_reset that failed on release 1.3's RTL and passes now (runs: rel14).
- The seven defects of release 1.2 found at its ports are mended, each with a bench case that failed before its mend and passes now (runs: rel13, section Repairs and their cases), and the specification, interface and integration notes state the mended behaviour.
- Throughput in the sign-off bench: transmit and receive 16.50 `lnk_clk` cycles per chunk at once, loopback at link delays of 10 to 16 cycles 16.50, and transmit with reads returned out of order 16.50, each against 17.
- The RTL assertions of the link choice and debit, the C11 bound and the abort's extra slot each fail on a broken copy of the RTL, kept as a `release = true` fault in signoff/copy_engine.toml.
- CI's sign-off of the sources runs on rtl/ and tb/, which hold the delivered RTL with `LINK_ENABLE` and its bench cases.
- Mutants: 26 of 30 over all modules and 15 of 20 in control logic, with two new survivors of release 1.3's draw caught by better cases (runs: rel13, section Mutants).
- Release 1.4 is signed off: one `make signoff` from a clean checkout of 66ad630 gives SIGNOFF PASS with 30 checks, setup and hold met in both modes at SS, TT and FF, and the project's checks pass (runs: rel14).
- A clean `make signoff` now rebuilds the committed views exactly: run B's databases equal run A's from synthesis to the final database, and its views equal those committed, since the global route stage runs on one thread after its pin access.
- The ECO stage no longer routes the whole block again: it holds every net that keeps its wires as fixed metal and routes the changed ones, with the router's rule check on them; its run on rel13 routed the three changed nets with no marker in under a minute, where the whole-block route had stopped with DRT-1231 on r2, r6 and rel13's first two ECOs.
- Each point of the receive rate's write-response budget in the specification (50 core cycles at a gather depth of two, 100 at four) was measured at 16.50 `lnk_clk` cycles per chunk in a scratch copy of the bench (runs: doc_figures).
- The read-latency budget in the specification, 53 core cycles, is the most at which loopback in a scratch copy of the bench sent a chunk within 17 `lnk_clk` cycles at each of 48 clock phases (16.87 at worst; 17.07 at 54) (runs: read_latency).
- Clock skew within 80 ps in each domain (69.7 ps for core_clk at SS on rel14_eco, so the ECO's skew step did not act).
- Every unit and all 12 macros are in the RTL at full size; a core reset leaves every row of the transfer table done; both Murphi models pass, and each counterexample they found is a bench case.
- The hand-off views, built by `make views` from rel14_eco and committed in views/ (66ad630), equal a fresh build under sign-off's rebuilt check; the LEF is byte for byte that of releases 1.1 to 1.3.
- The hand-off LEF obstructs all of M7 outside the 14 bands except the supply pins, over the whole die; hold-buffer area 7.25% at SS, TT and FF; SLVT 17.7% of cells (rel14_eco).
- Release 1.1 rebuilds from its release commit: on an earlier machine, `make signoff FLOW_VARIANT=rel11` from a fresh clone of eaaad3f gave rel11_eco with the same figures and SIGNOFF PASS, and `make link-enable-eco FLOW_VARIANT=rel11` on it gave rel11_le with release 1.2's figures (runs: rebuild).

### Open

- Whether the pin access pattern numbers of the global route stage caused rel13's rebuild to route differently was not tested; the one-thread stage was shown to repeat in two side-by-side runs and in runs A and B. Release 1.3 itself stays unsigned (section Release 1.3).
- The scan stitch still lets a synchronizer first stage end a domain's segment within a chain, and the ECO stage moves it afterwards; on rel14 no chain needed it.
- The case of P8 covers reads only, on an idle engine, at 12 fall points with the bench's fixed clock phases (4 of them in the window that failed), and it does not check that a response starting later than 3 `ring_clk` cycles after the fall has status 01. A simulation cannot show synchronizer metastability, so the order of the node's reset synchronizer and the cleared acknowledge rests on the reasoning in the specification and the RTL comment.
- The ring reset still clears the address, write flag and write data that `csr_bank` captures without a synchronizer, the pattern of P8 in the other direction. It was left alone because the bank takes them within three `core_clk` cycles of the request toggle, well inside one `ring_clk` period at the allowed clock ratios, and because the cleared bus makes the access that the bank can still make after a ring reset a harmless read of ID. This rests on reasoning and was not tested.
- The loop inside the block is 28 core cycles by measurement (81 less the read budget of 53), where the stages that the specification names come to about 26; the other 2 were not traced to a stage (runs: read_latency).
- `run_workload` in the testbench ends its measuring loop on the receive side alone, so with reads of 50 core cycles or more in AR order the transmit figure is never taken and the run fails ("workload ended before its measurement window closed"). The sign-off's runs are not affected.
- The software rule for retiring rows after a receiver reset takes TX_CHUNKS reaching the chunk total as the last chunk sent, but TX_CHUNKS counts a header when it enters the TX FIFO, where it may still wait for credits as the resend window starts.
- The integration notes do not repeat the memory budgets (reads within 53 core cycles, write responses within 50 at a gather depth of two), which the specification gives.
- The bench cases of the repairs rest on this RTL's timing in places: the dropped-copy case of test=errors fails on the old RTL only at one of its five starts, the one-cycle retrain case of test=limits shows the extra credit in five of its eight trials, the read issued in the first cycle of a stop shows at about one offset in 16, and the receive backlog case of test=backtoback passes at 198 core cycles against its bound of 200.
- The link partner raises `tx_retrain` and `rx_retrain` together, so no case retrains one direction alone.
- The bench cannot override parameters, so only a gather depth of two is simulated; depths of one and four were run once in scratch copies when the loopback repair was made, and not since.
- The assertion of the abort's extra slot reads "uncontended" as no other header request from C1 to C4, which the specification does not define.
- The retrain toggle that gives two close retrains a flush each, like the FIFO flush handshake, is designed for clock ratios up to about 2.5:1 and was tested by random and directed simulation only; there is no formal proof of either, and the Murphi model chunk_protocol leaves the toggle out.
- The power figure of the workload run now includes its loopback phase, since sign-off's power takes the whole run's activity.
- Four mutants survive (runs: rel11 and rel13, sections Mutants); for 27 the sweep of ring resets across an access, followed by a write in cycle 4, was run and did not catch it.
- The ECO stage's skew step acted once, on rel11 (83.0 to 69.1 ps); the cases in which it must refuse a swap were not exercised.
- flow/scripts/eco_route.tcl and flow/scripts/route_markers.tcl repeat most of eco/link_enable_route.tcl and eco/route_markers.tcl, release 1.2's route scripts, which stay in eco/ as they ran at fc37938.
- Release 1.2's ECO stage (eco/, run at fc37938) holds about 41 GB at its peak, and its rebuilt rel11_le was not signed off again (runs: rebuild).
- The base run's placement changed the logic of 35 registers, and the cause was not found (runs: equiv_base). Equivalence and gate-level simulation pass on every later run.
- The link logic sits north and south of the FIFO row rather than in the channel between the two FIFOs of a column (runs: place_trial).

### Own checks seen to fail

The floorplan check, the Vt share, the M7 reservation, the scan flush and the four-state check each have a [[fault]] with `release = true` in signoff/copy_engine.toml, so `signoff run --release` plants their bad inputs again.
The clock and hold-buffer checks time the routed database in three and six sessions, so their bad inputs stay one-off records (runs: own_check_faults); so does scripts/view_figures.py, seen to fail on a view with a broken timing group.

## Tools

The project needs the tools installed on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with pytest.
`make model` also needs Debian's `rumur` package.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources in rtl/ and tb/, release 1.4's RTL and bench (lock, design, bench, mutants, coverage), the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make test-model` | the reference model's own tests |
| `make xprop` | four-state reset check in Icarus |
| `make risks` | slack on the FIFO macro inputs and the scan hops between domains, at SS, TT and FF in both modes |
| `make -f flow/flow.mk floorplan-image` | the floorplan picture |
| `make synth floorplan place cts global-route route final eco` | the flow, stage by stage, into build/flow; `eco` writes the variant's ECO variant |
| `make views` | hand-off views of the ECO variant into build/views; `make committed-views` copies the LEF and Liberty into views/ |
| `make view-figures` | clock tree paths and worst port timing of the built Liberty views, for the integration notes |
| `make own-checks` | the project's checks on the ECO variant's final database: clocks, hold-buffer area, Vt share, M7 reservation, scan flush, shift data proof |
| `make ir-sources` | the IR feed points of the final database's M7 straps, for the [power] sources of the sign-off configuration |
| `make signoff` | the whole flow from a clean checkout, then the full sign-off and the project's own checks (FLOW_VARIANT names the run) |
`build/` holds every built file and is never committed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `copy_engine.sv` is the top |
| sim/ | behavioural models of the three macros with the pins of their LEFs |
| tb/ | the self-checking top-level testbench |
| model/ | Python reference model and its tests |
| tests/cases/ | data files that the testbench reads, written by `tests/cases/gen_cases.py` |
| tests/xprop/ | the four-state reset bench |
| murphi/ | Murphi models of the chunk protocol and the receive pipeline |
| flow/ | ORFS configuration, constraints by mode and the Tcl hooks of each stage |
| scripts/ | the project's own checks for targets that sign-off does not measure |
| eco/ | release 1.2's ECO: the LINK_ENABLE patch, the ECO stage's scripts, make targets and sign-off configuration, and the views of rel11_le; they run at commit fc37938 and are outside the build and CI |
| signoff/ | the sign-off configuration, the block settings, the locked limits and the list of open items |
| runs/ | the table of flow runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes and design review |
