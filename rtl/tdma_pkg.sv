// Shared widths
package tdma_pkg;

  // Addresses and pages
  localparam int VA_W = 48;
  localparam int PA_W = 48;
  localparam int VPN_W = 36;
  localparam int PPN_W = 36;
  localparam int LINE_ADDR_W = 42;

  // Lines, tags and beats
  localparam int TAG_W = 7;
  localparam int BEAT_W = 256;
  localparam int STRB_W = 32;
  localparam int AXI_ID_W = 9;

  // Descriptor queue
  localparam int DESC_W = 256;
  localparam int QUEUE_DEPTH = 64;
  localparam int QIDX_W = 6;

  // Register bus
  localparam int REG_ADDR_W = 16;
  localparam int REG_DATA_W = 32;

  // Event kinds
  localparam logic [1:0] EV_DONE = 2'd0;
  localparam logic [1:0] EV_FAULT = 2'd1;
  localparam logic [1:0] EV_RDERR = 2'd2;

endpackage
