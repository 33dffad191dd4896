rtl/tdma_pkg.sv
rtl/tdma_clock_gate.sv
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
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/tdma_channel_tb.sv
