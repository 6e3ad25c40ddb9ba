`include "ttes_tb_pkg.sv"

module ttes_tb;

  import ttes_tb_pkg::*;

  // design ports
  logic        clk_core;
  logic        rst_core_n;
  logic [31:0] rx_data [3];
  logic [3:0]  rx_be [3];
  logic        rx_valid [3];
  logic        rx_last [3];
  logic        rx_error [3];
  logic [31:0] tx_data [3];
  logic [3:0]  tx_be [3];
  logic        tx_valid [3];
  logic        tx_last [3];
  logic [31:0] host_in_tdata;
  logic [3:0]  host_in_tkeep;
  logic        host_in_tlast;
  logic        host_in_tvalid;
  logic        host_in_tready;
  logic [15:0] host_in_tuser;
  logic [31:0] host_out_tdata;
  logic [3:0]  host_out_tkeep;
  logic        host_out_tlast;
  logic        host_out_tvalid;
  logic        host_out_tready;
  logic [31:0] host_out_tuser;
  logic        host_irq;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ttes dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rx_a_data       (rx_data[0]),
    .rx_a_be         (rx_be[0]),
    .rx_a_valid      (rx_valid[0]),
    .rx_a_last       (rx_last[0]),
    .rx_a_error      (rx_error[0]),
    .tx_a_data       (tx_data[0]),
    .tx_a_be         (tx_be[0]),
    .tx_a_valid      (tx_valid[0]),
    .tx_a_last       (tx_last[0]),
    .rx_b_data       (rx_data[1]),
    .rx_b_be         (rx_be[1]),
    .rx_b_valid      (rx_valid[1]),
    .rx_b_last       (rx_last[1]),
    .rx_b_error      (rx_error[1]),
    .tx_b_data       (tx_data[1]),
    .tx_b_be         (tx_be[1]),
    .tx_b_valid      (tx_valid[1]),
    .tx_b_last       (tx_last[1]),
    .rx_c_data       (rx_data[2]),
    .rx_c_be         (rx_be[2]),
    .rx_c_valid      (rx_valid[2]),
    .rx_c_last       (rx_last[2]),
    .rx_c_error      (rx_error[2]),
    .tx_c_data       (tx_data[2]),
    .tx_c_be         (tx_be[2]),
    .tx_c_valid      (tx_valid[2]),
    .tx_c_last       (tx_last[2]),
    .host_in_tdata   (host_in_tdata),
    .host_in_tkeep   (host_in_tkeep),
    .host_in_tlast   (host_in_tlast),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_in_tuser   (host_in_tuser),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready),
    .host_out_tuser  (host_out_tuser),
    .host_irq        (host_irq),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string test_name;
  string case_name = "power-up";
  int failures = 0;
  int case_failures = 0;
  real period_ns = 8.70;
  int cycle = -2;
  int core_edges = 0;
  logic [31:0] marker = 32'hAB1D_0C5E;

  // outputs are judged only once the reset of their domain has been asserted, since the design starts in an unknown state
  bit core_reset_seen = 0;
  bit reg_reset_seen = 0;

  // a reset pulse between two core edges restarts the count as a longer one does
  bit core_reset_pulsed = 0;

  always @(negedge rst_core_n) begin
    core_reset_seen = 1;
    core_reset_pulsed = 1;
  end

  always @(negedge rst_reg_n)
    reg_reset_seen = 1;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", case_name, message, cycle);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void case_begin(string name);
    case_name = name;
    case_failures = 0;
  endfunction

  function automatic void case_end();
    $display("CASE %s %s", case_name, case_failures == 0 ? "pass" : "fail");
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    #(period_ns / 2.0);
    forever begin
      if (rst_core_n !== 1'b1)
        core_edges = 0;
      else if (core_reset_pulsed)
        core_edges = 1;
      else
        core_edges++;
      core_reset_pulsed = 0;
      cycle = core_edges - 2;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    clk_reg = 1'b0;
    #13.37;
    forever begin
      clk_reg = 1'b1;
      #20.0;
      clk_reg = 1'b0;
      #20.0;
    end
  end

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // local time model
  longint unsigned model_increment = DEFAULT_INCREMENT;
  int linear_from = -1;
  int linear_to = -1;
  longint linear_time = 0;
  int step_from = -1;
  longint step_size = 0;

  function automatic longint local_time(int k);
    if (linear_from >= 0 && k >= linear_from) begin
      if (k > linear_to)
        fail($sformatf("local time of cycle %0d lies past the slewed span", k));
      return linear_time + longint'(k - linear_from);
    end
    if (k <= 1)
      return 0;
    if (step_from >= 0 && k >= step_from)
      return longint'((longint'(k - 1) * model_increment) >> 16) + step_size;
    return longint'((longint'(k - 1) * model_increment) >> 16);
  endfunction

  function automatic int reach_cycle(longint t);
    int k;
    k = 0;
    if (linear_from >= 0 && t >= linear_time)
      return linear_from + int'(t - linear_time);
    if (step_from >= 0 && t >= local_time(step_from)) begin
      k = step_from + int'(((t - local_time(step_from)) * 65536) / longint'(model_increment)) - 2;
      if (k < step_from)
        k = step_from;
      while (local_time(k) < t)
        k++;
      return k;
    end
    if (t > 0)
      k = int'((t * 65536) / longint'(model_increment)) - 2;
    if (k < 0)
      k = 0;
    while (local_time(k) < t)
      k++;
    return k;
  endfunction

  // cycle whose first word is stamped with local time t
  function automatic int stamp_cycle(longint t);
    return reach_cycle(t) - 1;
  endfunction

  // register port
  bit reg_open = 0;
  int reg_request_cycle = 0;
  int reg_ack_cycle = 0;
  real reg_ack_rise_ns = -1.0;
  logic [31:0] table_high_shadow = '0;
  bit table_high_known = 1;

  // one process serves every register access, since Verilator inlines a task into each process that calls it
  bit reg_go = 0;
  bit reg_done = 0;
  bit reg_command_write = 0;
  logic [15:0] reg_command_address = '0;
  logic [31:0] reg_command_data = '0;
  logic [31:0] reg_result = '0;

  initial begin
    forever begin
      wait (reg_go);
      @(posedge clk_reg);
      reg_req <= #1.0 1'b1;
      reg_we <= #1.0 reg_command_write;
      reg_addr <= #1.0 reg_command_address;
      reg_wdata <= #1.0 reg_command_data;
      reg_open = 1;
      reg_request_cycle = cycle;
      do
        @(posedge clk_reg);
      while (reg_ack !== 1'b1);
      reg_ack_cycle = cycle;
      reg_result = reg_rdata;
      reg_req <= #1.0 1'b0;
      reg_we <= #1.0 1'($urandom);
      reg_addr <= #1.0 16'($urandom);
      reg_wdata <= #1.0 $urandom;
      do
        @(posedge clk_reg);
      while (reg_ack !== 1'b0);
      reg_open = 0;
      reg_go = 0;
      reg_done = 1;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    if (reg_go || reg_open)
      fail("register port entered by two processes");
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_done = 0;
    reg_go = 1;
    wait (reg_done);
    value = reg_result;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
  endtask

  task automatic table_write(int table_id, int row, logic [63:0] data);
    reg_write(REG_TABLE_ADDR, (table_id << 12) | row);
    reg_write(REG_TABLE_DATA_LO, data[31:0]);
    if (!table_high_known || table_high_shadow !== data[63:32])
      reg_write(REG_TABLE_DATA_HI, data[63:32]);
    table_high_shadow = data[63:32];
    table_high_known = 1;
    reg_write(REG_TABLE_CMD, 32'd1);
  endtask

  task automatic table_read(input int table_id, input int row, output logic [63:0] data);
    reg_write(REG_TABLE_ADDR, (table_id << 12) | row);
    reg_write(REG_TABLE_CMD, 32'd2);
    reg_read(REG_TABLE_DATA_LO, data[31:0]);
    reg_read(REG_TABLE_DATA_HI, data[63:32]);
    table_high_shadow = data[63:32];
    table_high_known = 1;
  endtask

  task automatic table_expect(int table_id, int row, logic [63:0] expected, logic [63:0] mask = '1);
    logic [63:0] value;
    table_read(table_id, row, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("table %0d row %0d reads 0x%016h, expected 0x%016h (mask 0x%016h)", table_id, row, value, expected, mask));
  endtask

  always @(posedge clk_reg) begin
    if (reg_reset_seen) begin
      if (reg_ack === 1'b1 && !reg_open)
        fail("reg_ack high with no transfer open");
      if (rst_reg_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack high during the register-port reset");
    end
  end

  // the register port sees a core reset at the second clk_reg edge after its assertion, or at the third when the
  // assertion lies in the setup window of the first, taken here as the last 0.5 ns before it
  real core_fall_ns = -1.0e9;
  int reg_ack_rises = 0;

  always @(negedge rst_core_n)
    core_fall_ns = $realtime;

  function automatic int reg_edge_at(real t);
    return int'($floor((t - 13.37) / 40.0 + 1.0e-6));
  endfunction

  function automatic int edges_after_fall(real t);
    return reg_edge_at(t) - reg_edge_at(core_fall_ns);
  endfunction

  function automatic int edges_allowed();
    real first_edge;
    first_edge = 13.37 + 40.0 * real'(reg_edge_at(core_fall_ns) + 1);
    return first_edge - core_fall_ns < 0.5 ? 3 : 2;
  endfunction

  always @(posedge reg_ack) begin
    if (reg_reset_seen) begin
      reg_ack_rise_ns = $realtime;
      reg_ack_rises++;
      if ((rst_core_n !== 1'b1 || cycle < 0) && edges_after_fall($realtime) > edges_allowed())
        fail($sformatf("reg_ack rose at clk_reg edge %0d after the core reset's assertion, before the core had left reset",
                       edges_after_fall($realtime)));
    end
  end

  // table rows
  function automatic logic [63:0] link_row(bit valid, bit rate_constrained, logic [8:0] ct_high, logic [47:0] close);
    return {valid, rate_constrained, 5'b0, ct_high, close};
  endfunction

  function automatic logic [63:0] record_row(logic [15:0] skew, logic [47:0] record);
    return {skew, record};
  endfunction

  function automatic logic [63:0] window_row(int link, int length, longint offset);
    return {1'b0, 7'(link), 24'(length), 32'(offset)};
  endfunction

  function automatic logic [63:0] slot_row(bit pcf, int length, int address, longint offset);
    return {11'b0, pcf, 11'(length), 9'(address), 32'(offset)};
  endfunction

  function automatic logic [15:0] ct_id(int link, logic [8:0] ct_high);
    return {ct_high, 7'(link)};
  endfunction

  // frames
  function automatic bytes_t data_frame(int length, logic [31:0] frame_marker, logic [15:0] identifier, int tag);
    bytes_t data;
    for (int i = 0; i < length; i++)
      data.push_back(8'($urandom));
    put_field(data, 0, 4, frame_marker);
    put_field(data, 4, 2, identifier);
    put_field(data, 12, 2, ETHERTYPE_DATA);
    put_field(data, 14, 4, tag);
    put_fcs(data);
    return data;
  endfunction

  function automatic bytes_t pcf_frame(logic [3:0] kind, logic [31:0] integration_cycle, logic [31:0] membership,
                                       logic [7:0] domain, logic [7:0] priority_level, logic [63:0] transparent_clock);
    bytes_t data;
    for (int i = 0; i < 64; i++)
      data.push_back(8'($urandom));
    put_field(data, 0, 6, 48'h0300_0000_0000 | 48'($urandom));
    put_field(data, 12, 2, ETHERTYPE_PCF);
    put_field(data, 14, 4, integration_cycle);
    put_field(data, 18, 4, membership);
    put_field(data, 26, 1, priority_level);
    put_field(data, 27, 1, domain);
    put_field(data, 28, 1, {4'h0, kind});
    put_field(data, 34, 8, transparent_clock);
    put_fcs(data);
    return data;
  endfunction

  function automatic bytes_t bad_fcs(bytes_t data);
    bytes_t copy;
    int index;
    logic [7:0] flip;
    copy = data;
    index = copy.size() - 1 - int'($urandom % 4);
    flip = 8'(1 << ($urandom % 8));
    copy[index] = copy[index] ^ flip;
    return copy;
  endfunction

  int tag_next = 16'h1000;
  bit timestamps_known = 1;
  bit accept_any_frame = 0;
  bit accept_any_transmit = 0;

  function automatic int new_tag();
    tag_next++;
    return tag_next;
  endfunction

  // receive ports
  int lane_free [3];
  RxItem rx_queue [3][$];
  RxItem rx_current [3];
  int rx_position [3];
  logic [31:0] rx_next_data [3];
  logic [3:0] rx_next_be [3];
  logic rx_next_valid [3];
  logic rx_next_last [3];
  logic rx_next_error [3];

  // a queue method on an array element picked by a variable index acts on a cleared copy in Verilator 5, so a lane's
  // queue is copied out, changed and written back whole
  function automatic void rx_pop(int ch);
    RxItem lane [$];
    lane = rx_queue[ch];
    void'(lane.pop_front());
    rx_queue[ch] = lane;
  endfunction

  function automatic void rx_step(int ch);
    RxItem item;
    int words;
    if (rx_current[ch] == null && rx_queue[ch].size() > 0) begin
      item = rx_queue[ch][0];
      if (item.start < 0 || cycle == item.start) begin
        rx_current[ch] = item;
        rx_position[ch] = 0;
        rx_pop(ch);
      end else if (cycle > item.start) begin
        fail($sformatf("frame on channel %0d due in cycle %0d was queued too late", ch, item.start));
        rx_pop(ch);
      end
    end
    rx_next_data[ch] = $urandom;
    rx_next_be[ch] = 4'($urandom);
    rx_next_valid[ch] = 1'b0;
    rx_next_last[ch] = 1'b0;
    rx_next_error[ch] = 1'b0;
    if (rx_current[ch] != null) begin
      item = rx_current[ch];
      words = words_of(item.data.size());
      rx_next_valid[ch] = 1'b1;
      rx_next_data[ch] = word_of(item.data, rx_position[ch]);
      rx_next_be[ch] = rx_position[ch] == words - 1 && !item.open_end ? last_enables(item.data.size()) : 4'b1111;
      rx_next_last[ch] = rx_position[ch] == words - 1 && !item.open_end;
      rx_next_error[ch] = rx_position[ch] == item.error_word;
      if (rx_position[ch] == 0 && item.copy != null) begin
        item.copy.start = cycle;
        if (item.start < 0 && cycle >= 0) begin
          item.copy.ts = local_time(cycle + 1);
          item.copy.ts_known = timestamps_known;
        end
      end
      if (rx_position[ch] == words - 1) begin
        if (item.copy != null)
          item.copy.finish = cycle;
        rx_current[ch] = null;
      end
      rx_position[ch]++;
    end
  endfunction

  for (genvar ch = 0; ch < 3; ch++) begin : channel
    initial begin
      rx_valid[ch] = 1'b0;
      rx_last[ch] = 1'b0;
      rx_error[ch] = 1'b0;
      rx_data[ch] = '0;
      rx_be[ch] = '0;
      forever begin
        @(posedge clk_core);
        rx_step(ch);
        rx_data[ch] <= #1.0 rx_next_data[ch];
        rx_be[ch] <= #1.0 rx_next_be[ch];
        rx_valid[ch] <= #1.0 rx_next_valid[ch];
        rx_last[ch] <= #1.0 rx_next_last[ch];
        rx_error[ch] <= #1.0 rx_next_error[ch];
      end
    end
  end

  // an open-ended item ends without rx_last, so the port sees a cut frame once rx_valid falls
  function automatic Copy send(int ch, bytes_t data, int start, int error_word = -1, bit open_end = 0);
    RxItem item;
    RxItem lane [$];
    Copy copy;
    item = new;
    copy = new;
    item.start = start;
    item.channel = ch;
    item.data = data;
    item.error_word = error_word;
    item.open_end = open_end;
    item.copy = copy;
    copy.channel = ch;
    copy.start = start;
    copy.finish = start + words_of(data.size()) - 1;
    copy.ts_known = start >= 0 && timestamps_known;
    if (start >= 0)
      copy.ts = local_time(start + 1);
    lane = rx_queue[ch];
    lane.push_back(item);
    rx_queue[ch] = lane;
    return copy;
  endfunction

  function automatic bit rx_idle();
    for (int ch = 0; ch < 3; ch++)
      if (rx_current[ch] != null || rx_queue[ch].size() > 0)
        return 0;
    return 1;
  endfunction

  // expected outcomes
  Delivery expected [int];
  int expected_counts [3][9];
  int order_finish [3];
  int order_latest = -1000;
  bit order_strict = 0;
  int order_last = -1;

  function automatic void count(Copy copy, int outcome);
    expected_counts[copy.channel][outcome]++;
  endfunction

  bit copies_decided_in_order = 1;

  // first copy in decision order
  function automatic int first_decided(Copy copies [$]);
    int best;
    best = 0;
    foreach (copies[i]) begin
      if (copies[i].start < 0)
        return -1;
      if (copies[i].finish < copies[best].finish ||
          copies[i].finish == copies[best].finish && copies[i].channel < copies[best].channel)
        best = i;
    end
    return copies[best].channel;
  endfunction

  function automatic Delivery expect_frame(string name, bytes_t data, bit rate_constrained, bit late, int link, int mode, Copy copies[$]);
    Delivery entry;
    int tag;
    entry = new;
    tag = int'(get_field(data, 14, 4));
    if (expected.exists(tag))
      fail($sformatf("bench reuses tag 0x%08h", tag));
    entry.tag = tag;
    entry.data = data;
    entry.rate_constrained = rate_constrained;
    entry.late = late;
    entry.link = link;
    entry.mode = mode;
    entry.copies = copies;
    entry.name = name;

    // the first copy decided is delivered, unless it can be lost to an overflow
    if (mode == ONE_OF && copies_decided_in_order)
      entry.want_channel = first_decided(copies);
    expected[tag] = entry;
    return entry;
  endfunction

  function automatic void forget_deliveries();
    expected.delete();
  endfunction

  function automatic bit deliveries_complete();
    foreach (expected[tag])
      if (expected[tag].mode == ONE_OF && expected[tag].delivered == 0 ||
          expected[tag].mode == EACH && expected[tag].delivered < expected[tag].copies.size())
        return 0;
    return 1;
  endfunction

  task automatic settle(int limit = 3000);
    int waited;
    waited = 0;
    while ((!deliveries_complete() || !rx_idle()) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(60);
    foreach (expected[tag]) begin
      Delivery entry;
      entry = expected[tag];
      if (entry.mode == ONE_OF && entry.delivered == 0 || entry.mode == EACH && entry.delivered < entry.copies.size())
        fail($sformatf("frame %s (tag 0x%08h) was not delivered", entry.name, tag));
      if (entry.mode == AT_MOST_ONE && entry.delivered == 0)
        foreach (entry.copies[i])
          count(entry.copies[i], entry.missing_outcome);
      entry.mode = EACH;
      for (int i = entry.copies.size() - 1; i >= 0; i--)
        if (!entry.copies[i].seen)
          entry.copies.delete(i);
    end
  endtask

  // host receive stream
  int out_ready_mode = 0;
  logic [31:0] out_beat_data [$];
  logic [3:0] out_beat_keep [$];
  logic [31:0] out_beat_user [$];
  bit out_in_frame = 0;
  bit out_held = 0;
  logic [31:0] out_held_data;
  logic [3:0] out_held_keep;
  logic [31:0] out_held_user;
  logic out_held_last;
  logic [2:0] out_ready_history = '0;
  int out_start_cycle = 0;
  int out_frames = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      case (out_ready_mode)
        0: host_out_tready <= #1.0 1'b1;
        1: host_out_tready <= #1.0 1'b0;
        default: host_out_tready <= #1.0 ($urandom % 10) < 7;
      endcase
    end
  end

  always @(negedge clk_core) begin
    if (core_reset_seen) begin
      if (rst_core_n !== 1'b1) begin
        if (host_out_tvalid !== 1'b0)
          fail("host_out_tvalid high during the core reset");
        out_in_frame = 0;
        out_held = 0;
        out_beat_data.delete();
        out_beat_keep.delete();
        out_beat_user.delete();
      end else begin
        if (out_held && (host_out_tvalid !== 1'b1 || host_out_tdata !== out_held_data || host_out_tkeep !== out_held_keep ||
                         host_out_tuser !== out_held_user || host_out_tlast !== out_held_last))
          fail("host_out beat changed while tready was low");
        out_held = host_out_tvalid === 1'b1 && host_out_tready === 1'b0;
        out_held_data = host_out_tdata;
        out_held_keep = host_out_tkeep;
        out_held_user = host_out_tuser;
        out_held_last = host_out_tlast;
        out_ready_history = {out_ready_history[1:0], host_out_tready};
        if (out_in_frame && host_out_tvalid !== 1'b1 && out_ready_history == 3'b111)
          fail("host_out_tvalid fell inside a frame while tready was high");
        if (host_out_tvalid === 1'b1 && host_out_tready === 1'b1) begin
          if (!out_in_frame && host_out_tuser[0] !== 1'b1)
            fail("host_out beat outside a frame without the first-beat flag");
          if (out_in_frame && host_out_tuser[0] !== 1'b0)
            fail("host_out first-beat flag inside a frame");
          if (out_in_frame || host_out_tuser[0] === 1'b1) begin
            if (!out_in_frame)
              out_start_cycle = cycle;
            out_in_frame = 1;
            out_beat_data.push_back(host_out_tdata);
            out_beat_keep.push_back(host_out_tkeep);
            out_beat_user.push_back(host_out_tuser);
            if (host_out_tlast === 1'b1) begin
              host_frame_done();
              out_in_frame = 0;
              out_beat_data.delete();
              out_beat_keep.delete();
              out_beat_user.delete();
            end
          end
        end
      end
    end
  end

  function automatic int enables_count(logic [3:0] keep);
    case (keep)
      4'b0001: return 1;
      4'b0011: return 2;
      4'b0111: return 3;
      4'b1111: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic void host_frame_done();
    int failures_before;
    bytes_t data;
    int beats;
    int length;
    int tag;
    int ch;
    longint ts;
    Delivery entry;
    Copy copy;
    logic [31:0] user;
    out_frames++;
    beats = out_beat_data.size();
    user = out_beat_user[0];
    failures_before = failures;
    for (int i = 0; i < beats - 1; i++)
      if (out_beat_keep[i] !== 4'b1111)
        fail($sformatf("host_out tkeep 0x%h on beat %0d of %0d", out_beat_keep[i], i, beats));
    if (enables_count(out_beat_keep[beats - 1]) < 0) begin
      fail($sformatf("host_out tkeep 0x%h on the last beat", out_beat_keep[beats - 1]));
      return;
    end
    for (int i = 1; i < beats; i++)
      if (out_beat_user[i][31:1] !== user[31:1])
        fail($sformatf("host_out tuser changes inside a frame (0x%08h, then 0x%08h)", user, out_beat_user[i]));
    if (user[15:12] !== 4'h0)
      fail($sformatf("host_out tuser bits 15:12 are 0x%h", user[15:12]));
    length = 4 * (beats - 1) + enables_count(out_beat_keep[beats - 1]);
    for (int i = 0; i < length; i++)
      data.push_back(out_beat_data[i / 4][8 * (i % 4) +: 8]);
    if (length < 18) begin
      fail($sformatf("host_out frame of %0d bytes", length));
      return;
    end
    tag = int'(get_field(data, 14, 4));
    if (accept_any_frame && !expected.exists(tag))
      return;
    if (!expected.exists(tag)) begin
      fail($sformatf("host_out frame with tag 0x%08h, channel %0d, link %0d, %0d bytes, not expected",
                     tag, user[2:1], user[11:5], length));
      return;
    end
    entry = expected[tag];
    ch = int'(user[2:1]);
    ts = longint'({user[31:16], data[length - 1], data[length - 2], data[length - 3], data[length - 4]});
    if (length != entry.data.size())
      fail($sformatf("frame %s delivered with %0d bytes, sent with %0d", entry.name, length, entry.data.size()));
    else
      for (int i = 0; i < length - 4; i++)
        if (data[i] !== entry.data[i]) begin
          fail($sformatf("frame %s delivered with byte %0d = 0x%02h, sent 0x%02h", entry.name, i, data[i], entry.data[i]));
          break;
        end
    if (user[3] !== entry.late)
      fail($sformatf("frame %s delivered with late flag %0d", entry.name, user[3]));
    if (user[4] !== entry.rate_constrained)
      fail($sformatf("frame %s delivered with class %0d", entry.name, user[4]));
    if (int'(user[11:5]) != entry.link)
      fail($sformatf("frame %s delivered with link %0d, expected %0d", entry.name, user[11:5], entry.link));
    copy = null;
    foreach (entry.copies[i])
      if (entry.copies[i].channel == ch && copy == null && !entry.copies[i].seen)
        copy = entry.copies[i];
    if (copy == null) begin
      fail($sformatf("frame %s delivered from channel %0d, which carried no valid copy left", entry.name, ch));
      return;
    end
    if (entry.want_channel >= 0 && ch != entry.want_channel)
      fail($sformatf("frame %s delivered from channel %0d, but its copy on channel %0d was decided first", entry.name, ch,
                     entry.want_channel));
    if (entry.mode != EACH && entry.delivered > 0) begin
      fail($sformatf("frame %s delivered twice (channels %0d and %0d)", entry.name, entry.seen_channel, ch));
      return;
    end
    if (copy.ts_known && ts != copy.ts)
      fail($sformatf("frame %s from channel %0d stamped %0d, expected %0d", entry.name, ch, ts, copy.ts));
    if (copy.finish < order_finish[ch])
      fail($sformatf("frame %s from channel %0d delivered out of order", entry.name, ch));
    if (copy.finish + 24 < order_latest)
      fail($sformatf("frame %s delivered after a frame that ended %0d cycles later", entry.name, order_latest - copy.finish));

    // decision order across links
    if (order_strict && 4 * copy.finish + ch <= order_last)
      fail($sformatf("frame %s from channel %0d, last word in cycle %0d, delivered after a frame decided later", entry.name, ch,
                     copy.finish + 1));
    order_last = 4 * copy.finish + ch;
    order_finish[ch] = copy.finish;
    if (copy.finish > order_latest)
      order_latest = copy.finish;
    if (failures != failures_before)
      entry.intact = 0;
    copy.seen = 1;
    entry.delivered++;
    entry.seen_ts = ts;
    entry.seen_channel = ch;
    count(copy, DELIVERED);
    if (entry.mode != EACH)
      foreach (entry.copies[i])
        if (entry.copies[i] != copy)
          count(entry.copies[i], DUPLICATE);
  endfunction

  task automatic check_counters(bit clear = 1);
    logic [31:0] value;
    int wanted;
    for (int ch = 0; ch < 3; ch++)
      for (int n = 0; n < 8; n++) begin
        reg_read(REG_COUNTERS + 16'(8 * ch + n), value);
        wanted = expected_counts[ch][n] > 65535 ? 65535 : expected_counts[ch][n];
        if (value[15:0] !== 16'(wanted))
          fail($sformatf("counter %0d of channel %0d reads %0d, expected %0d", n, ch, value[15:0], wanted));
        if (clear && value[15:0] != 0) begin
          reg_write(REG_COUNTERS + 16'(8 * ch + n), 32'h0);
          reg_expect(REG_COUNTERS + 16'(8 * ch + n), 32'h0, 32'hFFFF);
        end
        if (clear)
          expected_counts[ch][n] = 0;
      end
  endtask

  // host transmit stream and transmit buffer models
  HostFrame host_queue [$];
  HostFrame host_current;
  int host_beat = 0;
  int host_gap_percent = 0;
  logic [31:0] buffer0 [512];
  bit host_synced = 0;
  int host_kind = 0;
  int host_address = 0;
  int host_index = 0;
  int host_link = 0;
  logic [31:0] host_words [$];
  logic [3:0] host_last_keep = '0;
  RcFrame rc_expected [$];
  int rc_words_queued = 0;

  function automatic void host_model_beat(logic [31:0] data, logic [3:0] keep, logic [15:0] user, bit last);
    RcFrame frame;
    int length;
    if (user[0]) begin
      host_synced = 1;
      host_kind = user[1] ? 2 : 1;
      host_address = int'(user[10:2]);
      host_link = int'(user[9:2]);
      host_index = 0;
      host_words.delete();
    end
    if (!host_synced || host_kind == 0)
      return;
    if (host_kind == 1) begin
      buffer0[(host_address + host_index) % 512] = data;
      host_index++;
    end else begin
      host_words.push_back(data);
      host_last_keep = keep;
    end
    if (last) begin
      if (host_kind == 2) begin

        // a last beat without enables adds no byte
        length = 4 * (host_words.size() - 1) + (host_last_keep == 4'b0000 ? 0 : enables_count(host_last_keep));
        if ((enables_count(host_last_keep) >= 0 || host_last_keep == 4'b0000) && length >= 64 && length <= 1518) begin
          frame = new;
          for (int i = 0; i < length; i++)
            frame.data.push_back(host_words[i / 4][8 * (i % 4) +: 8]);
          put_fcs(frame.data);
          frame.link = host_link;
          frame.queued_cycle = cycle;
          rc_expected.push_back(frame);
          rc_words_queued += host_words.size();
        end
      end
      host_kind = 0;
    end
  endfunction

  initial begin
    host_in_tvalid = 1'b0;
    host_in_tdata = '0;
    host_in_tkeep = '0;
    host_in_tuser = '0;
    host_in_tlast = 1'b0;
    forever begin
      @(posedge clk_core);
      if (host_current != null && host_in_tvalid === 1'b1 && host_in_tready === 1'b1) begin
        host_model_beat(host_in_tdata, host_in_tkeep, host_in_tuser, host_in_tlast);
        host_beat++;
        if (host_beat == host_current.data.size())
          host_current = null;
      end
      if (host_current == null && host_queue.size() > 0) begin
        host_current = host_queue.pop_front();
        host_beat = 0;
      end
      if (host_current != null && ($urandom % 100) >= host_gap_percent) begin
        host_in_tvalid <= #1.0 1'b1;
        host_in_tdata <= #1.0 host_current.data[host_beat];
        host_in_tkeep <= #1.0 host_current.keep[host_beat];
        host_in_tuser <= #1.0 host_current.user[host_beat];
        host_in_tlast <= #1.0 host_current.last[host_beat];
      end else if (host_current == null || host_in_tvalid !== 1'b1 || host_in_tready === 1'b1) begin
        host_in_tvalid <= #1.0 1'b0;
        host_in_tdata <= #1.0 $urandom;
        host_in_tkeep <= #1.0 4'($urandom);
        host_in_tuser <= #1.0 16'($urandom) & 16'hFFFE;
        host_in_tlast <= #1.0 1'($urandom);
      end
    end
  end

  function automatic HostFrame host_tt_frame(int address, bytes_t data);
    HostFrame frame;
    int words;
    frame = new;
    words = words_of(data.size());
    frame.bytes = data;
    frame.address = address;
    for (int i = 0; i < words; i++) begin
      frame.data.push_back(word_of(data, i));
      frame.keep.push_back(4'($urandom));
      frame.user.push_back(i == 0 ? 16'({address[8:0], 1'b0, 1'b1}) : (16'($urandom) & 16'hFFFE));
      frame.last.push_back(i == words - 1);
    end
    return frame;
  endfunction

  function automatic HostFrame host_rc_frame(int link, bytes_t data);
    HostFrame frame;
    int words;
    frame = new;
    words = words_of(data.size());
    frame.bytes = data;
    frame.rate_constrained = 1;
    frame.link = link;
    for (int i = 0; i < words; i++) begin
      frame.data.push_back(word_of(data, i));
      frame.keep.push_back(i == words - 1 ? last_enables(data.size()) : 4'b1111);
      frame.user.push_back(i == 0 ? 16'({1'b0, link[7:0], 1'b1, 1'b1}) : (16'($urandom) & 16'hFFFE));
      frame.last.push_back(i == words - 1);
    end
    return frame;
  endfunction

  function automatic void host_send(HostFrame frame);
    host_queue.push_back(frame);
  endfunction

  task automatic host_drain(int limit = 20000);
    int waited;
    waited = 0;
    while ((host_current != null || host_queue.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail("host_in frames not taken");
  endtask

  // channel transmit
  Launch launches [$];
  longint slot_times [$];
  longint busy_from [$];
  longint busy_to [$];
  longint rc_bag [256];
  longint rc_release [256];
  bit schedule_on = 0;
  bit schedule_before = 0;
  bit control_pending = 0;
  logic [31:0] control_next = '0;
  int control_ack_cycle = 0;
  bit tx_on = 0;
  int tx_on_cycle = 0;
  int tx_request_cycle = 0;
  int tx_in_frame = 0;
  int tx_start = 0;
  int tx_last_end = -1000;
  real tx_first_ns = 0.0;
  real line_free_ns = 0.0;
  logic [31:0] tx_words [$];
  logic [3:0] tx_end_be = '0;
  int latency_max = -1;
  int latency_min = 1000000;
  int tt_sent = 0;
  int rc_sent = 0;
  bit rc_check_earliest = 1;
  int last_slot_cycles [$];
  int head_walk_ends = 0;
  int head_since = -1000;
  RcFrame rc_dropped [$];

  function automatic void plan_launches(longint start, longint cluster, longint offsets [$], int lengths [$], int addresses [$],
                                        bit pcf [$], int cycles);
    Launch launch;
    int last_end;
    last_end = -1000;
    for (int n = 0; n < cycles; n++)
      foreach (offsets[i]) begin
        launch = new;
        launch.slot_time = start + longint'(n) * cluster + offsets[i];
        launch.match_cycle = reach_cycle(launch.slot_time);
        launch.address = addresses[i];
        launch.length = lengths[i];
        launch.pcf = pcf[i];
        launch.skip = launch.match_cycle <= last_end;
        slot_times.push_back(launch.slot_time);
        if (i == offsets.size() - 1)
          last_slot_cycles.push_back(launch.match_cycle);
        if (!launch.skip)
          last_end = launch.match_cycle + 5 + words_of(launch.length) - 1;
        launches.push_back(launch);
      end
  endfunction

  function automatic void clear_transmit_plan();
    launches.delete();
    slot_times.delete();
    last_slot_cycles.delete();
    busy_from.delete();
    busy_to.delete();
  endfunction

  // a released head that has not started through two ends of the walk fits no gap, and leaves the queue unsent once no
  // frame is being sent
  function automatic void rc_head_walk();
    RcFrame head;
    logic [31:0] difference;
    bit sending;
    if (rc_expected.size() == 0) begin
      head_walk_ends = 0;
      return;
    end
    head = rc_expected[0];
    difference = 32'(local_time(cycle)) - 32'(rc_release[head.link]);
    if (!tx_on || !schedule_on || difference[31] || cycle < head_since + 6 || cycle < head.queued_cycle + 6) begin
      head_walk_ends = 0;
      return;
    end
    foreach (last_slot_cycles[i])
      if (last_slot_cycles[i] == cycle && head_walk_ends < 2)
        head_walk_ends++;
    sending = tx_in_frame > 0 || launches.size() > 0 && launch_due(launches[0]) && cycle >= launches[0].match_cycle;
    if (head_walk_ends == 2 && !sending) begin
      head.dropped_cycle = cycle;
      rc_dropped.push_back(rc_expected.pop_front());
      rc_words_queued -= words_of(head.data.size());
      head_walk_ends = 0;
      head_since = cycle;
    end
  endfunction

  function automatic bytes_t launch_bytes(Launch launch, int first_cycle);
    bytes_t data;
    logic [63:0] clock_field;
    data = launch.data;
    if (launch.pcf) begin
      clock_field = get_field(data, 34, 8);
      clock_field += 64'(local_time(first_cycle) - launch.slot_time) << 16;
      put_field(data, 34, 8, clock_field);
    end
    put_fcs(data);
    return data;
  endfunction

  function automatic bit rc_allowed(int link, longint t, int length, bit scheduled);
    logic [31:0] difference;
    longint next_slot;
    difference = 32'(t) - 32'(rc_release[link]);
    if (difference[31])
      return 0;
    foreach (busy_from[i])
      if (busy_from[i] <= t && t < busy_to[i])
        return 0;
    if (scheduled) begin
      next_slot = -1;
      foreach (slot_times[i])
        if (slot_times[i] > t && (next_slot < 0 || slot_times[i] < next_slot))
          next_slot = slot_times[i];
      if (next_slot >= 0 && t + line_time(length) > next_slot)
        return 0;
    end
    return 1;
  endfunction

  function automatic string first_difference(bytes_t got, bytes_t wanted);
    if (got.size() != wanted.size())
      return $sformatf("%0d bytes, expected %0d", got.size(), wanted.size());
    foreach (got[i])
      if (got[i] !== wanted[i])
        return $sformatf("byte %0d = 0x%02h, expected 0x%02h", i, got[i], wanted[i]);
    return "";
  endfunction

  function automatic void transmit_done();
    bytes_t data;
    bytes_t wanted;
    int length;
    int latency;
    longint t;
    string difference;
    int previous_end;
    RcFrame frame;
    length = 4 * (tx_words.size() - 1) + enables_count(tx_end_be);
    for (int i = 0; i < length; i++)
      data.push_back(tx_words[i / 4][8 * (i % 4) +: 8]);
    line_free_ns = tx_first_ns + real'(line_time(length));
    previous_end = tx_last_end;
    tx_last_end = cycle;
    if (launches.size() > 0 && launch_due(launches[0]) && launches[0].taken) begin
      wanted = launch_bytes(launches[0], tx_start);
      if (data == wanted) begin
        latency = tx_start - launches[0].match_cycle;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency != 5)
          fail($sformatf("slot at %0d ns matched in cycle %0d left in cycle %0d (latency %0d)",
                         launches[0].slot_time, launches[0].match_cycle, tx_start, latency));
        tt_sent++;

        // a slot frame's line time runs from its slot time, which can lie up to a cycle before the match
        line_free_ns -= real'(local_time(launches[0].match_cycle) - launches[0].slot_time);
        busy_from.push_back(launches[0].slot_time);
        busy_to.push_back(launches[0].slot_time + line_time(length));
        void'(launches.pop_front());
        return;
      end
      if (tx_start == launches[0].match_cycle + 5) begin
        fail($sformatf("slot frame at %0d ns: %s", launches[0].slot_time, first_difference(data, wanted)));
        void'(launches.pop_front());
        return;
      end
    end
    foreach (rc_dropped[i])
      if (data == rc_dropped[i].data) begin
        fail($sformatf("rate-constrained frame of link %0d left in cycle %0d, after it was due to be dropped in cycle %0d",
                       rc_dropped[i].link, tx_start, rc_dropped[i].dropped_cycle));
        return;
      end
    if (rc_expected.size() > 0 && data == rc_expected[0].data) begin
      frame = rc_expected.pop_front();
      rc_words_queued -= words_of(length);
      rc_sent++;
      head_since = cycle;
      t = local_time(tx_start - 5);
      if (!tx_on && !(control_pending && control_next[2]) && tx_start - 5 > control_ack_cycle ||
          tx_on && tx_start - 5 < tx_request_cycle)
        fail($sformatf("rate-constrained frame started in cycle %0d, tx_enable written in cycles %0d to %0d",
                       tx_start - 5, tx_request_cycle, tx_on_cycle));
      if (!rc_allowed(frame.link, t, length, schedule_on) &&
          !(tx_start - 5 <= control_ack_cycle + 2 && rc_allowed(frame.link, t, length, schedule_before)) &&
          !(control_pending && rc_allowed(frame.link, t, length, control_next[1])))
        fail($sformatf("rate-constrained frame of link %0d started at %0d ns against its release, line or slot", frame.link, t));
      if (rc_check_earliest && tx_on && tx_on_cycle + 20 < tx_start - 6 && frame.queued_cycle + 20 < tx_start - 6 &&
          head_since + 20 < tx_start - 6 &&
          previous_end + 10 < tx_start - 6 && control_ack_cycle + 2 < tx_start - 6 && !control_pending &&
          rc_allowed(frame.link, local_time(tx_start - 6), length, schedule_on))
        fail($sformatf("rate-constrained frame of link %0d started at %0d ns, later than allowed", frame.link, t));
      rc_release[frame.link] = t + rc_bag[frame.link];
      busy_from.push_back(t);
      busy_to.push_back(t + line_time(length));
      return;
    end
    if (accept_any_transmit)
      return;
    if (rc_expected.size() > 0)
      difference = {"against the rate-constrained queue: ", first_difference(data, rc_expected[0].data)};
    else if (launches.size() > 0)
      difference = $sformatf("next slot at %0d ns reached in cycle %0d", launches[0].slot_time, launches[0].match_cycle);
    fail($sformatf("unexpected transmit frame of %0d bytes in cycle %0d, %s", length, tx_start, difference));
  endfunction

  function automatic bit launch_due(Launch launch);
    // a slot reached while a write that clears tx_enable or schedule_enable is in flight may or may not be sent
    return !launch.skip && tx_on && schedule_on && launch.match_cycle > tx_on_cycle + 2
           && !(control_pending && !(control_next[1] && control_next[2]));
  endfunction

  function automatic void launch_snapshot(Launch launch);
    launch.taken = 1;
    launch.data.delete();
    for (int i = 0; i < launch.length; i++)
      launch.data.push_back(buffer0[(launch.address + i / 4) % 512][8 * (i % 4) +: 8]);
  endfunction

  always @(negedge clk_core) begin
    if (core_reset_seen) begin
      if (rst_core_n !== 1'b1) begin
        for (int ch = 0; ch < 3; ch++)
          if (tx_valid[ch] !== 1'b0)
            fail($sformatf("tx_valid of channel %0d high during the core reset", ch));
        tx_in_frame = 0;
        tx_words.delete();
      end else begin
        for (int ch = 1; ch < 3; ch++)
          if (tx_valid[ch] !== tx_valid[0] ||
              tx_valid[0] === 1'b1 && (tx_data[ch] !== tx_data[0] || tx_be[ch] !== tx_be[0] || tx_last[ch] !== tx_last[0]))
            fail($sformatf("transmit channel %0d differs from channel A", ch));
        while (launches.size() > 0 && cycle > launches[0].match_cycle + 5 && !launch_due(launches[0]))
          void'(launches.pop_front());
        if (launches.size() > 0 && !launches[0].taken && cycle >= launches[0].match_cycle)
          launch_snapshot(launches[0]);
        rc_head_walk();
        if (launches.size() > 0 && launch_due(launches[0]) && cycle > launches[0].match_cycle + 15 && tx_in_frame == 0) begin
          fail($sformatf("no frame at the ports for the slot at %0d ns", launches[0].slot_time));
          void'(launches.pop_front());
        end
        if (tx_valid[0] === 1'b1) begin
          if (tx_in_frame == 0) begin
            tx_start = cycle;
            tx_first_ns = $realtime;
            if ($realtime < line_free_ns - 1.0)
              fail($sformatf("frame started %0.1f ns before the line was free", line_free_ns - $realtime));
          end
          tx_in_frame++;
          if (tx_last[0] !== 1'b1 && tx_be[0] !== 4'b1111)
            fail($sformatf("tx_be 0x%h inside a frame", tx_be[0]));
          tx_words.push_back(tx_data[0]);
          tx_end_be = tx_be[0];
          if (tx_last[0] === 1'b1) begin
            if (enables_count(tx_be[0]) < 0)
              fail($sformatf("tx_be 0x%h on the last word", tx_be[0]));
            else
              transmit_done();
            tx_in_frame = 0;
            tx_words.delete();
          end
        end else if (tx_in_frame > 0) begin
          fail("tx_valid fell inside a frame");
          tx_in_frame = 0;
          tx_words.delete();
        end
      end
    end
  end

  // interrupt and reset checks
  always @(negedge clk_core) begin
    if (core_reset_seen && rst_core_n !== 1'b1) begin
      if (host_irq !== 1'b0)
        fail("host_irq high during the core reset");
      if (host_in_tready !== 1'b0)
        fail("host_in_tready high during the core reset");
    end
  end

  // resets
  function automatic void core_reset_model();
    model_increment = DEFAULT_INCREMENT;
    linear_from = -1;
    step_from = -1;
    tx_last_end = -1000;
    timestamps_known = 1;
    lane_free[0] = 0;
    lane_free[1] = 0;
    lane_free[2] = 0;
    rx_queue[0].delete();
    rx_queue[1].delete();
    rx_queue[2].delete();
    forget_deliveries();
    for (int ch = 0; ch < 3; ch++) begin
      order_finish[ch] = -1000;
      for (int n = 0; n < 9; n++)
        expected_counts[ch][n] = 0;
    end
    order_latest = -1000;
    order_last = -1;
    host_synced = 0;
    host_kind = 0;
    rc_expected.delete();
    rc_dropped.delete();
    rc_words_queued = 0;
    head_walk_ends = 0;
    head_since = -1000;
    clear_transmit_plan();
    schedule_on = 0;
    tx_on = 0;
    table_high_shadow = 0;
    table_high_known = 1;
  endfunction

  // resets move 1 ns and 2 ns after a core edge, which never meets an edge of clk_reg
  task automatic core_reset_assert();
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    core_reset_model();
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset(int low_cycles = 4);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release();
    wait_cycle(0);
  endtask

  task automatic power_up();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    host_out_tready = 1'b1;

    // resets start released for a few clocks and then fall, so that the synchronized resets see an asserting edge
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_reg);
    #3.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_model();
    repeat (3) @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_reg);
    core_reset_release();
    wait_cycle(0);
    learn_config();
  endtask

  // the number of receive windows is a parameter of the design, read once from CONFIG
  int rx_windows = 0;

  task automatic learn_config();
    logic [31:0] value;
    reg_read(REG_CONFIG, value);
    check(value[31:16] == 16'h0 && value[15:8] == 8'h0 && value[7:0] >= 8 && value[7:0] <= 20,
          $sformatf("CONFIG reads 0x%08h, not the base revision with 8 to 20 windows", value));
    rx_windows = int'(value[7:0]);
  endtask

  // common setup
  task automatic control(logic [31:0] value);
    control_pending = 1;
    control_next = value;
    reg_write(REG_CONTROL, value);
    control_pending = 0;
    schedule_before = schedule_on;
    control_ack_cycle = reg_ack_cycle;
    schedule_on = value[1];
    if (value[2] && !tx_on) begin
      tx_on_cycle = reg_ack_cycle;
      tx_request_cycle = reg_request_cycle;
    end
    tx_on = value[2];
  endtask

  task automatic rc_link_setup(int link, longint bag, longint release_time);
    table_write(TABLE_RC, 2 * link, 64'(bag));
    table_write(TABLE_RC, 2 * link + 1, 64'(32'(release_time)));
    rc_bag[link] = bag;
    rc_release[link] = release_time;
    if (rc_expected.size() > 0 && rc_expected[0].link == link)
      head_since = cycle;
  endtask

  task automatic wait_transmit_idle(int limit = 30000);
    int waited;
    waited = 0;
    while ((rc_expected.size() > 0 || tx_in_frame > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (rc_expected.size() > 0)
      fail($sformatf("%0d rate-constrained frames were not sent", rc_expected.size()));
  endtask

`include "ttes_tb_tests.svh"

  // main
  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_us = test_name == "errors" ? 3000.0 : 1500.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none
    power_up();
    case (test_name)
      "workload": started = 1;
      "sync": started = 2;
      "windows": started = 3;
      "errors": started = 4;
      "core_reset": started = 5;
      "reg_reset": started = 6;
      "registers": started = 7;
      "transmit": started = 8;
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase
  end

  // each run in a process of its own
  int started = 0;

  initial begin
    wait (started == 1);
    test_workload();
    finish_run();
  end

  initial begin
    wait (started == 2);
    test_sync();
    finish_run();
  end

  initial begin
    wait (started == 3);
    test_windows();
    finish_run();
  end

  initial begin
    wait (started == 4);
    test_errors();
    finish_run();
  end

  initial begin
    wait (started == 5);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (started == 6);
    test_reg_reset();
    finish_run();
  end

  initial begin
    wait (started == 7);
    test_registers();
    finish_run();
  end

  initial begin
    wait (started == 8);
    test_transmit();
    finish_run();
  end

endmodule
