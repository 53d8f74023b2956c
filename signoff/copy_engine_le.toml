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
