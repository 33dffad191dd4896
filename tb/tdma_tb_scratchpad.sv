// Scratchpad port checker
`timescale 1ns / 1ps

module tdma_tb_scratchpad
  import tdma_tb_common::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   channel,

  input  logic         valid,
  output logic         ready,
  input  logic [255:0] data,
  input  logic [31:0]  strb
);

  longint cycle = 0;
  int unsigned line = 0;
  int beat = 0;
  longint beats = 0;

  logic         held_valid = 0;
  logic [255:0] held_data;
  logic [31:0]  held_strb;

  initial begin
    ready = 0;
  end

  // Compare one beat with the head tile
  function automatic void check_beat(input logic [255:0] seen_data, input logic [31:0] seen_strb);
    tile_t tile;
    logic [31:0] strobe;
    logic [47:0] va;
    logic [47:0] pa;
    logic [255:0] expected;
    logic [255:0] mask;
    bit strobe_ok;
    bit blank;
    bit not_fetched;

    if (beat_tiles[channel].size() == 0) begin
      fail($sformatf("channel %0d: scratchpad beat with no tile pending (strb %h)", channel, seen_strb));
      return;
    end
    tile = beat_tiles[channel][0];
    strobe = beat_strobe(tile, line, beat);
    va = line_va(tile, line);

    // From the tile's first failed line on, and on every line of a skipped tile that was
    // not requested before it retires, every strobe is 0
    blank = tile.first_error_line >= 0 && int'(line) >= tile.first_error_line;
    not_fetched = tile.skipped && line >= tile_lines_requested(channel, tile.serial);
    if (blank || not_fetched) begin
      strobe_ok = (seen_strb === 32'h0);
    end else begin
      strobe_ok = (seen_strb === strobe);
    end
    if (!strobe_ok && blank) begin
      fail($sformatf("channel %0d tile %0d line %0d beat %0d (va %h): strb %h, expected 0 from line %0d on after its read error",
                     channel, tile.index, line, beat, va, seen_strb, tile.first_error_line));
    end else if (!strobe_ok && not_fetched) begin
      fail($sformatf("channel %0d tile %0d line %0d beat %0d (va %h): strb %h, expected 0 on a line of a skipped tile that was not fetched",
                     channel, tile.index, line, beat, va, seen_strb));
    end else if (!strobe_ok) begin
      fail($sformatf("channel %0d tile %0d line %0d beat %0d (va %h): strb %h, expected %h",
                     channel, tile.index, line, beat, va, seen_strb, strobe));
    end

    if (seen_strb !== 32'h0) begin
      if (!translate(va, pa)) begin
        fail($sformatf("channel %0d tile %0d line %0d: data for unmapped va %h", channel, tile.index, line, va));
      end else begin
        expected = memory_beat(pa, beat);
        for (int i = 0; i < 32; i++) begin
          mask[8*i +: 8] = {8{seen_strb[i]}};
        end
        if (((seen_data ^ expected) & mask) !== 256'h0) begin
          fail($sformatf("channel %0d tile %0d line %0d beat %0d (va %h pa %h): data %h, expected %h",
                         channel, tile.index, line, beat, va, pa, seen_data & mask, expected & mask));
        end
      end
    end

    // Step to the next beat, and close the tile on its last
    beats++;
    if (beat == 1) begin
      beat = 0;
      line++;
      lines_retired[channel]++;
    end else begin
      beat = 1;
    end
    if (line == tile_lines(tile)) begin
      if (tile.skipped) begin
        tile.first_error_line = close_skipped_tile(channel, tile);
      end
      tile_closed[tile_key(channel, tile.serial)] = cycle;
      if (tile.first_error_line < 0) begin
        lines_done[channel] += tile_lines(tile);
      end
      tiles_done[channel]++;
      last_tile_cycle[channel] = cycle;
      void'(beat_tiles[channel].pop_front());
      line = 0;
      beat = 0;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      line = 0;
      beat = 0;
      held_valid <= 0;
    end else begin
      if (valid === 1'bx) begin
        fail($sformatf("channel %0d: scratchpad valid unknown", channel));
      end

      // Check a beat is held until it is taken
      if (held_valid && (!valid || data !== held_data || strb !== held_strb)) begin
        fail($sformatf("channel %0d: scratchpad beat dropped or changed before ready", channel));
      end
      held_valid <= valid && !ready;
      held_data <= data;
      held_strb <= strb;

      if (valid && ready) begin
        check_beat(data, strb);
      end
    end
    head_lines_written[channel] = line;

    // Drive ready by pattern
    case (ready_mode[channel])
      READY_RANDOM: ready <= ($urandom_range(99, 0) < ready_percent[channel]);
      READY_BURST: ready <= ((cycle % burst_period[channel]) >= burst_low[channel]);
      default: ready <= 1;
    endcase
  end

endmodule
