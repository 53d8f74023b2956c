# Copy engine

The copy engine moves bulk data between accelerators over the scale-up fabric.
Software submits a 128-bit descriptor, the engine cuts the transfer into 512-byte chunks, reads each chunk over a 256-bit AXI4 port and sends it on one of four 64-bit links.
On the receiving engine each chunk header is checked against a chunk bitmap, so that chunks resent after a link retrain are dropped, the data is written at its offset over AXI4, and a finished transfer is reported on the completion port.
Both directions run at once.

The block is one flat level, `copy_engine`, hardened in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) with four clocks (core_clk, lnk_clk, ring_clk, scan_clk), two modes (func, shift) and 12 macros.
The design is described in doc/ (reStructuredText): *Copy engine specification*, *Copy engine interface*, *Copy engine integration notes* and *Design review*.

![Placement of the copy engine](doc/images/placement.png)

Placement of run place_base: macros in red, scan flops in blue, other cells in grey, and the M7 reservation bands hatched in green.
The picture is drawn by flow/scripts/save_image.py (as in `make placement-image`) at 640 pixels.

## Status

Figures below come from commit 3b510a8 (RTL) unless a row says otherwise, in the runs named in the last column.
The design is **not signed off**: the base run is routed, but `signoff run` has judged only part of it, and the misses below stand in signoff/pending.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, routed, sign-off (func) | 0 | -3.3 ps on 6 of 51,416 endpoints (axi_wready to the W data register) | runs: signoff_base |
| hold, routed, sign-off | 0 | func FF -1.9 ps (5 endpoints); shift -58.4 / -45.5 / -41.3 ps at SS / TT / FF (4 to 8 endpoints, scan_in ports); all other mode and corner items pass | runs: signoff_base |
| router markers, routed | 0 | 2 (M4 spacing at two stacked macros) | runs: route_base |
| placement, grid, macros, DRC, LVS, clocks (sign-off) | pass | pass (DRC by the flow's KLayout deck, clock trees, slew and port-register skew) | runs: signoff_base |
| core_clk setup at SS, after placement (ideal clocks) | 888 ps period | +61.4 ps (minimum period 826.6 ps) | runs: place_base |
| lnk_clk setup at SS, after placement | 1000 ps period | +204.4 ps | runs: place_base |
| core_clk / lnk_clk setup at SS, after global route | | +0.4 ps / +22.1 ps in the flow (minimum periods 887.6 / 977.9 ps); -4.8 ps for core_clk in a fresh session | runs: grt_base |
| hold, func and shift, after global route | 0 | +8.1 ps | runs: grt_base |
| global route overflow | 0 | 0 | runs: grt_base |
| throughput, transmit | 17 lnk_clk cycles per chunk or less | 16.73 | `make bench`, test=workload |
| throughput, receive | 17 lnk_clk cycles per chunk or less | 16.73 | `make bench`, test=workload |
| bench runs | all pass | 12 of 12 | `make bench` |
| line and branch coverage | 90% | 97.5% and 97.1% | `signoff run --only coverage` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 / 16 of 20 | `signoff run --only mutants` |
| synthesized cells | 100,000 ceiling, 50,000 planned | 66,320 | `signoff run --only size` |
| utilization at placement | starts at 52% | 54% (core 167.67 um square) | runs: place_base |
| SLVT share of cells | 35% or less | 19.7% after global route | runs: grt_base |
| hold-buffer area | 8% of cell area or less | 7.27% after global route | runs: grt_base |
| core_clk / lnk_clk insertion delay | 350 ps or less | 331 / 310 ps at most after global route (estimated parasitics) | runs: grt_base |
| core_clk / lnk_clk / ring_clk skew | 80 ps or less | 72.6 / 30.5 / 21.6 ps after global route | runs: grt_base |
| M7 reservation | one third of the tracks | 14 bands, 896 of 2,654 tracks (33.8%), no block M7 shape on them after routing; the hand-off LEF leaves them open but misses 208 other tracks | scripts/check_reservation.tcl on the routed base run |
| SLVT share of cells, routed | 35% or less | 19.7% (15,632 of 79,243) | scripts/check_vt.tcl on the routed base run |
| Murphi models | pass | chunk_protocol 3.9 M states, rx_pipeline 1.4 M states, no error | `make model` |
| four-state reset check | no unknown control output | 21 outputs known | `make xprop` |
| scan shift flush | every chain | 16 of 16 chains, 16,749 flops, 2 lockup latches, on the placed netlist of the CI placement (current stitching) | scripts/scan_flush.py |

The gather depth stays at 2: a depth of 1 saves about 2,500 cells but misses the throughput target (runs: place_base).
With one flat level, sign-off's own timing is the flat timing.

### Closed

- Specification, interface, integration notes and the design review table, with the second review's five cases settled.
- Both Murphi models pass, and each counterexample they found is a bench case (test=reset_cases).
- Every unit and all 12 macros are in the RTL at full size, and the twelve bench runs pass with both throughput figures under 17.
- Line and branch coverage, the four-state reset check, and the early sign-off (lock, placement, exceptions, constrained, sdc) on the placed database.
- The floorplan and scan check on the placed database: outline, utilization, macro places and orientations, keep-outs, pin sides, layers, M7 bands, 16 chains with one lockup latch at each of the two domain hops.

### Open

- The full `signoff run`. The base run is routed and filled, its GDS and hand-off views are built, and sign-off has judged its slack, clocks, placement, grid, macros, routing, DRC and LVS (runs: signoff_base). Gate-level simulation, equivalence, crossings and structure on the final netlist, power, IR and the rest have not run on it yet.
- Timing on the routed base run misses by small amounts: setup -3.3 ps (func, SS), hold -1.9 ps (func, FF) and -58.4 ps (shift, scan_in ports). These are for an ECO on the routed database, which is not written yet.
- Two router markers at stacked macros; the floorplan now keeps stacked macros apart, checked at floorplan only.
- The hand-off LEF leaves 208 unreserved M7 tracks without an obstruction.
- The base run was stitched before the stitching removed the tie cells that had held scan_out low, so its 16 scan_out nets have two drivers (sign-off's structure check on the global-route netlist) and its scan flush fails. The CI placement, stitched by the current script, has no such net.
- Mutants: 25 of 30 caught against 26 needed (signoff/pending gives each survivor's reason).
- The link logic sits north and south of the FIFO row rather than in the channel between the two FIFOs of a column (runs: place_trial).

## Tools

The project needs the tools installed on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with pytest.
`make model` also needs Debian's `rumur` package.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants), the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models (outside CI) |
| `make test-model` | the reference model's own tests |
| `make xprop` | four-state reset check in Icarus |
| `make synth floorplan place cts route final` | the flow, stage by stage, into build/flow |
| `make views` | hand-off views into build/views |
| `make signoff` | the whole flow from a clean checkout, then the full sign-off and the project's own checks |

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
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| runs/ | the table of flow runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes and design review |
