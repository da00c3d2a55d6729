diff -ruN a/rtl/gsf_bank.sv b/rtl/gsf_bank.sv
--- a/rtl/gsf_bank.sv
+++ b/rtl/gsf_bank.sv
@@ -578,8 +578,10 @@
 
     end else if (d_region.error) begin
 
+      // A replay drops its recall's effect here, as the pass changes nothing
       o_ue        = 1'b1;
       o_ue_region = 1'b1;
+      o_write     = 1'b0;
 
     end else if (error_any) begin
 
diff -ruN a/rtl/gsf_regfile.sv b/rtl/gsf_regfile.sv
--- a/rtl/gsf_regfile.sv
+++ b/rtl/gsf_regfile.sv
@@ -18,6 +18,7 @@
 
   input  logic        init_done,
   input  logic        ue_event,
+  input  logic        ue_second,
   input  logic [1:0]  ue_bank,
   input  logic [7:0]  ue_set,
   input  logic [1:0]  ue_way,
@@ -29,7 +30,8 @@
   input  logic        retry_event,
   output logic [3:0]  host_enable,
   output logic        merge_enable,
-  output logic        inject_parity
+  output logic        inject_parity,
+  output logic        inject_region_parity
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4753_4601;
@@ -119,26 +121,33 @@
       host_enable <= 4'hF;
       merge_enable <= 1'b1;
       inject_parity <= 1'b0;
+      inject_region_parity <= 1'b0;
     end else begin
       if (write_control) begin
         host_enable <= request_data[3:0];
         merge_enable <= request_data[4];
       end
       inject_parity <= write_control && request_data[5];
+      inject_region_parity <= write_control && request_data[6];
     end
   end
 
-  // Keep the first uncorrectable error
+  // Keep the first uncorrectable error, with no bank or way for a region entry
   always_ff @(posedge clk) begin
     if (core_reset) begin
       ue_log_valid <= 1'b0;
       ue_log <= 13'd0;
     end else if (ue_event && !ue_log_valid) begin
       ue_log_valid <= 1'b1;
-      ue_log <= {ue_region, ue_way, ue_bank, ue_set};
+      ue_log <= {ue_region, ue_region ? 4'd0 : {ue_way, ue_bank}, ue_set};
     end
   end
 
+  // Add both errors of a cycle, stopping at the top
+  logic [32:0] ue_sum;
+
+  assign ue_sum = {1'b0, ue_count} + 33'(ue_event) + 33'(ue_second);
+
   // Event counters, the error counters saturating
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -149,7 +158,7 @@
       split_count <= 32'd0;
       retry_count <= 32'd0;
     end else begin
-      ue_count <= ue_count + 32'(ue_event && !(&ue_count));
+      ue_count <= ue_sum[32] ? 32'hFFFF_FFFF : ue_sum[31:0];
       drop_count <= drop_count + 32'(drop_event && !(&drop_count));
       recall_count <= recall_count + 32'(recall_event);
       merge_count <= merge_count + 32'(merge_event);
diff -ruN a/rtl/gsf_region.sv b/rtl/gsf_region.sv
--- a/rtl/gsf_region.sv
+++ b/rtl/gsf_region.sv
@@ -8,6 +8,7 @@
   input  logic             init_busy,
   input  logic [7:0]       init_row,
   input  logic             merge_enable,
+  input  logic             inject_region_parity,
 
   input  logic [1:0]       mirror_read,
   input  logic [1:0][26:0] mirror_sector,
@@ -85,13 +86,25 @@
   logic [63:0] mirror_wdata;
   logic [7:0]  write_addr;
 
-  // An emptied entry is written as zero
+  // Arm the parity injection until the next entry write
+  logic inject_region_pending;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      inject_region_pending <= 1'b0;
+    end else begin
+      inject_region_pending <= inject_region_parity | (inject_region_pending & ~mirror_write);
+    end
+  end
+
+  // An emptied entry is written as zero, and an armed error inverts its parity
   always_comb begin
     write_word = '0;
     if (bitmap != 16'd0) begin
       write_word[34:0]  = {state_e, owner, bitmap, target[26:12], 1'b1};
       write_word[36:35] = region_parity(write_word[34:0]);
     end
+    write_word[36:35] = write_word[36:35] ^ {2{inject_region_pending}};
   end
 
   assign read_addr[0] = read_request[0][11:4];
@@ -321,4 +334,19 @@
     end
   end
 
+  // Judge nothing before the first reset has acted
+  // Registers start at any value until the core reset first acts, 2 to 3
+  // cycles after rst_n falls. The flag's start value holds in simulation
+  // alone, and synthesis removes the flag, which drives only assertions.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Init never takes an injected error, because a CONTROL write waits for init to end
+  no_injection_in_init: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) !(init_busy & inject_region_pending));
+
 endmodule
diff -ruN a/rtl/gsf_ring.sv b/rtl/gsf_ring.sv
--- a/rtl/gsf_ring.sv
+++ b/rtl/gsf_ring.sv
@@ -17,6 +17,7 @@
 
   input  logic        init_done,
   input  logic        ue_event,
+  input  logic        ue_second,
   input  logic [1:0]  ue_bank,
   input  logic [7:0]  ue_set,
   input  logic [1:0]  ue_way,
@@ -29,6 +30,7 @@
   output logic [3:0]  host_enable,
   output logic        merge_enable,
   output logic        inject_parity,
+  output logic        inject_region_parity,
   output logic [1:0]  epoch
 );
 
@@ -78,6 +80,7 @@
     .core_resets     (core_resets),
     .init_done       (init_done),
     .ue_event        (ue_event),
+    .ue_second       (ue_second),
     .ue_bank         (ue_bank),
     .ue_set          (ue_set),
     .ue_way          (ue_way),
@@ -89,7 +92,8 @@
     .retry_event     (retry_event),
     .host_enable     (host_enable),
     .merge_enable    (merge_enable),
-    .inject_parity   (inject_parity)
+    .inject_parity   (inject_parity),
+    .inject_region_parity (inject_region_parity)
   );
 
   // The count changes only while the core is held in reset, so the core can
diff -ruN a/rtl/gsf_tracker.sv b/rtl/gsf_tracker.sv
--- a/rtl/gsf_tracker.sv
+++ b/rtl/gsf_tracker.sv
@@ -32,6 +32,7 @@
   input  logic [3:0]           bank_ue_region,
   input  logic [3:0]           bank_retry,
   output logic                 ue_event,
+  output logic                 ue_second,
   output logic [1:0]           ue_bank,
   output logic [7:0]           ue_set,
   output logic [1:0]           ue_way,
@@ -163,8 +164,7 @@
     end
   end
 
-  // Error and retry events, one a cycle
-  logic [1:0] ue_backlog;
+  // Error events, up to two a cycle, and retry events
   logic [2:0] ue_found;
   logic [1:0] ue_first;
 
@@ -182,11 +182,11 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       ue_event    <= 1'b0;
-      ue_backlog  <= 2'd0;
+      ue_second   <= 1'b0;
       retry_event <= 1'b0;
     end else begin
-      ue_event    <= (ue_found != 3'd0) | (ue_backlog != 2'd0);
-      ue_backlog  <= ue_backlog + 2'(ue_found) - 2'((ue_found != 3'd0) | (ue_backlog != 2'd0));
+      ue_event    <= ue_found != 3'd0;
+      ue_second   <= ue_found >= 3'd2;
       retry_event <= |bank_retry;
     end
   end
@@ -200,4 +200,19 @@
     end
   end
 
+  // Judge nothing before the first reset has acted
+  // Registers start at any value until the core reset first acts, 2 to 3
+  // cycles after rst_n falls. The flag's start value holds in simulation
+  // alone, and synthesis removes the flag, which drives only assertions.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // At most two passes a cycle check parity, one from each mirror
+  at_most_two_errors: assert property (@(posedge clk) disable iff ((reset !== 1'b0) | ~reset_seen) ue_found <= 3'd2);
+
 endmodule
diff -ruN a/rtl/guwahati_sf.sv b/rtl/guwahati_sf.sv
--- a/rtl/guwahati_sf.sv
+++ b/rtl/guwahati_sf.sv
@@ -89,8 +89,10 @@
   logic [3:0] host_enable;
   logic       merge_enable;
   logic       inject_parity;
+  logic       inject_region_parity;
   logic [1:0] epoch;
   logic       ue_event;
+  logic       ue_second;
   logic [1:0] ue_bank;
   logic [7:0] ue_set;
   logic [1:0] ue_way;
@@ -116,6 +118,7 @@
     .ring_out_data   (ring_out_data),
     .init_done       (init_done),
     .ue_event        (ue_event),
+    .ue_second       (ue_second),
     .ue_bank         (ue_bank),
     .ue_set          (ue_set),
     .ue_way          (ue_way),
@@ -128,6 +131,7 @@
     .host_enable     (host_enable),
     .merge_enable    (merge_enable),
     .inject_parity   (inject_parity),
+    .inject_region_parity (inject_region_parity),
     .epoch           (epoch)
   );
 
@@ -351,6 +355,7 @@
     .bank_ue_region (bank_ue_region),
     .bank_retry     (bank_retry),
     .ue_event       (ue_event),
+    .ue_second      (ue_second),
     .ue_bank        (ue_bank),
     .ue_set         (ue_set),
     .ue_way         (ue_way),
@@ -382,6 +387,7 @@
     .init_busy       (init_busy),
     .init_row        (init_row),
     .merge_enable    (merge_enable),
+    .inject_region_parity (inject_region_parity),
     .mirror_read     (mirror_read),
     .mirror_sector   (mirror_sector),
     .region_result   (region_result),
