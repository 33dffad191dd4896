rtl/tdma_pkg.sv
rtl/tdma_sync.sv
rtl/tdma_reset_sync.sv
rtl/tdma_clock_mux.sv
rtl/tdma_clock_gate.sv
rtl/tdma_port_gate.sv
rtl/tdma_sram_64x256.sv
rtl/tdma_sram_256x128.sv
rtl/tdma_mbist.sv
rtl/tdma_staging.sv
rtl/tdma_stg_buffer.sv
rtl/tdma_stg_lines.sv
rtl/tdma_stg_output.sv
rtl/tdma_ch_cursor.sv
rtl/tdma_ch_desc_queue.sv
rtl/tdma_ch_events.sv
rtl/tdma_ch_line_issue.sv
rtl/tdma_ch_regs.sv
rtl/tdma_ch_span_split.sv
rtl/tdma_ch_translate.sv
rtl/tdma_ch_utlb.sv
rtl/tdma_channel.sv
rtl/tdma_top_async_fifo.sv
rtl/tdma_top_axi_port.sv
rtl/tdma_top_event_queue.sv
rtl/tdma_top_reg_bus.sv
rtl/tdma_top_req_stage.sv
rtl/tdma_top_ring_head.sv
rtl/tdma_top_ring_node.sv
rtl/tdma_top_test_ctrl.sv
rtl/tdma_top_tr_stage.sv
rtl/tdma_top_tr_arbiter.sv
rtl/tdma_cluster.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/AO22x2_ASAP7_75t_R.sv
tb/tdma_ring_edge_tb.sv
