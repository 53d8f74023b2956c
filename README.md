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

The design is **not signed off**.
RTL is frozen at commit 9a3cdea: its last change made the register names comparable with the RTL for sign-off's ``rtl`` check (runs: rtl_names), and later RTL changes need a reason from a report, a review or a failing test, given in the commit message.
The routed runs so far are of the RTL before that change (commit 3b510a8): base, on which `signoff run` ran in full (runs: signoff_base_full), and r2, the first run with the ECO stage, which was routing when these figures were written.
A routed run of the frozen RTL (r3) has not been made yet.
Figures below name their run; rows without a run come from the sources at commit 9a3cdea.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, routed, sign-off (func) | 0 | -3.3 ps on 6 of 51,416 endpoints (axi_wready to the W data register) | base, runs: signoff_base_full |
| hold, routed, sign-off | 0 | func FF -1.9 ps (5 endpoints); shift -58.4 / -45.5 / -41.3 ps at SS / TT / FF (scan_in ports into flops behind clock gates, runs: shift_gates) | base, runs: signoff_base_full |
| equivalence of the final netlist with synthesis | pass | 35 of 16,749 registers differ; placement changed them, cause not found, not repeated in r2 | base, runs: equiv_base |
| comparison with the RTL | pass | fails on base; passes (7 of 7) on the floorplan database of 9a3cdea | runs: rtl_names |
| slew and port buffers (electrical) | Liberty and SDC limits | 447 ps at a clock mux input against 320 ps; 14 inputs unbuffered; the ECO stage buffers them | base, runs: signoff_base_full |
| router markers, routed | 0 | 2 (M4 spacing at two stacked macros; the floorplan keeps 0.96 um between them since) | base, runs: route_base |
| placement, grid, macros, DRC, LVS, clocks, crossings, constraints (sign-off) | pass | pass | base, runs: signoff_base_full |
| core_clk / lnk_clk setup at SS, after global route | 888 / 1000 ps period | +4.7 ps / +37.0 ps in the flow | r2 |
| hold, func, after global route | 0 | +10.0 ps in the flow | r2 |
| global route overflow | 0 | 0 | r2 |
| throughput, transmit and receive | 17 lnk_clk cycles per chunk or less | 16.73 each way | `make bench` |
| bench runs | all pass | 12 of 12 | `make bench` |
| line and branch coverage | 90% | 97.5% and 97.0% | `signoff run --only coverage` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 / 16 of 20 on 3b510a8 | `signoff run --only mutants` |
| synthesized cells | 100,000 ceiling, 50,000 planned | 66,065 (66,320 for 3b510a8) | runs: rtl_names |
| utilization at placement | starts at 52% | 54% (core 167.67 um square) | runs: place_base |
| SLVT share of cells, routed | 35% or less | 19.7% (15,632 of 79,243) | base, scripts/check_vt.tcl |
| hold-buffer area | 8% of cell area or less | 8.19% at SS, TT and FF | base, scripts/check_hold_buffers.py |
| core_clk / lnk_clk insertion delay, routed | 350 ps or less | 321.1 / 309.9 ps at SS | base, scripts/check_clocks.py |
| core_clk / lnk_clk / ring_clk skew, routed | 80 ps or less | 76.3 / 29.7 / 4.6 ps at most | base, scripts/check_clocks.py |
| M7 reservation | one third of the tracks | 14 bands, 896 of 2,654 tracks (33.8%), no block M7 shape on them; the hand-off LEF misses 208 other tracks | base, scripts/check_reservation.tcl |
| Murphi models | pass | chunk_protocol 3.9 M states, rx_pipeline 1.4 M states, no error | `make model` |
| four-state reset check | no unknown control output | 21 outputs known | `make xprop` |
| scan shift flush | every chain | 16 of 16 chains on the CI placement; every chain fails on base, whose scan_out nets keep the old tie cells | scripts/scan_flush.py |

The gather depth stays at 2: a depth of 1 saves about 2,500 cells but misses the throughput target (runs: place_base).
With one flat level, sign-off's own timing is the flat timing.

### Closed

- Specification, interface, integration notes and the design review table, with the second review's five cases settled.
- Both Murphi models pass, and each counterexample they found is a bench case (test=reset_cases).
- Every unit and all 12 macros are in the RTL at full size, and the twelve bench runs pass with both throughput figures under 17.
- Line and branch coverage, the four-state reset check, and the early sign-off on the placed database.
- The floorplan and scan check on the placed database.
- `signoff run` in full, both modes and every corner, on the routed base run (runs: signoff_base_full).
- The flow's timing sessions agree with sign-off in both modes (runs: shift_gates), and the ECO stage (`make eco`) mends hold, setup, scan_out ties and unbuffered inputs on the routed database.
- RTL freeze at 9a3cdea.

### Open

- A routed run of the frozen RTL, and sign-off on it. The base run fails equivalence, so its gate-level, power and IR checks are void.
- Timing misses of the base run (setup -3.3 ps, hold -1.9 ps, shift hold -58.4 ps), slew at the clock muxes and the unbuffered inputs: the ECO stage mends them, and it has not yet been through sign-off.
- Hold-buffer area is 8.19% on the base run against 8%.
- The hand-off LEF leaves 208 unreserved M7 tracks without an obstruction.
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
| `make synth floorplan place cts global-route route final eco` | the flow, stage by stage, into build/flow; `eco` writes the variant's ECO variant |
| `make views` | hand-off views of the ECO variant into build/views |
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
