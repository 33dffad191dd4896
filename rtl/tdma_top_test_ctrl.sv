// Memory BIST control
module tdma_top_test_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       stage_rst_n,

  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail,
  output logic             bist_running,
  output logic [23:0]      bist_failed,
  output logic             hold_channels,

  // Channels
  input  logic [7:0]       chan_idle,
  output logic [7:0]       chan_bist_run,
  input  logic [7:0]       chan_bist_done,
  input  logic [7:0][2:0]  chan_bist_fail
);

  // Hold off channel register accesses long enough for one already issued to reach
  // channel 7, change its idle flag, and for that flag to come back west.
  localparam logic [4:0] HOLD_CYCLES = 5'd29;

  // Cycles from run until the done chain shows every channel's fall
  localparam logic [4:0] RUN_SETTLE = 5'd18;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_PENDING,
    TEST_HOLD,
    TEST_RUN,
    TEST_READ
  } test_state_t;

  test_state_t     state;
  logic            start_synced;
  logic            start_last;
  logic [4:0]      wait_count;
  logic [5:0]      read_count;
  logic [7:0]      idle_chain;
  logic [7:0]      done_chain;
  logic [24:0]     fail_shift;
  logic [23:0]     fail_read;

  // Start on a rising edge of the synchronized pin
  tdma_sync u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start_synced)
  );

  always_ff @(posedge clk) begin
    start_last <= start_synced;
  end

  // Collect idle and done westward, one register at each channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        idle_chain[c] <= 1'b0;
        done_chain[c] <= 1'b0;
      end else if (c == 7) begin
        idle_chain[c] <= chan_idle[c];
        done_chain[c] <= chan_bist_done[c];
      end else begin
        idle_chain[c] <= chan_idle[c] && idle_chain[c+1];
        done_chain[c] <= chan_bist_done[c] && done_chain[c+1];
      end
    end
  end

  // Shift the fail flags westward once the run ends
  // Each stage holds its channel's three flags while its run bit is high and shifts
  // from the first cycle that it is low. The run's fall moves east one stage a cycle
  // while the flags move west, so flag m of channel c reaches bit 0 in slot 4c+m after
  // the fall, and every fourth slot carries nothing.
  assign fail_shift[24] = 1'b0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 24; k++) begin
      if (chan_bist_run[k / 3]) begin
        fail_shift[k] <= chan_bist_fail[k / 3][k % 3];
      end else begin
        fail_shift[k] <= fail_shift[k+1];
      end
    end
  end

  // Broadcast run eastward
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        chan_bist_run[c] <= 1'b0;
      end else if (c == 0) begin
        chan_bist_run[c] <= state == TEST_RUN;
      end else begin
        chan_bist_run[c] <= chan_bist_run[c-1];
      end
    end
  end

  // Take the flags off the shift, skipping the empty slots
  // read_count is 1 + slot, so a count that is a multiple of four marks an empty slot.
  always_ff @(posedge clk) begin
    if (state != TEST_READ) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == TEST_READ && read_count[1:0] != 2'd0) begin
      fail_read <= {fail_shift[0], fail_read[23:1]};
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TEST_IDLE;
      wait_count <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_failed <= '0;
    end else begin
      if (wait_count != 5'd0) begin
        wait_count <= wait_count - 5'd1;
      end
      case (state)
        TEST_IDLE: begin
          if (start_synced && !start_last) begin
            state <= TEST_PENDING;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_failed <= '0;
          end
        end
        TEST_PENDING: begin
          if (idle_chain[0]) begin
            state <= TEST_HOLD;
            wait_count <= HOLD_CYCLES;
          end
        end
        TEST_HOLD: begin
          if (wait_count == 5'd0) begin
            if (idle_chain[0]) begin
              state <= TEST_RUN;
              wait_count <= RUN_SETTLE;
            end else begin
              state <= TEST_PENDING;
            end
          end
        end
        TEST_RUN: begin
          if (wait_count == 5'd0 && done_chain[0]) begin
            state <= TEST_READ;
          end
        end
        default: begin
          if (read_count == 6'd32) begin
            state <= TEST_IDLE;
            bist_done <= 1'b1;
            bist_fail <= fail_read != '0;
            bist_failed <= fail_read;
          end
        end
      endcase
    end
  end

  assign bist_running = state != TEST_IDLE;
  assign hold_channels = state == TEST_HOLD;

endmodule
