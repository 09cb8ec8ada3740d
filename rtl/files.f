rtl/ats_pkg.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sram_sp_256x128.sv
rtl/rf_2p_128x64.sv
rtl/slot_decoder.sv
rtl/ingest.sv
rtl/config_regs.sv
rtl/req_tracker.sv
rtl/large_table.sv
rtl/mirror_lookup.sv
rtl/mirror.sv
rtl/inv_engine.sv
rtl/order_cam.sv
rtl/verdict.sv
rtl/event_fmt.sv
rtl/event_fifo.sv
rtl/event_port.sv
rtl/ats_tracer.sv
