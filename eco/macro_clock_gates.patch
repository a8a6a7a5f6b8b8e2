--- a/rtl/bank_record.v
+++ b/rtl/bank_record.v
@@ -2,6 +2,7 @@
 
 module bank_record (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        wr_valid,
   input  wire [5:0]  wr_entry,
   input  wire [33:0] wr_record,
@@ -23,26 +24,28 @@
 
   // even entries
   rob_sram_64x64 u_sram_even (
-    .clk   (clk),
-    .ren   (sel_valid[0]),
-    .raddr ({1'b0, sel_word[4:0]}),
-    .rdata (even_data),
-    .wen   (wr_valid & ~wr_entry[0]),
-    .waddr ({1'b0, wr_entry[5:1]}),
-    .wdata (write_data),
-    .wmask (write_mask)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (sel_valid[0]),
+    .raddr   ({1'b0, sel_word[4:0]}),
+    .rdata   (even_data),
+    .wen     (wr_valid & ~wr_entry[0]),
+    .waddr   ({1'b0, wr_entry[5:1]}),
+    .wdata   (write_data),
+    .wmask   (write_mask)
   );
 
   // odd entries
   rob_sram_64x64 u_sram_odd (
-    .clk   (clk),
-    .ren   (sel_valid[1]),
-    .raddr ({1'b0, sel_word[9:5]}),
-    .rdata (odd_data),
-    .wen   (wr_valid & wr_entry[0]),
-    .waddr ({1'b0, wr_entry[5:1]}),
-    .wdata (write_data),
-    .wmask (write_mask)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (sel_valid[1]),
+    .raddr   ({1'b0, sel_word[9:5]}),
+    .rdata   (odd_data),
+    .wen     (wr_valid & wr_entry[0]),
+    .waddr   ({1'b0, wr_entry[5:1]}),
+    .wdata   (write_data),
+    .wmask   (write_mask)
   );
 
   assign even_record = even_data[33:0];
--- a/rtl/rob_bank.v
+++ b/rtl/rob_bank.v
@@ -185,6 +185,7 @@
 
   bank_record u_record (
     .clk         (clk),
+    .scan_en     (scan_en),
     .wr_valid    (wr_valid_q),
     .wr_entry    (wr_entry_q),
     .wr_record   (wr_record_q),
--- a/rtl/rob_sram_64x64.v
+++ b/rtl/rob_sram_64x64.v
@@ -1,7 +1,8 @@
-// One 64x64 two-port register file macro on a single clock
+// One 64x64 two-port register file macro, each port clocked only when it is used
 
 module rob_sram_64x64 (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        ren,
   input  wire [5:0]  raddr,
   output wire [63:0] rdata,
@@ -11,12 +12,33 @@
   input  wire [63:0] wmask
 );
 
+  wire read_clk;
+  wire write_clk;
+
+  // port clock gates
+  // The macro draws its clock power on every edge, enabled or not, so each
+  // port's clock is stopped on cycles without an access. Scan enable keeps
+  // both running through shift, as the ungated macro was.
+  rob_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (ren),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  rob_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (wen),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
