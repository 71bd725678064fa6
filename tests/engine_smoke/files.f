rtl/tm_pkg.sv
rtl/tm_clock_gate.sv
rtl/tm_sram_bank.sv
rtl/tm_engine_contexts.sv
rtl/tm_engine_cache.sv
rtl/tm_engine_refill.sv
rtl/tm_engine_update.sv
rtl/tm_engine_response.sv
rtl/tm_engine.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/engine_smoke/engine_smoke_tb.sv
