// Channel partition
module tdma_channel
  import tdma_pkg::*;
#(
  parameter int UTLB_ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            chan_id,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,

  output logic                  ar_valid,
  input  logic                  ar_ready,
  output logic [PA_W-1:6]       ar_addr,
  output logic [TAG_W-1:0]      ar_tag,

  input  logic                  rd_valid,
  input  logic [TAG_W-1:0]      rd_tag,
  input  logic                  rd_last,
  input  logic                  rd_err,
  input  logic [BEAT_W-1:0]     rd_data,

  output logic                  sp_valid,
  input  logic                  sp_ready,
  output logic [BEAT_W-1:0]     sp_data,
  output logic [STRB_W-1:0]     sp_strb,

  output logic                  tr_req_valid,
  input  logic                  tr_req_ready,
  output logic [VPN_W-1:0]      tr_req_vpn,
  input  logic                  tr_rsp_valid,
  input  logic [2:0]            tr_rsp_chan,
  input  logic [PPN_W-1:0]      tr_rsp_ppn,
  input  logic                  tr_rsp_huge,
  input  logic                  tr_rsp_fault,

  input  logic                  inv_valid,
  input  logic [VPN_W-1:0]      inv_vpn,
  input  logic                  inv_all,
  output logic                  inv_done,

  input  logic                  reg_req_valid,
  input  logic                  reg_req_write,
  input  logic [11:2]           reg_req_addr,
  input  logic [REG_DATA_W-1:0] reg_req_wdata,
  output logic                  reg_rsp_valid,
  output logic                  reg_rsp_err,
  output logic [REG_DATA_W-1:0] reg_rsp_rdata,

  output logic                  ev_valid,
  input  logic                  ev_ready,
  output logic [1:0]            ev_kind,
  output logic [5:0]            ev_desc,
  output logic [VA_W-1:0]       ev_va,

  input  logic                  bist_run,
  output logic                  bist_done,
  output logic [2:0]            bist_fail,

  output logic                  idle
);

  // Descriptor queue and registers
  logic              push;
  logic [DESC_W-1:0] push_desc;
  logic              push_ok;
  logic [6:0]        queue_count;
  logic [QIDX_W-1:0] queue_tail;
  logic [QIDX_W-1:0] queue_head;
  logic              active;
  logic              desc_load;
  logic [DESC_W-1:0] desc;
  logic              tile_closed;
  logic              resume;
  logic              skip;

  // Walk and split
  logic              row_valid;
  logic [47:6]       row_va;
  logic              row_last;
  logic              row_take;
  logic              span_valid;
  logic              span_ready;
  logic [47:6]       span_va;
  logic [6:0]        span_lines;
  logic              span_row_end;
  logic              span_tile_last;

  // Translate and issue
  logic              head_valid;
  logic              head_translated;
  logic [20:6]       head_va;
  logic [6:0]        head_lines;
  logic              head_row_end;
  logic              head_tile_last;
  logic [PPN_W-1:0]  head_ppn;
  logic              head_huge;
  logic              head_pop;
  logic              inv_pending;
  logic              fault_stop;
  logic              fault_post;
  logic [47:6]       fault_va;
  logic              fault_posted;
  logic              fault_waiting;
  logic              line_valid;
  logic [TAG_W-1:0]  line_tag;
  logic [6:0]        line_bytes;
  logic              line_nofetch;
  logic              line_last;

  // Staging status
  logic              stg_room;
  logic              stg_error;
  logic              stg_tile_done;
  logic              stg_tile_error;
  logic              stg_tile_skip;
  logic              stg_empty;
  logic              stg_retired;

  // Memory BIST
  logic              queue_bist_done;
  logic              queue_bist_fail;
  logic              queue_bist_en;
  logic              queue_bist_ce;
  logic              queue_bist_we;
  logic [5:0]        queue_bist_addr;
  logic              queue_bist_data;
  logic [DESC_W-1:0] queue_bist_rdata;
  logic              staging_bist_done;
  logic [1:0]        staging_bist_fail;
  logic              staging_bist_en;
  logic              staging_bist_ce;
  logic              staging_bist_we;
  logic [7:0]        staging_bist_addr;
  logic              staging_bist_data;
  logic [BEAT_W-1:0] staging_bist_rdata;

  logic              unused_inputs;
  logic              unused_desc;

  // Leave the scan chains to the layout
  assign scan_out = '0;
  assign unused_inputs = ^{scan_en, scan_in};

  // Low bits of the base and strides are taken as 0
  assign unused_desc = ^{desc[5:0], desc[117:112], desc[165:160], desc[213:208]};

  tdma_ch_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_err   (reg_rsp_err),
    .reg_rsp_rdata (reg_rsp_rdata),
    .push          (push),
    .push_desc     (push_desc),
    .push_ok       (push_ok),
    .queue_count   (queue_count),
    .push_index    (queue_tail),
    .active        (active),
    .idle          (idle),
    .event_held    (ev_valid),
    .fault_waiting (fault_waiting),
    .fault_va      ({fault_va, 6'b0}),
    .desc_index    (queue_head),
    .resume        (resume),
    .skip          (skip),
    .line_retired  (stg_retired)
  );

  tdma_ch_desc_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push        (push),
    .push_desc   (push_desc),
    .push_ok     (push_ok),
    .count       (queue_count),
    .tail        (queue_tail),
    .head        (queue_head),
    .tile_closed (tile_closed),
    .active      (active),
    .desc_load   (desc_load),
    .desc        (desc),
    .bist_run    (bist_run),
    .bist_en     (queue_bist_en),
    .bist_ce     (queue_bist_ce),
    .bist_we     (queue_bist_we),
    .bist_addr   (queue_bist_addr),
    .bist_data   (queue_bist_data),
    .bist_rdata  (queue_bist_rdata)
  );

  tdma_ch_cursor u_cursor (
    .clk       (clk),
    .rst_n     (rst_n),
    .desc_load (desc_load),
    .base      (desc[47:6]),
    .count1    (desc[79:64]),
    .count2    (desc[95:80]),
    .count3    (desc[111:96]),
    .stride1   (desc[159:118]),
    .stride2   (desc[207:166]),
    .stride3   (desc[255:214]),
    .row_valid (row_valid),
    .row_va    (row_va),
    .row_last  (row_last),
    .row_take  (row_take)
  );

  tdma_ch_span_split u_split (
    .clk            (clk),
    .rst_n          (rst_n),
    .len0           (desc[63:54]),
    .row_valid      (row_valid),
    .row_va         (row_va),
    .row_last       (row_last),
    .row_take       (row_take),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_va        (span_va),
    .span_lines     (span_lines),
    .span_row_end   (span_row_end),
    .span_tile_last (span_tile_last)
  );

  tdma_ch_translate #(
    .UTLB_ENTRIES (UTLB_ENTRIES)
  ) u_translate (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .chan_id         (chan_id),
    .span_valid      (span_valid),
    .span_ready      (span_ready),
    .span_va         (span_va),
    .span_lines      (span_lines),
    .span_row_end    (span_row_end),
    .span_tile_last  (span_tile_last),
    .head_valid      (head_valid),
    .head_translated (head_translated),
    .head_va         (head_va),
    .head_lines      (head_lines),
    .head_row_end    (head_row_end),
    .head_tile_last  (head_tile_last),
    .head_ppn        (head_ppn),
    .head_huge       (head_huge),
    .head_pop        (head_pop),
    .tr_req_valid    (tr_req_valid),
    .tr_req_ready    (tr_req_ready),
    .tr_req_vpn      (tr_req_vpn),
    .tr_rsp_valid    (tr_rsp_valid),
    .tr_rsp_chan     (tr_rsp_chan),
    .tr_rsp_ppn      (tr_rsp_ppn),
    .tr_rsp_huge     (tr_rsp_huge),
    .tr_rsp_fault    (tr_rsp_fault),
    .inv_valid       (inv_valid),
    .inv_vpn         (inv_vpn),
    .inv_all         (inv_all),
    .inv_pending     (inv_pending),
    .stg_error       (stg_error),
    .stg_empty       (stg_empty),
    .fault_stop      (fault_stop),
    .fault_post      (fault_post),
    .fault_va        (fault_va),
    .fault_posted    (fault_posted),
    .fault_waiting   (fault_waiting),
    .resume          (resume)
  );

  assign inv_done = !inv_pending;

  tdma_ch_line_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .len0_low        (desc[53:48]),
    .head_valid      (head_valid),
    .head_translated (head_translated),
    .head_va         (head_va),
    .head_lines      (head_lines),
    .head_row_end    (head_row_end),
    .head_tile_last  (head_tile_last),
    .head_ppn        (head_ppn),
    .head_huge       (head_huge),
    .head_pop        (head_pop),
    .fault_stop      (fault_stop),
    .inv_pending     (inv_pending),
    .stg_room        (stg_room),
    .stg_error       (stg_error),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_tag          (ar_tag),
    .line_valid      (line_valid),
    .line_tag        (line_tag),
    .line_bytes      (line_bytes),
    .line_nofetch    (line_nofetch),
    .line_last       (line_last)
  );

  tdma_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .rd_err         (rd_err),
    .rd_data        (rd_data),
    .line_valid     (line_valid),
    .line_tag       (line_tag),
    .line_bytes     (line_bytes),
    .line_nofetch   (line_nofetch),
    .line_last      (line_last),
    .skip           (skip),
    .stg_room       (stg_room),
    .stg_error      (stg_error),
    .stg_tile_done  (stg_tile_done),
    .stg_tile_error (stg_tile_error),
    .stg_tile_skip  (stg_tile_skip),
    .stg_empty      (stg_empty),
    .stg_retired    (stg_retired),
    .sp_valid       (sp_valid),
    .sp_ready       (sp_ready),
    .sp_data        (sp_data),
    .sp_strb        (sp_strb),
    .bist_en        (staging_bist_en),
    .bist_ce        (staging_bist_ce),
    .bist_we        (staging_bist_we),
    .bist_addr      (staging_bist_addr),
    .bist_data      (staging_bist_data),
    .bist_rdata     (staging_bist_rdata)
  );

  tdma_ch_events u_events (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_index   (queue_head),
    .desc_base    (desc[47:6]),
    .fault_post   (fault_post),
    .fault_va     (fault_va),
    .fault_posted (fault_posted),
    .tile_done    (stg_tile_done),
    .tile_error   (stg_tile_error),
    .tile_skip    (stg_tile_skip),
    .tile_closed  (tile_closed),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_kind      (ev_kind),
    .ev_desc      (ev_desc),
    .ev_va        (ev_va)
  );

  // Report idle for the BIST start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (queue_count == '0) && !ev_valid && stg_empty;
    end
  end

  // March the three macros
  tdma_mbist #(
    .ADDR_W (6),
    .DATA_W (DESC_W),
    .GROUPS (1)
  ) u_queue_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (bist_run),
    .done      (queue_bist_done),
    .fail      (queue_bist_fail),
    .mem_en    (queue_bist_en),
    .mem_ce    (queue_bist_ce),
    .mem_we    (queue_bist_we),
    .mem_addr  (queue_bist_addr),
    .mem_data  (queue_bist_data),
    .mem_rdata (queue_bist_rdata)
  );

  tdma_mbist #(
    .ADDR_W (8),
    .DATA_W (BEAT_W),
    .GROUPS (2)
  ) u_staging_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (bist_run),
    .done      (staging_bist_done),
    .fail      (staging_bist_fail),
    .mem_en    (staging_bist_en),
    .mem_ce    (staging_bist_ce),
    .mem_we    (staging_bist_we),
    .mem_addr  (staging_bist_addr),
    .mem_data  (staging_bist_data),
    .mem_rdata (staging_bist_rdata)
  );

  assign bist_done = queue_bist_done && staging_bist_done;
  assign bist_fail = {staging_bist_fail, queue_bist_fail};

endmodule
