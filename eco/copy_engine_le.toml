include = ["signoff/copy_engine.limits.toml", "signoff/copy_engine_block.toml"]
name = "copy_engine_le"
design = "build/link_enable/design.json"
patience = 4

# Release 1.2 is release 1.1's routed database with the LINK_ENABLE change brought in by the
# ECO stage of eco/eco.mk. The synthesized netlist is the patched RTL's.
[vars]
base = "rel11_eco"
synth = "rel11_le_synth"
final = "rel11_le"

[files]
synth = "build/flow/results/asap7/copy_engine/$synth/1_2_yosys.v"
odb = "build/flow/results/asap7/copy_engine/$final/6_final.odb"
gds = "build/flow/results/asap7/copy_engine/$final/6_final.gds"

# FROZEN START
# Release 1.1's routed database. Only the cells of the change may be added, and none of the
# start cells may move or go, so the ports, pins, outline and placement are held, and so is the
# clock tree but for the five new flops, which are its only new sinks. The names of the cells
# that the ECO adds are listed by the ECO stage.
[frozen]
start = "build/flow/results/asap7/copy_engine/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr_bank/cfg_link_enable*", "u_csr_bank/register_select*15*"]
reason = "the four LINK_ENABLE flops and the sixteenth register select are new registers of the patched RTL, clocked from the leaf of a register of their own module"

# CHANGE SIZE
# The change is five flops (the four bits of LINK_ENABLE and the sixteenth register select),
# one more term in each of the four eligibility registers, and the read multiplexer, error
# flag and write enable of one more register, about 60 gates with their cones. Hold and scan
# buffers of the new paths may double that. Each new cell brings about three nets, and the
# router rewires the neighbours it moves.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 400

# HAND-OFF VIEWS
# Release 1.2's views are written from rel11_le by make link-enable-views and committed in eco/views/
[[rebuilt]]
committed = "eco/views/copy_engine.lef"
built = "build/link_enable/views/copy_engine.lef"

[[rebuilt]]
committed = "eco/views/copy_engine_*.lib"
built = "build/link_enable/views/copy_engine_*.lib"
