// Memory BIST control
module tdma_top_test_ctrl (
  input  logic             clk,
  input  logic             rst_n,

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
  localparam logic [4:0] HOLD_CYCLES = 5'd28;

  // Cycles from run until the done chain shows every channel's fall
  localparam logic [4:0] RUN_SETTLE = 5'd18;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_PENDING,
    TEST_HOLD,
    TEST_RUN
  } test_state_t;

  test_state_t     state;
  logic            start_synced;
  logic            start_last;
  logic [4:0]      wait_count;
  logic [7:0]      idle_chain;
  logic [7:0]      done_chain;
  logic [7:0][23:0] fail_chain;

  // Start on a rising edge of the synchronized pin
  tdma_sync u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start_synced)
  );

  always_ff @(posedge clk) begin
    start_last <= start_synced;
  end

  // Collect idle, done and fail westward, one register at each channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_chain <= '0;
      done_chain <= '0;
    end else begin
      idle_chain <= {chan_idle[7], chan_idle[6:0] & idle_chain[7:1]};
      done_chain <= {chan_bist_done[7], chan_bist_done[6:0] & done_chain[7:1]};
    end
  end

  // Stage c carries the fail flags of channels c to 7
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int k = 3 * c; k < 24; k++) begin
        if (k < 3 * c + 3) begin
          fail_chain[c][k] <= chan_bist_fail[c][k-3*c];
        end else begin
          fail_chain[c][k] <= fail_chain[c+1][k];
        end
      end
    end
  end

  // Broadcast run eastward
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_bist_run <= '0;
    end else begin
      chan_bist_run <= {chan_bist_run[6:0], state == TEST_RUN};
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
        default: begin
          if (wait_count == 5'd0 && done_chain[0]) begin
            state <= TEST_IDLE;
            bist_done <= 1'b1;
            bist_fail <= fail_chain[0] != '0;
            bist_failed <= fail_chain[0];
          end
        end
      endcase
    end
  end

  assign bist_running = state != TEST_IDLE;
  assign hold_channels = state == TEST_HOLD;

endmodule
