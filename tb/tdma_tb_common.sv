// Bench types, shared state and reference functions
`timescale 1ns / 1ps

package tdma_tb_common;

  localparam int CHANNELS = 8;

  // Register map
  localparam logic [15:0] REG_ID = 16'h8000;
  localparam logic [15:0] REG_EVT_INFO = 16'h8004;
  localparam logic [15:0] REG_EVT_VA_LO = 16'h8008;
  localparam logic [15:0] REG_EVT_VA_HI = 16'h800C;
  localparam logic [15:0] REG_EVT_POP = 16'h8010;
  localparam logic [15:0] REG_BIST = 16'h8014;
  localparam logic [11:0] REG_DESC0 = 12'h000;
  localparam logic [11:0] REG_PUSH = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h024;
  localparam logic [11:0] REG_RESUME = 12'h028;
  localparam logic [11:0] REG_FAULT_VA_LO = 12'h02C;
  localparam logic [11:0] REG_FAULT_VA_HI = 12'h030;
  localparam logic [11:0] REG_LINES = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h7D4A0100;

  localparam int KIND_DONE = 0;
  localparam int KIND_FAULT = 1;
  localparam int KIND_READ_ERROR = 2;
  localparam int KIND_SKIPPED = 3;

  // One pushed descriptor as the bench sees it
  typedef struct {
    int unsigned channel;
    int unsigned index;
    int unsigned serial;
    logic [47:0] base;
    int unsigned length;
    int unsigned count1;
    int unsigned count2;
    int unsigned count3;
    logic [47:0] stride1;
    logic [47:0] stride2;
    logic [47:0] stride3;
    int first_error_line;
    int unsigned line_offset;
    bit skipped;
    int stop_line;
  } tile_t;

  // Error count and messages
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR at %.3f ns: %s", $realtime, message);
  endfunction

  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic void note(input string message);
    $display("[%.1f ns] %s", $realtime, message);
  endfunction

  // Page table, keyed by 4 KB page and by 2 MB page
  logic [35:0] pages_4k [logic [35:0]];
  logic [35:0] pages_2m [logic [26:0]];

  function automatic void map_4k(input logic [35:0] vpn, input logic [35:0] ppn);
    pages_4k[vpn] = ppn;
  endfunction

  function automatic void map_2m(input logic [35:0] vpn, input logic [35:0] ppn);
    pages_2m[vpn[35:9]] = ppn;
  endfunction

  function automatic void unmap_4k(input logic [35:0] vpn);
    if (pages_4k.exists(vpn)) begin
      pages_4k.delete(vpn);
    end
  endfunction

  // Look a page up as the IOMMU does, 4 KB entries first
  function automatic bit lookup(input logic [35:0] vpn, output logic [35:0] ppn, output bit huge);
    huge = 0;
    ppn = '0;
    if (pages_4k.exists(vpn)) begin
      ppn = pages_4k[vpn];
      return 1;
    end
    if (pages_2m.exists(vpn[35:9])) begin
      ppn = pages_2m[vpn[35:9]];
      huge = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit translate(input logic [47:0] va, output logic [47:0] pa);
    logic [35:0] ppn;
    bit huge;
    bit mapped;
    mapped = lookup(va[47:12], ppn, huge);
    if (huge) begin
      pa = {ppn[35:9], va[20:0]};
    end else begin
      pa = {ppn, va[11:0]};
    end
    return mapped;
  endfunction

  // Memory contents, a hash of the physical byte address
  function automatic logic [31:0] memory_word(input logic [47:0] address);
    logic [63:0] product;
    product = {16'h0, address} * 64'h9E3779B97F4A7C15;
    return product[63:32] ^ product[31:0] ^ {16'h0, address[47:32]};
  endfunction

  function automatic logic [255:0] memory_beat(input logic [47:0] line_address, input int beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = memory_word({line_address[47:6], 6'h0} + 48'(32 * beat + 4 * word));
    end
    return data;
  endfunction

  // Lines that answer with SLVERR, with the beats that carry it (bit 0 beat 0, bit 1 beat 1)
  logic [1:0] error_lines [logic [41:0]];

  // Tile walk
  function automatic int unsigned lines_per_row(input tile_t tile);
    return (tile.length + 63) / 64;
  endfunction

  function automatic int unsigned tile_rows(input tile_t tile);
    return (tile.count1 + 1) * (tile.count2 + 1) * (tile.count3 + 1);
  endfunction

  function automatic int unsigned tile_lines(input tile_t tile);
    return lines_per_row(tile) * tile_rows(tile);
  endfunction

  function automatic logic [47:0] row_va(input tile_t tile, input int unsigned row);
    int unsigned i1;
    int unsigned i2;
    int unsigned i3;
    logic [47:0] address;
    i1 = row % (tile.count1 + 1);
    i2 = (row / (tile.count1 + 1)) % (tile.count2 + 1);
    i3 = row / ((tile.count1 + 1) * (tile.count2 + 1));
    address = {tile.base[47:6], 6'h0};
    address = address + 48'(i1) * {tile.stride1[47:6], 6'h0};
    address = address + 48'(i2) * {tile.stride2[47:6], 6'h0};
    address = address + 48'(i3) * {tile.stride3[47:6], 6'h0};
    return address;
  endfunction

  function automatic logic [47:0] line_va(input tile_t tile, input int unsigned line);
    int unsigned per_row;
    per_row = lines_per_row(tile);
    return row_va(tile, line / per_row) + 48'(64 * (line % per_row));
  endfunction

  // Strobe of beat b of line l within a row of L bytes
  function automatic logic [31:0] beat_strobe(input tile_t tile, input int unsigned line, input int beat);
    int unsigned first_byte;
    logic [31:0] strobe;
    first_byte = 64 * (line % lines_per_row(tile)) + 32 * beat;
    for (int i = 0; i < 32; i++) begin
      strobe[i] = (first_byte + i) < tile.length;
    end
    return strobe;
  endfunction

  // Find the first line of a tile that the memory answers with an error
  function automatic int first_error(input tile_t tile);
    logic [47:0] pa;
    if (error_lines.num() == 0) begin
      return -1;
    end
    for (int unsigned line = 0; line < tile_lines(tile); line++) begin
      if (translate(line_va(tile, line), pa) && error_lines.exists(pa[47:6])) begin
        return int'(line);
      end
    end
    return -1;
  endfunction

  // A span starts at a row start or at a 4 KB boundary inside a row
  function automatic bit is_span_start(input tile_t tile, input logic [47:0] va);
    logic [47:0] address;
    for (int unsigned line = 0; line < tile_lines(tile); line++) begin
      address = line_va(tile, line);
      if (address == va && ((line % lines_per_row(tile)) == 0 || address[11:0] == 12'h0)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Descriptor word w of a tile
  function automatic logic [31:0] descriptor_word(input tile_t tile, input int word);
    logic [255:0] descriptor;
    descriptor = '0;
    descriptor[47:0] = tile.base;
    descriptor[63:48] = 16'(tile.length - 1);
    descriptor[79:64] = 16'(tile.count1);
    descriptor[95:80] = 16'(tile.count2);
    descriptor[111:96] = 16'(tile.count3);
    descriptor[159:112] = tile.stride1;
    descriptor[207:160] = tile.stride2;
    descriptor[255:208] = tile.stride3;
    return descriptor[32*word +: 32];
  endfunction

  function automatic tile_t make_tile(input int unsigned channel, input logic [47:0] base,
                                      input int unsigned length, input int unsigned rows,
                                      input logic [47:0] stride1);
    tile_t tile;
    tile.channel = channel;
    tile.index = 0;
    tile.serial = 0;
    tile.base = base;
    tile.length = length;
    tile.count1 = rows - 1;
    tile.count2 = 0;
    tile.count3 = 0;
    tile.stride1 = stride1;
    tile.stride2 = '0;
    tile.stride3 = '0;
    tile.first_error_line = -1;
    tile.line_offset = 0;
    tile.skipped = 0;
    tile.stop_line = -1;
    return tile;
  endfunction

  // Scratchpad ready patterns, by channel
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST = 2;

  int ready_mode [CHANNELS] = '{default: READY_ALWAYS};
  int ready_percent [CHANNELS] = '{default: 50};
  int burst_low [CHANNELS] = '{default: 8};
  int burst_period [CHANNELS] = '{default: 80};

  // Per-channel expectations, emptied by a core reset
  tile_t beat_tiles [CHANNELS][$];
  tile_t event_tiles [CHANNELS][$];
  int unsigned tiles_pushed [CHANNELS];
  int unsigned tiles_done [CHANNELS];
  int unsigned lines_done [CHANNELS];
  longint last_tile_cycle [CHANNELS];
  int unsigned next_index [CHANNELS];
  int unsigned lines_pushed [CHANNELS];
  int unsigned event_sequence = 0;

  // Line tag order per channel: the tag of the first line seen after a reset or a BIST
  // run fixes the count, and each later line takes the next tag in tile order
  bit          tag_known [CHANNELS];
  logic [6:0]  tag_base [CHANNELS];
  int unsigned tag_serial [CHANNELS];
  int unsigned tag_next_line [CHANNELS];

  // Lines of the head tile written to each scratchpad so far
  int unsigned head_lines_written [CHANNELS];

  // Cycle at which each tile's last beat left, and the tag of its first line, by tile_key
  longint tile_closed [int];
  logic [6:0] first_tags [int];

  function automatic int tile_key(input int channel, input int unsigned serial);
    return channel * 65536 + int'(serial);
  endfunction

  // Line requests seen per channel, as core cycle numbers
  longint ar_cycles [CHANNELS][$];

  // Lines requested and lines retired per channel, for the 128-slot limit
  longint lines_requested [CHANNELS];
  longint lines_retired [CHANNELS];
  longint most_lines_held [CHANNELS];

  function automatic void clear_core_state();
    for (int c = 0; c < CHANNELS; c++) begin
      beat_tiles[c].delete();
      event_tiles[c].delete();
      tiles_pushed[c] = 0;
      tiles_done[c] = 0;
      lines_done[c] = 0;
      next_index[c] = 0;
      lines_pushed[c] = 0;
      tag_known[c] = 0;
      ar_cycles[c].delete();
      lines_requested[c] = 0;
      lines_retired[c] = 0;
    end
    tile_closed.delete();
    first_tags.delete();
    event_sequence = 0;
  endfunction

  // Check a line request against the head tile: lines go out once each, in tile order,
  // and their tags count every line of every tile, fetched or not
  function automatic void check_line_request(input int channel, input logic [6:0] tag,
                                             input logic [47:0] address);
    tile_t head;
    int unsigned line;
    logic [47:0] pa;
    logic [6:0] expected;

    if (beat_tiles[channel].size() == 0) begin
      fail($sformatf("channel %0d: line %h requested with no tile pending", channel, address));
      return;
    end
    head = beat_tiles[channel][0];
    line = (tag_known[channel] && tag_serial[channel] == head.serial) ? tag_next_line[channel] : 0;
    if (line >= tile_lines(head) || !translate(line_va(head, line), pa) || pa[47:6] !== address[47:6]) begin
      fail($sformatf("channel %0d: line %h requested, expected line %0d of descriptor %0d at %h",
                     channel, address, line, head.index, pa));
    end
    if (!tag_known[channel]) begin
      tag_known[channel] = 1;
      tag_base[channel] = tag - 7'(head.line_offset + line);
    end
    expected = tag_base[channel] + 7'(head.line_offset + line);
    if (tag !== expected) begin
      fail($sformatf("channel %0d: line %0d of descriptor %0d has tag %0d, expected %0d",
                     channel, line, head.index, tag, expected));
    end
    if (head.skipped && head.stop_line >= 0 && int'(line) >= head.stop_line) begin
      fail($sformatf("channel %0d: line %0d of skipped descriptor %0d requested, none from line %0d on may be",
                     channel, line, head.index, head.stop_line));
    end
    if (line == 0) begin
      first_tags[tile_key(channel, head.serial)] = tag;
    end
    tag_serial[channel] = head.serial;
    tag_next_line[channel] = line + 1;
  endfunction

  // Lines of a tile requested at its port so far
  function automatic int unsigned tile_lines_requested(input int channel, input int unsigned serial);
    if (tag_known[channel] && tag_serial[channel] == serial) begin
      return tag_next_line[channel];
    end
    return 0;
  endfunction

  // Mark a tile skipped before its skip is written, since its unfetched lines may retire
  // before the write's response is back. No line from stop_line on may be requested.
  function automatic void mark_skip(input int channel, input int unsigned serial, input int stop_line);
    for (int i = 0; i < beat_tiles[channel].size(); i++) begin
      if (beat_tiles[channel][i].serial == serial) begin
        beat_tiles[channel][i].skipped = 1;
        beat_tiles[channel][i].stop_line = stop_line;
      end
    end
    for (int i = 0; i < event_tiles[channel].size(); i++) begin
      if (event_tiles[channel][i].serial == serial) begin
        event_tiles[channel][i].skipped = 1;
        event_tiles[channel][i].stop_line = stop_line;
      end
    end
  endfunction

  // Close a skipped tile. An error on a line that was never fetched was never seen, so
  // its event is a skip unless a fetched line failed. Returns the tile's first failed line.
  function automatic int close_skipped_tile(input int channel, input tile_t tile);
    int unsigned fetched;
    int first_failed;
    fetched = tile_lines_requested(channel, tile.serial);
    first_failed = tile.first_error_line;
    if (first_failed >= int'(fetched)) begin
      first_failed = -1;
    end
    for (int i = 0; i < event_tiles[channel].size(); i++) begin
      if (event_tiles[channel][i].serial == tile.serial) begin
        event_tiles[channel][i].first_error_line = first_failed;
      end
    end
    note($sformatf("channel %0d descriptor %0d skipped: %0d of %0d lines fetched, first failed line %0d",
                   channel, tile.index, fetched, tile_lines(tile), first_failed));
    return first_failed;
  endfunction

  function automatic bit all_tiles_done();
    for (int c = 0; c < CHANNELS; c++) begin
      if (beat_tiles[c].size() != 0 || event_tiles[c].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

endpackage
