// Channel registers
module tdma_ch_regs
  import tdma_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  reg_req_valid,
  input  logic                  reg_req_write,
  input  logic [11:2]           reg_req_addr,
  input  logic [REG_DATA_W-1:0] reg_req_wdata,
  output logic                  reg_rsp_valid,
  output logic                  reg_rsp_err,
  output logic [REG_DATA_W-1:0] reg_rsp_rdata,

  output logic                  push,
  output logic [DESC_W-1:0]     push_desc,
  input  logic                  push_ok,
  input  logic [6:0]            queue_count,
  input  logic [QIDX_W-1:0]     push_index,
  input  logic                  active,
  input  logic                  idle,
  input  logic                  event_held,

  input  logic                  fault_waiting,
  input  logic [VA_W-1:0]       fault_va,
  input  logic [QIDX_W-1:0]     desc_index,
  output logic                  resume,
  output logic                  skip,

  input  logic                  line_retired
);

  localparam logic [9:0] OFFSET_PUSH = 10'd8;
  localparam logic [9:0] OFFSET_STATUS = 10'd9;
  localparam logic [9:0] OFFSET_RESUME = 10'd10;
  localparam logic [9:0] OFFSET_FAULT_VA_LO = 10'd11;
  localparam logic [9:0] OFFSET_FAULT_VA_HI = 10'd12;
  localparam logic [9:0] OFFSET_LINES = 10'd13;

  logic        request;
  logic        write;
  logic [9:0]  offset;
  logic [31:0] wdata;
  logic        desc_access;
  logic        desc_write;
  logic        error;
  logic [31:0] rdata;
  logic [31:0] lines_retired;
  logic        skip_write;
  logic        skip_named;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req_valid) begin
      write <= reg_req_write;
      offset <= reg_req_addr;
      wdata <= reg_req_wdata;
    end
  end

  assign desc_access = (offset[9:3] == '0);
  assign desc_write = request && write && desc_access;

  // Assemble the descriptor
  // Each word has its own clock gate because the words load only on their
  // own writes. Reset is part of the enable so that reset reaches the words.
  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word;

    assign word_enable = !rst_n || (desc_write && offset[2:0] == w);

    tdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= wdata;
      end
    end

    assign push_desc[32*w +: 32] = word;
  end

  // Match a skip against the waiting descriptor
  // A skip that names another descriptor is dropped, so that one repeated
  // after a lost response can't abandon a later tile.
  assign skip_write = wdata[0];
  assign skip_named = (wdata[21:16] == desc_index);

  // Decode the access
  always_comb begin
    error = 1'b0;
    rdata = '0;
    push = 1'b0;
    resume = 1'b0;
    skip = 1'b0;
    if (desc_access) begin
      rdata = push_desc[32*offset[2:0] +: 32];
    end else begin
      case (offset)
        OFFSET_PUSH: begin
          push = request && write && push_ok;
          error = !write || !push_ok;
        end
        OFFSET_STATUS: begin
          rdata = {10'b0, push_index, 4'b0, event_held, idle, fault_waiting, active, 1'b0, queue_count};
          error = write;
        end
        OFFSET_RESUME: begin
          resume = request && write && (!skip_write || skip_named);
          skip = request && write && skip_write && skip_named && fault_waiting;
          error = !write;
        end
        OFFSET_FAULT_VA_LO: begin
          rdata = fault_va[31:0];
          error = write;
        end
        OFFSET_FAULT_VA_HI: begin
          rdata = {16'b0, fault_va[47:32]};
          error = write;
        end
        OFFSET_LINES: begin
          rdata = lines_retired;
          error = write;
        end
        default: begin
          error = 1'b1;
        end
      endcase
    end
  end

  // Answer one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_err <= 1'b0;
      reg_rsp_rdata <= '0;
    end else begin
      reg_rsp_valid <= request;
      reg_rsp_err <= request && error;
      reg_rsp_rdata <= (request && !write) ? rdata : '0;
    end
  end

  // Count retired lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_retired <= '0;
    end else if (line_retired) begin
      lines_retired <= lines_retired + 1'b1;
    end
  end

endmodule
