diff --git a/rtl/mwf_reg_file.sv b/rtl/mwf_reg_file.sv
index f3e631a..88ed90f 100644
--- a/rtl/mwf_reg_file.sv
+++ b/rtl/mwf_reg_file.sv
@@ -50,6 +50,7 @@ module mwf_reg_file (
     logic        write_q;
     logic        read_q;
     logic        answer_q;
+    logic        armed_q;
 
     logic        command_clk;
     logic [7:0]  addr_q;
@@ -88,19 +89,23 @@ module mwf_reg_file (
     // Capture, perform once, answer
     // The register port's reset clears these flops at a clock edge, through a plain synchronizer, so that
     // a write that it cuts is performed whole or not at all.
+    // After a core reset a request is taken only once it has been seen low. The register side learns of
+    // a short core reset late and may still hold the request of the transfer that the reset abandoned.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             capture_q <= 1'b0;
             write_q <= 1'b0;
             read_q <= 1'b0;
             answer_q <= 1'b0;
+            armed_q <= 1'b0;
         end else if (!host_active) begin
             capture_q <= 1'b0;
             write_q <= 1'b0;
             read_q <= 1'b0;
             answer_q <= 1'b0;
         end else begin
-            capture_q <= request_sync & ~capture_q & ~write_q & ~read_q & ~answer_q;
+            armed_q <= armed_q | ~request_sync;
+            capture_q <= request_sync & armed_q & ~capture_q & ~write_q & ~read_q & ~answer_q;
             write_q <= capture_q & command_we;
             read_q <= capture_q & ~command_we;
             if (write_q || read_q) begin
diff --git a/rtl/mwf_sample_input.sv b/rtl/mwf_sample_input.sv
index 5f10550..ff56fb5 100644
--- a/rtl/mwf_sample_input.sv
+++ b/rtl/mwf_sample_input.sv
@@ -75,6 +75,8 @@ module mwf_sample_input (
     logic [1:0]   state_d [2];
     logic         can_take_d;
     logic [1:0]   full_visible;
+    logic         release_held_q;
+    logic         release_apply;
 
     assign accept = smp_valid & smp_ready;
 
@@ -122,6 +124,9 @@ module mwf_sample_input (
         .clk_gated (control_clk)
     );
 
+    // Drop the beat's routing after its last word
+    // Otherwise the next beat's routing cycle would still mask the buffer that the previous beat
+    // filled, and a frame launched in that cycle would be taken from the other buffer.
     always_ff @(posedge control_clk or negedge rst_n) begin
         if (!rst_n) begin
             hold_valid_q <= 1'b0;
@@ -138,6 +143,8 @@ module mwf_sample_input (
             if (decide) begin
                 target_q <= decide_target;
                 keep_q <= decide_keep;
+            end else if (word_q == 2'd3) begin
+                keep_q <= 1'b0;
             end
         end
     end
@@ -156,6 +163,19 @@ module mwf_sample_input (
     assign buffer_addr = {hold_bin_q, word_q};
     assign buffer_wdata = hold_data_q[32 * word_q +: 32];
 
+    // Apply a release after the beat taken at its edge
+    // The beat is routed in the cycle after it is taken, so a release at that edge would already show
+    // in its routing. Such a release is held for one cycle, in which smp_ready is low anyway.
+    assign release_apply = (frame_release & ~accept) | release_held_q;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            release_held_q <= 1'b0;
+        end else begin
+            release_held_q <= frame_release & accept;
+        end
+    end
+
     // Mark the bin and close a complete frame
     assign mask_next = (hold_start_q ? 64'd0 : mask_q[decide_target]) | (64'd1 << hold_bin_q);
     assign mask_complete = &mask_next;
@@ -169,12 +189,12 @@ module mwf_sample_input (
         if (frame_take) begin
             state_d[frame_buffer] = ACTIVE;
         end
-        if (frame_release) begin
+        if (release_apply) begin
             state_d[release_buffer] = FREE;
         end
     end
 
-    assign state_enable = decide | frame_take | frame_release | ~rst_n;
+    assign state_enable = decide | frame_take | release_apply | ~rst_n;
 
     mwf_clock_gate u_state_gate (
         .clk       (clk),
