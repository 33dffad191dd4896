Release 1.3: the channel's held event in STATUS[11] and the full event queue in EVT_INFO[14]

diff -ruN a/rtl/tdma_ch_regs.sv b/rtl/tdma_ch_regs.sv
--- a/rtl/tdma_ch_regs.sv
+++ b/rtl/tdma_ch_regs.sv
@@ -21,6 +21,7 @@
   input  logic [QIDX_W-1:0]     push_index,
   input  logic                  active,
   input  logic                  idle,
+  input  logic                  event_held,
 
   input  logic                  fault_waiting,
   input  logic [VA_W-1:0]       fault_va,
@@ -120,7 +121,7 @@
           error = !write || !push_ok;
         end
         OFFSET_STATUS: begin
-          rdata = {10'b0, push_index, 5'b0, idle, fault_waiting, active, 1'b0, queue_count};
+          rdata = {10'b0, push_index, 4'b0, event_held, idle, fault_waiting, active, 1'b0, queue_count};
           error = write;
         end
         OFFSET_RESUME: begin
diff -ruN a/rtl/tdma_channel.sv b/rtl/tdma_channel.sv
--- a/rtl/tdma_channel.sv
+++ b/rtl/tdma_channel.sv
@@ -166,6 +166,7 @@
     .push_index    (queue_tail),
     .active        (active),
     .idle          (idle),
+    .event_held    (ev_valid),
     .fault_waiting (fault_waiting),
     .fault_va      ({fault_va, 6'b0}),
     .desc_index    (queue_head),
diff -ruN a/rtl/tdma_cluster.sv b/rtl/tdma_cluster.sv
--- a/rtl/tdma_cluster.sv
+++ b/rtl/tdma_cluster.sv
@@ -175,6 +175,7 @@
 
   // Event queue head
   logic                event_valid;
+  logic                event_full;
   logic [7:0]          event_seq;
   logic [1:0]          event_kind;
   logic [2:0]          event_chan;
@@ -833,6 +834,7 @@
     .ev_desc     (chan_ev_desc),
     .ev_va       (chan_ev_va),
     .head_valid  (event_valid),
+    .full        (event_full),
     .head_seq    (event_seq),
     .head_kind   (event_kind),
     .head_chan   (event_chan),
@@ -886,6 +888,7 @@
     .chan_rsp_rdata (chan_reg_rsp_rdata),
     .hold_channels  (hold_channels),
     .event_valid    (event_valid),
+    .event_full     (event_full),
     .event_seq      (event_seq),
     .event_kind     (event_kind),
     .event_chan     (event_chan),
diff -ruN a/rtl/tdma_top_event_queue.sv b/rtl/tdma_top_event_queue.sv
--- a/rtl/tdma_top_event_queue.sv
+++ b/rtl/tdma_top_event_queue.sv
@@ -17,6 +17,7 @@
 
   // Oldest event and pop
   output logic              head_valid,
+  output logic              full,
   output logic [7:0]        head_seq,
   output logic [1:0]        head_kind,
   output logic [2:0]        head_chan,
@@ -217,6 +218,10 @@
   assign {head_kind, head_chan, head_desc, head_va[47:6]} = entry[head];
   assign head_va[5:0] = '0;
 
+  // Read the full state from the count's top bit, since the count never
+  // goes past 16
+  assign full = count[4];
+
   // Queue bounds
   assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) write |-> count < 5'd16)
     else $error("event queue: write to a full queue");
diff -ruN a/rtl/tdma_top_reg_bus.sv b/rtl/tdma_top_reg_bus.sv
--- a/rtl/tdma_top_reg_bus.sv
+++ b/rtl/tdma_top_reg_bus.sv
@@ -28,6 +28,7 @@
   // Top registers
   input  logic              hold_channels,
   input  logic              event_valid,
+  input  logic              event_full,
   input  logic [7:0]        event_seq,
   input  logic [1:0]        event_kind,
   input  logic [2:0]        event_chan,
@@ -226,7 +227,7 @@
       10'd1: begin
         top_err = req_write;
         if (event_valid) begin
-          top_rdata = {1'b1, 7'd0, event_seq, 2'd0, event_kind, 1'b0, event_chan, 2'd0, event_desc};
+          top_rdata = {1'b1, 7'd0, event_seq, 1'b0, event_full, event_kind, 1'b0, event_chan, 2'd0, event_desc};
         end
       end
       10'd2: begin
