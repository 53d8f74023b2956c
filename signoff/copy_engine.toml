include = ["signoff/copy_engine.limits.toml", "signoff/copy_engine_block.toml"]
design = "design.json"
patience = 4

# The flow run's variant gives the synthesized netlist, and its ECO variant the final layout
[vars]
variant = "base"
final = "base_eco"

[files]
synth = "build/flow/results/asap7/copy_engine/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/copy_engine/$final/6_final.odb"
gds = "build/flow/results/asap7/copy_engine/$final/6_final.gds"

# PROJECT CHECKS ON BAD INPUTS
# Each short check of the project's own is fed one bad input in a copy of the built files of
# make signoff. The copy leaves out built files of over 1 MB that the run does not read, so a
# fault names the large files that its check reads under needs. The clock and hold-buffer checks
# time the routed database with its parasitics in three and six sessions, 5 and 8 minutes a run
# on two cores, so their bad inputs are run by hand
# (run record own_check_faults, "Project checks on bad inputs").
[[fault]]
name = "floorplan_table_moved"
build = "DATABASE=build/flow/results/asap7/copy_engine/$variant/3_place.odb OUTPUT=build/flow/results/asap7/copy_engine/$variant/3_place.odb openroad -no_init -no_splash -exit tests/cases/faults/move_transfer_table.tcl"
command = "make -f flow/flow.mk check-floorplan FLOW_VARIANT=$variant NUM_CORES=1"
says = "FAIL macros: transfer table under the bitmap"
release = true
needs = ["build/flow/results/asap7/copy_engine/$variant/3_place.odb"]

[[fault]]
name = "vt_all_slvt"
build = "DATABASE=build/flow/results/asap7/copy_engine/$final/6_final.odb OUTPUT=build/flow/results/asap7/copy_engine/$final/6_final.odb openroad -no_init -no_splash -exit tests/cases/faults/swap_to_slvt.tcl"
command = "make check-vt FLOW_VARIANT=$variant ECO_VARIANT=$final NUM_CORES=1"
says = "VT CHECK FAILED: SLVT above 35.0% of cells"
release = true

[[fault]]
name = "reservation_strap_in_band"
build = "DATABASE=build/flow/results/asap7/copy_engine/$final/6_final.odb OUTPUT=build/flow/results/asap7/copy_engine/$final/6_final.odb openroad -no_init -no_splash -exit tests/cases/faults/strap_in_band.tcl"
command = "make check-reservation FLOW_VARIANT=$variant ECO_VARIANT=$final NUM_CORES=1"
says = "on a reserved track: VDD"
release = true

[[fault]]
name = "scan_flush_swapped_inputs"
build = "python3 tests/cases/faults/swap_scan_inputs.py --netlist build/flow/results/asap7/copy_engine/$final/6_final.v --chains build/flow/reports/asap7/copy_engine/$final/scan_chains.tsv"
command = "make scan-flush FLOW_VARIANT=$variant ECO_VARIANT=$final"
says = "SCAN FLUSH FAIL: 2 of 16 chains broken"
release = true
needs = ["build/flow/results/asap7/copy_engine/$final/6_final.v", "build/flow/reports/asap7/copy_engine/$final/scan_chains.tsv"]

[[fault]]
name = "xprop_queue_count_unreset"
patch = "tests/cases/faults/queue_count_unreset.patch"
command = "make xprop"
says = "XPROP unknown dsc_ready"
release = true

# LATENCY ASSERTIONS ON BROKEN RTL
# Each bound that the specification leaves to an RTL assertion is missed by one patched copy of
# the RTL, and the command runs the whole bench. A late debit fails every run that sends, an
# early choice after a rebase fails test=retrain, limits and select, four headers at once come
# in test=limits, errors, core_reset, ring and ring_reset, and the lone abort in test=reset_cases.
[[fault]]
name = "assert_debit_late"
patch = "tests/cases/faults/debit_late.patch"
command = "signoff run signoff/copy_engine.toml --only design,bench -j 2 --out build/fault-bench"
says = "not debited within two cycles of its choice"
release = true

[[fault]]
name = "assert_rebase_cost_early"
patch = "tests/cases/faults/rebase_cost_early.patch"
command = "signoff run signoff/copy_engine.toml --only design,bench -j 2 --out build/fault-bench"
says = "cost read before its debited count reached it"
release = true

[[fault]]
name = "assert_link_op_bubble"
patch = "tests/cases/faults/link_op_bubble.patch"
command = "signoff run signoff/copy_engine.toml --only design,bench -j 2 --out build/fault-bench"
says = "header decision later than C11 with four headers at once"
release = true

[[fault]]
name = "assert_abort_header_late"
patch = "tests/cases/faults/abort_header_late.patch"
command = "signoff run signoff/copy_engine.toml --only design,bench -j 2 --out build/fault-bench"
says = "header behind an abort decided later than C7"
release = true

# HAND-OFF VIEWS
# Committed in views/ by make committed-views, from the views that make views builds
[[rebuilt]]
committed = "views/copy_engine.lef"
built = "build/views/copy_engine.lef"

[[rebuilt]]
committed = "views/copy_engine_*.lib"
built = "build/views/copy_engine_*.lib"
