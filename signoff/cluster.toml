# Carson-TM cluster top level

include = "signoff/cluster.limits.toml"
design = "design.json"

[files]
synth = "build/cluster/synth/tm_cluster.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# Budgets of the ports that the specification leaves open
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Banks inside the engines, simulated with the project's own model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Engine partition, as built at its own level
[[macro]]
name = "tm_engine"
lef = "build/engine/tm_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/tm_engine_slow.lib", typical = "build/engine/tm_engine_typical.lib", fast = "build/engine/tm_engine_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is synchronized by two flops in its own domain, and every other flop takes the synchronized copy"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while the chains shift, every flop takes its scan input, so a reset input reaches no flop, and shift patterns are applied with both resets released"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = [
  "u_spine.u_handshake_pclk.request",
  "u_spine.u_handshake_clk.ack",
  "u_spine.u_handshake_clk.answer_sequence",
  "u_spine.u_handshake_clk.reset_flag",
  "u_spine.u_handshake_pclk.u_reset_sync.stage2",
]
reason = "four-phase request and acknowledge, the sequence bit of the last answer, the clk reset flag that sets STATUS.CLK_RESET, and its echo back to the clk side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = [
  "u_spine.u_handshake_pclk.request_sequence",
  "u_spine.u_handshake_pclk.request_table",
  "u_spine.u_handshake_pclk.request_write",
  "u_spine.u_handshake_pclk.request_select",
  "u_spine.u_handshake_pclk.request_value",
  "u_spine.u_apb.table_engine",
  "u_spine.u_apb.table_code",
  "u_spine.u_apb.table_index",
  "u_spine.u_apb.table_data",
]
reason = "the access, its sequence bit and the table address and data are held while the request is up, and the clk side takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_handshake_clk.word", "u_spine.u_handshake_clk.response_error"]
reason = "the answer is written with the sequence bit and held until the next request, and the pclk side takes it only once the synchronized sequence bit matches its request"
