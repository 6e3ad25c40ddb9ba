  // frame placement on the receive ports
  function automatic int place(int ch, int words, int gap = 4);
    int start;
    start = lane_free[ch] > cycle + 12 ? lane_free[ch] : cycle + 12;
    lane_free[ch] = start + words + gap;
    return start;
  endfunction

  function automatic int place_all(int words, int gap = 4);
    int start;
    start = cycle + 12;
    for (int ch = 0; ch < 3; ch++)
      if (lane_free[ch] > start)
        start = lane_free[ch];
    for (int ch = 0; ch < 3; ch++)
      lane_free[ch] = start + words + gap;
    return start;
  endfunction

  function automatic Copy send_counted(int ch, bytes_t data, int start, int outcome, int error_word = -1, bit open_end = 0);
    Copy copy;
    copy = send(ch, data, start, error_word, open_end);
    count(copy, outcome);
    return copy;
  endfunction

  function automatic Delivery send_delivered(string name, int ch, bytes_t data, int start, bit rate_constrained, bit late, int link);
    Copy copies [$];
    copies.push_back(send(ch, data, start));
    return expect_frame(name, data, rate_constrained, late, link, EACH, copies);
  endfunction

  task automatic poll_event(logic [31:0] bits, int limit, output int seen_from, output int seen_at);
    logic [31:0] value;
    int began;
    began = cycle;
    seen_at = -1;
    seen_from = cycle;
    while (cycle < began + limit) begin
      seen_from = cycle;
      reg_read(REG_EVENT, value);
      if ((value & bits) == bits) begin
        seen_at = reg_ack_cycle;
        return;
      end
    end
  endtask

  task automatic irq_expect(bit level);
    wait_cycles(8);
    @(negedge clk_core);
    if (host_irq !== level)
      fail($sformatf("host_irq is %b, expected %b", host_irq, level));
  endtask

  task automatic time_expect();
    logic [31:0] value;
    reg_read(REG_TIME_LO, value);
    if (value < 32'(local_time(reg_request_cycle)) || value > 32'(local_time(reg_ack_cycle)))
      fail($sformatf("TIME_LO reads %0d, expected %0d to %0d", value, local_time(reg_request_cycle), local_time(reg_ack_cycle)));
  endtask

  // bits a table row holds
  function automatic logic [63:0] row_mask(int table_id, int row);
    case (table_id)
      TABLE_SCHEDULE: return 64'h001F_FFFF_FFFF_FFFF;
      TABLE_WINDOW: return row < 128 ? 64'hC1FF_FFFF_FFFF_FFFF : row < 256 ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h7FFF_FFFF_FFFF_FFFF;
      default: return 64'h0000_0000_FFFF_FFFF;
    endcase
  endfunction

  // registers
  task automatic test_registers();
    logic [15:0] addresses [$];
    logic [31:0] masks [$];
    logic [15:0] unmapped [$];
    logic [31:0] value;
    logic [31:0] first;
    logic [63:0] rows [$];
    int tables [$];
    int indices [$];
    int seen_from;
    int seen_at;
    int began;
    int request;
    int acknowledge;
    int rises [4];
    int periods [5];
    bytes_t data;
    Copy copy;

    case_begin("G1 reset values");
    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
    reg_expect(REG_CONTROL, 32'h0, 32'h1F);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h10FF);
    reg_expect(REG_CT_MARKER, 32'h0);
    reg_expect(REG_TIME_HI, 32'h0, 32'hFFFF);
    reg_expect(REG_INCREMENT, 32'h0008_B216);
    reg_expect(REG_SLEW_RATE, 32'h0000_0400);
    reg_expect(REG_SCHED_START_LO, 32'h0);
    reg_expect(REG_SCHED_START_HI, 32'h0, 32'hFFFF);
    reg_expect(REG_CLUSTER_CYCLE, 32'h0);
    reg_expect(REG_WINDOW_COUNT, 32'h0, 32'h1FF);
    reg_expect(REG_SLOT_COUNT, 32'h0, 32'h3FF);
    reg_expect(REG_MAX_DELAY, 32'h0);
    reg_expect(REG_EXPECTED_OFFSET, 32'h0);
    reg_expect(REG_PRECISION, 32'h0);
    reg_expect(REG_SYNC_CONFIG, 32'h0, 32'h00FF_FF1F);
    reg_expect(REG_THRESHOLDS, 32'h0, 32'h003F_3F3F);
    reg_expect(REG_LISTEN_TIMEOUT, 32'h0);
    reg_expect(REG_CA_OFFSET, 32'h0);
    reg_expect(REG_MEMBERSHIP, 32'h0);
    reg_expect(REG_ASYNC_MEMBERSHIP, 32'h0);
    reg_expect(REG_LAST_CORRECTION, 32'h0);
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    for (int i = 0; i < 24; i++)
      reg_expect(REG_COUNTERS + 16'(i), 32'h0, 32'hFFFF);
    reg_expect(REG_TABLE_ADDR, 32'h0, 32'h31FF);
    reg_expect(REG_TABLE_DATA_LO, 32'h0);
    reg_expect(REG_TABLE_DATA_HI, 32'h0);
    case_end();

    case_begin("G2 local time");
    time_expect();
    reg_expect(REG_TIME_HI, 32'h0, 32'hFFFF);
    wait_cycles(700);
    time_expect();
    time_expect();
    reg_expect(REG_TIME_HI, 32'h0, 32'hFFFF);
    case_end();

    case_begin("G3 read and write");
    addresses = {REG_CT_MARKER, REG_INCREMENT, REG_SLEW_RATE, REG_SCHED_START_LO, REG_SCHED_START_HI, REG_CLUSTER_CYCLE,
                 REG_WINDOW_COUNT, REG_SLOT_COUNT, REG_MAX_DELAY, REG_EXPECTED_OFFSET, REG_PRECISION, REG_SYNC_CONFIG,
                 REG_THRESHOLDS, REG_LISTEN_TIMEOUT, REG_CA_OFFSET, REG_TABLE_ADDR, REG_TABLE_DATA_LO, REG_TABLE_DATA_HI,
                 REG_IRQ_ENABLE};
    masks = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF,
             32'h0000_01FF, 32'h0000_03FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FF1F,
             32'h003F_3F3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_31FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
             32'h0000_10FF};
    for (int pass = 0; pass < 2; pass++) begin
      foreach (addresses[i])
        reg_write(addresses[i], (32'h9E37_79B9 * (i + 3)) ^ (pass == 1 ? 32'hFFFF_FFFF : 32'h0));
      foreach (addresses[i])
        reg_expect(addresses[i], (32'h9E37_79B9 * (i + 3)) ^ (pass == 1 ? 32'hFFFF_FFFF : 32'h0), masks[i]);
    end
    reg_write(REG_CT_MARKER, 32'h1357_9BDF);
    reg_write(REG_INCREMENT, 32'h0008_B216);
    reg_write(REG_SLEW_RATE, 32'h0000_0400);
    foreach (addresses[i])
      if (i >= 3)
        reg_write(addresses[i], 32'h0);
    table_high_shadow = 0;
    unmapped = {16'h0007, 16'h001B, 16'h001D, 16'h001E, 16'h001F, 16'h0038, 16'h003F, 16'h0044, 16'h0046, 16'h0106,
                16'h1006, 16'h8006, 16'h4002, 16'hFFFF};
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0);
    reg_write(16'h8006, 32'h2468_ACE0);
    reg_write(16'h0046, 32'h2468_ACE0);
    reg_write(16'h1002, 32'h0000_001F);
    reg_expect(REG_CT_MARKER, 32'h1357_9BDF);
    reg_expect(REG_CONTROL, 32'h0, 32'h1F);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_STATUS, 32'h7);
    reg_write(REG_TIME_HI, 32'hFFFF);
    reg_write(REG_MEMBERSHIP, 32'hFFFF_FFFF);
    reg_write(REG_ASYNC_MEMBERSHIP, 32'hFFFF_FFFF);
    reg_write(REG_LAST_CORRECTION, 32'h1234);
    reg_write(REG_TX_RC_FREE, 32'h0);
    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_expect(REG_TIME_HI, 32'h0, 32'hFFFF);
    reg_expect(REG_MEMBERSHIP, 32'h0);
    reg_expect(REG_ASYNC_MEMBERSHIP, 32'h0);
    reg_expect(REG_LAST_CORRECTION, 32'h0);
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    control(32'h1F);
    reg_expect(REG_CONTROL, 32'h1F, 32'h1F);
    control(32'h0A);
    reg_expect(REG_CONTROL, 32'h0A, 32'h1F);
    control(32'h0);
    reg_expect(REG_CONTROL, 32'h0, 32'h1F);
    reg_write(REG_EVENT, EVENT_ALL);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
    case_end();

    case_begin("G4 increment");
    reg_write(REG_INCREMENT, 32'h0002_0000);
    reg_read(REG_TIME_LO, first);
    request = reg_request_cycle;
    acknowledge = reg_ack_cycle;
    wait_cycles(400);
    reg_read(REG_TIME_LO, value);
    if (value - first < 32'(2 * (reg_request_cycle - acknowledge)) || value - first > 32'(2 * (reg_ack_cycle - request) + 2))
      fail($sformatf("local time advanced %0d ns in %0d to %0d cycles at 2 ns a cycle", value - first,
                     reg_request_cycle - acknowledge, reg_ack_cycle - request));
    reg_write(REG_INCREMENT, 32'h0008_B216);
    reg_read(REG_TIME_LO, first);
    request = reg_request_cycle;
    acknowledge = reg_ack_cycle;
    wait_cycles(400);
    reg_read(REG_TIME_LO, value);
    if (value - first < 32'((longint'(reg_request_cycle - acknowledge) * 32'h8B216) >> 16) ||
        value - first > 32'(((longint'(reg_ack_cycle - request) * 32'h8B216) >> 16) + 1))
      fail($sformatf("local time advanced %0d ns in %0d to %0d cycles", value - first, reg_request_cycle - acknowledge,
                     reg_ack_cycle - request));
    case_end();

    case_begin("G5 tables");
    tables = {TABLE_SCHEDULE, TABLE_SCHEDULE, TABLE_SCHEDULE, TABLE_SCHEDULE, TABLE_WINDOW, TABLE_WINDOW, TABLE_WINDOW,
              TABLE_WINDOW, TABLE_WINDOW, TABLE_WINDOW, TABLE_RC, TABLE_RC, TABLE_RC};
    indices = {0, 1, 255, 511, 0, 127, 128, 255, 256, 511, 0, 1, 511};
    foreach (tables[i]) begin
      value = $urandom;
      first = $urandom;
      case (tables[i])
        TABLE_SCHEDULE: rows.push_back({11'h0, first[20:0], value});
        TABLE_WINDOW: rows.push_back(indices[i] < 128 ? {first[31:30], 5'h0, first[8:0], first[31:16], value} :
                                     indices[i] < 256 ? {first, value} : {1'b0, first[30:0], value});
        default: rows.push_back({32'h0, value});
      endcase
      table_write(tables[i], indices[i], rows[i]);
    end
    foreach (tables[i])
      table_expect(tables[i], indices[i], rows[i], tables[i] == TABLE_RC ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF);
    reg_write(REG_TABLE_ADDR, (TABLE_WINDOW << 12) | 127);
    reg_expect(REG_TABLE_ADDR, (TABLE_WINDOW << 12) | 127, 32'h31FF);
    reg_write(REG_TABLE_DATA_LO, 32'h0);
    reg_write(REG_TABLE_DATA_HI, 32'h0);
    reg_write(REG_TABLE_CMD, 32'd2);
    reg_expect(REG_TABLE_DATA_LO, rows[5][31:0]);
    reg_expect(REG_TABLE_DATA_HI, rows[5][63:32]);
    table_write(TABLE_SCHEDULE, 1, 64'h0);
    table_expect(TABLE_SCHEDULE, 0, rows[0]);
    table_expect(TABLE_SCHEDULE, 1, 64'h0);
    table_expect(TABLE_WINDOW, 511, rows[9]);

    // rows 0, 2^b and 511 of each table, so that every address bit tells two written rows apart
    indices = {0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511};
    for (int t = 0; t < 3; t++) begin
      rows.delete();
      foreach (indices[i]) begin
        rows.push_back({32'($urandom), 32'($urandom)} & row_mask(t, indices[i]));
        table_write(t, indices[i], rows[i]);
      end
      foreach (indices[i])
        table_expect(t, indices[i], rows[i], row_mask(t, indices[i]));
    end
    case_end();

    case_begin("G6 events and interrupt");
    host_send(host_rc_frame(1, data_frame(60, marker, 16'h0001, new_tag())));
    host_drain();
    poll_event(EVENT_RC_LENGTH_ERROR, 200, seen_from, seen_at);
    check(seen_at >= 0, "a 60-byte rate-constrained frame did not set rc_length_error");
    reg_expect(REG_EVENT, EVENT_RC_LENGTH_ERROR, EVENT_ALL);
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    irq_expect(0);
    reg_write(REG_IRQ_ENABLE, EVENT_RC_LENGTH_ERROR);
    irq_expect(1);
    reg_write(REG_IRQ_ENABLE, EVENT_ALL & ~EVENT_RC_LENGTH_ERROR);
    irq_expect(0);
    reg_write(REG_IRQ_ENABLE, EVENT_RC_LENGTH_ERROR);
    reg_write(REG_EVENT, EVENT_ALL & ~EVENT_RC_LENGTH_ERROR);
    reg_expect(REG_EVENT, EVENT_RC_LENGTH_ERROR, EVENT_ALL);
    irq_expect(1);
    reg_write(REG_EVENT, EVENT_RC_LENGTH_ERROR);
    irq_expect(0);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
    data = data_frame(1522, marker, 16'h0001, new_tag());
    host_send(host_rc_frame(2, data));
    host_drain();
    poll_event(EVENT_RC_LENGTH_ERROR, 200, seen_from, seen_at);
    check(seen_at >= 0, "a 1522-byte rate-constrained frame did not set rc_length_error");
    irq_expect(1);
    reg_write(REG_EVENT, EVENT_RC_LENGTH_ERROR);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    irq_expect(0);

    table_write(TABLE_WINDOW, 3, link_row(1, 0, 9'h001, '1));
    table_write(TABLE_WINDOW, 256, window_row(3, 100, 0));
    reg_write(REG_SCHED_START_LO, 32'h0);
    reg_write(REG_CLUSTER_CYCLE, 32'd1_000_000_000);
    reg_write(REG_WINDOW_COUNT, 32'd1);
    control(SCHEDULE_ENABLE);
    poll_event(EVENT_WINDOW_LATE_LOAD, 300, seen_from, seen_at);
    check(seen_at >= 0, "a window loaded after its open time did not set window_late_load");
    reg_write(REG_IRQ_ENABLE, EVENT_WINDOW_LATE_LOAD | EVENT_CS_DUE);
    irq_expect(1);
    control(32'h0);
    reg_write(REG_WINDOW_COUNT, 32'd0);
    reg_write(REG_EVENT, EVENT_WINDOW_LATE_LOAD);
    irq_expect(0);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);

    reg_write(REG_LISTEN_TIMEOUT, 32'd10_000);
    control(SYNC_ENABLE);
    wait_cycles(1500);
    reg_expect(REG_EVENT, 32'h0, EVENT_CS_DUE);
    control(SYNC_ENABLE | SYNC_MASTER);
    poll_event(EVENT_CS_DUE, 1500, seen_from, seen_at);
    check(seen_at >= 0, "no cs_due within the listen timeout");
    irq_expect(1);
    reg_write(REG_EVENT, EVENT_CS_DUE);
    reg_expect(REG_EVENT, 32'h0, EVENT_CS_DUE);
    if (seen_at >= 0) begin
      wait_cycle(seen_at + 1150 - 120);
      reg_expect(REG_EVENT, 32'h0, EVENT_CS_DUE);
      wait_cycle(seen_from + 1150 + 120);
      reg_expect(REG_EVENT, EVENT_CS_DUE, EVENT_CS_DUE);
    end
    control(32'h0);
    reg_write(REG_EVENT, EVENT_CS_DUE);
    irq_expect(0);
    wait_cycles(1300);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);

    reg_write(REG_CT_MARKER, marker);
    reg_write(REG_SYNC_CONFIG, 32'h0007_0510);
    reg_write(REG_THRESHOLDS, 32'h0000_0001);
    reg_write(REG_CA_OFFSET, 32'd4000);
    reg_write(REG_IRQ_ENABLE, EVENT_CA_DUE | EVENT_INTEGRATED);
    control(SYNC_ENABLE | RX_ENABLE);
    began = place(1, 16);
    copy = send_counted(1, pcf_frame(PCF_CS, 32'h5, 32'h1, 8'h05, 8'h07, 64'h0), began, PCF);
    wait_cycle(began + 30);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    wait_cycle(began + 1 + 3400 * 65536 / 32'h8B216);
    reg_expect(REG_EVENT, 32'h0, EVENT_CA_DUE);
    irq_expect(0);
    wait_cycle(began + 1 + 4600 * 65536 / 32'h8B216);
    reg_expect(REG_EVENT, EVENT_CA_DUE, EVENT_ALL);
    irq_expect(1);
    reg_write(REG_EVENT, EVENT_CA_DUE);
    irq_expect(0);
    wait_cycles(700);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    began = place(0, 16);
    copy = send_counted(0, pcf_frame(PCF_CA, 32'h7, 32'h3, 8'h05, 8'h07, 64'h0), began, PCF);
    wait_cycle(began + 60);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    reg_expect(REG_EVENT, EVENT_INTEGRATED, EVENT_ALL);
    irq_expect(1);
    reg_write(REG_EVENT, EVENT_INTEGRATED);
    irq_expect(0);
    control(RX_ENABLE);
    timestamps_known = 0;
    case_end();

    case_begin("G7 counters");
    table_write(TABLE_WINDOW, 10, link_row(1, 1, 9'h0C3, 48'h0));
    table_write(TABLE_WINDOW, 138, record_row(16'h0, 48'h0));
    table_write(TABLE_WINDOW, 11, link_row(0, 1, 9'h0C3, 48'h0));
    for (int i = 0; i < 3; i++)
      copy = send_counted(0, data_frame(64, ~marker, ct_id(10, 9'h0C3), new_tag()), place(0, 16), UNKNOWN);
    copy = send_counted(1, bad_fcs(data_frame(68, marker, ct_id(10, 9'h0C3), new_tag())), place(1, 17), CRC_ERROR);
    void'(send_delivered("G7 frame", 1, data_frame(64, marker, ct_id(10, 9'h0C3), new_tag()), place(1, 16), 1, 0, 10));
    copy = send_counted(2, data_frame(60, marker, ct_id(10, 9'h0C3), new_tag()), place(2, 15), FRAME_ERROR);
    copy = send_counted(2, data_frame(64, marker, ct_id(11, 9'h0C3), new_tag()), place(2, 16), UNKNOWN);
    settle();
    check_counters(0);
    reg_write(REG_COUNTERS + 16'(UNKNOWN), 32'h0);
    expected_counts[0][UNKNOWN] = 0;
    reg_write(REG_COUNTERS + 16'(8 + DELIVERED), 32'hFFFF);
    expected_counts[1][DELIVERED] = 0;
    check_counters(1);
    case_end();

    case_begin("G8 listen timeout period");

    // at 9 ns a cycle with no fraction, each 9 ns more of timeout lengthens the period by one cycle
    core_reset();
    reg_write(REG_INCREMENT, 32'h0009_0000);
    reg_write(REG_IRQ_ENABLE, EVENT_CS_DUE);
    control(SYNC_ENABLE | SYNC_MASTER);
    for (int j = 0; j < 5; j++) begin
      reg_write(REG_LISTEN_TIMEOUT, 32'(4500 + 9 * j));
      for (int n = 0; n < 4; n++)
        cs_due_edge(rises[n]);
      periods[j] = rises[2] - rises[1];
      check(rises[3] - rises[2] == periods[j],
            $sformatf("cs_due periods of %0d and %0d cycles at a listen timeout of %0d ns", periods[j], rises[3] - rises[2],
                      4500 + 9 * j));
      if (j > 0)
        check(periods[j] == periods[j - 1] + 1,
              $sformatf("cs_due period went from %0d to %0d cycles for 9 ns more of listen timeout", periods[j - 1], periods[j]));
    end
    control(32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_EVENT, EVENT_ALL);
    reg_write(REG_INCREMENT, 32'h0008_B216);
    case_end();

    case_begin("G9 event bits 11 to 8");
    reg_expect(REG_EVENT, 32'h0, 32'h0000_0F00);
    reg_write(REG_EVENT, 32'h0000_0F00);
    reg_expect(REG_EVENT, 32'h0, 32'h0000_0F00);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0F00);
    irq_expect(0);
    reg_write(REG_EVENT, 32'hFFFF_FFFF);
    reg_expect(REG_EVENT, 32'h0, 32'hFFFF_FFFF);
    irq_expect(0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    case_end();
  endtask

  // cycle of the next cs_due interrupt, which is then cleared
  task automatic cs_due_edge(output int at);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (host_irq !== 1'b1 && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    at = cycle;
    if (waited >= 20000)
      fail("no cs_due interrupt");
    reg_write(REG_EVENT, EVENT_CS_DUE);
    waited = 0;
    while (host_irq !== 1'b0 && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 100)
      fail("host_irq stayed high after cs_due was cleared");
  endtask

  // counters against a snapshot
  int counters_before [3][8];

  task automatic counters_snapshot();
    logic [31:0] value;
    for (int ch = 0; ch < 3; ch++)
      for (int n = 0; n < 8; n++) begin
        reg_read(REG_COUNTERS + 16'(8 * ch + n), value);
        counters_before[ch][n] = int'(value[15:0]);
      end
  endtask

  task automatic check_counter_changes();
    logic [31:0] value;
    int change;
    for (int ch = 0; ch < 3; ch++)
      for (int n = 0; n < 8; n++) begin
        reg_read(REG_COUNTERS + 16'(8 * ch + n), value);
        change = int'(value[15:0]) - counters_before[ch][n];
        if (change != expected_counts[ch][n])
          fail($sformatf("counter %0d of channel %0d went from %0d to %0d, a change of %0d where %0d was expected", n, ch,
                         counters_before[ch][n], value[15:0], change, expected_counts[ch][n]));
        if (value[15:0] != 0) begin
          reg_write(REG_COUNTERS + 16'(8 * ch + n), 32'h0);
          reg_expect(REG_COUNTERS + 16'(8 * ch + n), 32'h0, 32'hFFFF);
        end
        expected_counts[ch][n] = 0;
      end
  endtask

  function automatic bytes_t bytes_from(bytes_t data, int first, int count);
    bytes_t part;
    for (int i = first; i < first + count; i++)
      part.push_back(data[i]);
    return part;
  endfunction

  function automatic bit fcs_good(bytes_t data);
    bytes_t sealed;
    sealed = data;
    put_fcs(sealed);
    return sealed == data;
  endfunction

  // receive errors
  task automatic test_errors();
    int lengths [$];
    int start;
    int first;
    int second;
    int total;
    int begun;
    int offsets_c [8];
    int words_list [$];
    int start_a [$];
    int start_b [$];
    bytes_t frames [$];
    Copy copies_a [$];
    Copy copies_b [$];
    Copy copies_c [$];
    int seen;
    int frames_before;
    int deliveries;
    logic [31:0] event_before;
    logic [31:0] status_before;
    Copy copy;
    Copy copies [$];
    Delivery entry;
    Delivery entries [$];
    bytes_t data;
    int row_start;
    int offset_b;
    int offset [3];
    int runts;
    int runt_words;
    logic [31:0] frame_errors;
    logic [31:0] overflows;

    case_begin("E1 setup");
    reg_write(REG_CT_MARKER, marker);
    table_write(TABLE_WINDOW, 5, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 133, record_row(16'h0, 48'h0));
    table_write(TABLE_WINDOW, 6, link_row(0, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 7, link_row(1, 0, 9'h0A5, '1));
    table_write(TABLE_WINDOW, 8, link_row(1, 0, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 9, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 137, record_row(16'd1000, 48'h0));
    table_write(TABLE_WINDOW, 15, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 143, record_row(16'd200, 48'h0));
    table_write(TABLE_WINDOW, 16, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 144, record_row(16'd0, 48'h0));
    reg_write(REG_SYNC_CONFIG, 32'h0007_0510);
    copy = send_counted(0, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 16), IGNORED);
    wait_cycle(lane_free[0] + 10);
    control(RX_ENABLE);
    case_end();

    case_begin("E2 lengths");
    lengths = {64, 65, 66, 67, 68, 131, 1517, 1518};
    foreach (lengths[i])
      void'(send_delivered($sformatf("E2 %0d bytes", lengths[i]), i % 3, data_frame(lengths[i], marker, ct_id(5, 9'h0A5), new_tag()),
                           place(i % 3, words_of(lengths[i])), 1, 0, 5));
    settle();
    check_counters();
    case_end();

    case_begin("E3 frame and CRC errors");
    copy = send_counted(0, bad_fcs(data_frame(64, marker, ct_id(5, 9'h0A5), new_tag())), place(0, 16), CRC_ERROR);
    copy = send_counted(0, bad_fcs(data_frame(1518, marker, ct_id(5, 9'h0A5), new_tag())), place(0, 380, 2), CRC_ERROR);
    copy = send_counted(0, data_frame(60, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 15, 200), OVERFLOW);
    copy = send_counted(0, data_frame(60, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 15), FRAME_ERROR);
    copy = send_counted(0, data_frame(1600, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 400, 0), FRAME_ERROR);
    void'(send_delivered("E3 right behind oversize", 0, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 16, 200),
                         1, 0, 5));
    void'(send_delivered("E3 after oversize", 0, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 16), 1, 0, 5));
    copy = send_counted(1, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(1, 16), FRAME_ERROR, 7);
    copy = send_counted(1, data_frame(63, marker, ct_id(5, 9'h0A5), new_tag()), place(1, 16), FRAME_ERROR);
    copy = send_counted(1, bad_fcs(data_frame(61, marker, ct_id(5, 9'h0A5), new_tag())), place(1, 16), FRAME_ERROR);
    copy = send_counted(1, bad_fcs(data_frame(64, marker, ct_id(5, 9'h0A5), new_tag())), place(1, 16, 0), FRAME_ERROR, 3);
    void'(send_delivered("E3 after error", 1, data_frame(66, marker, ct_id(5, 9'h0A5), new_tag()), place(1, 17), 1, 0, 5));
    copy = send_counted(2, data_frame(67, marker, ct_id(5, 9'h0A5), new_tag()), place(2, 17), FRAME_ERROR, 16);
    copy = send_counted(2, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(2, 16), FRAME_ERROR, 0);
    copy = send_counted(2, data_frame(1519, marker, ct_id(5, 9'h0A5), new_tag()), place(2, 380, 200), FRAME_ERROR);
    void'(send_delivered("E3 after a long error", 2, data_frame(65, marker, ct_id(5, 9'h0A5), new_tag()), place(2, 17), 1, 0, 5));
    settle();
    check_counters();
    case_end();

    case_begin("E4 unknown links and protocol frames");
    for (int ch = 0; ch < 3; ch++)
      copy = send_counted(ch, data_frame(64, marker ^ (32'h0000_0100 << (8 * ch)), ct_id(5, 9'h0A5), new_tag()), place(ch, 16),
                          UNKNOWN);
    copy = send_counted(1, data_frame(64, marker, ct_id(6, 9'h0A5), new_tag()), place(1, 16), UNKNOWN);
    copy = send_counted(2, data_frame(64, marker, ct_id(5, 9'h0A4), new_tag()), place(2, 16), UNKNOWN);
    copy = send_counted(2, data_frame(64, marker, ct_id(5, 9'h1A5), new_tag()), place(2, 16), UNKNOWN);
    copy = send_counted(0, bad_fcs(data_frame(64, marker, ct_id(6, 9'h0A5), new_tag())), place(0, 16), CRC_ERROR);
    copy = send_counted(1, pcf_frame(PCF_IN, 32'h1, 32'h1, 8'h05, 8'h07, 64'h0), place(1, 16), PCF);
    copy = send_counted(2, bad_fcs(pcf_frame(PCF_IN, 32'h1, 32'h1, 8'h05, 8'h07, 64'h0)), place(2, 16), CRC_ERROR);
    data = pcf_frame(PCF_CS, 32'h1, 32'h1, 8'h05, 8'h07, 64'h0);
    copy = send_counted(0, data, place(0, 16), FRAME_ERROR, 2);
    void'(send_delivered("E4 after unknown", 2, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(2, 16, 0), 1, 0, 5));
    settle();
    check_counters();
    reg_expect(REG_STATUS, 32'h0, 32'h3);
    case_end();

    case_begin("E5 windows and redundancy outcomes");
    copy = send_counted(0, data_frame(64, marker, ct_id(7, 9'h0A5), new_tag()), place(0, 16), OUT_OF_WINDOW);
    copies.delete();
    data = data_frame(64, marker, ct_id(8, 9'h0A5), new_tag());
    start = place_all(17);
    copies.push_back(send(1, data, start));
    copies.push_back(send(2, data, start + 1));
    void'(expect_frame("E5 late", data, 0, 1, 8, EACH, copies));
    data = data_frame(64, marker, ct_id(9, 9'h0A5), new_tag());
    start = place_all(24);
    copies.delete();
    copies.push_back(send(0, data, start));
    copy = send_counted(1, data, start + 8, DUPLICATE);
    void'(expect_frame("E5 rate-constrained copy", data, 1, 0, 9, EACH, copies));
    settle();
    check_counters();
    case_end();

    case_begin("E6 receive disabled");
    control(32'h0);
    copy = send_counted(0, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 16), IGNORED);
    copy = send_counted(1, bad_fcs(data_frame(64, marker, ct_id(5, 9'h0A5), new_tag())), place(1, 16), IGNORED);
    copy = send_counted(2, data_frame(20, marker, ct_id(5, 9'h0A5), new_tag()), place(2, 5), IGNORED);
    settle();
    control(RX_ENABLE);
    check_counters();
    case_end();

    case_begin("E7 staging overflow");
    out_ready_mode = 1;
    start = place(0, 100 * 4, 0);
    for (int i = 0; i < 4; i++) begin
      data = data_frame(400, marker, ct_id(5, 9'h0A5), new_tag());
      if (i < 2)
        void'(send_delivered($sformatf("E7 stored %0d", i), 0, data, start + 100 * i, 1, 0, 5));
      else
        copy = send_counted(0, data, start + 100 * i, OVERFLOW);
    end
    wait_cycle(lane_free[0] + 100);
    out_ready_mode = 0;
    settle();
    check_counters();
    out_ready_mode = 1;
    start = place(0, 16 * 12, 0);
    entries.delete();
    for (int i = 0; i < 12; i++) begin
      copies.delete();
      data = data_frame(64, marker, ct_id(5, 9'h0A5), new_tag());
      copies.push_back(send(0, data, start + 16 * i));
      entry = expect_frame($sformatf("E7 short %0d", i), data, 1, 0, 5, AT_MOST_ONE, copies);
      entry.missing_outcome = OVERFLOW;
      entries.push_back(entry);
    end
    wait_cycle(lane_free[0] + 100);
    out_ready_mode = 0;

    // settle does not wait for frames that may overflow, so give every stored frame time to leave
    wait_cycles(16 * 12 + 40);
    settle();
    seen = 0;
    foreach (entries[i])
      seen += entries[i].delivered;
    check(seen >= 2, $sformatf("only %0d of 12 back-to-back frames were stored with host_out_tready low", seen));
    check(entries[0].delivered == 1 && entries[1].delivered == 1, "the first frames were not stored");
    check_counters();
    case_end();

    case_begin("E8 host back-pressure");
    out_ready_mode = 2;

    // the channels together offer about half a word per cycle, below the host's ready rate, so no queue fills
    for (int i = 0; i < 30; i++)
      void'(send_delivered($sformatf("E8 %0d", i), i % 3, data_frame(64 + i, marker, ct_id(5, 9'h0A5), new_tag()),
                           place(i % 3, words_of(64 + i), 100), 1, 0, 5));
    settle();
    out_ready_mode = 0;
    check_counters();
    case_end();

    case_begin("E9 short frames right ahead of a frame");

    // each short frame starts in every phase of the four-cycle table slots, and the gap after the good frame leaves
    // time for its descriptor
    lengths = {4, 8, 11, 16, 20, 24, 26, 28, 32, 40, 61, 62, 63};
    for (int ch = 0; ch < 3; ch++)
      foreach (lengths[i])
        for (int phase = 0; phase < 4; phase++) begin
          data = data_frame(lengths[i] < 18 ? 64 : lengths[i], marker, ct_id(5, 9'h0A5), new_tag());
          while (data.size() > lengths[i])
            void'(data.pop_back());
          start = place(ch, 0, 0);
          start += (phase - start % 4 + 4) % 4;
          lane_free[ch] = start + words_of(lengths[i]) + 16 + 28;
          copy = send_counted(ch, data, start, FRAME_ERROR);
          void'(send_delivered($sformatf("E9 behind %0d bytes on channel %0d", lengths[i], ch), ch,
                               data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), start + words_of(lengths[i]), 1, 0, 5));
        end
    settle(8000);
    check_counters();
    case_end();

    case_begin("E10 decisions of two links in neighbouring slots");

    // the copy of link 15 on B duplicates the one on A, and a longer frame of link 16 on C ends near it, so that in some
    // steps its record, a timestamp far from link 15's, is written back in the slot right before B's decision read
    for (int offset = -6; offset <= 6; offset++) begin
      start = place_all(120, 150) + 100;
      data = data_frame(64, marker, ct_id(15, 9'h0A5), new_tag());
      copies.delete();
      copies.push_back(send(0, data, start));
      copies.push_back(send(1, data, start + 12));
      void'(expect_frame($sformatf("E10 link 15 at offset %0d", offset), data, 1, 0, 15, ONE_OF, copies));
      void'(send_delivered($sformatf("E10 link 16 at offset %0d", offset), 2, data_frame(400, marker, ct_id(16, 9'h0A5), new_tag()),
                           start + 12 + 15 - 99 + offset, 1, 0, 16));
    end
    settle(8000);
    check_counters();
    case_end();

    case_begin("E11 staging held while its frame is read");

    // the long frame is taken from staging but not yet sent, so its words are not free for the next frame
    for (int ch = 0; ch < 3; ch++) begin
      out_ready_mode = 1;
      start = place(ch, 380, 0);
      void'(send_delivered($sformatf("E11 long frame on channel %0d", ch), ch, data_frame(1518, marker, ct_id(5, 9'h0A5), new_tag()),
                           start, 1, 0, 5));
      copy = send_counted(ch, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), start + 380 + 60, OVERFLOW);
      lane_free[ch] = start + 380 + 60 + 16 + 4;
      wait_cycle(lane_free[ch] + 20);
      out_ready_mode = 0;
      settle();
    end
    check_counters();
    case_end();

    case_begin("E12 cut frames");
    counters_snapshot();
    reg_read(REG_EVENT, event_before);
    reg_read(REG_STATUS, status_before);
    frames_before = out_frames;
    deliveries = 0;

    // one idle cycle after word 8 leaves a 96-byte tail that carries the FCS of the whole frame
    do
      data = data_frame(128, marker, ct_id(5, 9'h0A5), new_tag());
    while (fcs_good(bytes_from(data, 32, 96)));
    start = place(0, 8 + 1 + 24);
    copy = send_counted(0, bytes_from(data, 0, 32), start, FRAME_ERROR, -1, 1);
    copy = send_counted(0, bytes_from(data, 32, 96), start + 9, CRC_ERROR);
    void'(send_delivered("E12 behind a long tail", 0, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(0, 16), 1, 0, 5));
    deliveries++;

    // a cut after word 20 leaves a 48-byte tail
    data = data_frame(128, marker, ct_id(5, 9'h0A5), new_tag());
    start = place(1, 20 + 3 + 12);
    copy = send_counted(1, bytes_from(data, 0, 80), start, FRAME_ERROR, -1, 1);
    copy = send_counted(1, bytes_from(data, 80, 48), start + 23, FRAME_ERROR);
    void'(send_delivered("E12 behind a short tail", 1, data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), place(1, 16), 1, 0, 5));
    deliveries++;

    // a whole frame one idle cycle behind each cut, with the cut frame starting in every phase of the table slots
    lengths = {1, 2, 3, 8, 20};
    for (int ch = 0; ch < 3; ch++)
      foreach (lengths[i])
        for (int phase = 0; phase < 4; phase++) begin
          data = data_frame(128, marker, ct_id(5, 9'h0A5), new_tag());
          start = place(ch, 0, 0);
          start += (phase - start % 4 + 4) % 4;
          lane_free[ch] = start + lengths[i] + 1 + 16 + 28;
          copy = send_counted(ch, bytes_from(data, 0, 4 * lengths[i]), start, FRAME_ERROR, -1, 1);
          void'(send_delivered($sformatf("E12 behind a cut of %0d words on channel %0d", lengths[i], ch), ch,
                               data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), start + lengths[i] + 1, 1, 0, 5));
          deliveries++;
        end

    // thirty cut frames hold more words than staging, so each must free its words once it is cut
    for (int ch = 0; ch < 3; ch++) begin
      start = place(ch, 30 * 21 + 16);
      for (int i = 0; i < 30; i++)
        copy = send_counted(ch, bytes_from(data_frame(128, marker, ct_id(5, 9'h0A5), new_tag()), 0, 80), start + 21 * i,
                            FRAME_ERROR, -1, 1);
      void'(send_delivered($sformatf("E12 behind thirty cuts on channel %0d", ch), ch,
                           data_frame(64, marker, ct_id(5, 9'h0A5), new_tag()), start + 30 * 21, 1, 0, 5));
      deliveries++;
    end
    settle(8000);
    check(out_frames - frames_before == deliveries,
          $sformatf("%0d frames left on host_out, expected %0d", out_frames - frames_before, deliveries));
    check_counter_changes();
    reg_expect(REG_EVENT, event_before);
    reg_expect(REG_STATUS, status_before);
    case_end();

    case_begin("E13 copies decided in the order their last words are held");

    // the copy of F on A is within the skew of F on C but not of G, so it is a duplicate only when decided before G
    table_write(TABLE_WINDOW, 3, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 128 + 3, record_row(16'd200, 48'h0));
    table_write(TABLE_WINDOW, 1, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 128 + 1, record_row(16'd0, 48'h0));
    core_reset();
    reg_write(REG_CT_MARKER, marker);
    control(RX_ENABLE);
    check(cycle < 4800, $sformatf("setup ran to cycle %0d", cycle));
    order_strict = 1;
    data = data_frame(160, marker, ct_id(3, 9'h0A5), new_tag());
    copies.delete();
    copies.push_back(send(2, data, 4866));
    copies.push_back(send(0, data, 4879));
    entry = expect_frame("E13 frame F", data, 1, 0, 3, ONE_OF, copies);
    entry.want_channel = 2;
    check(copies[1].ts - copies[0].ts == 113, $sformatf("copies of F stamped %0d ns apart", copies[1].ts - copies[0].ts));
    void'(send_delivered("E13 frame G behind F on C", 2, data_frame(64, marker, ct_id(3, 9'h0A5), new_tag()), 4906, 1, 0, 3));
    void'(send_delivered("E13 link 1 behind F on A", 0, data_frame(64, marker, ct_id(1, 9'h0A5), new_tag()), 4919, 1, 0, 1));
    for (int ch = 0; ch < 3; ch++)
      lane_free[ch] = 4960;
    wait_cycle(4960);
    settle();
    check_counters();
    order_strict = 0;
    case_end();

    case_begin("E14 copies of one link ending cycles apart, and host_out in decision order");
    table_write(TABLE_WINDOW, 17, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 128 + 17, record_row(16'd1000, 48'h0));
    table_write(TABLE_WINDOW, 18, link_row(1, 1, 9'h0A5, 48'h0));
    table_write(TABLE_WINDOW, 128 + 18, record_row(16'd0, 48'h0));
    order_strict = 1;
    order_last = -1;

    // two copies of a link 17 frame end up to three cycles apart, and a frame of link 18 on the third channel ends
    // between them. the frames of link 17 are further apart than its skew.
    for (int pair = 0; pair < 3; pair++)
      for (int apart = -3; apart <= 3; apart++) begin
        first = pair == 2 ? 1 : 0;
        second = pair == 0 ? 1 : 2;
        start = place_all(23, 150) + 3;
        data = data_frame(64 + 4 * pair, marker, ct_id(17, 9'h0A5), new_tag());
        copies.delete();
        copies.push_back(send(first, data, start));
        copies.push_back(send(second, data, start + apart));
        entry = expect_frame($sformatf("E14 link 17 on channels %0d and %0d, %0d cycles apart", first, second, apart), data, 1, 0,
                             17, ONE_OF, copies);
        entry.want_channel = apart < 0 ? second : first;
        void'(send_delivered($sformatf("E14 link 18 on channel %0d beside them", 3 - first - second), 3 - first - second,
                             data_frame(64 + 4 * pair, marker, ct_id(18, 9'h0A5), new_tag()), start + 1, 1, 0, 18));
      end
    settle(8000);
    check_counters();

    // A carries the frames in order, B in swapped pairs and C up to three cycles off A, so that the first copy comes
    // from every channel and copies of different links end in the same or neighbouring cycles
    for (int link = 19; link < 25; link++) begin
      table_write(TABLE_WINDOW, link, link_row(1, 1, 9'h0A5, 48'h0));
      table_write(TABLE_WINDOW, 128 + link, record_row(16'd300, 48'h0));
    end
    offsets_c = '{-1, 1, -2, 0, -3, 0, 0, 0};
    words_list.delete();
    for (int k = 0; k < 48; k++)
      words_list.push_back(16 + (k * 7) % 5);
    total = 0;
    foreach (words_list[k])
      total += words_list[k] + 3;
    start = place_all(total + 6, 60) + 3;
    start_a.delete();
    start_b.delete();
    begun = start;
    foreach (words_list[k]) begin
      start_a.push_back(begun);
      begun += words_list[k] + 3;
    end
    begun = start;
    foreach (words_list[k]) begin
      start_b.push_back(0);
    end
    foreach (words_list[k]) begin
      start_b[k ^ 1] = begun;
      begun += words_list[k ^ 1] + 3;
    end
    frames.delete();
    foreach (words_list[k])
      frames.push_back(data_frame(4 * words_list[k], marker, ct_id(19 + k % 6, 9'h0A5), new_tag()));
    copies_a.delete();
    copies_b.delete();
    copies_c.delete();
    foreach (words_list[k]) begin
      copies_a.push_back(send(0, frames[k], start_a[k]));
      copies_c.push_back(send(2, frames[k], start_a[k] + offsets_c[k % 8]));
    end

    // a lane's frames are queued in the order they start
    foreach (words_list[k])
      copies_b.push_back(send(1, frames[k ^ 1], start_b[k ^ 1]));
    foreach (words_list[k]) begin
      copies = {copies_a[k], copies_b[k ^ 1], copies_c[k]};
      void'(expect_frame($sformatf("E14 back-to-back frame %0d", k), frames[k], 1, 0, 19 + k % 6, ONE_OF, copies));
    end
    settle(8000);
    check_counters();
    order_strict = 0;
    case_end();

    case_begin("E15 line rate on every channel at every relative phase");

    // each channel carries a link of its own, so every copy is decided and delivered. frames follow every 77 cycles,
    // the 672 ns of a 64-byte frame at 1 Gb/s in whole cycles, and 77 is odd, so eight frames meet each phase of the
    // four-cycle table slots twice. B's offset runs up and down in turn, so that its spacing stays within a cycle of 77.
    for (int link = 40; link < 43; link++) begin
      table_write(TABLE_WINDOW, link, link_row(1, 1, 9'h0A5, 48'h0));
      table_write(TABLE_WINDOW, 128 + link, record_row(16'd200, 48'h0));
    end
    order_strict = 1;
    order_last = -1;
    start = place_all(16, 100);
    for (int offset_c = 0; offset_c < 16; offset_c++) begin
      row_start = start;
      for (int step = 0; step < 16; step++) begin
        offset_b = offset_c % 2 == 0 ? step : 15 - step;
        offset = '{0, offset_b, offset_c};
        for (int f = 0; f < 8; f++) begin
          for (int ch = 0; ch < 3; ch++)
            void'(send_delivered($sformatf("E15 frame %0d on channel %0d, B at +%0d, C at +%0d", f, ch, offset_b, offset_c), ch,
                                 data_frame(64, marker, ct_id(40 + ch, 9'h0A5), new_tag()), start + offset[ch], 1, 0, 40 + ch));
          start += 77;
        end
      end

      // the next row is queued while this one runs
      wait_cycle(row_start);
    end
    for (int ch = 0; ch < 3; ch++)
      lane_free[ch] = start + 20;
    wait_cycle(start);
    settle();
    check_counters();
    order_strict = 0;
    case_end();

    case_begin("E16 short frames back to back on A beside decided frames on B and C");
    order_strict = 1;
    order_last = -1;
    start = place_all(16, 40) + 20;
    for (int k = 0; k < 48; k++) begin
      void'(send_delivered($sformatf("E16 frame %0d on channel B", k), 1, data_frame(64, marker, ct_id(41, 9'h0A5), new_tag()),
                           start + 40 * k + k % 5, 1, 0, 41));
      void'(send_delivered($sformatf("E16 frame %0d on channel C", k), 2, data_frame(64, marker, ct_id(42, 9'h0A5), new_tag()),
                           start + 40 * k + 20 + k % 7, 1, 0, 42));
    end
    begun = start - 12;
    runts = 0;
    while (begun < start + 40 * 48 + 30) begin
      runt_words = 3 + runts % 13;
      data = data_frame(64, marker, ct_id(40, 9'h0A5), new_tag());
      while (data.size() > 4 * runt_words)
        void'(data.pop_back());
      copy = send(0, data, begun);
      begun += runt_words;
      runts++;
    end
    lane_free[0] = begun + 4;
    settle();

    // a short frame on A is a frame error, or an overflow where A's own queue is full at its first word
    reg_read(REG_COUNTERS + 16'(FRAME_ERROR), frame_errors);
    reg_read(REG_COUNTERS + 16'(OVERFLOW), overflows);
    check(frame_errors[15:0] + overflows[15:0] == 16'(runts),
          $sformatf("%0d short frames on A counted as %0d frame errors and %0d overflows", runts, frame_errors[15:0],
                    overflows[15:0]));
    $display("E16 %0d short frames on A: %0d frame errors, %0d overflows", runts, frame_errors[15:0], overflows[15:0]);
    expected_counts[0][FRAME_ERROR] = int'(frame_errors[15:0]);
    expected_counts[0][OVERFLOW] = int'(overflows[15:0]);
    check_counters();
    order_strict = 0;
    case_end();

    case_begin("E17 copies ending a cycle apart behind a decision on the third channel, at every phase of the slots");

    // a copy of a link ends on one channel a cycle before its copy on another, and a frame of link 43 on the third
    // channel ends up to three cycles before the first copy. its decision, its write-back and the shared slot can hold
    // both copies' decisions past the cycle in which the second arrives, and the first copy must still be decided
    // first. each order of two channels meets each lead of the third and each phase of the four-cycle table slots.
    // links 44 to 51 take the copies in turn, so a link's frames are 800 cycles apart.
    for (int link = 43; link < 52; link++) begin
      table_write(TABLE_WINDOW, link, link_row(1, 1, 9'h0A5, 48'h0));
      table_write(TABLE_WINDOW, 128 + link, record_row(16'd200, 48'h0));
    end
    order_strict = 1;
    order_last = -1;
    start = place_all(16, 40) + 3;
    begun = 0;
    for (first = 0; first < 3; first++)
      for (second = 0; second < 3; second++)
        if (second != first)
          for (int lead = 0; lead < 4; lead++)
            for (int phase = 0; phase < 4; phase++) begin
              row_start = start + 100 * begun + phase;
              data = data_frame(64, marker, ct_id(44 + begun % 8, 9'h0A5), new_tag());
              copies.delete();
              copies.push_back(send(first, data, row_start));
              copies.push_back(send(second, data, row_start + 1));
              entry = expect_frame($sformatf("E17 link %0d on channel %0d, then on %0d a cycle later, link 43 on %0d ending %0d cycles before, phase %0d",
                                             44 + begun % 8, first, second, 3 - first - second, lead, phase),
                                   data, 1, 0, 44 + begun % 8, ONE_OF, copies);
              entry.want_channel = first;
              void'(send_delivered($sformatf("E17 link 43 on channel %0d beside pair %0d", 3 - first - second, begun),
                                   3 - first - second, data_frame(64, marker, ct_id(43, 9'h0A5), new_tag()),
                                   row_start - lead, 1, 0, 43));
              begun++;
            end
    for (int ch = 0; ch < 3; ch++)
      lane_free[ch] = start + 100 * begun + 20;
    wait_cycle(start + 100 * begun);
    settle();
    check_counters();
    order_strict = 0;
    case_end();
  endtask

  // sustained workload
  task automatic test_workload();
    int frames;
    int base;
    int first;
    int link;
    longint start_time;
    longint offsets [$];
    int lengths [$];
    int addresses [$];
    bit pcf [$];
    bytes_t data;
    Copy copies [$];
    Delivery groups [$];
    HostFrame host;
    int words [3];
    int span [3];
    real rate;
    real lowest;
    logic [31:0] value;
    int delivered [3];
    logic [31:0] counts [3][8];

    case_begin("L1 setup");
    frames = 160;
    reg_write(REG_CT_MARKER, marker);
    for (int i = 1; i <= 8; i++) begin
      table_write(TABLE_WINDOW, i, link_row(1, 1, 9'h155, 48'h0));
      table_write(TABLE_WINDOW, 128 + i, record_row(16'd100, 48'h0));
    end
    for (int i = 16; i < 20; i++)
      table_write(TABLE_WINDOW, i, link_row(1, 0, 9'h155, '1));
    for (int q = 0; q < 8; q++)
      table_write(TABLE_WINDOW, 256 + q,
                  window_row(16 + q % 4, 150, ((longint'(21 + 64 * q) * longint'(DEFAULT_INCREMENT)) >> 16) - 50));
    rc_link_setup(40, 1000, 0);
    rc_link_setup(41, 1000, 0);
    host_send(host_tt_frame(0, data_frame(64, marker, ct_id(60, 9'h0AA), new_tag())));
    host_send(host_tt_frame(32, pcf_frame(PCF_IN, 32'h0000_0042, 32'h0000_0001, 8'h05, 8'h07, 64'h0000_0000_0123_4567)));
    host_drain();
    offsets = {300, 2526};
    lengths = {64, 64};
    addresses = {0, 32};
    pcf = {0, 1};
    foreach (offsets[i])
      table_write(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    reg_write(REG_CLUSTER_CYCLE, 32'd4452);
    reg_write(REG_SLOT_COUNT, 32'd2);
    reg_write(REG_WINDOW_COUNT, 32'd8);
    base = cycle + 400;
    start_time = local_time(base);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(RX_ENABLE | SCHEDULE_ENABLE | TX_ENABLE);
    check(cycle < base - 200, "workload setup ran past the schedule start");
    plan_launches(start_time, 4452, offsets, lengths, addresses, pcf, 12);
    case_end();

    case_begin("L2 traffic");

    // a copy on A can overflow while host_out is busy, and then a later copy is delivered
    copies_decided_in_order = 0;
    first = base + 20;
    for (int j = 0; j < frames; j++) begin
      copies.delete();
      if (j % 4 == 0) begin
        link = 16 + (j / 4) % 4;
        data = data_frame(64, marker, ct_id(link, 9'h155), new_tag());
      end else begin
        link = 1 + j % 8;
        data = data_frame(64, marker, ct_id(link, 9'h155), new_tag());
      end
      copies.push_back(send(0, data, first + 16 * j));
      copies.push_back(send(1, data, first + 16 * j + 2));
      copies.push_back(send(2, data, first + 16 * j + 3));
      groups.push_back(expect_frame($sformatf("L2 %0d", j), data, j % 4 != 0, 0, link, ONE_OF, copies));
    end
    wait_cycle(first);
    for (int h = 0; h < frames; h++) begin
      if (h % 16 == 8)
        host = host_rc_frame(40 + (h / 16) % 2, data_frame(64, marker, ct_id(40, 9'h0AA), new_tag()));
      else
        host = host_tt_frame(128 + 16 * (h % 16), data_frame(64, marker, ct_id(61, 9'h0AA), new_tag()));
      host_send(host);
    end
    wait_cycle(first + 16 * frames + 10);
    wait_cycle(launches[0].match_cycle + 30);
    control(RX_ENABLE | TX_ENABLE);
    settle();
    host_drain();
    wait_transmit_idle();
    case_end();

    case_begin("L3 figures");
    for (int ch = 0; ch < 3; ch++) begin
      words[ch] = 0;
      delivered[ch] = 0;
      span[ch] = 16 * frames;
    end
    foreach (groups[j])
      for (int ch = 0; ch < 3; ch++)
        if (groups[j].delivered > 0 && groups[j].intact)
          words[ch] += words_of(groups[j].data.size());
    foreach (groups[j])
      if (groups[j].delivered > 0)
        delivered[groups[j].seen_channel]++;
    lowest = 1.0e9;
    for (int ch = 0; ch < 3; ch++) begin
      rate = real'(words[ch]) * 32.0 * 1000.0 / (real'(span[ch]) * period_ns);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE rx_mbps %0.1f", lowest);
    if (latency_max >= 0) begin
      $display("FIGURE tx_latency_max %0d", latency_max);
      $display("FIGURE tx_latency_min %0d", latency_min);
    end
    check(tt_sent >= 10, $sformatf("only %0d slot frames were sent", tt_sent));
    check(rc_sent >= 8, $sformatf("only %0d rate-constrained frames were sent", rc_sent));
    for (int ch = 0; ch < 3; ch++)
      for (int n = 0; n < 8; n++) begin
        reg_read(REG_COUNTERS + 16'(8 * ch + n), value);
        counts[ch][n] = value & 32'hFFFF;
      end
    for (int ch = 0; ch < 3; ch++) begin
      check(counts[ch][DELIVERED] == 32'(delivered[ch]),
            $sformatf("DELIVERED of channel %0d reads %0d, host_out took %0d", ch, counts[ch][DELIVERED], delivered[ch]));
      check(counts[ch][DUPLICATE] + counts[ch][OVERFLOW] == 32'(frames - delivered[ch]),
            $sformatf("DUPLICATE and OVERFLOW of channel %0d add to %0d, expected %0d", ch,
                      counts[ch][DUPLICATE] + counts[ch][OVERFLOW], frames - delivered[ch]));
      foreach (counts[ch][n])
        if (n != DELIVERED && n != DUPLICATE && n != OVERFLOW)
          check(counts[ch][n] == 0, $sformatf("counter %0d of channel %0d reads %0d", n, ch, counts[ch][n]));
    end
    control(RX_ENABLE);
    case_end();
  endtask

  // channel transmit
  task automatic test_transmit();
    longint start_time;
    int base;
    int began;
    int first_end;
    int first_cycles [$];
    int drop_cycles [$];
    int stalled;
    longint offsets [$];
    int lengths [$];
    int addresses [$];
    bit pcf [$];
    int rc_lengths [$];
    bytes_t data;
    HostFrame frame;
    int seen_from;
    int seen_at;
    longint release_time;
    int first_start;
    int line_end;
    int length;

    case_begin("T1 transmit buffer");
    reg_write(REG_CT_MARKER, marker);
    lengths = {64, 65, 66, 67, 64, 64, 1518, 64};
    addresses = {4, 20, 37, 54, 71, 500, 100, 480};
    pcf = {0, 0, 0, 0, 1, 0, 0, 1};
    offsets = {1000, 2000, 3000, 4000, 5000, 6000, 7000, 25000};
    foreach (lengths[i]) begin

      // the second protocol frame's clock update carries into bytes 34 and 35
      if (pcf[i])
        data = pcf_frame(PCF_IN, 32'h0000_0077, 32'h0000_0003, 8'h05, 8'h07,
                         i == 7 ? 64'h34FF_FFFF_FFF0_ABCD : 64'h0000_0001_FFFF_F000);
      else
        data = data_frame(lengths[i], marker, ct_id(50 + i, 9'h0F0), new_tag());
      host_send(host_tt_frame(addresses[i], data));
    end
    host_drain();
    foreach (offsets[i])
      table_write(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    rc_link_setup(3, 100, 0);
    rc_link_setup(4, 5000, 0);
    rc_link_setup(5, 100, 0);
    rc_link_setup(6, 700, 32'hFFFF_0000);
    reg_write(REG_CLUSTER_CYCLE, 32'd40000);
    reg_write(REG_SLOT_COUNT, 32'd8);
    case_end();

    case_begin("T2 slot frames of every length");
    base = cycle + 200;
    start_time = local_time(base);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(TX_ENABLE | SCHEDULE_ENABLE);
    check(cycle < base - 40, "setup ran past the schedule start");
    plan_launches(start_time, 40000, offsets, lengths, addresses, pcf, 2);
    rc_lengths = {64, 97, 130, 1515, 1518, 100};
    host_gap_percent = 30;
    foreach (rc_lengths[i])
      host_send(host_rc_frame(3, data_frame(rc_lengths[i], marker, ct_id(3, 9'h0F0), new_tag())));
    foreach (offsets[i])
      table_expect(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    wait_cycle(reach_cycle(start_time + 40000 - 500));
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    control(TX_ENABLE);
    host_drain();
    host_gap_percent = 0;
    wait_transmit_idle();
    check(tt_sent == 8, $sformatf("%0d of 8 slot frames were sent", tt_sent));
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    clear_transmit_plan();
    case_end();

    case_begin("T3 held back before a slot, and shaping");
    offsets = {3000, 13000};
    lengths = {64, 64};
    addresses = {4, 71};
    pcf = {0, 1};
    foreach (offsets[i])
      table_write(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    reg_write(REG_CLUSTER_CYCLE, 32'd20000);
    reg_write(REG_SLOT_COUNT, 32'd2);
    base = cycle + 200;
    start_time = local_time(base);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(TX_ENABLE | SCHEDULE_ENABLE);
    plan_launches(start_time, 20000, offsets, lengths, addresses, pcf, 3);
    wait_cycle(reach_cycle(start_time + 1500));
    host_send(host_rc_frame(5, data_frame(500, marker, ct_id(5, 9'h0F0), new_tag())));
    wait_cycle(reach_cycle(start_time + 12000));
    host_send(host_rc_frame(5, data_frame(64, marker, ct_id(5, 9'h0F0), new_tag())));
    wait_cycle(reach_cycle(start_time + 14000));
    for (int i = 0; i < 4; i++)
      host_send(host_rc_frame(4, data_frame(64 + i, marker, ct_id(4, 9'h0F0), new_tag())));
    host_drain();
    while (rc_expected.size() > 1)
      table_expect(TABLE_RC, 6, 64'd100, 64'hFFFF_FFFF);
    wait_transmit_idle();
    wait_cycle(reach_cycle(start_time + 60000 - 1000));
    control(TX_ENABLE);
    table_expect(TABLE_RC, 9, 64'(32'(rc_release[4])), 64'hFFFF_FFFF);
    clear_transmit_plan();
    case_end();

    case_begin("T4 queue limits and length errors");
    control(32'h0);
    for (int i = 0; i < 9; i++)
      host_send(host_rc_frame(6, data_frame(64, marker, ct_id(6, 9'h0F0), new_tag())));
    wait_cycles(400);
    check(host_current != null && host_queue.size() == 0 && host_beat == 0,
          $sformatf("host_in stopped at beat %0d with %0d frames still waiting, not at the first beat of the ninth frame",
                    host_beat, host_queue.size()));
    stalled = 0;
    for (int i = 0; i < 50; i++) begin
      @(negedge clk_core);
      stalled += host_in_tready === 1'b0;
    end
    check(stalled == 50, "host_in_tready rose with eight rate-constrained frames queued");
    reg_expect(REG_TX_RC_FREE, 32'd384, 32'hFFFF);
    control(TX_ENABLE);
    host_drain();
    wait_transmit_idle();
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    control(32'h0);
    host_send(host_rc_frame(3, data_frame(1518, marker, ct_id(3, 9'h0F0), new_tag())));
    host_send(host_rc_frame(3, data_frame(600, marker, ct_id(3, 9'h0F0), new_tag())));
    wait_cycles(700);
    check(host_current != null && host_beat > 100 && host_beat < 150,
          $sformatf("host_in stopped at beat %0d of a frame that does not fit transmit buffer 1", host_beat));
    control(TX_ENABLE);
    host_drain();
    wait_transmit_idle();
    reg_write(REG_EVENT, EVENT_ALL);
    frame = host_rc_frame(3, data_frame(64, marker, ct_id(3, 9'h0F0), new_tag()));
    frame.last[15] = 0;
    host_send(frame);
    host_send(host_rc_frame(3, data_frame(68, marker, ct_id(3, 9'h0F0), new_tag())));
    host_drain();
    wait_transmit_idle();
    host_send(host_rc_frame(3, data_frame(63, marker, ct_id(3, 9'h0F0), new_tag())));
    host_drain();
    poll_event(EVENT_RC_LENGTH_ERROR, 200, seen_from, seen_at);
    check(seen_at >= 0, "a 63-byte rate-constrained frame did not set rc_length_error");
    reg_write(REG_EVENT, EVENT_RC_LENGTH_ERROR);
    host_send(host_rc_frame(3, data_frame(1519, marker, ct_id(3, 9'h0F0), new_tag())));
    host_drain();
    poll_event(EVENT_RC_LENGTH_ERROR, 200, seen_from, seen_at);
    check(seen_at >= 0, "a 1519-byte rate-constrained frame did not set rc_length_error");
    reg_write(REG_EVENT, EVENT_RC_LENGTH_ERROR);
    data = data_frame(64, marker, ct_id(3, 9'h0F0), new_tag());
    data = data[0:3];
    host_send(host_rc_frame(3, data));
    host_send(host_rc_frame(3, data_frame(64, marker, ct_id(3, 9'h0F0), new_tag())));
    host_drain();
    poll_event(EVENT_RC_LENGTH_ERROR, 200, seen_from, seen_at);
    check(seen_at >= 0, "a rate-constrained frame of one beat did not set rc_length_error");
    wait_transmit_idle();
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    case_end();

    case_begin("T5 overrun and disabled transmit");
    began = tt_sent;
    frame = host_tt_frame(200, data_frame(64, marker, ct_id(52, 9'h0F0), new_tag()));
    host_send(frame);
    frame = host_tt_frame(200, data_frame(64, marker, ct_id(53, 9'h0F0), new_tag()));
    for (int i = 5; i < 16; i++)
      frame.last[i] = 0;
    frame.data = frame.data[0:4];
    frame.keep = frame.keep[0:4];
    frame.user = frame.user[0:4];
    frame.last = frame.last[0:4];
    host_send(frame);
    host_send(host_tt_frame(300, data_frame(64, marker, ct_id(54, 9'h0F0), new_tag())));
    host_drain();
    offsets = {1000, 2500, 30000};
    lengths = {1518, 64, 64};
    addresses = {100, 200, 200};
    pcf = {0, 0, 0};
    foreach (offsets[i])
      table_write(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    reg_write(REG_CLUSTER_CYCLE, 32'd40000);
    reg_write(REG_SLOT_COUNT, 32'd3);
    reg_write(REG_EVENT, EVENT_ALL);
    base = cycle + 200;
    start_time = local_time(base);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(TX_ENABLE | SCHEDULE_ENABLE);
    plan_launches(start_time, 40000, offsets, lengths, addresses, pcf, 2);
    wait_cycle(reach_cycle(start_time + 30000 + 1000));
    reg_expect(REG_EVENT, EVENT_TX_OVERRUN, EVENT_ALL);
    check(tt_sent == began + 2, $sformatf("%0d slot frames sent, expected 2", tt_sent - began));
    control(SCHEDULE_ENABLE);
    wait_cycle(reach_cycle(start_time + 80000));
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    control(32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h4);
    case_end();

    case_begin("T6 first beat behind a full buffer, and an empty last beat");

    // the last word of the second frame finds transmit buffer 1 full, so the next first beat waits behind it
    rc_link_setup(6, 700, 0);
    rc_link_setup(70, 300, 0);
    host_send(host_rc_frame(3, data_frame(1518, marker, ct_id(3, 9'h0F0), new_tag())));
    host_send(host_rc_frame(3, data_frame(532, marker, ct_id(3, 9'h0F0), new_tag())));
    host_send(host_rc_frame(70, data_frame(64, marker, ct_id(70, 9'h0F0), new_tag())));
    frame = host_rc_frame(3, data_frame(64, marker, ct_id(3, 9'h0F0), new_tag()));
    frame.last[15] = 0;
    frame.data.push_back($urandom);
    frame.keep.push_back(4'b0000);
    frame.user.push_back(16'($urandom) & 16'hFFFE);
    frame.last.push_back(1);
    host_send(frame);
    wait_cycles(700);
    reg_expect(REG_TX_RC_FREE, 32'd0, 32'hFFFF);
    control(TX_ENABLE);
    host_drain();
    wait_transmit_idle();
    control(32'h0);
    table_expect(TABLE_RC, 13, 64'(32'(rc_release[6])), 64'hFFFF_FFFF);
    table_expect(TABLE_RC, 141, 64'(32'(rc_release[70])), 64'hFFFF_FFFF);
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    case_end();

    case_begin("T7 slot before the first line time");

    // after a reset the slot comes sooner than a long frame's line time, so the frame waits for the slot's line
    table_write(TABLE_SCHEDULE, 0, slot_row(0, 64, 4, 9000));
    rc_link_setup(7, 0, 0);
    rc_link_setup(8, 0, 0);
    core_reset();
    began = tt_sent;
    host_send(host_rc_frame(7, data_frame(1518, marker, ct_id(7, 9'h0F0), new_tag())));
    reg_write(REG_CLUSTER_CYCLE, 32'd1_000_000_000);
    reg_write(REG_SLOT_COUNT, 32'd1);
    start_time = local_time(cycle + 150);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    control(TX_ENABLE | SCHEDULE_ENABLE);
    check(local_time(cycle) < start_time, "schedule enabled after its start time");
    offsets = {9000};
    lengths = {64};
    addresses = {4};
    pcf = {0};
    plan_launches(start_time, 1_000_000_000, offsets, lengths, addresses, pcf, 1);
    host_drain();
    wait_transmit_idle();
    check(tt_sent == began + 1, $sformatf("%0d slot frames sent, expected 1", tt_sent - began));
    control(32'h0);
    clear_transmit_plan();
    case_end();

    case_begin("T8 line time past 2^38 ns");

    // a protocol frame with integration cycle 256 at K = 30 steps local time to 2^38 ns plus the time since its stamp
    reg_write(REG_SYNC_CONFIG, 32'h0007_051E);
    reg_write(REG_THRESHOLDS, 32'h0000_0001);
    control(RX_ENABLE | SYNC_ENABLE);
    began = place(0, 16);
    void'(send_counted(0, pcf_frame(PCF_IN, 32'd256, 32'h1, 8'h05, 8'h07, 64'h0), began, PCF));
    wait_cycle(began + 80);
    step_size = (longint'(1) << 38) - local_time(began + 1);
    step_from = began + 80;
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    control(32'h0);
    time_expect();
    reg_expect(REG_TIME_HI, 32'h40, 32'hFFFF);
    host_send(host_rc_frame(7, data_frame(200, marker, ct_id(7, 9'h0F0), new_tag())));
    host_send(host_rc_frame(8, data_frame(200, marker, ct_id(8, 9'h0F0), new_tag())));
    host_send(host_rc_frame(7, data_frame(64, marker, ct_id(7, 9'h0F0), new_tag())));
    host_drain();
    wait_cycles(20);
    began = rc_sent;
    control(TX_ENABLE);
    wait_transmit_idle();
    check(rc_sent == began + 3, $sformatf("%0d rate-constrained frames sent after the step, expected 3", rc_sent - began));
    table_expect(TABLE_RC, 15, 64'(32'(rc_release[7])), 64'hFFFF_FFFF);
    table_expect(TABLE_RC, 17, 64'(32'(rc_release[8])), 64'hFFFF_FFFF);
    control(32'h0);
    case_end();

    case_begin("T9 rate-constrained head that fits no gap");

    // slots 6000 ns apart leave no gap for a 1518-byte frame's 12304 ns, so the head is dropped after the walk reaches
    // slot 1 twice. a write to its rows, and a clear of tx_enable, start the count again.
    core_reset();
    control(TX_ENABLE);
    rc_link_setup(0, 0, 0);
    rc_link_setup(1, 0, 0);
    host_send(host_tt_frame(0, data_frame(64, marker, ct_id(56, 9'h0F0), new_tag())));
    host_drain();
    offsets = {0, 6000};
    lengths = {64, 64};
    addresses = {0, 0};
    pcf = {0, 0};
    foreach (offsets[i])
      table_write(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    reg_write(REG_SLOT_COUNT, 32'd2);
    reg_write(REG_CLUSTER_CYCLE, 32'd12000);
    reg_write(REG_EVENT, EVENT_ALL);
    start_time = local_time(cycle + 1150);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(TX_ENABLE | SCHEDULE_ENABLE);
    plan_launches(start_time, 12000, offsets, lengths, addresses, pcf, 9);
    began = rc_sent;

    // cluster cycles in which each part's head first meets slot 1, and in which it is dropped
    first_cycles = {0, 2, 5};
    drop_cycles = {1, 4, 7};
    for (int part = 0; part < 3; part++) begin
      host_send(host_rc_frame(0, data_frame(1518, marker, ct_id(0, 9'h0F0), new_tag())));
      host_send(host_rc_frame(1, data_frame(64, marker, ct_id(1, 9'h0F0), new_tag())));
      host_drain();
      first_end = reach_cycle(start_time + 12000 * first_cycles[part] + 6000);
      check(cycle + 20 < first_end, $sformatf("frames of part %0d queued after the walk reached slot 1", part));
      wait_cycle(first_end + 200);
      reg_expect(REG_TX_RC_FREE, 32'd116, 32'hFFFF);
      if (part == 1)
        rc_link_setup(0, 0, 0);
      if (part == 2) begin
        control(SCHEDULE_ENABLE);
        control(TX_ENABLE | SCHEDULE_ENABLE);
      end
      rc_drop_expect(reach_cycle(start_time + 12000 * drop_cycles[part] + 6000), part);
      wait_transmit_idle();
      check(rc_sent == began + part + 1, $sformatf("%0d frames of link 1 sent, expected %0d", rc_sent - began, part + 1));
      reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
      table_expect(TABLE_RC, 1, 64'h0, 64'hFFFF_FFFF);
    end
    control(TX_ENABLE);
    wait_cycles(100);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
    clear_transmit_plan();
    control(32'h0);
    case_end();

    case_begin("T10 frame queued behind a dropped head");

    // slots 10000 ns apart leave gaps of 9328 ns, too short for the 1518-byte head and long enough for the 100-byte frame
    // behind it. link 0's BAG would push a frame of its own past the next slot, had the drop moved its release.
    rc_link_setup(0, 9500, 0);
    rc_link_setup(1, 0, 0);
    offsets = {0, 10000};
    lengths = {64, 64};
    addresses = {0, 0};
    pcf = {0, 0};
    foreach (offsets[i])
      table_write(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    reg_write(REG_SLOT_COUNT, 32'd2);
    reg_write(REG_CLUSTER_CYCLE, 32'd20000);
    reg_write(REG_EVENT, EVENT_ALL);
    start_time = local_time(cycle + 1150);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(TX_ENABLE | SCHEDULE_ENABLE);
    plan_launches(start_time, 20000, offsets, lengths, addresses, pcf, 8);
    for (int part = 0; part < 2; part++) begin
      host_send(host_rc_frame(0, data_frame(1518, marker, ct_id(0, 9'h0F0), new_tag())));
      host_send(host_rc_frame(1 - part, data_frame(100, marker, ct_id(1 - part, 9'h0F0), new_tag())));
      host_drain();

      // cluster cycle whose slot 1 the head meets first
      began = 0;
      while (reach_cycle(start_time + 20000 * began + 10000) < cycle + 20)
        began++;
      first_end = reach_cycle(start_time + 20000 * (began + 1) + 10000);
      wait_cycle(first_end - 200);
      reg_expect(REG_TX_RC_FREE, 32'd107, 32'hFFFF);
      reg_expect(REG_EVENT, 32'h0, EVENT_RC_LENGTH_ERROR);
      stalled = rc_sent;
      poll_event(EVENT_RC_LENGTH_ERROR, 400, seen_from, seen_at);
      check(seen_at >= 0, $sformatf("part %0d: the head that fits no gap was not dropped", part));
      reg_write(REG_EVENT, EVENT_RC_LENGTH_ERROR);
      if (part == 0)
        table_expect(TABLE_RC, 1, 64'h0, 64'hFFFF_FFFF);

      // the frame behind leaves in the gap after the drop
      wait_cycle(reach_cycle(start_time + 20000 * (began + 2)) + 40);
      check(rc_sent == stalled + 1,
            $sformatf("part %0d: the frame of link %0d behind the dropped head was not sent in the gap after the drop", part,
                      1 - part));
      wait_transmit_idle();
      wait_cycle(reach_cycle(start_time + 20000 * (began + 2) + 10000) + 60);
      reg_expect(REG_EVENT, 32'h0, EVENT_RC_LENGTH_ERROR);
      reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    end
    table_expect(TABLE_RC, 1, 64'(32'(rc_release[0])), 64'hFFFF_FFFF);
    control(TX_ENABLE);
    clear_transmit_plan();
    control(32'h0);
    case_end();

    case_begin("T11 rate-constrained frame started in the cycle in which the line becomes free");

    // the frame of link 2 waits for its release, so it starts in a known cycle, and its length is chosen so that its
    // line time ends exactly at the local time of a cycle. the frame of link 3 behind it, released long before, must
    // start in that cycle, since the line is free at t once t reaches the end of the line time.
    control(TX_ENABLE);
    for (int part = 0; part < 3; part++) begin
      release_time = local_time(cycle + 2000);
      first_start = reach_cycle(release_time);
      start_time = local_time(first_start);
      length = 64 + 400 * part;
      while (local_time(reach_cycle(start_time + line_time(length))) != start_time + line_time(length))
        length++;
      line_end = reach_cycle(start_time + line_time(length));
      rc_link_setup(2, 0, release_time);
      rc_link_setup(3, 0, 0);
      began = rc_sent;
      host_send(host_rc_frame(2, data_frame(length, marker, ct_id(2, 9'h0F0), new_tag())));
      host_send(host_rc_frame(3, data_frame(64, marker, ct_id(3, 9'h0F0), new_tag())));
      host_drain();
      check(cycle + 20 < first_start, $sformatf("part %0d: frames queued after the release of link 2", part));
      wait_cycle(first_start + 5 + words_of(length) + 4);
      check(rc_sent == began + 1 && tx_start == first_start + 5,
            $sformatf("part %0d: the %0d-byte frame of link 2 left in cycle %0d, expected %0d", part, length, tx_start,
                      first_start + 5));
      wait_transmit_idle();
      check(rc_sent == began + 2 && tx_start == line_end + 5,
            $sformatf("part %0d: the frame of link 3 left in cycle %0d, expected %0d, as the line time of link 2 ends at %0d ns",
                      part, tx_start, line_end + 5, local_time(line_end)));
    end
    control(32'h0);
    case_end();
  endtask

  // the drop leaves the queue once the slot frame sent at the second end of the walk has left the ports
  task automatic rc_drop_expect(int walk_end, int part);
    logic [31:0] value;
    bit seen;
    wait_cycle(walk_end - 200);
    reg_expect(REG_TX_RC_FREE, 32'd116, 32'hFFFF);
    reg_expect(REG_EVENT, 32'h0, EVENT_RC_LENGTH_ERROR);
    wait_cycle(walk_end - 60);
    seen = 0;
    while (!seen && cycle < walk_end + 120) begin
      reg_read(REG_EVENT, value);
      seen = (value & EVENT_RC_LENGTH_ERROR) != 0;
      if (seen && reg_ack_cycle < walk_end + 20)
        fail($sformatf("part %0d: head dropped by cycle %0d, before the slot frame reached in cycle %0d had left", part,
                       reg_ack_cycle, walk_end));
      if (!seen && reg_request_cycle > walk_end + 24)
        fail($sformatf("part %0d: head not dropped by cycle %0d, once the slot frame reached in cycle %0d had left", part,
                       reg_request_cycle, walk_end));
    end
    reg_read(REG_TX_RC_FREE, value);
    check(value[15:0] == 16'd496 || value[15:0] == 16'd512,
          $sformatf("part %0d: TX_RC_FREE reads %0d after the drop", part, value[15:0]));
    reg_write(REG_EVENT, EVENT_RC_LENGTH_ERROR);
  endtask

  // windows and redundancy
  int window_link [$];
  longint window_open [$];
  longint window_length [$];

  function automatic void add_window(int link, longint open_time, longint length);
    window_link.push_back(link);
    window_open.push_back(open_time);
    window_length.push_back(length);
  endfunction

  function automatic longint open_of(int link);
    foreach (window_link[i])
      if (window_link[i] == link)
        return window_open[i];
    return -1;
  endfunction

  function automatic Delivery frame_at(string name, int ch, int link, int start, bit late, bit rate_constrained = 0);
    return send_delivered(name, ch, data_frame(64, marker, ct_id(link, 9'h0B7), new_tag()), start, rate_constrained, late, link);
  endfunction

  function automatic Delivery copies_at(string name, int link, int starts [3], int mode, bit rate_constrained = 0);
    Copy copies [$];
    bytes_t data;
    data = data_frame(64, marker, ct_id(link, 9'h0B7), new_tag());
    for (int ch = 0; ch < 3; ch++)
      if (starts[ch] >= 0)
        copies.push_back(send(ch, data, starts[ch]));
    return expect_frame(name, data, rate_constrained, 0, link, mode, copies);
  endfunction

  task automatic test_windows();
    int base;
    longint start_time;
    longint close20;
    longint skew26;
    longint pp_integration;
    longint evaluation_time;
    longint edge_time;
    longint ts;
    int tt_links [$];
    int evaluation_cycle;
    int k;
    int links [$];
    int link_start [$];
    int starts [3];
    Copy copy;
    Copy copies [$];
    Delivery entry;
    Delivery probe [2];
    bytes_t data;
    logic [63:0] row;
    longint record_expect [int];
    longint close_expect [int];
    real edge_ns;
    longint deviation [3][3];
    int absent [3];
    longint correction [3];
    longint target;
    longint permanence;
    logic [31:0] expected_offset [3];
    logic [31:0] quorum [3];
    int quorum_size [3];
    logic [31:0] member [3][3];
    logic [63:0] transparent_clock;

    case_begin("W1 setup");
    base = cycle + 14000;
    start_time = local_time(base);
    close20 = local_time(base + 400) + 400;
    skew26 = local_time(base + 1207) - local_time(base + 1201);
    add_window(20, local_time(base + 200), 400);
    add_window(20, local_time(base + 400), 400);
    add_window(21, local_time(base + 500), 200);
    add_window(22, local_time(base + 520), 600);
    add_window(23, local_time(base + 700), 800);
    add_window(24, local_time(base + 900), 600);
    add_window(25, local_time(base + 900) + 1, 600);
    add_window(28, local_time(base + 1500), 700);
    // a full bank: RX_WINDOWS windows open while one more opens as the first closes
    for (int i = 0; i < rx_windows; i++)
      add_window(30 + i, local_time(base + 1600) + i,
                 i == 0 ? local_time(base + 1750) - local_time(base + 1600) :
                 i == 1 ? local_time(base + 1770) - local_time(base + 1600) :
                 local_time(base + 1900) - local_time(base + 1600) - i);
    add_window(46, local_time(base + 1750), 300);
    add_window(47, local_time(base + 1780) + 1, 300);
    reg_write(REG_CT_MARKER, marker);
    foreach (window_link[i])
      close_expect[window_link[i]] = window_open[i] + window_length[i];
    foreach (window_link[i])
      if (i == 0 || window_link[i] != window_link[i - 1])
        tt_links.push_back(window_link[i]);
    tt_links.push_back(50);
    tt_links.push_back(51);
    tt_links.push_back(52);
    foreach (tt_links[i])
      table_write(TABLE_WINDOW, tt_links[i], link_row(1, 0, 9'h0B7, tt_links[i] == 20 ? close20 : 48'hFFFF_FFFF_FFFF));
    foreach (tt_links[i])
      if (tt_links[i] < 32 || tt_links[i] >= 46)
        table_write(TABLE_WINDOW, 128 + tt_links[i], record_row(16'h0, 48'h0));
    table_write(TABLE_WINDOW, 26, link_row(1, 1, 9'h0B7, 48'h0));
    table_write(TABLE_WINDOW, 128 + 26, record_row(16'(skew26), 48'h0));
    table_write(TABLE_WINDOW, 27, link_row(1, 1, 9'h0B7, 48'h0));
    table_write(TABLE_WINDOW, 128 + 27, record_row(16'd100, 48'h0));
    table_write(TABLE_WINDOW, 49, link_row(1, 1, 9'h0B7, 48'h0));
    table_write(TABLE_WINDOW, 128 + 49, record_row(16'd0, 48'h0));
    foreach (window_link[i])
      table_write(TABLE_WINDOW, 256 + i, window_row(window_link[i], int'(window_length[i]), window_open[i] - start_time));
    reg_write(REG_WINDOW_COUNT, window_link.size());
    reg_write(REG_CLUSTER_CYCLE, 32'd1_000_000_000);
    reg_write(REG_MAX_DELAY, 32'd30000);
    reg_write(REG_PRECISION, 32'd20000);
    reg_write(REG_SYNC_CONFIG, 32'h0007_0510);
    reg_write(REG_THRESHOLDS, 32'h0000_0101);
    reg_write(REG_SLEW_RATE, 32'h0007_B216);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(RX_ENABLE | SCHEDULE_ENABLE | SYNC_ENABLE);
    check(cycle < base - 300, $sformatf("setup ran %0d cycles past its plan", cycle - base + 300));
    case_end();

    case_begin("W2 late and out-of-window frames");
    copy = send_counted(0, data_frame(64, marker, ct_id(20, 9'h0B7), new_tag()), base + 100, OUT_OF_WINDOW);
    void'(frame_at("W2 link 20 in its first window", 0, 20, base + 210, 0));
    starts = '{base + 300, base + 302, -1};
    entry = copies_at("W2 link 20 late copies", 20, starts, EACH);
    entry.late = 1;
    void'(frame_at("W2 link 20 in its next window", 2, 20, base + 410, 0));
    void'(frame_at("W2 late frame", 2, 21, base + 560, 1));
    void'(frame_at("W2 on-time frame right behind it", 2, 22, base + 576, 0));
    record_expect[20] = local_time(base + 400);
    record_expect[21] = 0;
    record_expect[22] = open_of(22);
    case_end();

    case_begin("W3 copies with skew");
    starts = '{base + 720, base + 722, base + 723};
    void'(copies_at("W3 copies at skew 0, 2, 3", 23, starts, ONE_OF));
    copy = send_counted(0, data_frame(64, marker, ct_id(23, 9'h0B7), new_tag()), base + 760, DUPLICATE);
    record_expect[23] = open_of(23);
    starts = '{base + 920, -1, -1};
    void'(copies_at("W3 accepted copy", 24, starts, ONE_OF));
    data = data_frame(64, marker, ct_id(24, 9'h0B7), new_tag());
    copy = send_counted(1, data, base + 925, DUPLICATE);
    copy = send_counted(2, data, base + 926, DUPLICATE);
    data = data_frame(64, marker, ct_id(25, 9'h0B7), new_tag());
    copy = send_counted(0, bad_fcs(data), base + 941, CRC_ERROR);
    copies.delete();
    copies.push_back(send(1, data, base + 941));
    void'(expect_frame("W3 frame behind a duplicate", data, 0, 0, 25, ONE_OF, copies));
    copy = send_counted(2, data, base + 942, FRAME_ERROR, 5);
    record_expect[24] = open_of(24);
    record_expect[25] = open_of(25);
    starts = '{base + 1100, base + 1102, -1};
    void'(copies_at("W3 rate-constrained copies", 26, starts, ONE_OF, 1));
    starts = '{base + 1200, -1, base + 1206};
    void'(copies_at("W3 rate-constrained copies at the skew", 26, starts, EACH, 1));
    starts = '{base + 1300, -1, -1};
    entry = copies_at("W3 rate-constrained copy", 26, starts, ONE_OF, 1);
    copy = send_counted(2, entry.data, base + 1305, DUPLICATE);
    record_expect[26] = local_time(base + 1301);
    case_end();

    case_begin("W4 long frame and a full window bank");
    void'(send_delivered("W4 long frame across a close", 0, data_frame(1518, marker, ct_id(28, 9'h0B7), new_tag()),
                         base + 1520, 0, 0, 28));
    record_expect[28] = open_of(28);
    links = {30};
    for (int i = 2; i < rx_windows; i++)
      links.push_back(30 + i);

    // host_out takes one word per cycle and each channel queues four descriptors, so the frames arrive at about that rate
    // and the last six follow the frames at the window edges
    link_start = {1617, 1617, 1649, 1649, 1681, 1681, 1713, 1713, 1733, 1795, 1816, 1827, 1848, 1859, 1880};
    for (int i = 0; i < 9 && i < links.size(); i++)
      void'(frame_at($sformatf("W4 link %0d", links[i]), 1 + i % 2, links[i], base + link_start[i], 0));
    void'(frame_at("W4 stamped at the open time", 1, 46, base + 1749, 0));
    void'(frame_at("W4 stamped at the close time", 2, 30, base + 1749, 1));
    void'(frame_at("W4 stamped one before the close time", 1, 31, base + 1769, 0));
    copy = send_counted(2, data_frame(64, marker, ct_id(47, 9'h0B7), new_tag()), base + 1779, OUT_OF_WINDOW);
    void'(frame_at("W4 link 47 in its window", 1, 47, base + 1800, 0));
    for (int i = 9; i < links.size(); i++)
      void'(frame_at($sformatf("W4 link %0d", links[i]), 1 + i % 2, links[i], base + link_start[i], 0));
    record_expect[46] = open_of(46);
    record_expect[31] = open_of(31);
    record_expect[47] = open_of(47);
    wait_cycle(base + 1900);
    settle();
    check_counters();
    case_end();

    case_begin("W5 register write against a receive update");

    // a register write leaves the record valid bit alone, so a first accepted copy makes the record valid
    void'(frame_at("W5 first frame of link 27", 2, 27, place(2, 16), 0, 1));
    settle();

    // the write command rises at a fixed clk_reg edge and the frame moves by one cycle in each step, so the command's
    // table slot meets every stage of the frame's decision
    for (int n = 0; n < 24; n++) begin
      do
        @(posedge clk_reg);
      while (cycle % 4 != 0);
      edge_ns = $realtime;
      k = cycle + 186 + n;
      ts = local_time(k + 1);
      row = record_row(16'd100, 48'(ts - 1));
      copies.delete();
      data = data_frame(64, marker, ct_id(27, 9'h0B7), new_tag());
      copies.push_back(send(2, data, k));
      entry = expect_frame($sformatf("W5 frame %0d", n), data, 1, 0, 27, AT_MOST_ONE, copies);
      reg_write(REG_TABLE_ADDR, (TABLE_WINDOW << 12) | (128 + 27));
      reg_write(REG_TABLE_DATA_LO, row[31:0]);
      reg_write(REG_TABLE_DATA_HI, row[63:32]);
      check($realtime < edge_ns + 40.0 * 44 - 1.0, "register writes ran past the planned edge");
      while ($realtime < edge_ns + 40.0 * 44 - 1.0)
        @(posedge clk_reg);
      #1.0;
      reg_write(REG_TABLE_CMD, 32'd1);
      wait_cycle(k + 80);
      table_expect(TABLE_WINDOW, 128 + 27, row);
    end
    settle();
    check_counters();
    case_end();

    case_begin("W6 synchronization with slewing");

    // the bank is full of windows of the next cluster cycle, which close a second later, and the walk may restart only
    // after they have closed, so a core reset empties the bank and the configuration is written again
    core_reset();
    reg_write(REG_CT_MARKER, marker);
    reg_write(REG_CLUSTER_CYCLE, 32'd1_000_000_000);
    reg_write(REG_MAX_DELAY, 32'd30000);
    reg_write(REG_PRECISION, 32'd20000);
    reg_write(REG_SYNC_CONFIG, 32'h0007_0510);
    reg_write(REG_THRESHOLDS, 32'h0000_0101);
    reg_write(REG_SLEW_RATE, 32'h0007_B216);
    control(RX_ENABLE | SYNC_ENABLE);
    base = cycle + 1200;
    start_time = local_time(base);
    pp_integration = local_time(base + 1) - 100;
    evaluation_time = pp_integration + 20000 + 2048;
    edge_time = evaluation_time + 600;
    window_link.delete();
    window_open.delete();
    window_length.delete();
    add_window(50, edge_time, 100);
    add_window(51, edge_time + 200, 100);
    add_window(52, edge_time + 400, 100);
    foreach (window_link[i])
      close_expect[window_link[i]] = window_open[i] + window_length[i];
    foreach (window_link[i])
      table_write(TABLE_WINDOW, 256 + i, window_row(window_link[i], int'(window_length[i]), window_open[i] - start_time));
    reg_write(REG_WINDOW_COUNT, window_link.size());
    reg_write(REG_EXPECTED_OFFSET, 32'(pp_integration) & 32'hFFFF);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(RX_ENABLE | SCHEDULE_ENABLE | SYNC_ENABLE);
    check(cycle < base - 100, $sformatf("setup ran %0d cycles past its plan", cycle - base + 100));
    transparent_clock = 64'(30000 + 100) << 16;
    copy = send_counted(0, pcf_frame(PCF_IN, 32'(pp_integration >> 16), 32'h1, 8'h05, 8'h07, transparent_clock),
                        base, PCF);
    for (int ch = 0; ch < 3; ch++) begin
      ts = local_time(base + 101);
      transparent_clock = 64'(ts + 30000 - (pp_integration + 20000)) << 16;
      copy = send_counted(ch, pcf_frame(PCF_IN, 32'(pp_integration >> 16), 32'h2 << ch, 8'h05, 8'h07, transparent_clock),
                          base + 100, PCF);
    end
    wait_cycle(base + 60);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    reg_expect(REG_EVENT, EVENT_INTEGRATED, EVENT_ALL);
    evaluation_cycle = reach_cycle(evaluation_time);
    timestamps_known = 0;
    probe[0] = frame_at("W6 first probe", 0, 49, evaluation_cycle + 40, 0, 1);
    probe[1] = frame_at("W6 second probe", 1, 49, evaluation_cycle + 50, 0, 1);
    timestamps_known = 1;
    wait_cycle(evaluation_cycle + 60);
    while (probe[1].delivered == 0 && cycle < evaluation_cycle + 200)
      @(posedge clk_core);
    if (probe[0].delivered == 0 || probe[1].delivered == 0) begin
      fail("probe frames were not delivered");
    end else begin
      check(probe[1].seen_ts - probe[0].seen_ts == 10,
            $sformatf("local time advanced %0d ns in 10 cycles while slewing, expected 10", probe[1].seen_ts - probe[0].seen_ts));
      check(probe[0].seen_ts >= evaluation_time + 41 && probe[0].seen_ts <= evaluation_time + 120,
            $sformatf("slewing began at %0d ns, the evaluation point is %0d ns", probe[0].seen_ts - 41, evaluation_time));
      linear_from = evaluation_cycle + 41;
      linear_to = evaluation_cycle + 2500;
      linear_time = probe[0].seen_ts;
      k = stamp_cycle(edge_time - 1);
      copy = send_counted(0, data_frame(64, marker, ct_id(50, 9'h0B7), new_tag()), k, OUT_OF_WINDOW);
      void'(frame_at("W6 stamped at the open time while slewing", 1, 50, stamp_cycle(edge_time), 0));
      void'(frame_at("W6 stamped one before the close time while slewing", 2, 51, stamp_cycle(edge_time + 299), 0));
      void'(frame_at("W6 stamped at the close time while slewing", 0, 52, stamp_cycle(edge_time + 500), 1));
      record_expect[50] = edge_time;
      record_expect[51] = edge_time + 200;
      record_expect[52] = 0;
      wait_cycle(stamp_cycle(edge_time + 560));
    end
    settle();
    reg_expect(REG_LAST_CORRECTION, -32'sd20000);
    reg_expect(REG_MEMBERSHIP, 32'hE);
    reg_expect(REG_ASYNC_MEMBERSHIP, 32'h0);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    check_counters();
    case_end();

    case_begin("W7 table state");
    foreach (record_expect[link])
      table_expect(TABLE_WINDOW, 128 + link, record_row(link == 26 ? 16'(skew26) : 16'h0, 48'(record_expect[link])));
    reg_expect(REG_EVENT, EVENT_INTEGRATED, EVENT_ALL);
    control(RX_ENABLE);

    // close time of each link's latest window, and none in a rate-constrained row
    foreach (close_expect[link])
      table_expect(TABLE_WINDOW, link, link_row(1, 0, 9'h0B7, 48'(close_expect[link])));
    table_expect(TABLE_WINDOW, 26, link_row(1, 1, 9'h0B7, 48'h0));
    table_expect(TABLE_WINDOW, 27, link_row(1, 1, 9'h0B7, 48'h0));
    table_expect(TABLE_WINDOW, 49, link_row(1, 1, 9'h0B7, 48'h0));
    case_end();

    case_begin("W8 midpoint of wide deviations");

    // at K = 30 and a precision of 300 ms the integrating frame's permanence point lies far enough back that the
    // evaluation point follows the step by about 5 us, and in each round one channel reports no deviation
    // the integrating frame carries the integrate threshold of members, and the other two frames together the
    // synchronous threshold
    deviation = '{'{123456789, 234567891, 0}, '{0, -287654321, -111111111}, '{-5000001, 0, 199999999}};
    absent = '{2, 0, 1};
    correction = '{-179012340, 55555556, -99999999};
    expected_offset = '{32'h0000_0309, 32'h0400_0309, 32'h2AAA_AAAA};
    quorum = '{32'hFFFF_FFFF, 32'hAAAA_5555, 32'h7FFF_FFFE};
    quorum_size = '{32, 16, 30};
    member = '{'{32'hF0F0_F0F0, 32'h0F0F_0F0F, 32'h0}, '{32'h0, 32'hFFFF_0000, 32'h0000_FFFF},
               '{32'h5555_5555, 32'h0, 32'hAAAA_AAAA}};
    for (int r = 0; r < 3; r++) begin
      core_reset();
      reg_write(REG_SYNC_CONFIG, 32'h0007_051E);
      reg_write(REG_THRESHOLDS, 32'h0000_2000 | 32'(quorum_size[r]));
      reg_write(REG_MAX_DELAY, 32'd30000);
      reg_write(REG_PRECISION, 32'd300_000_000);
      reg_write(REG_EXPECTED_OFFSET, expected_offset[r]);
      control(RX_ENABLE | SYNC_ENABLE);
      base = place_all(16);
      ts = local_time(base + 1);
      target = (((ts >> 30) + 1) << 30) + longint'(expected_offset[r]);
      permanence = ts - (300_000_000 + 2048 - 5000);
      void'(send_counted(absent[r], pcf_frame(PCF_IN, 32'(target >> 30), quorum[r], 8'h05, 8'h07,
                                              64'(ts + 30000 - permanence) << 16), base, PCF));
      step_size = target - permanence;
      step_from = base + 60;
      k = base + 80;
      for (int ch = 0; ch < 3; ch++)
        if (ch != absent[r]) begin
          ts = local_time(k + 1);
          void'(send_counted(ch, pcf_frame(PCF_IN, 32'(target >> 30), member[r][ch], 8'h05, 8'h07,
                                           64'(ts + 30000 - (target + deviation[r][ch])) << 16), k, PCF));
        end
      wait_cycle(k + 40);
      reg_expect(REG_STATUS, 32'h2, 32'h3);
      wait_cycle(reach_cycle(target + 300_000_000 + 2048) + 40);
      reg_expect(REG_LAST_CORRECTION, 32'(correction[r]));
      reg_expect(REG_MEMBERSHIP, 32'hFFFF_FFFF);
      reg_expect(REG_ASYNC_MEMBERSHIP, 32'h0);
      reg_expect(REG_EVENT, EVENT_INTEGRATED, EVENT_ALL);
    end
    check_counters();
    case_end();

    case_begin("W9 windows that open as as many others close");

    // the windows of links 8 to 15 open as those of links 0 to 7 close, so the bank must load them while the others are
    // still open. the tables are written before the reset, which keeps them.
    for (int link = 0; link < 16; link++)
      table_write(TABLE_WINDOW, link, link_row(1, 0, 9'h0B7, '1));
    for (int i = 0; i < 16; i++)
      table_write(TABLE_WINDOW, 256 + i, window_row(i, 3000, i < 8 ? 1000 : 4000));
    core_reset();
    reg_write(REG_CT_MARKER, marker);
    reg_write(REG_WINDOW_COUNT, 32'd16);
    reg_write(REG_CLUSTER_CYCLE, 32'd40000);
    start_time = local_time(cycle + 3450);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(RX_ENABLE | SCHEDULE_ENABLE);
    check(cycle + 128 < reach_cycle(start_time + 1000), "the first windows open too soon after schedule_enable");
    for (int n = 0; n < 3; n++) begin
      k = reach_cycle(start_time + 40000 * n + 4000);
      void'(frame_at($sformatf("W9 link 15 in cluster cycle %0d", n), 0, 15, k + 9, 0));
      void'(frame_at($sformatf("W9 link 14 in cluster cycle %0d", n), 1, 14, k + 9, 0));
      void'(frame_at($sformatf("W9 link 13 in cluster cycle %0d", n), 2, 13, k + 9, 0));
      void'(frame_at($sformatf("W9 link 12 in cluster cycle %0d", n), 0, 12, k + 26, 0));
    end
    wait_cycle(reach_cycle(start_time + 80000 + 7000));
    settle();
    check_counters();
    reg_expect(REG_EVENT, 32'h0, EVENT_WINDOW_LATE_LOAD);
    control(RX_ENABLE);
    case_end();

    case_begin("W10 schedule restarted on a shifted grid");

    // the clear comes once cycle 0's windows have closed, with cycle 1's loaded ahead, and the restart two cluster cycles
    // on puts link 0's window at 3000 to 6000 ns of the old grid. link 0's row is set back to no window before each
    // start, so that a copy outside every window is out of window and not late.
    table_write(TABLE_WINDOW, 0, link_row(1, 0, 9'h0B7, '1));
    table_write(TABLE_WINDOW, 128, record_row(16'h0, 48'h0));
    start_time = local_time(cycle + 400);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(RX_ENABLE | SCHEDULE_ENABLE);
    k = stamp_cycle(start_time + 1500);
    starts = '{k, k + 2, -1};
    void'(copies_at("W10 link 0 in cycle 0", 0, starts, ONE_OF));
    wait_cycle(reach_cycle(start_time + 7000) + 20);
    control(RX_ENABLE);
    table_write(TABLE_WINDOW, 0, link_row(1, 0, 9'h0B7, '1));
    ts = start_time + 80000 + 2000;
    reg_write(REG_SCHED_START_LO, 32'(ts));
    reg_write(REG_SCHED_START_HI, 32'(ts >> 32));
    control(RX_ENABLE | SCHEDULE_ENABLE);
    check(cycle + 200 < reach_cycle(start_time + 40000 + 1000), "the restart came after the dropped windows' open time");

    // cycle 1 of the old grid, where the dropped windows lay, and the old window's start in cycle 2
    copy = send_counted(0, data_frame(64, marker, ct_id(0, 9'h0B7), new_tag()), stamp_cycle(start_time + 40000 + 1500),
                        OUT_OF_WINDOW);
    copy = send_counted(1, data_frame(64, marker, ct_id(0, 9'h0B7), new_tag()), stamp_cycle(start_time + 40000 + 3500),
                        OUT_OF_WINDOW);
    copy = send_counted(2, data_frame(64, marker, ct_id(0, 9'h0B7), new_tag()), stamp_cycle(start_time + 80000 + 1500),
                        OUT_OF_WINDOW);
    k = stamp_cycle(start_time + 80000 + 3500);
    starts = '{k, k + 1, k + 3};
    void'(copies_at("W10 link 0 in the first window of the new grid", 0, starts, ONE_OF));
    wait_cycle(reach_cycle(start_time + 80000 + 7000));
    settle();
    check_counters();
    table_expect(TABLE_WINDOW, 128, record_row(16'h0, 48'(ts + 1000)));
    table_expect(TABLE_WINDOW, 0, link_row(1, 0, 9'h0B7, 48'(ts + 4000)));
    reg_expect(REG_EVENT, 32'h0, EVENT_WINDOW_LATE_LOAD);
    control(RX_ENABLE);
    case_end();
  endtask

  // core reset alone
  bit side_done = 0;

  task automatic test_core_reset();
    int start;
    int latency;
    int beat_at_reset;
    bit completed;
    int rises_before;
    int waited;
    int outcomes [2];
    real request_ns;
    real rise_offset;
    logic [31:0] value;
    logic [31:0] taken;
    Delivery entry;
    Copy copy;
    bytes_t data;
    HostFrame long_frame;
    int delays [$];
    logic [63:0] row;

    case_begin("C1 setup");
    reg_write(REG_CT_MARKER, marker);
    table_write(TABLE_WINDOW, 12, link_row(1, 1, 9'h0C4, 48'h0));
    table_write(TABLE_WINDOW, 128 + 12, record_row(16'h0, 48'h0));
    rc_link_setup(13, 0, 0);
    control(RX_ENABLE);
    entry = send_delivered("C1 calibration", 0, data_frame(64, marker, ct_id(12, 9'h0C4), new_tag()), place(0, 16), 1, 0, 12);
    settle();
    latency = out_start_cycle - entry.copies[0].finish;
    case_end();

    case_begin("C2 reset in mid-traffic");
    start = place_all(300);
    entry = send_delivered("C2 cut on host_out", 0, data_frame(64, marker, ct_id(12, 9'h0C4), new_tag()), start, 1, 0, 12);
    copy = send(1, data_frame(800, marker, ct_id(12, 9'h0C4), new_tag()), start + 15 + latency + 5 - 20);
    copy = send(2, data_frame(64, marker, ct_id(12, 9'h0C4), new_tag()), start + 15 + latency + 5 - 10);
    data = data_frame(400, marker, ct_id(13, 9'h0C4), new_tag());
    long_frame = host_rc_frame(13, data);
    wait_cycle(start + 15 + latency + 5 - 40);
    host_send(long_frame);
    do begin
      @(negedge clk_core);
      #0.5;
    end while (!(out_in_frame && out_beat_data.size() == 5));
    core_reset_assert();
    beat_at_reset = host_beat;
    check(beat_at_reset > 1 && beat_at_reset < 99, $sformatf("host_in was at beat %0d when the reset came", beat_at_reset + 1));
    $display("core reset at host_out beat 6 of 16, host_in beat %0d of 100", beat_at_reset + 1);
    void'(send_delivered("C2 frame right behind a cut frame", 1, data_frame(64, marker, ct_id(12, 9'h0C4), new_tag()), -1, 1, 0, 12));
    side_done = 0;
    fork
      begin
        reg_write(REG_CT_MARKER, marker);
        side_done = 1;
      end
    join_none
    wait_cycles(3);
    core_reset_release();
    wait (side_done);
    control(RX_ENABLE);
    reg_expect(REG_CT_MARKER, marker);
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    host_drain();
    host_send(host_rc_frame(13, data_frame(64, marker, ct_id(13, 9'h0C4), new_tag())));
    host_drain();
    wait_cycles(40);
    reg_expect(REG_TX_RC_FREE, 32'd496, 32'hFFFF);
    control(RX_ENABLE | TX_ENABLE);
    wait_transmit_idle();
    check(rc_sent == 1, $sformatf("%0d rate-constrained frames left after the reset, expected 1", rc_sent));
    wait_cycle(lane_free[1] + 900);
    settle();
    check_counters();
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    case_end();

    case_begin("C3 reset right after an acknowledge");
    for (int delay = 0; delay < 3; delay++) begin
      reg_write(REG_CT_MARKER, marker);
      side_done = 0;
      fork
        begin
          @(posedge reg_ack);
          repeat (delay) @(posedge clk_reg);
          core_reset_assert();
          wait_cycles(3);
          core_reset_release();
          side_done = 1;
        end
      join_none
      reg_expect(REG_ID, BLOCK_ID);
      reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
      wait (side_done);
      reg_expect(REG_CT_MARKER, 32'h0);
      reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
      reg_expect(REG_ID, BLOCK_ID);
    end
    case_end();

    case_begin("C4 reset while a write is in flight");
    delays = {0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20, 24, 28, 32};
    foreach (delays[i]) begin
      value = 32'hC0DE_0000 | i;
      side_done = 0;
      fork
        begin
          reg_write(REG_CT_MARKER, value);
          side_done = 1;
        end
      join_none
      wait (reg_open);
      wait_cycles(delays[i]);
      core_reset_assert();
      wait_cycles(3);
      core_reset_release();
      wait (side_done);

      // an acknowledge that the port took before it saw the reset ends the transfer, and the write is lost with the reset
      completed = reg_ack_rise_ns < core_fall_ns || edges_after_fall(reg_ack_rise_ns) <= edges_allowed();
      reg_expect(REG_CT_MARKER, completed ? 32'h0 : value);
      reg_expect(REG_CONTROL, 32'h0, 32'h1F);
    end
    case_end();

    case_begin("C5 access in the first cycle after the reset");
    core_reset();
    reg_write(REG_CT_MARKER, 32'h600D_F00D);
    reg_expect(REG_CT_MARKER, 32'h600D_F00D);
    core_reset_assert();
    side_done = 0;
    fork
      begin
        reg_expect(REG_ID, BLOCK_ID);
        side_done = 1;
      end
    join_none
    wait_cycles(20);
    core_reset_release();
    wait (side_done);
    reg_expect(REG_CT_MARKER, 32'h0);
    case_end();

    case_begin("C6 reset with the interrupt high and a frame leaving");
    rc_link_setup(13, 0, 0);
    reg_write(REG_IRQ_ENABLE, EVENT_RC_LENGTH_ERROR);
    data = data_frame(64, marker, ct_id(13, 9'h0C4), new_tag());
    data = data[0:59];
    host_send(host_rc_frame(13, data));
    host_send(host_rc_frame(13, data_frame(1518, marker, ct_id(13, 9'h0C4), new_tag())));
    host_drain();
    irq_expect(1);
    control(TX_ENABLE);
    while (tx_in_frame < 20)
      @(negedge clk_core);
    core_reset_assert();
    #1.0;
    check(host_irq === 1'b0 && tx_valid[0] === 1'b0 && host_in_tready === 1'b0 && host_out_tvalid === 1'b0,
          "an output stayed high once the core reset was asserted");
    wait_cycles(3);
    core_reset_release();
    wait_cycle(0);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h10FF);
    reg_expect(REG_EVENT, 32'h0, EVENT_ALL);
    reg_expect(REG_TX_RC_FREE, 32'd512, 32'hFFFF);
    irq_expect(0);
    case_end();

    // the skew spans the whole time since the reset, so a record kept over the reset would drop the frame after it
    case_begin("C7 accepted-copy record after a core reset");
    reg_write(REG_CT_MARKER, marker);
    table_write(TABLE_WINDOW, 15, link_row(1, 1, 9'h0C4, 48'h0));
    table_write(TABLE_WINDOW, 128 + 15, record_row(16'hFFFF, 48'h0));
    control(RX_ENABLE);
    void'(send_delivered("C7 before the reset", 0, data_frame(64, marker, ct_id(15, 9'h0C4), new_tag()), place(0, 16), 1, 0, 15));
    settle();
    core_reset();
    reg_write(REG_CT_MARKER, marker);
    control(RX_ENABLE);
    void'(send_delivered("C7 after the reset", 1, data_frame(64, marker, ct_id(15, 9'h0C4), new_tag()), place(1, 16), 1, 0, 15));
    settle();
    check_counters();
    case_end();

    case_begin("C8 reset swept across the acknowledge");

    // each transfer starts at the same phase of both clocks, which repeats every 87 clk_reg periods, so the first one,
    // without a reset, gives the edge at which the acknowledge rises. the reset then moves across it in 2 ns steps.
    for (int kind = 0; kind < 2; kind++) begin
      rise_offset = 0.0;
      outcomes = '{0, 0};
      for (int step = -61; step <= 40; step++) begin
        value = 32'hC8C8_0000 | 32'(kind << 8) | 32'(step & 8'hFF);
        if (kind == 1)
          reg_write(REG_CT_MARKER, marker);
        rises_before = reg_ack_rises;
        do
          @(posedge clk_reg);
        while ((reg_edge_at($realtime) + 1) % 87 != 0);
        #1.0;
        side_done = 0;
        fork
          begin
            if (kind == 0)
              reg_write(REG_CT_MARKER, value);
            else
              reg_read(REG_CT_MARKER, taken);
            side_done = 1;
          end
        join_none
        wait (reg_open);
        request_ns = $realtime;
        if (step == -61) begin
          wait (side_done);
          rise_offset = reg_ack_rise_ns - request_ns;
          if (kind == 1)
            check(taken === marker, $sformatf("CT_MARKER reads 0x%08h with no reset", taken));
          continue;
        end
        #(rise_offset + 2.0 * step);
        rst_core_n = 1'b0;
        core_reset_model();
        wait_cycles(5);
        core_reset_release();
        waited = 0;
        while (!side_done && waited < 3000) begin
          @(posedge clk_core);
          waited++;
        end
        if (!side_done) begin
          fail($sformatf("register port hung after a core reset %0.1f ns from the acknowledge", 2.0 * step));
          finish_run();
        end
        repeat (3) @(posedge clk_reg);
        check(reg_ack_rises - rises_before == 1,
              $sformatf("reg_ack rose %0d times in one transfer, reset %0.1f ns from the acknowledge", reg_ack_rises - rises_before,
                        2.0 * step));
        completed = reg_ack_rise_ns < core_fall_ns || edges_after_fall(reg_ack_rise_ns) <= edges_allowed();
        outcomes[completed]++;
        if (step > 0)
          check(reg_ack_rise_ns > request_ns + rise_offset - 0.01 && reg_ack_rise_ns < request_ns + rise_offset + 0.01,
                $sformatf("reg_ack rose %0.1f ns after the request, not at %0.1f ns, with a reset %0.1f ns from the acknowledge",
                          reg_ack_rise_ns - request_ns, rise_offset, 2.0 * step));
        if (kind == 0) begin
          reg_read(REG_CT_MARKER, taken);
          if (taken !== (completed ? 32'h0 : value))
            fail($sformatf("CT_MARKER reads 0x%08h after a write of 0x%08h %s, with a reset %0.1f ns from the acknowledge", taken,
                           value, completed ? "acknowledged before the port saw the reset" : "acknowledged after the reset",
                           2.0 * step));
        end else if (taken !== (completed ? marker : 32'h0)) begin
          fail($sformatf("a read of CT_MARKER %s returned 0x%08h, with a reset %0.1f ns from the acknowledge",
                         completed ? "acknowledged before the port saw the reset" : "acknowledged after the reset", taken,
                         2.0 * step));
        end
      end
      if (kind == 0)
        $display("C8 %0d writes ended by an acknowledge the port took before it saw the reset, %0d executed after it",
                 outcomes[1], outcomes[0]);
      else
        $display("C8 %0d reads ended by an acknowledge the port took before it saw the reset, %0d executed after it",
                 outcomes[1], outcomes[0]);
    end
    case_end();

    case_begin("C9 request raised across a short core reset");

    // rst_core_n is low for 2 ns, ending 0.5 ns to 38.5 ns before the clk_reg edge that takes the request, which rises
    // 1 ns after the edge before it. the table command finds the address and data written before the reset cleared, so
    // it must write zeros to schedule row 0 and leave row 9, which the cleared registers pointed at, as it was.
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < 20; step++) begin
        row = {11'h0, 21'($urandom), 32'($urandom)} | 64'h1;
        table_write(TABLE_SCHEDULE, 0, row);
        table_write(TABLE_SCHEDULE, 9, ~row & 64'h001F_FFFF_FFFF_FFFF);
        reg_write(REG_TABLE_DATA_LO, 32'hC9C9_0000 | 32'(step));
        reg_write(REG_CT_MARKER, marker);
        value = 32'hC9C9_0100 | 32'(step);
        rises_before = reg_ack_rises;
        @(posedge clk_reg);
        request_ns = $realtime + 80.0;
        #1.0;
        fork
          begin
            #(76.5 - 2.0 * step);
            rst_core_n = 1'b0;
            core_reset_model();
            #2.0;
            rst_core_n = 1'b1;
          end
        join_none
        if (kind == 0)
          reg_write(REG_TABLE_CMD, 32'd1);
        else
          reg_write(REG_CT_MARKER, value);
        check(reg_ack_rises - rises_before == 1,
              $sformatf("reg_ack rose %0d times for a request taken %0.1f ns after a 2 ns core reset", reg_ack_rises - rises_before,
                        request_ns - core_fall_ns - 2.0));
        wait_cycle(0);
        if (kind == 0) begin
          table_expect(TABLE_SCHEDULE, 0, 64'h0);
          table_expect(TABLE_SCHEDULE, 9, ~row & 64'h001F_FFFF_FFFF_FFFF);
        end else begin
          reg_read(REG_CT_MARKER, taken);
          check(taken === value, $sformatf("CT_MARKER reads 0x%08h after a write of 0x%08h taken %0.1f ns after a 2 ns core reset",
                                           taken, value, request_ns - core_fall_ns - 2.0));
        end
        reg_expect(REG_CONTROL, 32'h0, 32'h1F);
      end
    case_end();
  endtask

  // register-port reset alone
  bit traffic_on = 0;
  int traffic_frames = 0;

  task automatic background_traffic();
    int ch;
    while (traffic_on) begin
      for (ch = 0; ch < 3; ch++)
        if (lane_free[ch] < cycle + 60) begin
          void'(send_delivered($sformatf("background %0d", traffic_frames), ch,
                               data_frame(64 + traffic_frames % 7, marker, ct_id(14, 9'h0C5), new_tag()),
                               place(ch, 17, 40 + 7 * ch), 1, 0, 14));
          traffic_frames++;
        end
      @(posedge clk_core);
    end
  endtask

  task automatic reg_reset_pulse();
    @(posedge clk_core);
    #1.0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_open = 0;
    repeat (2) @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
  endtask

  task automatic test_reg_reset();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    longint offsets [$];
    int lengths [$];
    int addresses [$];
    bit pcf [$];
    int base;
    longint start_time;
    bit acknowledged;
    logic [31:0] taken;
    int waited;

    case_begin("P1 setup and traffic");
    reg_write(REG_CT_MARKER, marker);
    table_write(TABLE_WINDOW, 14, link_row(1, 1, 9'h0C5, 48'h0));
    table_write(TABLE_WINDOW, 128 + 14, record_row(16'h0, 48'h0));
    host_send(host_tt_frame(8, data_frame(64, marker, ct_id(70, 9'h0C5), new_tag())));
    host_send(host_tt_frame(40, data_frame(72, marker, ct_id(71, 9'h0C5), new_tag())));
    host_drain();
    offsets = {500, 2500};
    lengths = {64, 72};
    addresses = {8, 40};
    pcf = {0, 0};
    foreach (offsets[i])
      table_write(TABLE_SCHEDULE, i, slot_row(pcf[i], lengths[i], addresses[i], offsets[i]));
    reg_write(REG_CLUSTER_CYCLE, 32'd5000);
    reg_write(REG_SLOT_COUNT, 32'd2);
    base = cycle + 200;
    start_time = local_time(base);
    reg_write(REG_SCHED_START_LO, 32'(start_time));
    reg_write(REG_SCHED_START_HI, 32'(start_time >> 32));
    control(RX_ENABLE | SCHEDULE_ENABLE | TX_ENABLE);
    plan_launches(start_time, 5000, offsets, lengths, addresses, pcf, 120);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    case_end();

    case_begin("P2 register-port reset during writes and reads");
    // the register under test is one the traffic does not use, since synchronization is off
    old_value = 32'h0;
    for (int delay = 0; delay < 44; delay++) begin
      new_value = 32'h5EED_0000 | delay;
      acknowledged = 0;
      fork
        begin
          @(posedge clk_reg);
          reg_open = 1;
          reg_req <= #1.0 1'b1;
          reg_we <= #1.0 1'b1;
          reg_addr <= #1.0 REG_CA_OFFSET;
          reg_wdata <= #1.0 new_value;
        end
      join_none
      @(posedge clk_reg);
      wait_cycles(delay);
      acknowledged = reg_ack === 1'b1;
      reg_reset_pulse();
      reg_read(REG_CA_OFFSET, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("CA_OFFSET reads 0x%08h after a reset during its write of 0x%08h over 0x%08h", value, new_value, old_value));
      if (acknowledged)
        check(value === new_value, "an acknowledged write was lost");
      old_value = value;
      fork
        begin
          @(posedge clk_reg);
          reg_open = 1;
          reg_req <= #1.0 1'b1;
          reg_we <= #1.0 1'b0;
          reg_addr <= #1.0 REG_CA_OFFSET;
          reg_wdata <= #1.0 $urandom;
        end
      join_none
      @(posedge clk_reg);
      taken = 32'h0;
      acknowledged = 0;
      repeat (delay) begin
        @(posedge clk_core);
        if (reg_ack === 1'b1 && !acknowledged) begin
          acknowledged = 1;
          taken = reg_rdata;
        end
      end
      if (acknowledged)
        check(taken === old_value, $sformatf("a read acknowledged before the reset returned 0x%08h", taken));
      reg_reset_pulse();
      reg_expect(REG_CONFIG, 32'(rx_windows), 32'h0000_FFFF);
      reg_expect(REG_CA_OFFSET, old_value);
    end
    case_end();

    case_begin("P3 traffic undisturbed");
    traffic_on = 0;
    wait_cycles(100);
    settle();
    check_counters();
    check(tt_sent > 20, $sformatf("only %0d slot frames were sent", tt_sent));
    control(RX_ENABLE);
    case_end();

    case_begin("P4 request held high as the register-port reset ends");

    // the request rises during the reset and is taken at the first clk_reg edge after it. the read before it leaves the
    // ID in the core's read data, so a stale acknowledge would return it.
    reg_write(REG_CA_OFFSET, 32'h0000_4A4A);
    for (int kind = 0; kind < 4; kind++) begin
      reg_read(REG_ID, value);
      new_value = kind < 2 ? 32'h0000_4A4A : 32'h0000_5B5B | 32'(kind);
      @(posedge clk_core);
      #1.0;
      rst_reg_n = 1'b0;
      reg_open = 1;
      reg_req = 1'b1;
      reg_we = kind >= 2;
      reg_addr = REG_CA_OFFSET;
      reg_wdata = new_value;
      repeat (2) @(posedge clk_reg);
      #(7.0 + 10.0 * (kind % 2));
      rst_reg_n = 1'b1;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 100);
      taken = reg_rdata;
      reg_req <= #1.0 1'b0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 200);
      reg_open = 0;
      check(waited < 100, "no acknowledge for a request held high as the register-port reset ended");
      if (kind < 2)
        check(taken === 32'h0000_4A4A, $sformatf("a read taken as the register-port reset ended returned 0x%08h", taken));
      reg_expect(REG_CA_OFFSET, new_value);
    end
    case_end();
  endtask

  // replay of case files
  logic [31:0] case_words [65536];

  task automatic replay(string file);
    int index;
    int command;
    int words;
    int ch;
    int start;
    logic [31:0] opcode;
    logic [31:0] value;
    bytes_t data;
    RxItem item;
    for (int i = 0; i < 65536; i++)
      case_words[i] = 32'hFFFF_FFFF;
    $readmemh(file, case_words);
    if (case_words[0] === 32'hFFFF_FFFF) begin
      fail($sformatf("case file %s is missing or empty", file));
      return;
    end
    index = 0;
    command = 0;
    forever begin
      opcode = case_words[index];
      case (opcode)
        32'h1: begin
          core_reset();
          index += 1;
        end
        32'h2: begin
          reg_write(16'(case_words[index + 1]), case_words[index + 2]);
          index += 3;
        end
        32'h3: begin
          wait_cycle(int'(case_words[index + 1]));
          index += 2;
        end
        32'h4: begin
          ch = int'(case_words[index + 1]);
          start = int'(case_words[index + 2]);
          words = int'(case_words[index + 3]);
          if (cycle >= start)
            fail($sformatf("%s command %0d: frame due in cycle %0d read in cycle %0d", file, command, start, cycle));
          data.delete();
          for (int i = 0; i < words; i++)
            for (int lane = 0; lane < 4; lane++)
              data.push_back(case_words[index + 4 + i][8 * lane +: 8]);
          void'(send(ch, data, start));
          index += 4 + words;
        end
        32'h5: begin
          reg_read(16'(case_words[index + 1]), value);
          if ((value & case_words[index + 3]) !== case_words[index + 2])
            fail($sformatf("%s command %0d: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", file, command,
                           case_words[index + 1], value, case_words[index + 2], case_words[index + 3]));
          index += 4;
        end
        32'h6: begin
          reg_read(16'(case_words[index + 1]), value);
          if (value < case_words[index + 2] || value > case_words[index + 3])
            fail($sformatf("%s command %0d: register 0x%04h reads 0x%08h, expected 0x%08h to 0x%08h", file, command,
                           case_words[index + 1], value, case_words[index + 2], case_words[index + 3]));
          index += 4;
        end
        32'h7: begin
          return;
        end
        default: begin
          fail($sformatf("%s command %0d: opcode 0x%08h", file, command, opcode));
          return;
        end
      endcase
      command++;
    end
  endtask

  task automatic test_sync();
    string list;
    string file;
    int first;
    if (!$value$plusargs("cases=%s", list))
      list = "tests/cases/bench_sync.hex";
    accept_any_frame = 1;
    accept_any_transmit = 1;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        file = list.substr(first, i - 1);
        first = i + 1;
        if (file.len() > 0) begin
          case_begin($sformatf("S %s", file));
          replay(file);
          case_end();
        end
      end
  endtask
