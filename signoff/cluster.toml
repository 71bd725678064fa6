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
reason = "each reset is synchronized by two flops in its own domain, and every other flop takes the synchronized copy; presetn is also synchronized in the clk domain, where it holds the clk side of the handshake idle"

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
reason = "the access, its sequence bit and the table address and data are held while the request is up, and the clk side takes them only once the synchronized request is seen. A request left up by a clk reset is the exception: its access has already ended with apb_pslverr, so software may rewrite TABLE_ADDR, TABLE_DATA_LO and TABLE_DATA_HI, or start its next access, while that request is still up; the clk side captures them when it takes that request, always refuses it and uses none of the values that it captured"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_handshake_clk.word", "u_spine.u_handshake_clk.response_error"]
reason = "the answer is written with the sequence bit and held until the next request, and the pclk side takes it only once the synchronized sequence bit matches its request"

# Power of the engines and the bump sources of the grid. The engine figure is
# its own sign-off power at the workload. The source list below is generated
# by flow/scripts/cluster_power_sources.tcl from the routed top
# (make -f tools/flow.mk LEVEL=cluster power-sources): the M9 strap segments
# under each 16 um bump pad, bumps on a 50 um pitch per rail.
[power]
macro_mw.tm_engine = 29.07
sources.VDD = [
  ["M9", 29.880, 18.200],
  ["M9", 29.880, 22.200],
  ["M9", 29.880, 26.200],
  ["M9", 29.880, 30.200],
  ["M9", 29.880, 34.200],
  ["M9", 29.880, 68.200],
  ["M9", 29.880, 72.200],
  ["M9", 29.880, 76.200],
  ["M9", 29.880, 80.200],
  ["M9", 29.880, 84.200],
  ["M9", 29.880, 118.200],
  ["M9", 29.880, 122.200],
  ["M9", 29.880, 126.200],
  ["M9", 29.880, 130.200],
  ["M9", 29.880, 134.200],
  ["M9", 29.880, 168.200],
  ["M9", 29.880, 172.200],
  ["M9", 29.880, 176.200],
  ["M9", 29.880, 180.200],
  ["M9", 29.880, 184.200],
  ["M9", 29.880, 218.200],
  ["M9", 29.880, 222.200],
  ["M9", 29.880, 226.200],
  ["M9", 29.880, 230.200],
  ["M9", 29.880, 234.200],
  ["M9", 29.880, 268.200],
  ["M9", 29.880, 272.200],
  ["M9", 29.880, 276.200],
  ["M9", 29.880, 280.200],
  ["M9", 29.880, 284.200],
  ["M9", 83.880, 18.200],
  ["M9", 83.880, 22.200],
  ["M9", 83.880, 26.200],
  ["M9", 83.880, 30.200],
  ["M9", 83.880, 34.200],
  ["M9", 73.080, 18.200],
  ["M9", 73.080, 22.200],
  ["M9", 73.080, 26.200],
  ["M9", 73.080, 30.200],
  ["M9", 73.080, 34.200],
  ["M9", 83.880, 68.200],
  ["M9", 83.880, 72.200],
  ["M9", 83.880, 76.200],
  ["M9", 83.880, 80.200],
  ["M9", 83.880, 84.200],
  ["M9", 73.080, 68.200],
  ["M9", 73.080, 72.200],
  ["M9", 73.080, 76.200],
  ["M9", 73.080, 80.200],
  ["M9", 73.080, 84.200],
  ["M9", 83.880, 118.200],
  ["M9", 83.880, 122.200],
  ["M9", 83.880, 126.200],
  ["M9", 83.880, 130.200],
  ["M9", 83.880, 134.200],
  ["M9", 73.080, 118.200],
  ["M9", 73.080, 122.200],
  ["M9", 73.080, 126.200],
  ["M9", 73.080, 130.200],
  ["M9", 73.080, 134.200],
  ["M9", 83.880, 168.200],
  ["M9", 83.880, 172.200],
  ["M9", 83.880, 176.200],
  ["M9", 83.880, 180.200],
  ["M9", 83.880, 184.200],
  ["M9", 73.080, 168.200],
  ["M9", 73.080, 172.200],
  ["M9", 73.080, 176.200],
  ["M9", 73.080, 180.200],
  ["M9", 73.080, 184.200],
  ["M9", 83.880, 218.200],
  ["M9", 83.880, 222.200],
  ["M9", 83.880, 226.200],
  ["M9", 83.880, 230.200],
  ["M9", 83.880, 234.200],
  ["M9", 73.080, 218.200],
  ["M9", 73.080, 222.200],
  ["M9", 73.080, 226.200],
  ["M9", 73.080, 230.200],
  ["M9", 73.080, 234.200],
  ["M9", 83.880, 268.200],
  ["M9", 83.880, 272.200],
  ["M9", 83.880, 276.200],
  ["M9", 83.880, 280.200],
  ["M9", 83.880, 284.200],
  ["M9", 73.080, 268.200],
  ["M9", 73.080, 272.200],
  ["M9", 73.080, 276.200],
  ["M9", 73.080, 280.200],
  ["M9", 73.080, 284.200],
  ["M9", 127.080, 18.200],
  ["M9", 127.080, 22.200],
  ["M9", 127.080, 26.200],
  ["M9", 127.080, 30.200],
  ["M9", 127.080, 34.200],
  ["M9", 127.080, 68.200],
  ["M9", 127.080, 72.200],
  ["M9", 127.080, 76.200],
  ["M9", 127.080, 80.200],
  ["M9", 127.080, 84.200],
  ["M9", 127.080, 118.200],
  ["M9", 127.080, 122.200],
  ["M9", 127.080, 126.200],
  ["M9", 127.080, 130.200],
  ["M9", 127.080, 134.200],
  ["M9", 127.080, 168.200],
  ["M9", 127.080, 172.200],
  ["M9", 127.080, 176.200],
  ["M9", 127.080, 180.200],
  ["M9", 127.080, 184.200],
  ["M9", 127.080, 218.200],
  ["M9", 127.080, 222.200],
  ["M9", 127.080, 226.200],
  ["M9", 127.080, 230.200],
  ["M9", 127.080, 234.200],
  ["M9", 127.080, 268.200],
  ["M9", 127.080, 272.200],
  ["M9", 127.080, 276.200],
  ["M9", 127.080, 280.200],
  ["M9", 127.080, 284.200],
  ["M9", 181.080, 18.200],
  ["M9", 181.080, 22.200],
  ["M9", 181.080, 26.200],
  ["M9", 181.080, 30.200],
  ["M9", 181.080, 34.200],
  ["M9", 170.280, 18.200],
  ["M9", 170.280, 22.200],
  ["M9", 170.280, 26.200],
  ["M9", 170.280, 30.200],
  ["M9", 170.280, 34.200],
  ["M9", 181.080, 68.200],
  ["M9", 181.080, 72.200],
  ["M9", 181.080, 76.200],
  ["M9", 181.080, 80.200],
  ["M9", 181.080, 84.200],
  ["M9", 170.280, 68.200],
  ["M9", 170.280, 72.200],
  ["M9", 170.280, 76.200],
  ["M9", 170.280, 80.200],
  ["M9", 170.280, 84.200],
  ["M9", 181.080, 118.200],
  ["M9", 181.080, 122.200],
  ["M9", 181.080, 126.200],
  ["M9", 181.080, 130.200],
  ["M9", 181.080, 134.200],
  ["M9", 170.280, 118.200],
  ["M9", 170.280, 122.200],
  ["M9", 170.280, 126.200],
  ["M9", 170.280, 130.200],
  ["M9", 170.280, 134.200],
  ["M9", 181.080, 168.200],
  ["M9", 181.080, 172.200],
  ["M9", 181.080, 176.200],
  ["M9", 181.080, 180.200],
  ["M9", 181.080, 184.200],
  ["M9", 170.280, 168.200],
  ["M9", 170.280, 172.200],
  ["M9", 170.280, 176.200],
  ["M9", 170.280, 180.200],
  ["M9", 170.280, 184.200],
  ["M9", 181.080, 218.200],
  ["M9", 181.080, 222.200],
  ["M9", 181.080, 226.200],
  ["M9", 181.080, 230.200],
  ["M9", 181.080, 234.200],
  ["M9", 170.280, 218.200],
  ["M9", 170.280, 222.200],
  ["M9", 170.280, 226.200],
  ["M9", 170.280, 230.200],
  ["M9", 170.280, 234.200],
  ["M9", 181.080, 268.200],
  ["M9", 181.080, 272.200],
  ["M9", 181.080, 276.200],
  ["M9", 181.080, 280.200],
  ["M9", 181.080, 284.200],
  ["M9", 170.280, 268.200],
  ["M9", 170.280, 272.200],
  ["M9", 170.280, 276.200],
  ["M9", 170.280, 280.200],
  ["M9", 170.280, 284.200],
  ["M9", 235.080, 18.200],
  ["M9", 235.080, 22.200],
  ["M9", 235.080, 26.200],
  ["M9", 235.080, 30.200],
  ["M9", 235.080, 34.200],
  ["M9", 224.280, 18.200],
  ["M9", 224.280, 22.200],
  ["M9", 224.280, 26.200],
  ["M9", 224.280, 30.200],
  ["M9", 224.280, 34.200],
  ["M9", 235.080, 68.200],
  ["M9", 235.080, 72.200],
  ["M9", 235.080, 76.200],
  ["M9", 235.080, 80.200],
  ["M9", 235.080, 84.200],
  ["M9", 224.280, 68.200],
  ["M9", 224.280, 72.200],
  ["M9", 224.280, 76.200],
  ["M9", 224.280, 80.200],
  ["M9", 224.280, 84.200],
  ["M9", 235.080, 118.200],
  ["M9", 235.080, 122.200],
  ["M9", 235.080, 126.200],
  ["M9", 235.080, 130.200],
  ["M9", 235.080, 134.200],
  ["M9", 224.280, 118.200],
  ["M9", 224.280, 122.200],
  ["M9", 224.280, 126.200],
  ["M9", 224.280, 130.200],
  ["M9", 224.280, 134.200],
  ["M9", 235.080, 168.200],
  ["M9", 235.080, 172.200],
  ["M9", 235.080, 176.200],
  ["M9", 235.080, 180.200],
  ["M9", 235.080, 184.200],
  ["M9", 224.280, 168.200],
  ["M9", 224.280, 172.200],
  ["M9", 224.280, 176.200],
  ["M9", 224.280, 180.200],
  ["M9", 224.280, 184.200],
  ["M9", 235.080, 218.200],
  ["M9", 235.080, 222.200],
  ["M9", 235.080, 226.200],
  ["M9", 235.080, 230.200],
  ["M9", 235.080, 234.200],
  ["M9", 224.280, 218.200],
  ["M9", 224.280, 222.200],
  ["M9", 224.280, 226.200],
  ["M9", 224.280, 230.200],
  ["M9", 224.280, 234.200],
  ["M9", 235.080, 268.200],
  ["M9", 235.080, 272.200],
  ["M9", 235.080, 276.200],
  ["M9", 235.080, 280.200],
  ["M9", 235.080, 284.200],
  ["M9", 224.280, 268.200],
  ["M9", 224.280, 272.200],
  ["M9", 224.280, 276.200],
  ["M9", 224.280, 280.200],
  ["M9", 224.280, 284.200],
]
sources.VSS = [
  ["M9", 5.080, 1.200],
  ["M9", 5.080, 5.200],
  ["M9", 5.080, 9.200],
  ["M9", 5.080, 43.200],
  ["M9", 5.080, 47.200],
  ["M9", 5.080, 51.200],
  ["M9", 5.080, 55.200],
  ["M9", 5.080, 59.200],
  ["M9", 5.080, 93.200],
  ["M9", 5.080, 97.200],
  ["M9", 5.080, 101.200],
  ["M9", 5.080, 105.200],
  ["M9", 5.080, 109.200],
  ["M9", 5.080, 143.200],
  ["M9", 5.080, 147.200],
  ["M9", 5.080, 151.200],
  ["M9", 5.080, 155.200],
  ["M9", 5.080, 159.200],
  ["M9", 5.080, 193.200],
  ["M9", 5.080, 197.200],
  ["M9", 5.080, 201.200],
  ["M9", 5.080, 205.200],
  ["M9", 5.080, 209.200],
  ["M9", 5.080, 243.200],
  ["M9", 5.080, 247.200],
  ["M9", 5.080, 251.200],
  ["M9", 5.080, 255.200],
  ["M9", 5.080, 259.200],
  ["M9", 5.080, 293.200],
  ["M9", 5.080, 297.200],
  ["M9", 5.080, 301.200],
  ["M9", 59.080, 1.200],
  ["M9", 59.080, 5.200],
  ["M9", 59.080, 9.200],
  ["M9", 48.280, 1.200],
  ["M9", 48.280, 5.200],
  ["M9", 48.280, 9.200],
  ["M9", 59.080, 43.200],
  ["M9", 59.080, 47.200],
  ["M9", 59.080, 51.200],
  ["M9", 59.080, 55.200],
  ["M9", 59.080, 59.200],
  ["M9", 48.280, 43.200],
  ["M9", 48.280, 47.200],
  ["M9", 48.280, 51.200],
  ["M9", 48.280, 55.200],
  ["M9", 48.280, 59.200],
  ["M9", 59.080, 93.200],
  ["M9", 59.080, 97.200],
  ["M9", 59.080, 101.200],
  ["M9", 59.080, 105.200],
  ["M9", 59.080, 109.200],
  ["M9", 48.280, 93.200],
  ["M9", 48.280, 97.200],
  ["M9", 48.280, 101.200],
  ["M9", 48.280, 105.200],
  ["M9", 48.280, 109.200],
  ["M9", 59.080, 143.200],
  ["M9", 59.080, 147.200],
  ["M9", 59.080, 151.200],
  ["M9", 59.080, 155.200],
  ["M9", 59.080, 159.200],
  ["M9", 48.280, 143.200],
  ["M9", 48.280, 147.200],
  ["M9", 48.280, 151.200],
  ["M9", 48.280, 155.200],
  ["M9", 48.280, 159.200],
  ["M9", 59.080, 193.200],
  ["M9", 59.080, 197.200],
  ["M9", 59.080, 201.200],
  ["M9", 59.080, 205.200],
  ["M9", 59.080, 209.200],
  ["M9", 48.280, 193.200],
  ["M9", 48.280, 197.200],
  ["M9", 48.280, 201.200],
  ["M9", 48.280, 205.200],
  ["M9", 48.280, 209.200],
  ["M9", 59.080, 243.200],
  ["M9", 59.080, 247.200],
  ["M9", 59.080, 251.200],
  ["M9", 59.080, 255.200],
  ["M9", 59.080, 259.200],
  ["M9", 48.280, 243.200],
  ["M9", 48.280, 247.200],
  ["M9", 48.280, 251.200],
  ["M9", 48.280, 255.200],
  ["M9", 48.280, 259.200],
  ["M9", 59.080, 293.200],
  ["M9", 59.080, 297.200],
  ["M9", 59.080, 301.200],
  ["M9", 48.280, 293.200],
  ["M9", 48.280, 297.200],
  ["M9", 48.280, 301.200],
  ["M9", 102.280, 1.200],
  ["M9", 102.280, 5.200],
  ["M9", 102.280, 9.200],
  ["M9", 102.280, 43.200],
  ["M9", 102.280, 47.200],
  ["M9", 102.280, 51.200],
  ["M9", 102.280, 55.200],
  ["M9", 102.280, 59.200],
  ["M9", 102.280, 93.200],
  ["M9", 102.280, 97.200],
  ["M9", 102.280, 101.200],
  ["M9", 102.280, 105.200],
  ["M9", 102.280, 109.200],
  ["M9", 102.280, 143.200],
  ["M9", 102.280, 147.200],
  ["M9", 102.280, 151.200],
  ["M9", 102.280, 155.200],
  ["M9", 102.280, 159.200],
  ["M9", 102.280, 193.200],
  ["M9", 102.280, 197.200],
  ["M9", 102.280, 201.200],
  ["M9", 102.280, 205.200],
  ["M9", 102.280, 209.200],
  ["M9", 102.280, 243.200],
  ["M9", 102.280, 247.200],
  ["M9", 102.280, 251.200],
  ["M9", 102.280, 255.200],
  ["M9", 102.280, 259.200],
  ["M9", 102.280, 293.200],
  ["M9", 102.280, 297.200],
  ["M9", 102.280, 301.200],
  ["M9", 156.280, 1.200],
  ["M9", 156.280, 5.200],
  ["M9", 156.280, 9.200],
  ["M9", 145.480, 1.200],
  ["M9", 145.480, 5.200],
  ["M9", 145.480, 9.200],
  ["M9", 156.280, 43.200],
  ["M9", 156.280, 47.200],
  ["M9", 156.280, 51.200],
  ["M9", 156.280, 55.200],
  ["M9", 156.280, 59.200],
  ["M9", 145.480, 43.200],
  ["M9", 145.480, 47.200],
  ["M9", 145.480, 51.200],
  ["M9", 145.480, 55.200],
  ["M9", 145.480, 59.200],
  ["M9", 156.280, 93.200],
  ["M9", 156.280, 97.200],
  ["M9", 156.280, 101.200],
  ["M9", 156.280, 105.200],
  ["M9", 156.280, 109.200],
  ["M9", 145.480, 93.200],
  ["M9", 145.480, 97.200],
  ["M9", 145.480, 101.200],
  ["M9", 145.480, 105.200],
  ["M9", 145.480, 109.200],
  ["M9", 156.280, 143.200],
  ["M9", 156.280, 147.200],
  ["M9", 156.280, 151.200],
  ["M9", 156.280, 155.200],
  ["M9", 156.280, 159.200],
  ["M9", 145.480, 143.200],
  ["M9", 145.480, 147.200],
  ["M9", 145.480, 151.200],
  ["M9", 145.480, 155.200],
  ["M9", 145.480, 159.200],
  ["M9", 156.280, 193.200],
  ["M9", 156.280, 197.200],
  ["M9", 156.280, 201.200],
  ["M9", 156.280, 205.200],
  ["M9", 156.280, 209.200],
  ["M9", 145.480, 193.200],
  ["M9", 145.480, 197.200],
  ["M9", 145.480, 201.200],
  ["M9", 145.480, 205.200],
  ["M9", 145.480, 209.200],
  ["M9", 156.280, 243.200],
  ["M9", 156.280, 247.200],
  ["M9", 156.280, 251.200],
  ["M9", 156.280, 255.200],
  ["M9", 156.280, 259.200],
  ["M9", 145.480, 243.200],
  ["M9", 145.480, 247.200],
  ["M9", 145.480, 251.200],
  ["M9", 145.480, 255.200],
  ["M9", 145.480, 259.200],
  ["M9", 156.280, 293.200],
  ["M9", 156.280, 297.200],
  ["M9", 156.280, 301.200],
  ["M9", 145.480, 293.200],
  ["M9", 145.480, 297.200],
  ["M9", 145.480, 301.200],
  ["M9", 199.480, 1.200],
  ["M9", 199.480, 5.200],
  ["M9", 199.480, 9.200],
  ["M9", 199.480, 43.200],
  ["M9", 199.480, 47.200],
  ["M9", 199.480, 51.200],
  ["M9", 199.480, 55.200],
  ["M9", 199.480, 59.200],
  ["M9", 199.480, 93.200],
  ["M9", 199.480, 97.200],
  ["M9", 199.480, 101.200],
  ["M9", 199.480, 105.200],
  ["M9", 199.480, 109.200],
  ["M9", 199.480, 143.200],
  ["M9", 199.480, 147.200],
  ["M9", 199.480, 151.200],
  ["M9", 199.480, 155.200],
  ["M9", 199.480, 159.200],
  ["M9", 199.480, 193.200],
  ["M9", 199.480, 197.200],
  ["M9", 199.480, 201.200],
  ["M9", 199.480, 205.200],
  ["M9", 199.480, 209.200],
  ["M9", 199.480, 243.200],
  ["M9", 199.480, 247.200],
  ["M9", 199.480, 251.200],
  ["M9", 199.480, 255.200],
  ["M9", 199.480, 259.200],
  ["M9", 199.480, 293.200],
  ["M9", 199.480, 297.200],
  ["M9", 199.480, 301.200],
]
