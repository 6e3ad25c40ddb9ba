--- a/tb/ttes_tb.sv
+++ b/tb/ttes_tb.sv
@@ -1362,11 +1362,15 @@
   task automatic learn_config();
     logic [31:0] value;
     reg_read(REG_CONFIG, value);
-    check(value[31:16] == 16'h0 && value[15:8] == 8'h0 && value[7:0] >= 8 && value[7:0] <= 20,
-          $sformatf("CONFIG reads 0x%08h, not the base revision with 8 to 20 windows", value));
+    check(value[31:16] == 16'h0 && value[15:8] == REVISION && value[7:0] >= 8 && value[7:0] <= 20,
+          $sformatf("CONFIG reads 0x%08h, not the late-frame drop revision with 8 to 20 windows", value));
     rx_windows = int'(value[7:0]);
   endtask
 
+  function automatic logic [31:0] config_word();
+    return {16'h0, REVISION, 8'(rx_windows)};
+  endfunction
+
   // common setup
   task automatic control(logic [31:0] value);
     control_pending = 1;
@@ -1428,6 +1432,7 @@
       "reg_reset": started = 6;
       "registers": started = 7;
       "transmit": started = 8;
+      "late_drop": started = 9;
       default: begin
         fail($sformatf("no test named %s", test_name));
         finish_run();
@@ -1486,4 +1491,10 @@
     finish_run();
   end
 
+  initial begin
+    wait (started == 9);
+    test_late_drop();
+    finish_run();
+  end
+
 endmodule
--- a/tb/ttes_tb_pkg.sv
+++ b/tb/ttes_tb_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [15:0] REG_TABLE_CMD = 16'h0043;
 
   localparam logic [31:0] BLOCK_ID = 32'h5454_4553;
+  localparam logic [7:0] REVISION = 8'h01;
 
   // control bits
   localparam logic [31:0] RX_ENABLE = 32'h01;
@@ -54,6 +55,10 @@
   localparam logic [31:0] EVENT_INTEGRATED = 32'h0020;
   localparam logic [31:0] EVENT_WINDOW_LATE_LOAD = 32'h0040;
   localparam logic [31:0] EVENT_TX_OVERRUN = 32'h0080;
+  localparam logic [31:0] EVENT_LATE_DROP_A = 32'h0100;
+  localparam logic [31:0] EVENT_LATE_DROP_B = 32'h0200;
+  localparam logic [31:0] EVENT_LATE_DROP_C = 32'h0400;
+  localparam logic [31:0] EVENT_LATE_DROP = 32'h0700;
   localparam logic [31:0] EVENT_RC_LENGTH_ERROR = 32'h1000;
   localparam logic [31:0] EVENT_ALL = 32'h17FF;
 
--- a/tb/ttes_tb_tests.svh
+++ b/tb/ttes_tb_tests.svh
@@ -91,7 +91,7 @@
 
     case_begin("G1 reset values");
     reg_expect(REG_ID, BLOCK_ID);
-    reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
+    reg_expect(REG_CONFIG, config_word(), 32'h0000_FFFF);
     reg_expect(REG_CONTROL, 32'h0, 32'h1F);
     reg_expect(REG_STATUS, 32'h0, 32'h7);
     reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
@@ -172,7 +172,7 @@
     reg_write(REG_LAST_CORRECTION, 32'h1234);
     reg_write(REG_TX_RC_FREE, 32'h0);
     reg_expect(REG_ID, BLOCK_ID);
-    reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
+    reg_expect(REG_CONFIG, config_word(), 32'h0000_FFFF);
     reg_expect(REG_STATUS, 32'h0, 32'h7);
     reg_expect(REG_TIME_HI, 32'h0, 32'hFFFF);
     reg_expect(REG_MEMBERSHIP, 32'h0);
@@ -573,12 +573,10 @@
 
     case_begin("E5 windows and redundancy outcomes");
     copy = send_counted(0, data_frame(64, marker, ct_id(7, 9'h0A5), new_tag()), place(0, 16), OUT_OF_WINDOW);
-    copies.delete();
     data = data_frame(64, marker, ct_id(8, 9'h0A5), new_tag());
     start = place_all(17);
-    copies.push_back(send(1, data, start));
-    copies.push_back(send(2, data, start + 1));
-    void'(expect_frame("E5 late", data, 0, 1, 8, EACH, copies));
+    copy = send_counted(1, data, start, OUT_OF_WINDOW);
+    copy = send_counted(2, data, start + 1, OUT_OF_WINDOW);
     data = data_frame(64, marker, ct_id(9, 9'h0A5), new_tag());
     start = place_all(24);
     copies.delete();
@@ -587,6 +585,9 @@
     void'(expect_frame("E5 rate-constrained copy", data, 1, 0, 9, EACH, copies));
     settle();
     check_counters();
+    reg_expect(REG_EVENT, EVENT_LATE_DROP_B | EVENT_LATE_DROP_C, EVENT_LATE_DROP);
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
+    reg_expect(REG_EVENT, 32'h0, EVENT_LATE_DROP);
     case_end();
 
     case_begin("E6 receive disabled");
@@ -1501,11 +1502,11 @@
     case_begin("W2 late and out-of-window frames");
     copy = send_counted(0, data_frame(64, marker, ct_id(20, 9'h0B7), new_tag()), base + 100, OUT_OF_WINDOW);
     void'(frame_at("W2 link 20 in its first window", 0, 20, base + 210, 0));
-    starts = '{base + 300, base + 302, -1};
-    entry = copies_at("W2 link 20 late copies", 20, starts, EACH);
-    entry.late = 1;
+    data = data_frame(64, marker, ct_id(20, 9'h0B7), new_tag());
+    copy = send_counted(0, data, base + 300, OUT_OF_WINDOW);
+    copy = send_counted(1, data, base + 302, OUT_OF_WINDOW);
     void'(frame_at("W2 link 20 in its next window", 2, 20, base + 410, 0));
-    void'(frame_at("W2 late frame", 2, 21, base + 560, 1));
+    copy = send_counted(2, data_frame(64, marker, ct_id(21, 9'h0B7), new_tag()), base + 560, OUT_OF_WINDOW);
     void'(frame_at("W2 on-time frame right behind it", 2, 22, base + 576, 0));
     record_expect[20] = local_time(base + 400);
     record_expect[21] = 0;
@@ -1554,7 +1555,7 @@
     for (int i = 0; i < 9 && i < links.size(); i++)
       void'(frame_at($sformatf("W4 link %0d", links[i]), 1 + i % 2, links[i], base + link_start[i], 0));
     void'(frame_at("W4 stamped at the open time", 1, 46, base + 1749, 0));
-    void'(frame_at("W4 stamped at the close time", 2, 30, base + 1749, 1));
+    copy = send_counted(2, data_frame(64, marker, ct_id(30, 9'h0B7), new_tag()), base + 1749, OUT_OF_WINDOW);
     void'(frame_at("W4 stamped one before the close time", 1, 31, base + 1769, 0));
     copy = send_counted(2, data_frame(64, marker, ct_id(47, 9'h0B7), new_tag()), base + 1779, OUT_OF_WINDOW);
     void'(frame_at("W4 link 47 in its window", 1, 47, base + 1800, 0));
@@ -1566,6 +1567,8 @@
     wait_cycle(base + 1900);
     settle();
     check_counters();
+    reg_expect(REG_EVENT, EVENT_LATE_DROP, EVENT_LATE_DROP);
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
     case_end();
 
     case_begin("W5 register write against a receive update");
@@ -1671,7 +1674,7 @@
       copy = send_counted(0, data_frame(64, marker, ct_id(50, 9'h0B7), new_tag()), k, OUT_OF_WINDOW);
       void'(frame_at("W6 stamped at the open time while slewing", 1, 50, stamp_cycle(edge_time), 0));
       void'(frame_at("W6 stamped one before the close time while slewing", 2, 51, stamp_cycle(edge_time + 299), 0));
-      void'(frame_at("W6 stamped at the close time while slewing", 0, 52, stamp_cycle(edge_time + 500), 1));
+      copy = send_counted(0, data_frame(64, marker, ct_id(52, 9'h0B7), new_tag()), stamp_cycle(edge_time + 500), OUT_OF_WINDOW);
       record_expect[50] = edge_time;
       record_expect[51] = edge_time + 200;
       record_expect[52] = 0;
@@ -1688,7 +1691,7 @@
     case_begin("W7 table state");
     foreach (record_expect[link])
       table_expect(TABLE_WINDOW, 128 + link, record_row(link == 26 ? 16'(skew26) : 16'h0, 48'(record_expect[link])));
-    reg_expect(REG_EVENT, EVENT_INTEGRATED, EVENT_ALL);
+    reg_expect(REG_EVENT, EVENT_INTEGRATED | EVENT_LATE_DROP_A, EVENT_ALL);
     control(RX_ENABLE);
 
     // close time of each link's latest window, and none in a rate-constrained row
@@ -1871,10 +1874,10 @@
         end
       join_none
       reg_expect(REG_ID, BLOCK_ID);
-      reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
+      reg_expect(REG_CONFIG, config_word(), 32'h0000_FFFF);
       wait (side_done);
       reg_expect(REG_CT_MARKER, 32'h0);
-      reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
+      reg_expect(REG_CONFIG, config_word(), 32'h0000_FFFF);
       reg_expect(REG_ID, BLOCK_ID);
     end
     case_end();
@@ -2164,7 +2167,7 @@
       if (acknowledged)
         check(taken === old_value, $sformatf("a read acknowledged before the reset returned 0x%08h", taken));
       reg_reset_pulse();
-      reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
+      reg_expect(REG_CONFIG, config_word(), 32'h0000_FFFF);
       reg_expect(REG_CA_OFFSET, old_value);
     end
     case_end();
@@ -2313,3 +2316,242 @@
         end
       end
   endtask
+
+  // late-frame drop
+  function automatic Copy late_at(int ch, int start, int length = 64);
+    return send_counted(ch, data_frame(length, marker, ct_id(60, 9'h0B7), new_tag()), start, OUT_OF_WINDOW);
+  endfunction
+
+  function automatic logic [31:0] late_drop_bit(int ch);
+    return EVENT_LATE_DROP_A << ch;
+  endfunction
+
+  task automatic late_drop_expect(logic [31:0] bits, string when);
+    logic [31:0] value;
+    reg_read(REG_EVENT, value);
+    if ((value & EVENT_LATE_DROP) !== bits)
+      fail($sformatf("EVENT late_drop C, B, A reads %03b %s, expected %03b", value[10:8], when, bits[10:8]));
+    if (value[11] !== 1'b0)
+      fail($sformatf("EVENT bit 11 reads 1 %s", when));
+  endtask
+
+  task automatic late_drop_wait(logic [31:0] bits, string what);
+    int seen_from;
+    int seen_at;
+    poll_event(bits, 400, seen_from, seen_at);
+    if (seen_at < 0)
+      fail($sformatf("%s did not set late_drop %03b", what, bits[10:8]));
+  endtask
+
+  task automatic test_late_drop();
+    int base;
+    int start;
+    int frames_before;
+    int lengths [$];
+    int late_words;
+    int behind_length;
+    longint start_time;
+    longint open_time [int];
+    longint close_time [int];
+    int starts [3];
+    bytes_t data;
+    Copy copy;
+    Delivery entry;
+
+    case_begin("D1 setup");
+
+    // every frame of link 60 is late, since it has no window and its row holds a close time of 0
+    reg_write(REG_CT_MARKER, marker);
+    table_write(TABLE_WINDOW, 60, link_row(1, 0, 9'h0B7, 48'h0));
+    table_write(TABLE_WINDOW, 128 + 60, record_row(16'h0, 48'h0000_1234_5678));
+    table_write(TABLE_WINDOW, 61, link_row(1, 0, 9'h0B7, '1));
+    table_write(TABLE_WINDOW, 62, link_row(1, 1, 9'h0B7, 48'h0));
+    table_write(TABLE_WINDOW, 128 + 62, record_row(16'h0, 48'h0));
+    for (int link = 63; link <= 68; link++) begin
+      table_write(TABLE_WINDOW, link, link_row(1, 0, 9'h0B7, '1));
+      table_write(TABLE_WINDOW, 128 + link, record_row(16'h0, 48'h0));
+    end
+    control(RX_ENABLE);
+    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
+    case_end();
+
+    case_begin("D2 late frame dropped on each channel");
+    for (int ch = 0; ch < 3; ch++) begin
+      frames_before = out_frames;
+      copy = late_at(ch, place(ch, 16));
+      late_drop_wait(late_drop_bit(ch), $sformatf("a late frame on channel %0d", ch));
+      settle();
+      check(out_frames == frames_before && !out_in_frame,
+            $sformatf("%0d frames left on host_out for a late frame on channel %0d", out_frames - frames_before, ch));
+      late_drop_expect(late_drop_bit(ch), "after the drop");
+      check_counters();
+
+      // write one to clear
+      reg_write(REG_EVENT, 32'h0);
+      late_drop_expect(late_drop_bit(ch), "after a write of 0");
+      reg_write(REG_EVENT, 32'hFFFF_FFFF & ~late_drop_bit(ch));
+      late_drop_expect(late_drop_bit(ch), "after a write of 1 to every other bit");
+      reg_write(REG_EVENT, late_drop_bit(ch));
+      late_drop_expect(32'h0, "after a write of 1 to it");
+    end
+    case_end();
+
+    case_begin("D3 sticky bits and the interrupt");
+    copy = late_at(0, place(0, 16));
+    late_drop_wait(EVENT_LATE_DROP_A, "a late frame on channel A");
+    copy = late_at(2, place(2, 16));
+    late_drop_wait(EVENT_LATE_DROP_C, "a late frame on channel C");
+    void'(send_delivered("D3 on-time frame on channel A", 0, data_frame(64, marker, ct_id(62, 9'h0B7), new_tag()), place(0, 16),
+                         1, 0, 62));
+    copy = send_counted(1, data_frame(64, marker, ct_id(61, 9'h0B7), new_tag()), place(1, 16), OUT_OF_WINDOW);
+    settle();
+    late_drop_expect(EVENT_LATE_DROP_A | EVENT_LATE_DROP_C, "after an on-time frame on A and an out-of-window frame on B");
+    reg_write(REG_EVENT, EVENT_LATE_DROP_C);
+    late_drop_expect(EVENT_LATE_DROP_A, "after C was cleared");
+    reg_write(REG_EVENT, EVENT_LATE_DROP_A);
+    check_counters();
+
+    // copies of one late frame in the same cycle on every channel
+    data = data_frame(64, marker, ct_id(60, 9'h0B7), new_tag());
+    start = place_all(16);
+    for (int ch = 0; ch < 3; ch++)
+      copy = send_counted(ch, data, start, OUT_OF_WINDOW);
+    late_drop_wait(EVENT_LATE_DROP, "late copies on all channels");
+    settle();
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
+    late_drop_expect(32'h0, "after all three were cleared");
+
+    // interrupt
+    reg_write(REG_IRQ_ENABLE, EVENT_LATE_DROP_B);
+    reg_expect(REG_IRQ_ENABLE, EVENT_LATE_DROP_B, EVENT_ALL);
+    irq_expect(0);
+    copy = late_at(0, place(0, 16));
+    late_drop_wait(EVENT_LATE_DROP_A, "a late frame on channel A");
+    irq_expect(0);
+    copy = late_at(1, place(1, 16));
+    late_drop_wait(EVENT_LATE_DROP_B, "a late frame on channel B");
+    irq_expect(1);
+    reg_write(REG_EVENT, EVENT_LATE_DROP_B);
+    irq_expect(0);
+    reg_write(REG_IRQ_ENABLE, EVENT_LATE_DROP);
+    irq_expect(1);
+    reg_write(REG_EVENT, EVENT_LATE_DROP_A);
+    irq_expect(0);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    settle();
+    check_counters();
+    case_end();
+
+    case_begin("D4 on-time frame right behind a late frame");
+
+    // the late frame and the frame behind it start in every phase of the four-cycle table slots, and the frame ahead ends
+    // 10 cycles before the late frame so that its descriptor is written before the frame behind starts
+    lengths = {64, 67, 1518};
+    for (int ch = 0; ch < 3; ch++) begin
+      foreach (lengths[i])
+        for (int phase = 0; phase < 4; phase++) begin
+          late_words = words_of(lengths[i]);
+          behind_length = phase == 3 ? 1518 : 64 + phase;
+          start = place(ch, 0, 0);
+          start += (phase - (start + 26) % 4 + 4) % 4;
+          lane_free[ch] = start + 26 + late_words + 2 * words_of(behind_length) + 60;
+          void'(send_delivered($sformatf("D4 ahead of a late frame of %0d bytes on channel %0d", lengths[i], ch), ch,
+                               data_frame(64, marker, ct_id(62, 9'h0B7), new_tag()), start, 1, 0, 62));
+          copy = late_at(ch, start + 26, lengths[i]);
+          void'(send_delivered($sformatf("D4 behind a late frame of %0d bytes on channel %0d in phase %0d", lengths[i], ch, phase),
+                               ch, data_frame(behind_length, marker, ct_id(62, 9'h0B7), new_tag()),
+                               start + 26 + late_words, 1, 0, 62));
+        end
+      settle(8000);
+    end
+    check_counters();
+    late_drop_expect(EVENT_LATE_DROP, "after late frames on every channel");
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
+    case_end();
+
+    case_begin("D5 late copy beside copies in their window");
+
+    // links 63, 67 and 68 share a window and each of their frames runs right behind a late frame of link 60, while the
+    // other windows close between the copies of their link
+    base = cycle + 2500;
+    start_time = local_time(base);
+    window_link.delete();
+    window_open.delete();
+    window_length.delete();
+    add_window(63, local_time(base + 100), local_time(base + 300) - local_time(base + 100));
+    add_window(67, local_time(base + 100) + 1, local_time(base + 300) - local_time(base + 100) - 1);
+    add_window(68, local_time(base + 100) + 2, local_time(base + 300) - local_time(base + 100) - 2);
+    add_window(64, local_time(base + 400), local_time(base + 460) - local_time(base + 400));
+    add_window(65, local_time(base + 600), local_time(base + 660) - local_time(base + 600));
+    add_window(66, local_time(base + 800), local_time(base + 860) - local_time(base + 800));
+    foreach (window_link[i]) begin
+      open_time[window_link[i]] = window_open[i];
+      close_time[window_link[i]] = window_open[i] + window_length[i];
+      table_write(TABLE_WINDOW, 256 + i, window_row(window_link[i], int'(window_length[i]), window_open[i] - start_time));
+    end
+    reg_write(REG_WINDOW_COUNT, window_link.size());
+    reg_write(REG_CLUSTER_CYCLE, 32'd1_000_000_000);
+    reg_write(REG_SCHED_START_LO, 32'(start_time));
+    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
+    control(RX_ENABLE | SCHEDULE_ENABLE);
+    check(cycle < base - 100, $sformatf("setup ran %0d cycles past its plan", cycle - base + 100));
+
+    copy = late_at(0, base + 150);
+    void'(frame_at("D5 link 63 right behind a late frame on channel A", 0, 63, base + 166, 0));
+    copy = late_at(1, base + 151);
+    void'(frame_at("D5 link 67 right behind a late frame on channel B", 1, 67, base + 167, 0));
+    copy = late_at(2, base + 153);
+    void'(frame_at("D5 link 68 right behind a late frame on channel C", 2, 68, base + 169, 0));
+    starts = '{base + 410, base + 413, -1};
+    entry = copies_at("D5 link 64 in its window on A and B", 64, starts, ONE_OF);
+    copy = send_counted(2, entry.data, base + 470, OUT_OF_WINDOW);
+
+    // the copy on C is stamped at the close time, one cycle behind the copy on A
+    starts = '{base + 658, base + 656, -1};
+    entry = copies_at("D5 link 65 at the close time on A and B", 65, starts, ONE_OF);
+    copy = send_counted(2, entry.data, base + 659, OUT_OF_WINDOW);
+    starts = '{-1, base + 810, base + 812};
+    entry = copies_at("D5 link 66 in its window on B and C", 66, starts, ONE_OF);
+    copy = send_counted(0, entry.data, base + 880, OUT_OF_WINDOW);
+
+    // each drop is read and cleared before the next one
+    wait_cycle(base + 240);
+    late_drop_expect(EVENT_LATE_DROP, "after late frames on every channel");
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
+    wait_cycle(base + 540);
+    late_drop_expect(EVENT_LATE_DROP_C, "after a late copy of link 64 on C");
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
+    wait_cycle(base + 740);
+    late_drop_expect(EVENT_LATE_DROP_C, "after a late copy of link 65 on C");
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
+    wait_cycle(base + 950);
+    late_drop_expect(EVENT_LATE_DROP_A, "after a late copy of link 66 on A");
+    reg_write(REG_EVENT, EVENT_LATE_DROP);
+    settle();
+    check_counters();
+
+    // records of the accepted copies only, and none for link 60
+    foreach (open_time[link])
+      table_expect(TABLE_WINDOW, 128 + link, record_row(16'h0, 48'(open_time[link])));
+    table_expect(TABLE_WINDOW, 128 + 60, record_row(16'h0, 48'h0000_1234_5678));
+    foreach (close_time[link])
+      table_expect(TABLE_WINDOW, link, link_row(1, 0, 9'h0B7, 48'(close_time[link])));
+    table_expect(TABLE_WINDOW, 60, link_row(1, 0, 9'h0B7, 48'h0));
+    control(RX_ENABLE);
+    case_end();
+
+    case_begin("D6 core reset");
+    copy = late_at(1, place(1, 16));
+    late_drop_wait(EVENT_LATE_DROP_B, "a late frame on channel B");
+    settle();
+    core_reset();
+    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
+    reg_write(REG_CT_MARKER, marker);
+    control(RX_ENABLE);
+    copy = late_at(1, place(1, 16));
+    late_drop_wait(EVENT_LATE_DROP_B, "a late frame after the reset");
+    settle();
+    late_drop_expect(EVENT_LATE_DROP_B, "after the drop");
+    check_counters();
+    case_end();
+  endtask
