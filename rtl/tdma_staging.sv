// Channel line staging
module tdma_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         rd_valid,
  input  logic [6:0]   rd_tag,
  input  logic         rd_last,
  input  logic         rd_err,
  input  logic [255:0] rd_data,

  input  logic         line_valid,
  input  logic [6:0]   line_tag,
  input  logic [6:0]   line_bytes,
  input  logic         line_nofetch,
  input  logic         line_last,
  input  logic         skip,

  output logic         stg_room,
  output logic         stg_error,
  output logic         stg_tile_done,
  output logic         stg_tile_error,
  output logic         stg_tile_skip,
  output logic         stg_empty,
  output logic         stg_retired,

  output logic         sp_valid,
  input  logic         sp_ready,
  output logic [255:0] sp_data,
  output logic [31:0]  sp_strb,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [255:0] bist_rdata
);

  // A first beat takes a buffer entry only within this many lines of the
  // retire head, so that lines far ahead can't hold the buffer while a
  // backlog drains from the SRAM.
  localparam int BUFFER_LINES = 4;
  localparam int NEAR_LINES = 16;
  localparam int EW = $clog2(BUFFER_LINES);

  logic [6:0]   head_tag;

  // Input register (E1)
  logic         in_valid;
  logic [6:0]   in_tag;
  logic         in_last;
  logic         in_err;
  logic [255:0] in_data;
  logic         in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= rd_tag;
    in_last <= rd_last;
    in_err <= rd_err;
  end

  tdma_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (test_mode),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= rd_data;
  end

  // Buffer lookup and allocation (E2)
  logic         in_near;
  logic         find_hit;
  logic [EW-1:0] find_entry;
  logic         land_valid;
  logic [6:0]   land_tag;
  logic         land_last;
  logic         land_err;
  logic         land_buffer;
  logic [EW-1:0] land_entry;
  logic [255:0] land_data;
  logic         land_sram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= in_valid;
    end
  end

  assign in_near = 7'(in_tag - head_tag) < 7'(NEAR_LINES);

  always_ff @(posedge clk) begin
    land_tag <= in_tag;
    land_last <= in_last;
    land_err <= in_err;
    land_buffer <= find_hit;
    land_entry <= find_entry;
    land_data <= in_data;
  end

  // Write the beat and mark it landed (E3)
  assign land_sram = land_valid && !land_buffer;

  // Registered line issue, keeping the index of the line's last byte
  logic         issue_valid;
  logic [6:0]   issue_tag;
  logic [5:0]   issue_final;
  logic         issue_nofetch;
  logic         issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= line_tag;
    issue_final <= 6'(line_bytes - 7'd1);
    issue_nofetch <= line_nofetch;
    issue_last <= line_last;
  end

  // Retire head and the line being read
  logic         look_fresh;
  logic         look_done;
  logic         look_blank;
  logic [5:0]   look_final;
  logic         look_last;
  logic         look_hit;
  logic [EW-1:0] look_entry;
  logic         head_sram;

  logic         line_open;
  logic [6:0]   line_tag_read;
  logic         line_sram;
  logic         line_buffer;
  logic         line_hit;
  logic [EW-1:0] line_entry;
  logic [5:0]   line_final;
  logic         line_blank;
  logic         line_end_tile;

  logic         has_room;
  logic         first_go;
  logic         second_go;
  logic         take;
  logic         send;
  logic         read_sram;

  logic         fill_valid;
  logic         fill_beat;

  tdma_stg_lines u_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_final   (issue_final),
    .issue_nofetch (issue_nofetch),
    .issue_last    (issue_last),
    .mark_valid    (land_valid),
    .mark_tag      (land_tag),
    .mark_last     (land_last),
    .mark_err      (land_err),
    .head_tag      (head_tag),
    .head_take     (take),
    .look_done     (look_done),
    .look_blank    (look_blank),
    .look_final    (look_final),
    .look_last     (look_last)
  );

  logic [255:0] buffer_data;

  tdma_stg_buffer #(
    .ENTRIES (BUFFER_LINES)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .find_valid    (in_valid),
    .find_tag      (in_tag),
    .find_last     (in_last),
    .find_near     (in_near),
    .find_hit      (find_hit),
    .find_entry    (find_entry),
    .write_valid   (land_valid && land_buffer),
    .write_entry   (land_entry),
    .write_beat    (land_last),
    .write_data    (land_data),
    .head_tag      (head_tag),
    .look_hit      (look_hit),
    .look_entry    (look_entry),
    .release_valid (send && line_open && line_hit),
    .release_entry (line_entry),
    .read_index    ({line_entry, fill_beat}),
    .read_data     (buffer_data)
  );

  // Start a line once both beats landed, then send its second beat.
  // Landing writes own the SRAM port, so an SRAM read waits for a free cycle.
  assign head_sram = !look_blank && !look_hit;
  assign first_go = !line_open && look_fresh && look_done && !(head_sram && land_sram);
  assign second_go = line_open && !(line_sram && land_sram);
  assign take = has_room && first_go;
  assign send = has_room && (first_go || second_go);
  assign read_sram = has_room && (line_open ? second_go && line_sram : first_go && head_sram);

  // Blank every line of a tile from its first failed line in tag order, so
  // the strobes don't depend on the order in which lines returned.
  logic retire_blanking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_blanking <= 1'b0;
    end else if (take) begin
      retire_blanking <= !look_last && (retire_blanking || look_blank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag <= 7'd0;
      look_fresh <= 1'b0;
      line_open <= 1'b0;
    end else begin
      head_tag <= head_tag + 7'(take);
      look_fresh <= !take;
      if (take) begin
        line_open <= 1'b1;
      end else if (send) begin
        line_open <= 1'b0;
      end
    end
  end

  // The line registers hold through the read cycle of both beats, because
  // the next line is taken at the earliest in the read cycle of the second.
  always_ff @(posedge clk) begin
    if (take) begin
      line_tag_read <= head_tag;
      line_sram <= head_sram;
      line_buffer <= !look_blank && look_hit;
      line_hit <= look_hit;
      line_entry <= look_entry;
      line_final <= look_final;
      line_blank <= look_blank || retire_blanking;
      line_end_tile <= look_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    fill_beat <= line_open;
  end

  // Staging SRAMs, low and high beat halves
  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [255:0] sram_rdata;

  assign sram_ce = land_sram || read_sram;

  always_comb begin
    if (land_sram) begin
      sram_addr = {land_tag, land_last};
    end else if (line_open) begin
      sram_addr = {line_tag_read, 1'b1};
    end else begin
      sram_addr = {head_tag, 1'b0};
    end
  end

  tdma_sram_256x128 u_sram_low (
    .clk       (clk),
    .ce        (sram_ce),
    .we        (land_sram),
    .addr      (sram_addr),
    .wdata     (land_data[127:0]),
    .rdata     (sram_rdata[127:0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  tdma_sram_256x128 u_sram_high (
    .clk       (clk),
    .ce        (sram_ce),
    .we        (land_sram),
    .addr      (sram_addr),
    .wdata     (land_data[255:128]),
    .rdata     (sram_rdata[255:128]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_rdata = sram_rdata;

  // Output queue toward the scratchpad
  logic line_sent;
  logic tile_sent;

  tdma_stg_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .reserve     (send),
    .has_room    (has_room),
    .fill_valid  (fill_valid),
    .fill_sram   (line_sram),
    .fill_buffer (line_buffer),
    .sram_data   (sram_rdata),
    .buffer_data (buffer_data),
    .fill_beat   (fill_beat),
    .fill_final  (line_final),
    .fill_blank  (line_blank),
    .fill_last   (line_end_tile),
    .sp_valid    (sp_valid),
    .sp_ready    (sp_ready),
    .sp_data     (sp_data),
    .sp_strb     (sp_strb),
    .line_sent   (line_sent),
    .tile_sent   (tile_sent)
  );

  // Count lines from issue until both beats left the port
  logic [7:0] outstanding;
  logic [7:0] outstanding_next;
  logic       error_seen;
  logic       skip_seen;

  assign outstanding_next = outstanding + 8'(line_valid) - 8'(line_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
      stg_room <= 1'b0;
      stg_empty <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      stg_room <= outstanding_next < 8'd127;
      stg_empty <= outstanding_next == 8'd0;
    end
  end

  // Hold the tile's error from its first error beat or a skip to its last
  // beat sent
  // A skip sends the rest of the tile without fetching, as a read error
  // does. Its own flag names the event and drops on a real error, which
  // must still reach software.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      skip_seen <= 1'b0;
    end else begin
      error_seen <= (land_valid && land_err) || skip || (error_seen && !tile_sent);
      skip_seen <= !(land_valid && land_err) && ((skip && !error_seen) || (skip_seen && !tile_sent));
    end
  end

  assign stg_error = error_seen;
  assign stg_retired = line_sent;
  assign stg_tile_done = tile_sent;
  assign stg_tile_error = tile_sent && error_seen;
  assign stg_tile_skip = tile_sent && skip_seen;

  // Arm the checks once the reset has acted
  // The flag feeds the assertions alone. It starts at 0 so that a run from a
  // random start state is not judged before the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that line issue keeps to the room it was given
  a_line_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) line_valid |-> stg_room)
    else $error("staging: line of tag %0d issued without room", line_tag);

  // Check that every beat taken at the input is written and marked within
  // four cycles. A beat dropped on the way fails the same check.
  a_beat_landed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $past(rd_valid, 3) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1) |->
      ($past(land_valid, 2) && $past(land_tag, 2) == $past(rd_tag, 3) && $past(land_last, 2) == $past(rd_last, 3)) ||
      ($past(land_valid, 1) && $past(land_tag, 1) == $past(rd_tag, 3) && $past(land_last, 1) == $past(rd_last, 3)) ||
      (land_valid && land_tag == $past(rd_tag, 3) && land_last == $past(rd_last, 3)))
    else $error("staging: beat of tag %0d not landed within four cycles", $past(rd_tag, 3));

endmodule
