diff --git rtl/counter_engine.sv rtl/counter_engine.sv
--- rtl/counter_engine.sv
+++ rtl/counter_engine.sv
@@ -73,6 +73,10 @@
   logic             refresh_now;
   logic [7:0]       refresh_address;
   logic             ahb_taken;
+  logic             ahb_waiting;
+  logic             update_in_flight;
+  logic             ahb_held;
+  logic             ahb_go;
 
   // PIPELINE
   operation_t       a_operation;
@@ -156,10 +160,23 @@
   );
 
   // SLOT ISSUE
-  // Reads go out in one cycle and writes in the next, so a slot is issued every second edge, AHB ahead of refresh, mark and events.
+  // Reads go out in one cycle and writes in the next, so a slot is issued every second edge, AHB ahead
+  // of refresh, mark and events unless a write is held.
   assign issue = !read_cycle && !clearing;
   assign refresh_now = refresh_due || slot == 3'd7;
-  assign pop = issue && !(ahb_request && !ahb_taken) && !refresh_now && repair_state != MARK_WAITING && count != 4'd0;
+  assign pop = issue && !ahb_waiting && !refresh_now && repair_state != MARK_WAITING && count != 4'd0;
+
+  // AHB WRITE HOLD
+  // A waiting AHB write takes no slot while a counter update is in flight or a repair request is
+  // held, so a mark can never overwrite it. A waiting access still stops new events, so the hold
+  // ends once the pipeline has drained and the mark is written.
+  // Bit 0 of an operation is set for EVENT, MARK and AHB_WRITE. A MARK in flight implies a held
+  // request, and no AHB_WRITE is in flight while another access waits, so the bit stands for an
+  // event in flight.
+  assign ahb_waiting = ahb_request && !ahb_taken;
+  assign update_in_flight = a_operation[0] || c_operation[0];
+  assign ahb_held = ahb_write && (update_in_flight || repair_state != NO_REQUEST);
+  assign ahb_go = ahb_waiting && !ahb_held;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -182,7 +199,7 @@
         slot <= slot + 3'd1;
         refresh_due <= refresh_now;
         a_position <= '0;
-        if (ahb_request && !ahb_taken) begin
+        if (ahb_go) begin
           ahb_taken <= 1'b1;
           a_operation <= ahb_write ? AHB_WRITE : AHB_READ;
           a_address <= ahb_index;
@@ -194,7 +211,7 @@
         end else if (repair_state == MARK_WAITING) begin
           a_operation <= MARK;
           a_address <= repair_entry[14:7];
-        end else if (count != 4'd0) begin
+        end else if (!ahb_waiting && count != 4'd0) begin
           a_operation <= EVENT;
           a_address <= queue[read_pointer][14:7];
           a_position <= queue[read_pointer][6:0];
@@ -320,7 +337,7 @@
         end
 
         MARK_WAITING: begin
-          if (issue && !(ahb_request && !ahb_taken) && !refresh_now) begin
+          if (issue && !ahb_go && !refresh_now) begin
             repair_state <= MARKING;
           end
         end
