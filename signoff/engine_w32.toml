# Carson-TM engine partition, 32-bit memory derivative

include = "signoff/engine_w32.limits.toml"
design = "designs/engine_w32.json"

[files]
synth = "build/engine_w32/synth/tm_engine.v"
def = "build/engine_w32/final.def"
gds = "build/engine_w32/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_w32_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_w32_shift.sdc"]

# Port budgets, derived from the floorplan in the functional constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.700]
output_ns = [-0.060, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 5.0]
output_ns = [-0.060, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Banks, simulated with the project's own model because the kit's ORs writes
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
