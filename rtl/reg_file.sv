module reg_file
  import ttes_pkg::*;
#(
  parameter int RX_WINDOWS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // command from the register port
  input  logic              command_valid,
  input  logic              command_write,
  input  logic [15:0]       command_addr,
  input  logic [31:0]       command_wdata,
  output logic              command_done,
  output logic [31:0]       command_rdata,

  // configuration
  output logic              rx_enable,
  output logic              schedule_enable,
  output logic              tx_enable,
  output logic              sync_enable,
  output logic              sync_master,
  output logic [31:0]       ct_marker,
  output logic [31:0]       increment,
  output logic [31:0]       slew_rate,
  output logic [47:0]       schedule_start,
  output logic [31:0]       cluster_cycle,
  output logic [8:0]        window_count,
  output logic [9:0]        slot_count,
  output logic [31:0]       max_delay,
  output logic [31:0]       expected_offset,
  output logic [31:0]       precision,
  output logic [4:0]        cycle_log2,
  output logic [7:0]        sync_domain,
  output logic [7:0]        sync_priority,
  output logic [5:0]        integrate_threshold,
  output logic [5:0]        sync_threshold,
  output logic [5:0]        async_threshold,
  output logic [31:0]       listen_timeout,
  output logic [31:0]       ca_offset,

  // status
  input  logic [47:0]       time_base,
  input  logic [1:0]        sync_state,
  input  logic              schedule_running,
  input  logic [31:0]       membership,
  input  logic [31:0]       async_membership,
  input  logic [31:0]       last_correction,
  input  logic [9:0]        rc_free_words,
  input  logic [2:0][127:0] counters,
  output logic [2:0][7:0]   counter_clear,

  // events
  input  logic              cs_due_event,
  input  logic              ca_due_event,
  input  logic              sync_clique_event,
  input  logic              async_clique_event,
  input  logic              relative_clique_event,
  input  logic              integrated_event,
  input  logic              window_late_load_event,
  input  logic              tx_overrun_event,
  input  logic              rc_length_error_event,
  output logic              host_irq,

  // table access
  output logic              window_table_req,
  output logic              window_table_write,
  output logic [8:0]        window_table_row,
  output logic [63:0]       window_table_wdata,
  input  logic              window_table_done,
  input  logic [63:0]       window_table_rdata,
  output logic              schedule_table_req,
  output logic              schedule_table_write,
  output logic [8:0]        schedule_table_row,
  output logic [63:0]       schedule_table_wdata,
  input  logic              schedule_table_done,
  input  logic [63:0]       schedule_table_rdata,
  output logic              rc_table_req,
  output logic              rc_table_write,
  output logic [8:0]        rc_table_row,
  output logic [31:0]       rc_table_wdata,
  input  logic              rc_table_done,
  input  logic [31:0]       rc_table_rdata
);

  // register addresses
  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG           = 16'h0001;
  localparam logic [15:0] ADDR_STATUS           = 16'h0003;
  localparam logic [15:0] ADDR_EVENT            = 16'h0004;
  localparam logic [15:0] ADDR_TIME_LO          = 16'h0008;
  localparam logic [15:0] ADDR_TIME_HI          = 16'h0009;
  localparam logic [15:0] ADDR_MEMBERSHIP       = 16'h0018;
  localparam logic [15:0] ADDR_ASYNC_MEMBERSHIP = 16'h0019;
  localparam logic [15:0] ADDR_LAST_CORRECTION  = 16'h001A;
  localparam logic [15:0] ADDR_TX_RC_FREE       = 16'h001C;
  localparam logic [15:0] ADDR_TABLE_DATA_LO    = 16'h0041;
  localparam logic [15:0] ADDR_TABLE_DATA_HI    = 16'h0042;
  localparam logic [15:0] ADDR_TABLE_CMD        = 16'h0043;

  // read-write registers loaded only by the register port
  localparam int CONTROL         = 0;
  localparam int IRQ_ENABLE      = 1;
  localparam int CT_MARKER       = 2;
  localparam int INCREMENT       = 3;
  localparam int SLEW_RATE       = 4;
  localparam int SCHED_START_LO  = 5;
  localparam int SCHED_START_HI  = 6;
  localparam int CLUSTER_CYCLE   = 7;
  localparam int WINDOW_COUNT    = 8;
  localparam int SLOT_COUNT      = 9;
  localparam int MAX_DELAY       = 10;
  localparam int EXPECTED_OFFSET = 11;
  localparam int PRECISION       = 12;
  localparam int SYNC_CONFIG     = 13;
  localparam int THRESHOLDS      = 14;
  localparam int LISTEN_TIMEOUT  = 15;
  localparam int CA_OFFSET       = 16;
  localparam int TABLE_ADDR      = 17;
  localparam int SETTINGS        = 18;

  localparam logic [16*SETTINGS-1:0] SETTING_ADDR = {
    16'h0040, 16'h0017, 16'h0016, 16'h0015, 16'h0014, 16'h0013,
    16'h0012, 16'h0011, 16'h0010, 16'h000F, 16'h000E, 16'h000D,
    16'h000C, 16'h000B, 16'h000A, 16'h0006, 16'h0005, 16'h0002
  };

  localparam logic [32*SETTINGS-1:0] SETTING_MASK = {
    32'h0000_31FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h003F_3F3F, 32'h00FF_FF1F, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_03FF, 32'h0000_01FF, 32'hFFFF_FFFF, 32'h0000_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_17FF, 32'h0000_001F
  };

  localparam logic [32*SETTINGS-1:0] SETTING_RESET = {
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0400, 32'h0008_B216, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = command_valid && command_write;
  assign read_strobe  = command_valid && !command_write;

  // settings, one clock gate per register
  logic [SETTINGS-1:0][31:0] setting;

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting
    logic        setting_write;
    logic        setting_clk;
    logic [31:0] value;

    assign setting_write = write_strobe && command_addr == SETTING_ADDR[16*i +: 16];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (setting_write),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= SETTING_RESET[32*i +: 32];
      end else begin
        value <= command_wdata & SETTING_MASK[32*i +: 32];
      end
    end

    assign setting[i] = value;
  end

  assign rx_enable           = setting[CONTROL][0];
  assign schedule_enable     = setting[CONTROL][1];
  assign tx_enable           = setting[CONTROL][2];
  assign sync_enable         = setting[CONTROL][3];
  assign sync_master         = setting[CONTROL][4];
  assign ct_marker           = setting[CT_MARKER];
  assign increment           = setting[INCREMENT];
  assign slew_rate           = setting[SLEW_RATE];
  assign schedule_start      = {setting[SCHED_START_HI][15:0], setting[SCHED_START_LO]};
  assign cluster_cycle       = setting[CLUSTER_CYCLE];
  assign window_count        = setting[WINDOW_COUNT][8:0];
  assign slot_count          = setting[SLOT_COUNT][9:0];
  assign max_delay           = setting[MAX_DELAY];
  assign expected_offset     = setting[EXPECTED_OFFSET];
  assign precision           = setting[PRECISION];
  assign cycle_log2          = setting[SYNC_CONFIG][4:0];
  assign sync_domain         = setting[SYNC_CONFIG][15:8];
  assign sync_priority       = setting[SYNC_CONFIG][23:16];
  assign integrate_threshold = setting[THRESHOLDS][5:0];
  assign sync_threshold      = setting[THRESHOLDS][13:8];
  assign async_threshold     = setting[THRESHOLDS][21:16];
  assign listen_timeout      = setting[LISTEN_TIMEOUT];
  assign ca_offset           = setting[CA_OFFSET];

  // events
  // bits 11 to 8 are not stored in the base revision and read 0
  logic [12:0] event_set;
  logic [12:0] event_clear;
  logic [12:0] event_flags;
  logic [7:0]  event_low;
  logic        event_rc_length;

  assign event_set = {
    rc_length_error_event,
    4'd0,
    tx_overrun_event,
    window_late_load_event,
    integrated_event,
    relative_clique_event,
    async_clique_event,
    sync_clique_event,
    ca_due_event,
    cs_due_event
  };

  assign event_clear = (write_strobe && command_addr == ADDR_EVENT) ? command_wdata[12:0] : 13'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_low       <= 8'd0;
      event_rc_length <= 1'b0;
      host_irq        <= 1'b0;
    end else begin
      event_low       <= (event_low & ~event_clear[7:0]) | event_set[7:0];
      event_rc_length <= (event_rc_length && !event_clear[12]) || event_set[12];
      host_irq        <= |(event_flags & setting[IRQ_ENABLE][12:0]);
    end
  end

  assign event_flags = {event_rc_length, 4'd0, event_low};

  // counter clears
  logic [2:0][7:0] clear_select;

  for (genvar c = 0; c < 3; c++) begin : g_clear
    for (genvar n = 0; n < 8; n++) begin : g_counter
      assign clear_select[c][n] = write_strobe && command_addr == 16'(32'h20 + 8 * c + n);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else begin
      counter_clear <= clear_select;
    end
  end

  // time capture
  logic        time_read;
  logic        time_clk;
  logic [15:0] time_high;

  assign time_read = read_strobe && command_addr == ADDR_TIME_LO;

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_read),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= 16'd0;
    end else begin
      time_high <= time_base[47:32];
    end
  end

  // table commands
  logic       table_start;
  logic       table_write;
  logic [1:0] table_select;
  logic       table_finished;
  logic       table_read_done;

  assign table_select = setting[TABLE_ADDR][13:12];

  assign table_start = write_strobe
                    && command_addr == ADDR_TABLE_CMD
                    && (command_wdata == 32'd1 || command_wdata == 32'd2)
                    && table_select != 2'd3;

  assign table_finished = (schedule_table_req && schedule_table_done)
                       || (window_table_req && window_table_done)
                       || (rc_table_req && rc_table_done);

  assign table_read_done = table_finished && !table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_table_req <= 1'b0;
      window_table_req   <= 1'b0;
      rc_table_req       <= 1'b0;
      table_write        <= 1'b0;
      command_done       <= 1'b0;
    end else begin
      if (table_start) begin
        schedule_table_req <= table_select == 2'd0;
        window_table_req   <= table_select == 2'd1;
        rc_table_req       <= table_select == 2'd2;
        table_write        <= command_wdata[0];
      end else if (table_finished) begin
        schedule_table_req <= 1'b0;
        window_table_req   <= 1'b0;
        rc_table_req       <= 1'b0;
      end
      command_done <= (command_valid && !table_start) || table_finished;
    end
  end

  assign schedule_table_write = table_write;
  assign window_table_write   = table_write;
  assign rc_table_write       = table_write;
  assign schedule_table_row   = setting[TABLE_ADDR][8:0];
  assign window_table_row     = setting[TABLE_ADDR][8:0];
  assign rc_table_row         = setting[TABLE_ADDR][8:0];

  // table data
  logic        data_low_write;
  logic        data_high_write;
  logic        data_low_load;
  logic        data_high_load;
  logic        data_low_clk;
  logic        data_high_clk;
  logic [63:0] table_rdata;
  logic [31:0] table_data_low;
  logic [31:0] table_data_high;

  assign data_low_write  = write_strobe && command_addr == ADDR_TABLE_DATA_LO;
  assign data_high_write = write_strobe && command_addr == ADDR_TABLE_DATA_HI;
  assign data_low_load   = data_low_write || table_read_done;
  assign data_high_load  = data_high_write || (table_read_done && !rc_table_req);

  always_comb begin
    table_rdata = window_table_rdata;
    if (schedule_table_req) begin
      table_rdata = schedule_table_rdata;
    end
    if (rc_table_req) begin
      table_rdata[31:0] = rc_table_rdata;
    end
  end

  clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      (data_low_load),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  clock_gate u_data_high_gate (
    .clk         (clk),
    .enable      (data_high_load),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  always_ff @(posedge data_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data_low <= 32'd0;
    end else if (table_read_done) begin
      table_data_low <= table_rdata[31:0];
    end else begin
      table_data_low <= command_wdata;
    end
  end

  always_ff @(posedge data_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data_high <= 32'd0;
    end else if (table_read_done) begin
      table_data_high <= table_rdata[63:32];
    end else begin
      table_data_high <= command_wdata;
    end
  end

  assign schedule_table_wdata = {table_data_high, table_data_low};
  assign window_table_wdata   = {table_data_high, table_data_low};
  assign rc_table_wdata       = table_data_low;

  // read data
  logic [127:0] counter_row;
  logic [31:0]  counter_value;
  logic [31:0]  read_value;

  assign counter_row   = counters[command_addr[4:3]];
  assign counter_value = command_addr[4:3] == 2'd3 ? 32'd0 : {16'd0, counter_row[16 * command_addr[2:0] +: 16]};

  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < SETTINGS; i++) begin
      read_value |= {32{command_addr == SETTING_ADDR[16*i +: 16]}} & setting[i];
    end
    read_value |= {32{command_addr[15:5] == 11'd1}} & counter_value;
    read_value |= {32{command_addr == ADDR_ID}} & BLOCK_ID;
    read_value |= {32{command_addr == ADDR_CONFIG}} & {16'd0, REVISION, 8'(RX_WINDOWS)};
    read_value |= {32{command_addr == ADDR_STATUS}} & {29'd0, schedule_running, sync_state};
    read_value |= {32{command_addr == ADDR_EVENT}} & {19'd0, event_flags};
    read_value |= {32{command_addr == ADDR_TIME_LO}} & time_base[31:0];
    read_value |= {32{command_addr == ADDR_TIME_HI}} & {16'd0, time_high};
    read_value |= {32{command_addr == ADDR_MEMBERSHIP}} & membership;
    read_value |= {32{command_addr == ADDR_ASYNC_MEMBERSHIP}} & async_membership;
    read_value |= {32{command_addr == ADDR_LAST_CORRECTION}} & last_correction;
    read_value |= {32{command_addr == ADDR_TX_RC_FREE}} & {22'd0, rc_free_words};
    read_value |= {32{command_addr == ADDR_TABLE_DATA_LO}} & table_data_low;
    read_value |= {32{command_addr == ADDR_TABLE_DATA_HI}} & table_data_high;
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      command_rdata <= read_value;
    end
  end

endmodule
