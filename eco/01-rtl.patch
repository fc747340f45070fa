diff -ru a/rtl/top/rata_wge.v b/rtl/top/rata_wge.v
--- a/rtl/top/rata_wge.v
+++ b/rtl/top/rata_wge.v
@@ -80,6 +80,8 @@
 
   wire [3:0]  error_set;
   wire        pack_take;
+  wire [12:0] pack_tokens;
+  wire [12:0] pack_kept;
   wire        tile_done;
   wire        block_sent;
   wire        table_busy;
@@ -115,6 +117,8 @@
     .read_value    (read_value),
     .error_set     (error_set),
     .pack_start    (pack_take),
+    .pack_tokens   (pack_tokens),
+    .pack_kept     (pack_kept),
     .tile_done     (tile_done),
     .block_sent    (block_sent),
     .engine_busy   (table_busy),
@@ -125,8 +129,6 @@
   wire        desc_ready_q;
   wire        pack_load;
   wire        pack_pending;
-  wire [12:0] pack_tokens;
-  wire [12:0] pack_kept;
   wire [6:0]  pack_segments;
   wire        accept_idle;
   wire        mask_idle;
diff -ru a/rtl/top/wge_top_apb.v b/rtl/top/wge_top_apb.v
--- a/rtl/top/wge_top_apb.v
+++ b/rtl/top/wge_top_apb.v
@@ -24,7 +24,7 @@
   input  wire        core_in_reset
 );
 
-  localparam [31:0] ID_VALUE = {16'h5747, 8'h01, DEPTH};
+  localparam [31:0] ID_VALUE = {16'h5747, 8'h02, DEPTH};
 
   reg waiting;
 
@@ -47,7 +47,8 @@
   wire access = psel & penable & ~pready & ~waiting;
   wire at_id = (paddr == 8'h00);
   wire at_state = (paddr == 8'h04);
-  wire at_core = (paddr == 8'h10) | (paddr == 8'h14) | (paddr == 8'h18) | (paddr == 8'h1C) | (paddr == 8'h20);
+  wire at_core = (paddr == 8'h10) | (paddr == 8'h14) | (paddr == 8'h18) | (paddr == 8'h1C) | (paddr == 8'h20) |
+                 (paddr == 8'h24);
   wire local_read = access & (at_id | at_state);
   wire refused = access & ((at_core & in_reset) | ~(at_id | at_state | at_core));
   wire launch = access & at_core & ~in_reset & ~acknowledge_sync;
diff -ru a/rtl/top/wge_top_core_regs.v b/rtl/top/wge_top_core_regs.v
--- a/rtl/top/wge_top_core_regs.v
+++ b/rtl/top/wge_top_core_regs.v
@@ -15,6 +15,8 @@
 
   input  wire [3:0]  error_set,
   input  wire        pack_start,
+  input  wire [12:0] pack_tokens,
+  input  wire [12:0] pack_kept,
   input  wire        tile_done,
   input  wire        block_sent,
   input  wire        engine_busy,
@@ -25,6 +27,7 @@
   localparam [3:0] STATUS = 4'd5;
   localparam [3:0] ERROR = 4'd6;
   localparam [3:0] PACKS = 4'd7;
+  localparam [3:0] BLOCKS = 4'd8;
 
   reg        armed;
   reg [3:0]  error_bits;
@@ -32,6 +35,8 @@
   reg [31:0] blocks;
   reg [3:0]  packs_open;
   reg        tile_counted;
+  reg [31:0] padding;
+  reg        pack_counted;
 
   wire request_sync;
 
@@ -55,7 +60,8 @@
       STATUS: selected = {31'd0, busy};
       ERROR: selected = {28'd0, error_bits};
       PACKS: selected = packs;
-      default: selected = blocks;
+      BLOCKS: selected = blocks;
+      default: selected = padding;
     endcase
   end
 
@@ -105,6 +111,27 @@
     end
   end
 
+  // Padding count
+  // A pack's padding tokens (N - T) are taken in the cycle of the take and added in the
+  // next, so the subtraction and the 32-bit addition each have a cycle of their own.
+  reg [12:0] padding_step;
+
+  always @(posedge clk) begin
+    padding_step <= pack_tokens - pack_kept;
+  end
+
+  always @(posedge clk) begin
+    if (rst) begin
+      pack_counted <= 1'b0;
+      padding <= 32'd0;
+    end else begin
+      pack_counted <= pack_start;
+      if (pack_counted) begin
+        padding <= padding + {19'd0, padding_step};
+      end
+    end
+  end
+
   // Checks
   wire reset_seen;
 
