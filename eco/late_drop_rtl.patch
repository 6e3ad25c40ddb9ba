--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -61,6 +61,7 @@
   input  logic              window_late_load_event,
   input  logic              tx_overrun_event,
   input  logic              rc_length_error_event,
+  input  logic [2:0]        late_drop_event,
   output logic              host_irq,
 
   // table access
@@ -197,16 +198,18 @@
   assign ca_offset           = setting[CA_OFFSET];
 
   // events
-  // bits 11 to 8 are not stored in the base revision and read 0
+  // bit 11 is not stored and reads 0
   logic [12:0] event_set;
   logic [12:0] event_clear;
   logic [12:0] event_flags;
   logic [7:0]  event_low;
+  logic [2:0]  event_late_drop;
   logic        event_rc_length;
 
   assign event_set = {
     rc_length_error_event,
-    4'd0,
+    1'b0,
+    late_drop_event,
     tx_overrun_event,
     window_late_load_event,
     integrated_event,
@@ -222,16 +225,18 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       event_low       <= 8'd0;
+      event_late_drop <= 3'd0;
       event_rc_length <= 1'b0;
       host_irq        <= 1'b0;
     end else begin
       event_low       <= (event_low & ~event_clear[7:0]) | event_set[7:0];
+      event_late_drop <= (event_late_drop & ~event_clear[10:8]) | event_set[10:8];
       event_rc_length <= (event_rc_length && !event_clear[12]) || event_set[12];
       host_irq        <= |(event_flags & setting[IRQ_ENABLE][12:0]);
     end
   end
 
-  assign event_flags = {event_rc_length, 4'd0, event_low};
+  assign event_flags = {event_rc_length, 1'b0, event_late_drop, event_low};
 
   // counter clears
   logic [2:0][7:0] clear_select;
--- a/rtl/rx_port.sv
+++ b/rtl/rx_port.sv
@@ -72,7 +72,8 @@
 
   // counters and events
   output logic [127:0]               counters,
-  input  logic [7:0]                 counter_clear
+  input  logic [7:0]                 counter_clear,
+  output logic                       late_drop_event
 );
 
   localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
@@ -142,6 +143,7 @@
   logic        settle;
   logic        frame_last;
   logic [8:0]  count_now;
+  logic        late_term;
 
   // no frame starts while a finished one waits behind a busy head, since its outcome is still held in the frame registers
   // and descriptor_ready covers only the head and the new frame
@@ -186,8 +188,11 @@
         word_count <= count_now + 9'd1;
       end
 
-      // a frame known bad at its end gives its words back at once, since a runt may end every cycle
-      if (settle && frame_error) begin
+      // a frame known bad at its end gives its words back at once, since a runt may end every cycle, and a
+      // late frame from the cycle in which it is known late, so that it stores nothing
+      if (late_term) begin
+        write_ptr <= frame_start;
+      end else if (settle && frame_error) begin
         write_ptr <= frame_base;
       end else begin
         write_ptr <= write_ptr + 10'(store_word);
@@ -206,7 +211,7 @@
     if (!rst_n) begin
       staging_write_en <= 1'b0;
     end else begin
-      staging_write_en <= store_word;
+      staging_write_en <= store_word && !late_term;
     end
   end
 
@@ -351,7 +356,6 @@
   logic late_new;
   logic row_known;
   logic row_rc;
-  logic late_term;
   logic late_at_end;
 
   assign row_arriving = header_valid && data_mine;
@@ -410,9 +414,8 @@
     end else if (row_rc || hit) begin
       finish_entry.decide = 1'b1;
     end else if (late_at_end) begin
-      finish_entry.outcome = 3'(COUNT_DELIVERED);
-      finish_entry.keep    = 1'b1;
-      finish_entry.late    = 1'b1;
+      // dropped and counted out of window; the late bit sets the channel's event
+      finish_entry.late = 1'b1;
     end
   end
 
@@ -500,4 +503,6 @@
 
   assign counters = count;
 
+  assign late_drop_event = descriptor_valid && head.late;
+
 endmodule
--- a/rtl/ttes.sv
+++ b/rtl/ttes.sv
@@ -138,6 +138,7 @@
   logic       window_late_load_event;
   logic       tx_overrun_event;
   logic       rc_length_error_event;
+  logic [2:0] late_drop_event;
 
   // register port
   logic        command_valid;
@@ -243,6 +244,7 @@
     .window_late_load_event (window_late_load_event),
     .tx_overrun_event       (tx_overrun_event),
     .rc_length_error_event  (rc_length_error_event),
+    .late_drop_event        (late_drop_event),
     .host_irq               (host_irq),
     .window_table_req       (window_table_req),
     .window_table_write     (window_table_write),
@@ -558,7 +560,8 @@
       .pcf_transparent_clock (pcf_transparent_clock[channel]),
       .pcf_timestamp         (pcf_timestamp[channel]),
       .counters              (counters[channel]),
-      .counter_clear         (counter_clear[channel])
+      .counter_clear         (counter_clear[channel]),
+      .late_drop_event       (late_drop_event[channel])
     );
   end
 
--- a/rtl/ttes_pkg.sv
+++ b/rtl/ttes_pkg.sv
@@ -4,7 +4,7 @@
   localparam int TIME_BITS = 48;
   localparam int MAX_FRAME_WORDS = 380;
   localparam logic [31:0] BLOCK_ID = 32'h5454_4553;
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
   localparam logic [15:0] ETHERTYPE_PCF = 16'h891D;
 
   // pcf types
