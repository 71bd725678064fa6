rtl/tm_pkg.sv
rtl/tm_sync.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
rtl/tm_clock_gate.sv
rtl/tm_sram_bank.sv
rtl/tm_engine_cache.sv
rtl/tm_engine_contexts.sv
rtl/tm_engine_refill.sv
rtl/tm_engine_response.sv
rtl/tm_engine_update.sv
rtl/tm_engine.sv
rtl/tm_spine_reset.sv
rtl/tm_spine_timebase.sv
rtl/tm_spine_control.sv
rtl/tm_spine_refresh.sv
rtl/tm_spine_input.sv
rtl/tm_spine_dispatch.sv
rtl/tm_spine_arbiter.sv
rtl/tm_spine_request.sv
rtl/tm_spine_station.sv
rtl/tm_spine_response.sv
rtl/tm_spine_rob.sv
rtl/tm_spine_output.sv
rtl/tm_spine_apb.sv
rtl/tm_spine_handshake_pclk.sv
rtl/tm_spine_handshake_clk.sv
rtl/tm_spine.sv
rtl/tm_cluster.sv
tests/spine_smoke/tb_spine_smoke.sv
