// Staging bypass buffer
module tdma_stg_buffer #(
  parameter int ENTRIES = 4,
  localparam int EW = $clog2(ENTRIES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         find_valid,
  input  logic [6:0]   find_tag,
  input  logic         find_last,
  input  logic         find_near,
  output logic         find_hit,
  output logic [EW-1:0] find_entry,

  input  logic         write_valid,
  input  logic [EW-1:0] write_entry,
  input  logic         write_beat,
  input  logic [255:0] write_data,

  input  logic [6:0]   head_tag,
  output logic         look_hit,
  output logic [EW-1:0] look_entry,

  input  logic         release_valid,
  input  logic [EW-1:0] release_entry,

  input  logic [EW:0]  read_index,
  output logic [255:0] read_data
);

  logic [ENTRIES-1:0] used;
  logic [6:0]   owner [ENTRIES];
  logic [ENTRIES-1:0] tag_match;
  logic [ENTRIES-1:0] head_match;
  logic         free_any;
  logic [EW-1:0] free_entry;
  logic         allocate;
  logic [255:0] beat_data [2*ENTRIES];

  function automatic logic [EW-1:0] encode(logic [ENTRIES-1:0] match);
    logic [EW-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index |= match[e] ? EW'(e) : '0;
    end
    return index;
  endfunction

  // Match a second beat against the owners
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      tag_match[e] = used[e] && owner[e] == find_tag;
    end
  end

  // Pick the lowest free entry for a first beat
  always_comb begin
    free_any = !(&used);
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!used[e]) begin
        free_entry = EW'(e);
      end
    end
  end

  always_comb begin
    if (find_last) begin
      find_hit = |tag_match;
      find_entry = encode(tag_match);
    end else begin
      find_hit = free_any && find_near;
      find_entry = free_entry;
    end
  end

  assign allocate = find_valid && !find_last && free_any && find_near;

  // Take an entry on a first beat, give it back after retire reads its second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_entry == EW'(e)) begin
          used[e] <= 1'b1;
        end else if (release_valid && release_entry == EW'(e)) begin
          used[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && free_entry == EW'(e)) begin
        owner[e] <= find_tag;
      end
    end
  end

  // Find the retire head in the buffer
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_match[e] = used[e] && owner[e] == head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_hit <= 1'b0;
    end else begin
      look_hit <= |head_match;
    end
  end

  always_ff @(posedge clk) begin
    look_entry <= encode(head_match);
  end

  // Store beats, each behind its own clock gate
  for (genvar b = 0; b < 2 * ENTRIES; b++) begin : g_beat
    logic beat_clk;
    logic [255:0] beat_store;

    tdma_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (write_valid && {write_entry, write_beat} == (EW+1)'(b)),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_store <= write_data;
    end

    assign beat_data[b] = beat_store;
  end

  assign read_data = beat_data[read_index];

endmodule
