Release 1.2: skip of a faulting tile, channel RTL

diff -ruN a/rtl/tdma_ch_events.sv b/rtl/tdma_ch_events.sv
--- a/rtl/tdma_ch_events.sv
+++ b/rtl/tdma_ch_events.sv
@@ -14,6 +14,7 @@
 
   input  logic              tile_done,
   input  logic              tile_error,
+  input  logic              tile_skip,
   output logic              tile_closed,
 
   output logic              ev_valid,
@@ -25,6 +26,7 @@
 
   logic done_pending;
   logic done_error;
+  logic done_skip;
   logic post_done;
 
   // Hold the tile's end until the event register is free
@@ -37,9 +39,11 @@
     if (!rst_n) begin
       done_pending <= 1'b0;
       done_error <= 1'b0;
+      done_skip <= 1'b0;
     end else if (tile_done) begin
       done_pending <= 1'b1;
       done_error <= tile_error;
+      done_skip <= tile_skip;
     end else if (post_done) begin
       done_pending <= 1'b0;
     end
@@ -59,7 +63,7 @@
       ev_va <= {fault_va, 6'b0};
     end else if (post_done) begin
       ev_valid <= 1'b1;
-      ev_kind <= done_error ? EV_RDERR : EV_DONE;
+      ev_kind <= {done_error, done_skip};
       ev_desc <= desc_index;
       ev_va <= {desc_base, 6'b0};
     end else if (ev_ready) begin
@@ -67,6 +71,24 @@
     end
   end
 
+  // Arm the check once the reset has acted
+  // The flag feeds the assertion alone. It starts at 0 so that a run from a
+  // random start state is not judged before the first reset.
+  logic checks_armed;
+
+  initial checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  // Check that a skipped tile always holds the error state too, which the
+  // kind bits rely on: 2 for a read error, 3 for a skip without one
+  a_skip_with_error: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) done_skip |-> done_error)
+    else $error("events: skipped tile without its error state");
+
   // Close the tile once its event is taken
   assign tile_closed = ev_valid && ev_ready && (ev_kind != EV_FAULT);
 
diff -ruN a/rtl/tdma_ch_regs.sv b/rtl/tdma_ch_regs.sv
--- a/rtl/tdma_ch_regs.sv
+++ b/rtl/tdma_ch_regs.sv
@@ -24,7 +24,9 @@
 
   input  logic                  fault_waiting,
   input  logic [VA_W-1:0]       fault_va,
+  input  logic [QIDX_W-1:0]     desc_index,
   output logic                  resume,
+  output logic                  skip,
 
   input  logic                  line_retired
 );
@@ -45,6 +47,8 @@
   logic        error;
   logic [31:0] rdata;
   logic [31:0] lines_retired;
+  logic        skip_write;
+  logic        skip_named;
 
   // Register the request
   always_ff @(posedge clk) begin
@@ -94,12 +98,19 @@
     assign push_desc[32*w +: 32] = word;
   end
 
+  // Match a skip against the waiting descriptor
+  // A skip that names another descriptor is dropped, so that one repeated
+  // after a lost response can't abandon a later tile.
+  assign skip_write = wdata[0];
+  assign skip_named = (wdata[21:16] == desc_index);
+
   // Decode the access
   always_comb begin
     error = 1'b0;
     rdata = '0;
     push = 1'b0;
     resume = 1'b0;
+    skip = 1'b0;
     if (desc_access) begin
       rdata = push_desc[32*offset[2:0] +: 32];
     end else begin
@@ -113,7 +124,8 @@
           error = write;
         end
         OFFSET_RESUME: begin
-          resume = request && write;
+          resume = request && write && (!skip_write || skip_named);
+          skip = request && write && skip_write && skip_named && fault_waiting;
           error = !write;
         end
         OFFSET_FAULT_VA_LO: begin
diff -ruN a/rtl/tdma_channel.sv b/rtl/tdma_channel.sv
--- a/rtl/tdma_channel.sv
+++ b/rtl/tdma_channel.sv
@@ -75,6 +75,7 @@
   logic [DESC_W-1:0] desc;
   logic              tile_closed;
   logic              resume;
+  logic              skip;
 
   // Walk and split
   logic              row_valid;
@@ -115,6 +116,7 @@
   logic              stg_error;
   logic              stg_tile_done;
   logic              stg_tile_error;
+  logic              stg_tile_skip;
   logic              stg_empty;
   logic              stg_retired;
 
@@ -166,7 +168,9 @@
     .idle          (idle),
     .fault_waiting (fault_waiting),
     .fault_va      ({fault_va, 6'b0}),
+    .desc_index    (queue_head),
     .resume        (resume),
+    .skip          (skip),
     .line_retired  (stg_retired)
   );
 
@@ -314,10 +318,12 @@
     .line_bytes     (line_bytes),
     .line_nofetch   (line_nofetch),
     .line_last      (line_last),
+    .skip           (skip),
     .stg_room       (stg_room),
     .stg_error      (stg_error),
     .stg_tile_done  (stg_tile_done),
     .stg_tile_error (stg_tile_error),
+    .stg_tile_skip  (stg_tile_skip),
     .stg_empty      (stg_empty),
     .stg_retired    (stg_retired),
     .sp_valid       (sp_valid),
@@ -342,6 +348,7 @@
     .fault_posted (fault_posted),
     .tile_done    (stg_tile_done),
     .tile_error   (stg_tile_error),
+    .tile_skip    (stg_tile_skip),
     .tile_closed  (tile_closed),
     .ev_valid     (ev_valid),
     .ev_ready     (ev_ready),
diff -ruN a/rtl/tdma_staging.sv b/rtl/tdma_staging.sv
--- a/rtl/tdma_staging.sv
+++ b/rtl/tdma_staging.sv
@@ -15,11 +15,13 @@
   input  logic [6:0]   line_bytes,
   input  logic         line_nofetch,
   input  logic         line_last,
+  input  logic         skip,
 
   output logic         stg_room,
   output logic         stg_error,
   output logic         stg_tile_done,
   output logic         stg_tile_error,
+  output logic         stg_tile_skip,
   output logic         stg_empty,
   output logic         stg_retired,
 
@@ -355,6 +357,7 @@
   logic [7:0] outstanding;
   logic [7:0] outstanding_next;
   logic       error_seen;
+  logic       skip_seen;
 
   assign outstanding_next = outstanding + 8'(line_valid) - 8'(line_sent);
 
@@ -370,12 +373,18 @@
     end
   end
 
-  // Hold the tile's error from its first error beat to its last beat sent
+  // Hold the tile's error from its first error beat or a skip to its last
+  // beat sent
+  // A skip sends the rest of the tile without fetching, as a read error
+  // does. Its own flag names the event and drops on a real error, which
+  // must still reach software.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_seen <= 1'b0;
+      skip_seen <= 1'b0;
     end else begin
-      error_seen <= (land_valid && land_err) || (error_seen && !tile_sent);
+      error_seen <= (land_valid && land_err) || skip || (error_seen && !tile_sent);
+      skip_seen <= !(land_valid && land_err) && ((skip && !error_seen) || (skip_seen && !tile_sent));
     end
   end
 
@@ -383,6 +392,7 @@
   assign stg_retired = line_sent;
   assign stg_tile_done = tile_sent;
   assign stg_tile_error = tile_sent && error_seen;
+  assign stg_tile_skip = tile_sent && skip_seen;
 
   // Arm the checks once the reset has acted
   // The flag feeds the assertions alone. It starts at 0 so that a run from a
