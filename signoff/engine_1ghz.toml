# Carson-TM engine partition, 1.0 GHz grade

include = "signoff/engine_1ghz.limits.toml"
design = "designs/engine_1ghz.json"

[files]
synth = "build/engine_1ghz/synth/tm_engine.v"
def = "build/engine_1ghz/final.def"
gds = "build/engine_1ghz/final.gds"

# Power and area recovery (release 1.4): standard-cell power at most 90% of
# release 1.3's 1.693 mW and cell area no more than its 4273.15 um2 (run GE2),
# with the tree's share recorded beside them
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 1.524

[[goal]]
figure = "cell_area_um2"
max = 4273.15

[[goal]]
figure = "tree_power_mw"
value = "clock_power_mw"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_1ghz_shift.sdc"]

# Port budgets, derived from the floorplan in the functional constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.600]
output_ns = [-0.060, 0.600]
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
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
