diff -ruN ra/rtl/merganser_oeq.sv rb/rtl/merganser_oeq.sv
--- ra/rtl/merganser_oeq.sv	2026-12-27 17:00:18.762103779 +0000
+++ rb/rtl/merganser_oeq.sv	2026-12-27 17:00:26.510668677 +0000
@@ -115,6 +115,7 @@
   logic         obs_aligned_valid;
   logic [6:0]   word_base;
   logic         slip;
+  logic         cfg_enable;
 
   oeq_obs_align u_obs_align (
     .clk               (clk_core_root),
@@ -133,6 +134,7 @@
     .obs_aligned       (obs_aligned),
     .obs_aligned_valid (obs_aligned_valid),
     .word_base         (word_base),
+    .monitor_enable    (cfg_enable),
     .slip              (slip)
   );
 
@@ -152,7 +154,6 @@
   );
 
   // LMS engine
-  logic         cfg_enable;
   logic [2:0]   cfg_channel;
   logic         cfg_adapt;
   logic [7:0]   cfg_settle;
@@ -226,6 +227,7 @@
     .core_rate      (core_rate),
     .clk_fab        (clk_fab_root),
     .rst_fab_n      (rst_fab_n),
+    .rst_obs_n      (rst_obs_n),
     .fab_in_data    (fab_in_data),
     .fab_in_valid   (fab_in_valid),
     .fab_in_ready   (fab_in_ready),
diff -ruN ra/rtl/oeq_capture.sv rb/rtl/oeq_capture.sv
--- ra/rtl/oeq_capture.sv	2026-12-27 17:00:18.762517505 +0000
+++ rb/rtl/oeq_capture.sv	2026-12-27 17:00:18.777911478 +0000
@@ -1,9 +1,10 @@
 // Capture buffers and packet port.
 // The fab half decodes request packets and keeps the configuration image, the core half carries the
 // requests out and returns responses through a 16-word asynchronous FIFO, and both halves share one link
-// reset. Captures write every presented residual with its own observation word into the eight
-// single-port buffers (observation words into 0 to 3, residual words into 4 to 7), and the packet port
-// reads them back only while no capture runs.
+// reset. The fab half also sees rst_obs_n through a reset synchronizer of its own, so that it stops taking
+// requests at once on a core reset that the host cannot see. Captures write every presented residual with
+// its own observation word into the eight single-port buffers (observation words into 0 to 3, residual
+// words into 4 to 7), and the packet port reads them back only while no capture runs.
 
 module oeq_capture (
   input  logic         clk_core,
@@ -13,6 +14,7 @@
 
   input  logic         clk_fab,
   input  logic         rst_fab_n,
+  input  logic         rst_obs_n,
   input  logic [63:0]  fab_in_data,
   input  logic         fab_in_valid,
   output logic         fab_in_ready,
@@ -59,6 +61,15 @@
     .rst   (fab_rst)
   );
 
+  // Core reset on the fab side
+  logic obs_rst_fab;
+
+  oeq_reset_sync u_rst_sync_obs (
+    .clk   (clk_fab),
+    .rst_n (rst_obs_n),
+    .rst   (obs_rst_fab)
+  );
+
   // Link reset shared by both halves
   logic link_down_fab;
   logic link_clear_fab;
@@ -69,6 +80,7 @@
   logic write_idle;
   logic request_idle;
   logic read_idle;
+  logic switch_pending;
 
   oeq_link_reset u_link_reset (
     .clk_fab         (clk_fab),
@@ -78,13 +90,27 @@
     .link_clear_fab  (link_clear_fab),
     .clk_core        (clk_core),
     .core_rst        (core_rst),
-    .core_quiet      (request_idle && read_idle),
+    .core_quiet      (request_idle && read_idle && !switch_pending),
     .link_down_core  (link_down_core),
     .link_clear_core (link_clear_core)
   );
 
-  // The fab ports go quiet with the fab reset itself, a cycle before link_down_fab follows it
+  // The decoder stops at the first edge after rst_fab_n or rst_obs_n falls, before link_down_fab follows.
+  // The FIFO's read side leaves rst_obs_n out, because its valid, pointer and data registers could see that
+  // reset at different edges and offer a word twice to a host that is not reset with it.
+  logic request_down;
+
   assign fab_down = link_down_fab || fab_rst;
+  assign request_down = fab_down || obs_rst_fab;
+
+  // The fabric's end of the link is reset by rst_fab_n as well, so both handshake outputs drop with the
+  // reset itself rather than at the next edge. The fall goes through the synchronizer's set pin and is
+  // not timed, which is safe only because the fabric is in reset at the same time.
+  logic request_ready;
+  logic response_valid;
+
+  assign fab_in_ready = request_ready && !fab_rst;
+  assign fab_out_valid = response_valid && !fab_rst;
 
   // Fab half
   logic         request_toggle;
@@ -105,11 +131,11 @@
   oeq_packet_decoder u_decoder (
     .clk                (clk_fab),
     .fab_rst            (fab_rst),
-    .link_down          (fab_down),
+    .link_down          (request_down),
     .link_clear         (link_clear_fab),
     .fab_in_data        (fab_in_data),
     .fab_in_valid       (fab_in_valid),
-    .fab_in_ready       (fab_in_ready),
+    .fab_in_ready       (request_ready),
     .out_data           (fab_out_data),
     .out_valid          (fab_out_valid),
     .out_ready          (fab_out_ready),
@@ -195,7 +221,8 @@
     .full               (full),
     .empty              (empty),
     .switch_req         (switch_req),
-    .switch_rate        (switch_rate)
+    .switch_rate        (switch_rate),
+    .switch_pending     (switch_pending)
   );
 
   // Response FIFO
@@ -211,7 +238,7 @@
     .read_down   (fab_down),
     .read_clear  (link_clear_fab),
     .out_data    (fab_out_data),
-    .out_valid   (fab_out_valid),
+    .out_valid   (response_valid),
     .out_ready   (fab_out_ready),
     .write_idle  (write_idle)
   );
diff -ruN ra/rtl/oeq_link_reset.sv rb/rtl/oeq_link_reset.sv
--- ra/rtl/oeq_link_reset.sv	2026-12-27 17:00:18.763142226 +0000
+++ rb/rtl/oeq_link_reset.sv	2026-12-27 17:00:18.778150136 +0000
@@ -1,10 +1,12 @@
 // Common reset of the fab/core link crossing.
-// A reset on either side freezes both halves of the link at once (link_down), and each half clears its
-// crossing registers (toggles, held request, FIFO pointers) only once it sees the other half frozen
-// (link_clear), so that no live half ever sees the other one's registers jump. The core half is released
-// first, when the fab half is cleared and its registers read zero, and the fab half follows when it sees
-// the core half out of reset with its registers at zero. No request is replayed and no stale FIFO word is
-// read, whatever the order or overlap of the two resets.
+// A reset on either side freezes its own half at the next edge and the other half through a three-stage
+// synchronizer (link_down), and each half clears its crossing registers (toggles, held request, FIFO
+// pointers) only once it sees the other half frozen (link_clear), so that no live half ever sees the other
+// one's registers jump. The core half is released first, when the fab half is cleared and its registers
+// read zero, and the fab half follows when it sees the core half out of reset with its registers at zero.
+// No toggle is counted twice and no stale FIFO word is read, whatever the order or overlap of the two
+// resets. The fab ports do not all wait for link_down_fab, since oeq_capture stops fab_in_ready on
+// rst_obs_n and both handshake outputs on rst_fab_n directly.
 
 module oeq_link_reset (
   input  logic clk_fab,
diff -ruN ra/rtl/oeq_obs_align.sv rb/rtl/oeq_obs_align.sv
--- ra/rtl/oeq_obs_align.sv	2026-12-27 17:00:18.763436829 +0000
+++ rb/rtl/oeq_obs_align.sv	2026-12-27 17:28:39.266426830 +0000
@@ -2,7 +2,8 @@
 // The read pointer a0_ptr runs four words ahead of the observation input register and is snapped
 // from the synchronized write pointer on align_snap. The reference word comes back two cycles later and
 // goes into a five-sample window that already has the offset parity applied, so the FIR and the LMS
-// take a fixed sample per tap. The slip monitor watches the pointer distance.
+// take a fixed sample per tap. The slip monitor watches the pointer distance while a channel is enabled
+// and keeps a slip until the next snap.
 
 module oeq_obs_align (
   input  logic         clk,
@@ -28,6 +29,7 @@
   output logic [47:0]  obs_aligned,
   output logic         obs_aligned_valid,
   output logic [6:0]   word_base,
+  input  logic         monitor_enable,
   output logic         slip
 );
 
@@ -114,15 +116,18 @@
   end
 
   // Slip monitor. The write pointer can be sampled one word early or late across the crossing, so the
-  // distance may move by one word either way.
+  // distance may move by one word either way. A slip is kept even when the distance comes back into the
+  // window, because the words written meanwhile are a lap old. Only a snap clears it.
   logic [6:0] distance;
   logic [6:0] distance_at_snap;
   logic [6:0] distance_change;
   logic       snap_follow;
   logic       tracking;
+  logic       slip_seen;
 
   assign distance        = ref_wp_core - a0_ptr;
   assign distance_change = distance - distance_at_snap;
+  assign slip_seen       = tracking && distance_change != 7'd127 && distance_change != 7'd0 && distance_change != 7'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -137,7 +142,7 @@
         distance_at_snap <= distance;
         slip             <= 1'b0;
       end else begin
-        slip <= tracking && distance_change != 7'd127 && distance_change != 7'd0 && distance_change != 7'd1;
+        slip <= slip || monitor_enable && slip_seen;
       end
     end
   end
diff -ruN ra/rtl/oeq_packet_decoder.sv rb/rtl/oeq_packet_decoder.sv
--- ra/rtl/oeq_packet_decoder.sv	2026-12-27 17:00:18.763561613 +0000
+++ rb/rtl/oeq_packet_decoder.sv	2026-12-27 17:00:18.778383714 +0000
@@ -3,7 +3,9 @@
 // request to the core by toggling request_toggle with the image and the request fields held still until
 // the core toggles acknowledge back. fab_in_ready rises again only when the acknowledge is seen and the
 // last word of the response has been taken from fab_out. After a link reset the image is sent once more,
-// as a request without a response, if the host has written it since the last fab reset.
+// as a request without a response, if the host has written it since the last fab reset. A request held
+// when the link goes down is kept and handed to the core after that, unless a word of its response was
+// taken, because the host cannot see a reset of the core side.
 
 module oeq_packet_decoder (
   input  logic         clk,
@@ -101,8 +103,10 @@
   logic two_words;
   logic request_done;
   logic partial;
+  logic replay;
 
-  assign take = fab_in_valid && fab_in_ready;
+  // The port is forced low during fab_rst, so a word moves only when fab_rst is low
+  assign take = fab_in_valid && fab_in_ready && !fab_rst;
   assign two_words = fab_in_data[63:56] == OP_REG_WRITE || fab_in_data[63:56] == OP_COEF_WRITE;
   assign request_done = acknowledge_synced == request_toggle && (request_resend || response_done);
 
@@ -115,6 +119,8 @@
         DOWN: begin
           if (image_loaded) begin
             state <= ISSUE;
+          end else if (replay) begin
+            state <= COMMIT;
           end else if (partial) begin
             fab_in_ready <= 1'b1;
             state <= DATA;
@@ -146,6 +152,8 @@
         WAIT: begin
           if (request_done && !request_resend && request_opcode == OP_RATE_SWITCH) begin
             state <= SWITCH;
+          end else if (request_done && replay) begin
+            state <= COMMIT;
           end else if (request_done && partial) begin
             fab_in_ready <= 1'b1;
             state <= DATA;
@@ -173,7 +181,7 @@
       request_resend <= 1'b1;
     end else if (state == ISSUE) begin
       request_toggle <= !request_toggle;
-    end else if (take) begin
+    end else if (state == COMMIT) begin
       request_resend <= 1'b0;
     end
   end
@@ -195,6 +203,8 @@
 
   // Request fields, held until the core acknowledges. A packet whose header is in when the link
   // resets is kept and completed afterwards, because the host cannot see a reset of the core side.
+  // Words are sorted by partial rather than by state: rst_obs_n can reach state and fab_in_ready at
+  // different edges, and a word that the port took must never be lost.
   always_ff @(posedge clk) begin
     if (held_clear) begin
       partial <= 1'b0;
@@ -204,7 +214,7 @@
       request_start <= 8'd0;
       request_count <= 9'd0;
       request_data <= 36'd0;
-    end else if (take && state == IDLE) begin
+    end else if (take && !partial) begin
       partial <= two_words;
       request_opcode <= fab_in_data[63:56];
       request_tag <= fab_in_data[55:48];
@@ -212,12 +222,23 @@
       request_start <= fab_in_data[23:16];
       request_count <= fab_in_data[8:0];
       request_data <= 36'd0;
-    end else if (take && state == DATA) begin
+    end else if (take) begin
       partial <= 1'b0;
       request_data <= fab_in_data[35:0];
     end
   end
 
+  // Complete request with no response word taken yet, sent again after a link reset
+  always_ff @(posedge clk) begin
+    if (held_clear) begin
+      replay <= 1'b0;
+    end else if (take && (partial || !two_words)) begin
+      replay <= 1'b1;
+    end else if (out_taken) begin
+      replay <= 1'b0;
+    end
+  end
+
   // Configuration image, cleared only after a fab reset
   logic image_write;
 
diff -ruN ra/rtl/oeq_packet_executor.sv rb/rtl/oeq_packet_executor.sv
--- ra/rtl/oeq_packet_executor.sv	2026-12-27 17:00:18.763705252 +0000
+++ rb/rtl/oeq_packet_executor.sv	2026-12-27 17:00:18.778662497 +0000
@@ -67,7 +67,8 @@
   input  logic         empty,
 
   output logic         switch_req,
-  output logic         switch_rate
+  output logic         switch_rate,
+  output logic         switch_pending
 );
 
   localparam logic [7:0] OP_REG_WRITE     = 8'h01;
@@ -439,6 +440,10 @@
     end
   end
 
+  // A switch whose drain was accepted restarts the core even if rst_fab_n drops its request, so the core
+  // half of the link stays down until then and takes no request into the restart
+  assign switch_pending = switch_armed || switch_req;
+
   // Invariants
   always_ff @(posedge clk) begin
     if (!core_rst) begin
