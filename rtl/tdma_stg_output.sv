// Staging retire output queue
module tdma_stg_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         reserve,
  output logic         has_room,

  input  logic         fill_valid,
  input  logic         fill_sram,
  input  logic         fill_buffer,
  input  logic [255:0] sram_data,
  input  logic [255:0] buffer_data,
  input  logic         fill_beat,
  input  logic [5:0]   fill_final,
  input  logic         fill_blank,
  input  logic         fill_last,

  output logic         sp_valid,
  input  logic         sp_ready,
  output logic [255:0] sp_data,
  output logic [31:0]  sp_strb,

  output logic         line_sent,
  output logic         tile_sent
);

  // Three entries keep one beat per cycle with the room count taken from
  // flops, a cycle behind the pops. Two more let SRAM reads go on through
  // a scratchpad stall, which a backlog held in the SRAM needs to drain.
  localparam int DEPTH = 5;
  localparam int SLOTS = DEPTH + 1;
  localparam int OW = $clog2(SLOTS + 1);

  logic [OW-1:0] occupancy;
  logic         pop;

  logic         read_valid;
  logic [255:0] read_data;
  logic [31:0]  read_strb;
  logic         read_end;
  logic         read_last;
  logic         read_move;
  logic         read_clk;
  logic [31:0]  fill_strb;

  logic [DEPTH-1:0] entry_valid;
  logic [255:0]     entry_data [DEPTH];
  logic [31:0]      entry_strb [DEPTH];
  logic [DEPTH-1:0] entry_end;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] shift_in;
  logic [DEPTH-1:0] take_read;
  logic [DEPTH-1:0] entry_next;

  assign pop = entry_valid[0] && sp_ready;

  // Count beats reserved from issue until they leave the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      has_room <= 1'b0;
    end else begin
      occupancy <= occupancy + OW'(reserve) - OW'(pop);
      has_room <= occupancy + OW'(reserve) - OW'(pop) < OW'(SLOTS);
    end
  end

  // Form the strobes of the beat being read
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fill_strb[i] = !fill_blank && {fill_beat, 5'(i)} <= fill_final;
    end
  end

  // Register the SRAM or buffer beat before it fans out
  tdma_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ({256{fill_sram}} & sram_data) | ({256{fill_buffer}} & buffer_data);
    read_strb <= fill_strb;
    read_end <= fill_beat;
    read_last <= fill_last;
  end

  assign read_move = read_valid && (!entry_valid[DEPTH-1] || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fill_valid || (read_valid && !read_move);
    end
  end

  // Shift the queue on a pop and put the read beat behind the last valid entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic above;
      logic below;
      above = (i < DEPTH - 1) ? entry_valid[(i + 1) % DEPTH] : 1'b0;
      below = (i > 0) ? entry_valid[(i + DEPTH - 1) % DEPTH] : 1'b1;
      shift_in[i] = pop && above;
      if (pop) begin
        take_read[i] = read_move && entry_valid[i] && !above;
        entry_next[i] = above || take_read[i];
      end else begin
        take_read[i] = read_move && !entry_valid[i] && below;
        entry_next[i] = entry_valid[i] || take_read[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [255:0] next_data;
    logic [31:0] next_strb;
    logic next_end;
    logic next_last;
    logic [255:0] store_data;
    logic [31:0] store_strb;
    logic store_end;
    logic store_last;

    if (i < DEPTH - 1) begin : g_shift
      assign next_data = shift_in[i] ? entry_data[i + 1] : read_data;
      assign next_strb = shift_in[i] ? entry_strb[i + 1] : read_strb;
      assign next_end = shift_in[i] ? entry_end[i + 1] : read_end;
      assign next_last = shift_in[i] ? entry_last[i + 1] : read_last;
    end else begin : g_tail
      assign next_data = read_data;
      assign next_strb = read_strb;
      assign next_end = read_end;
      assign next_last = read_last;
    end

    // Open the gate in reset too, so that the port strobes start at 0
    tdma_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift_in[i] || take_read[i] || (i == 0 && !rst_n)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store_data <= next_data;
      store_end <= next_end;
      store_last <= next_last;
    end

    if (i == 0) begin : g_port
      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          store_strb <= '0;
        end else begin
          store_strb <= next_strb;
        end
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        store_strb <= next_strb;
      end
    end

    assign entry_data[i] = store_data;
    assign entry_strb[i] = store_strb;
    assign entry_end[i] = store_end;
    assign entry_last[i] = store_last;
  end

  // Drive the port from the head entry
  assign sp_valid = entry_valid[0];
  assign sp_data = entry_data[0];
  assign sp_strb = entry_strb[0];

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

  // Check that the room count never lets a read overwrite a waiting beat
  a_read_kept: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) fill_valid |-> !read_valid || read_move)
    else $error("staging: retire read arrived with the read register held");

  // Report lines and tiles that left the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sent <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      line_sent <= pop && entry_end[0];
      tile_sent <= pop && entry_end[0] && entry_last[0];
    end
  end

endmodule
