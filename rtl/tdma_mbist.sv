// Memory BIST march engine
module tdma_mbist #(
  parameter int ADDR_W = 6,
  parameter int DATA_W = 256,
  parameter int GROUPS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  output logic              done,
  output logic [GROUPS-1:0] fail,
  output logic              mem_en,
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic              mem_data,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam int CHUNK_W = 32;
  localparam int CHUNKS = DATA_W / CHUNK_W;
  localparam int GROUP_CHUNKS = CHUNKS / GROUPS;
  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ZERO,
    UP_READ_ZERO,
    DOWN_READ_ONE,
    UP_CHECK_ZERO,
    DRAIN
  } phase_t;

  phase_t            phase;
  logic              write_step;
  logic [ADDR_W-1:0] addr;
  logic [1:0]        drain_count;
  logic              run_q;
  logic              start;
  logic              read;
  logic              expect_one;
  logic              compare_valid;
  logic              compare_one;
  logic [CHUNKS-1:0] chunk_mismatch;

  assign start = run && !run_q;

  // Step through the march
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      phase <= IDLE;
      write_step <= 1'b0;
      addr <= '0;
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      run_q <= run;
      if (start) begin
        phase <= WRITE_ZERO;
        write_step <= 1'b0;
        addr <= '0;
        done <= 1'b0;
      end else if (!run) begin
        phase <= IDLE;
      end else begin
        case (phase)
          WRITE_ZERO: begin
            addr <= addr + 1'b1;
            if (addr == LAST_ADDR) begin
              phase <= UP_READ_ZERO;
            end
          end
          UP_READ_ZERO: begin
            write_step <= !write_step;
            if (write_step) begin
              addr <= addr + 1'b1;
              if (addr == LAST_ADDR) begin
                phase <= DOWN_READ_ONE;
                addr <= LAST_ADDR;
              end
            end
          end
          DOWN_READ_ONE: begin
            write_step <= !write_step;
            if (write_step) begin
              addr <= addr - 1'b1;
              if (addr == '0) begin
                phase <= UP_CHECK_ZERO;
                addr <= '0;
              end
            end
          end
          UP_CHECK_ZERO: begin
            addr <= addr + 1'b1;
            if (addr == LAST_ADDR) begin
              phase <= DRAIN;
              drain_count <= '0;
            end
          end
          DRAIN: begin
            drain_count <= drain_count + 1'b1;
            if (drain_count == 2'd2) begin
              phase <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  // Drive the macro port
  assign mem_en = (phase != IDLE);
  assign mem_ce = (phase == WRITE_ZERO) || (phase == UP_READ_ZERO) || (phase == DOWN_READ_ONE) || (phase == UP_CHECK_ZERO);
  assign mem_we = (phase == WRITE_ZERO) || (write_step && (phase == UP_READ_ZERO || phase == DOWN_READ_ONE));
  assign mem_addr = addr;
  assign mem_data = (phase == UP_READ_ZERO);

  assign read = mem_ce && !mem_we;
  assign expect_one = (phase == DOWN_READ_ONE);

  // Compare in two steps
  // The read data comes straight from the macro, so only a 32-bit slice is
  // reduced before the first register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_one <= 1'b0;
      chunk_mismatch <= '0;
    end else begin
      compare_valid <= read;
      compare_one <= expect_one;
      for (int c = 0; c < CHUNKS; c++) begin
        chunk_mismatch[c] <= compare_valid && (mem_rdata[c*CHUNK_W +: CHUNK_W] != {CHUNK_W{compare_one}});
      end
    end
  end

  // Collect failures by group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (|chunk_mismatch[g*GROUP_CHUNKS +: GROUP_CHUNKS]) begin
          fail[g] <= 1'b1;
        end
      end
    end
  end

endmodule
