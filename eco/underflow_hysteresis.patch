--- a/rtl/mst_slot_allocator.sv
+++ b/rtl/mst_slot_allocator.sv
@@ -52,6 +52,7 @@
 
   localparam int AVAIL_WIDTH = $clog2(4 * PREFETCH_DEPTH + 1);
   localparam logic [3:0] LAST_ENTRY = 4'(PREFETCH_DEPTH - 1);
+  localparam logic [AVAIL_WIDTH-1:0] RESUME_AVAIL = AVAIL_WIDTH'(16);
 
   localparam logic [7:0] STATUS_ADDRESS = 8'h01;
   localparam logic [7:0] ACT_ADDRESS = 8'h02;
@@ -102,6 +103,7 @@
   logic [3:0][7:0]  bytes_left;
   logic [3:0]       half;
   logic [3:0][15:0] underflow_count;
+  logic [3:0]       underflow_hold;
 
   // Candidates of every stream
   logic [3:0][12:0] low_sum;
@@ -118,6 +120,7 @@
   logic [3:0][2:0]  words_refilled;
   logic [3:0][2:0]  words_taken;
   logic [3:0]       avail_nonzero;
+  logic [3:0]       video_held;
   logic [3:0]       words_nonzero;
   logic [3:0]       bytes_nonzero;
   logic [3:0]       last_bytes;
@@ -193,6 +196,7 @@
       high_kept[k] = acc[k][17:12] + xy[k][17:12] + {5'd0, carry[k]};
       high_reduced[k] = acc[k][17:12] - rest[k][5:0] + {5'd0, carry[k]};
       avail_nonzero[k] = avail[k] != '0;
+      video_held[k] = underflow_hold[k] && avail[k] < RESUME_AVAIL;
       avail_refilled[k] = avail[k] + (refill_valid[k] ? AVAIL_WIDTH'(4) : AVAIL_WIDTH'(0));
       avail_taken[k] = avail[k] + (refill_valid[k] ? AVAIL_WIDTH'(3) : '1);
       words_refilled[k] = words[k] + {2'd0, secondary_refill_valid[k]};
@@ -215,13 +219,13 @@
       end
       if (!due[k]) begin
         stream_kind[k] = spare_kind[k];
-      end else if (avail_nonzero[k]) begin
+      end else if (avail_nonzero[k] && !video_held[k]) begin
         stream_kind[k] = KIND_VIDEO;
       end else begin
         stream_kind[k] = KIND_STUFFING;
       end
       take[k] = decide && owner[k];
-      take_video[k] = take[k] && due[k] && avail_nonzero[k];
+      take_video[k] = take[k] && due[k] && avail_nonzero[k] && !video_held[k];
       take_spare[k] = take[k] && !due[k];
       underflow[k] = take[k] && due[k] && !avail_nonzero[k];
     end
@@ -272,6 +276,17 @@
       end
     end
   end
+
+  // Hold an underflowed stream until four entries wait
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      if (!reset_n_q || flush[k]) begin
+        underflow_hold[k] <= 1'b0;
+      end else begin
+        underflow_hold[k] <= underflow[k] || video_held[k];
+      end
+    end
+  end
 
   // Track the secondary-data packets
   always_ff @(posedge clk) begin
