diff --git rtl/counter_ram.sv rtl/counter_ram.sv
--- rtl/counter_ram.sv
+++ rtl/counter_ram.sv
@@ -1,6 +1,7 @@
 // Lane counter RAM of one channel, 256 words of 32 bits.
 module counter_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce_in,
   input  logic        we_in,
   input  logic [7:0]  addr_in,
@@ -8,8 +9,20 @@ module counter_ram (
   output logic [31:0] rd_out
 );
 
+  // CLOCK GATE
+  // The macro draws clock power on every edge, selected or not, so its clock runs only on
+  // cycles with ce_in high.
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+    .clk        (clk),
+    .enable     (ce_in),
+    .test_enable(scan_en),
+    .gated_clk  (gated_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk(clk),
+    .clk(gated_clk),
     .ce_in(ce_in),
     .we_in(we_in),
     .addr_in(addr_in),
diff --git rtl/event_unit.sv rtl/event_unit.sv
--- rtl/event_unit.sv
+++ rtl/event_unit.sv
@@ -2,6 +2,7 @@
 module event_unit (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_en,
 
   // CHANNEL
   input  logic [1:0]  event_valid,
@@ -150,6 +151,7 @@ module event_unit (
 
   log_ram u_log_ram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce_in(log_ram_enable),
     .we_in(log_ram_write_enable),
     .addr_in(log_ram_address),
@@ -194,6 +196,7 @@ module event_unit (
 
   counter_ram u_counter_ram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce_in(counter_ram_enable),
     .we_in(counter_ram_write_enable),
     .addr_in(counter_ram_address),
diff --git rtl/log_ram.sv rtl/log_ram.sv
--- rtl/log_ram.sv
+++ rtl/log_ram.sv
@@ -1,6 +1,7 @@
 // Event log RAM of one channel, 256 words of 64 bits.
 module log_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce_in,
   input  logic        we_in,
   input  logic [7:0]  addr_in,
@@ -8,8 +9,20 @@ module log_ram (
   output logic [63:0] rd_out
 );
 
+  // CLOCK GATE
+  // The macro draws clock power on every edge, selected or not, so its clock runs only on
+  // cycles with ce_in high.
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+    .clk        (clk),
+    .enable     (ce_in),
+    .test_enable(scan_en),
+    .gated_clk  (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk(clk),
+    .clk(gated_clk),
     .ce_in(ce_in),
     .we_in(we_in),
     .addr_in(addr_in),
diff --git rtl/whirligig.sv rtl/whirligig.sv
--- rtl/whirligig.sv
+++ rtl/whirligig.sv
@@ -170,6 +170,7 @@ module whirligig (
   event_unit u_event_unit_0 (
     .clk(core_clk),
     .reset_n(core_reset_n),
+    .scan_en(scan_en),
     .event_valid(event_valid[0]),
     .event_type(event_type[0]),
     .event_syndrome(event_syndrome[0]),
@@ -240,6 +241,7 @@ module whirligig (
   event_unit u_event_unit_1 (
     .clk(core_clk),
     .reset_n(core_reset_n),
+    .scan_en(scan_en),
     .event_valid(event_valid[1]),
     .event_type(event_type[1]),
     .event_syndrome(event_syndrome[1]),
@@ -310,6 +312,7 @@ module whirligig (
   event_unit u_event_unit_2 (
     .clk(core_clk),
     .reset_n(core_reset_n),
+    .scan_en(scan_en),
     .event_valid(event_valid[2]),
     .event_type(event_type[2]),
     .event_syndrome(event_syndrome[2]),
@@ -380,6 +383,7 @@ module whirligig (
   event_unit u_event_unit_3 (
     .clk(core_clk),
     .reset_n(core_reset_n),
+    .scan_en(scan_en),
     .event_valid(event_valid[3]),
     .event_type(event_type[3]),
     .event_syndrome(event_syndrome[3]),
