include = "signoff/copy_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/copy_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/copy_engine/base/6_final.odb"
gds = "build/flow/results/asap7/copy_engine/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_in"]
modes = ["func"]
reason = "scan enable and scan data hold still while the functional clocks run"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement"

# The block's share of the 3% rail budget, the rest is left to the chip grid that feeds it
[[goal]]
figure = "ir_drop_pct"
max = 2.0
