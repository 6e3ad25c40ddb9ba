module ttes
  import ttes_pkg::*;
#(
  parameter int RX_WINDOWS = 8
) (
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // channel A
  input  logic [31:0] rx_a_data,
  input  logic [3:0]  rx_a_be,
  input  logic        rx_a_valid,
  input  logic        rx_a_last,
  input  logic        rx_a_error,
  output logic [31:0] tx_a_data,
  output logic [3:0]  tx_a_be,
  output logic        tx_a_valid,
  output logic        tx_a_last,

  // channel B
  input  logic [31:0] rx_b_data,
  input  logic [3:0]  rx_b_be,
  input  logic        rx_b_valid,
  input  logic        rx_b_last,
  input  logic        rx_b_error,
  output logic [31:0] tx_b_data,
  output logic [3:0]  tx_b_be,
  output logic        tx_b_valid,
  output logic        tx_b_last,

  // channel C
  input  logic [31:0] rx_c_data,
  input  logic [3:0]  rx_c_be,
  input  logic        rx_c_valid,
  input  logic        rx_c_last,
  input  logic        rx_c_error,
  output logic [31:0] tx_c_data,
  output logic [3:0]  tx_c_be,
  output logic        tx_c_valid,
  output logic        tx_c_last,

  // host to block
  input  logic [31:0] host_in_tdata,
  input  logic [3:0]  host_in_tkeep,
  input  logic        host_in_tlast,
  input  logic        host_in_tvalid,
  output logic        host_in_tready,
  input  logic [15:0] host_in_tuser,

  // block to host
  output logic [31:0] host_out_tdata,
  output logic [3:0]  host_out_tkeep,
  output logic        host_out_tlast,
  output logic        host_out_tvalid,
  input  logic        host_out_tready,
  output logic [31:0] host_out_tuser,

  output logic        host_irq,

  // register port
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WINDOW_ENTRIES = 2 * RX_WINDOWS;

  // resets
  logic rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // configuration and status
  logic              rx_enable;
  logic              schedule_enable;
  logic              tx_enable;
  logic              sync_enable;
  logic              sync_master;
  logic [31:0]       ct_marker;
  logic [31:0]       increment;
  logic [31:0]       slew_rate;
  logic [47:0]       schedule_start;
  logic [31:0]       cluster_cycle;
  logic [8:0]        window_count;
  logic [9:0]        slot_count;
  logic [31:0]       max_delay;
  logic [31:0]       expected_offset;
  logic [31:0]       precision;
  logic [4:0]        cycle_log2;
  logic [7:0]        sync_domain;
  logic [7:0]        sync_priority;
  logic [5:0]        integrate_threshold;
  logic [5:0]        sync_threshold;
  logic [5:0]        async_threshold;
  logic [31:0]       listen_timeout;
  logic [31:0]       ca_offset;
  logic [1:0]        sync_state;
  logic              schedule_running;
  logic [31:0]       membership;
  logic [31:0]       async_membership;
  logic [31:0]       last_correction;
  logic [9:0]        rc_free_words;
  logic [2:0][127:0] counters;
  logic [2:0][7:0]   counter_clear;

  // events
  logic       cs_due_event;
  logic       ca_due_event;
  logic       sync_clique_event;
  logic       async_clique_event;
  logic       relative_clique_event;
  logic       integrated_event;
  logic       window_late_load_event;
  logic       tx_overrun_event;
  logic       rc_length_error_event;

  // register port
  logic        command_valid;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;

  reg_port u_reg_port (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .core_rst_in_n (rst_core_n),
    .scan_mode     (scan_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .clk_core      (clk_core),
    .core_rst_n    (rst_n),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .command_done  (command_done),
    .command_rdata (command_rdata)
  );

  // table access from registers
  logic        window_table_req;
  logic        window_table_write;
  logic [8:0]  window_table_row;
  logic [63:0] window_table_wdata;
  logic        window_table_done;
  logic [63:0] window_table_rdata;
  logic        schedule_table_req;
  logic        schedule_table_write;
  logic [8:0]  schedule_table_row;
  logic [63:0] schedule_table_wdata;
  logic        schedule_table_done;
  logic [63:0] schedule_table_rdata;
  logic        rc_table_req;
  logic        rc_table_write;
  logic [8:0]  rc_table_row;
  logic [31:0] rc_table_wdata;
  logic        rc_table_done;
  logic [31:0] rc_table_rdata;

  logic [47:0] time_base;

  reg_file #(
    .RX_WINDOWS (RX_WINDOWS)
  ) u_reg_file (
    .clk                    (clk_core),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .command_valid          (command_valid),
    .command_write          (command_write),
    .command_addr           (command_addr),
    .command_wdata          (command_wdata),
    .command_done           (command_done),
    .command_rdata          (command_rdata),
    .rx_enable              (rx_enable),
    .schedule_enable        (schedule_enable),
    .tx_enable              (tx_enable),
    .sync_enable            (sync_enable),
    .sync_master            (sync_master),
    .ct_marker              (ct_marker),
    .increment              (increment),
    .slew_rate              (slew_rate),
    .schedule_start         (schedule_start),
    .cluster_cycle          (cluster_cycle),
    .window_count           (window_count),
    .slot_count             (slot_count),
    .max_delay              (max_delay),
    .expected_offset        (expected_offset),
    .precision              (precision),
    .cycle_log2             (cycle_log2),
    .sync_domain            (sync_domain),
    .sync_priority          (sync_priority),
    .integrate_threshold    (integrate_threshold),
    .sync_threshold         (sync_threshold),
    .async_threshold        (async_threshold),
    .listen_timeout         (listen_timeout),
    .ca_offset              (ca_offset),
    .time_base              (time_base),
    .sync_state             (sync_state),
    .schedule_running       (schedule_running),
    .membership             (membership),
    .async_membership       (async_membership),
    .last_correction        (last_correction),
    .rc_free_words          (rc_free_words),
    .counters               (counters),
    .counter_clear          (counter_clear),
    .cs_due_event           (cs_due_event),
    .ca_due_event           (ca_due_event),
    .sync_clique_event      (sync_clique_event),
    .async_clique_event     (async_clique_event),
    .relative_clique_event  (relative_clique_event),
    .integrated_event       (integrated_event),
    .window_late_load_event (window_late_load_event),
    .tx_overrun_event       (tx_overrun_event),
    .rc_length_error_event  (rc_length_error_event),
    .host_irq               (host_irq),
    .window_table_req       (window_table_req),
    .window_table_write     (window_table_write),
    .window_table_row       (window_table_row),
    .window_table_wdata     (window_table_wdata),
    .window_table_done      (window_table_done),
    .window_table_rdata     (window_table_rdata),
    .schedule_table_req     (schedule_table_req),
    .schedule_table_write   (schedule_table_write),
    .schedule_table_row     (schedule_table_row),
    .schedule_table_wdata   (schedule_table_wdata),
    .schedule_table_done    (schedule_table_done),
    .schedule_table_rdata   (schedule_table_rdata),
    .rc_table_req           (rc_table_req),
    .rc_table_write         (rc_table_write),
    .rc_table_row           (rc_table_row),
    .rc_table_wdata         (rc_table_wdata),
    .rc_table_done          (rc_table_done),
    .rc_table_rdata         (rc_table_rdata)
  );

  // time base and clock synchronization
  logic        correction_valid;
  logic [31:0] correction_ns;
  logic        step_valid;
  logic [47:0] step_ns;

  local_time u_local_time (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .increment        (increment),
    .slew_rate        (slew_rate),
    .correction_valid (correction_valid),
    .correction_ns    (correction_ns),
    .step_valid       (step_valid),
    .step_ns          (step_ns),
    .time_base        (time_base)
  );

  logic [2:0]       pcf_valid;
  logic [2:0][3:0]  pcf_type;
  logic [2:0][7:0]  pcf_domain;
  logic [2:0][7:0]  pcf_priority;
  logic [2:0][31:0] pcf_membership;
  logic [2:0][31:0] pcf_integration_cycle;
  logic [2:0][63:0] pcf_transparent_clock;
  logic [2:0][47:0] pcf_timestamp;

  clock_sync u_clock_sync (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .time_base             (time_base),
    .sync_enable           (sync_enable),
    .sync_master           (sync_master),
    .max_delay             (max_delay),
    .expected_offset       (expected_offset),
    .precision             (precision),
    .cycle_log2            (cycle_log2),
    .sync_domain           (sync_domain),
    .sync_priority         (sync_priority),
    .integrate_threshold   (integrate_threshold),
    .sync_threshold        (sync_threshold),
    .async_threshold       (async_threshold),
    .listen_timeout        (listen_timeout),
    .ca_offset             (ca_offset),
    .pcf_valid             (pcf_valid),
    .pcf_type              (pcf_type),
    .pcf_domain            (pcf_domain),
    .pcf_priority          (pcf_priority),
    .pcf_membership        (pcf_membership),
    .pcf_integration_cycle (pcf_integration_cycle),
    .pcf_transparent_clock (pcf_transparent_clock),
    .pcf_timestamp         (pcf_timestamp),
    .correction_valid      (correction_valid),
    .correction_ns         (correction_ns),
    .step_valid            (step_valid),
    .step_ns               (step_ns),
    .sync_state            (sync_state),
    .membership            (membership),
    .async_membership      (async_membership),
    .last_correction       (last_correction),
    .cs_due_event          (cs_due_event),
    .ca_due_event          (ca_due_event),
    .sync_clique_event     (sync_clique_event),
    .async_clique_event    (async_clique_event),
    .relative_clique_event (relative_clique_event),
    .integrated_event      (integrated_event)
  );

  // window bank, loader and window table
  logic                                load_valid;
  logic [LINK_BITS-1:0]                load_link;
  logic [47:0]                         load_open_time;
  logic [47:0]                         load_close_time;
  logic                                load_ready;
  logic                                publish_valid;
  logic [LINK_BITS-1:0]                publish_link;
  logic [47:0]                         publish_close_time;
  logic                                publish_ack;
  logic [WINDOW_ENTRIES-1:0]           window_open;
  logic [2:0]                          query_valid;
  logic [2:0][LINK_BITS-1:0]           query_link;
  logic [2:0][WINDOW_ENTRIES-1:0]      query_snapshot;
  logic [2:0]                          reply_hit;
  logic [2:0][47:0]                    reply_open_time;

  window_bank #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) u_window_bank (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .time_base          (time_base),
    .schedule_enable    (schedule_enable),
    .load_valid         (load_valid),
    .load_link          (load_link),
    .load_open_time     (load_open_time),
    .load_close_time    (load_close_time),
    .load_ready         (load_ready),
    .publish_valid      (publish_valid),
    .publish_link       (publish_link),
    .publish_close_time (publish_close_time),
    .publish_ack        (publish_ack),
    .window_open        (window_open),
    .query_valid        (query_valid),
    .query_link         (query_link),
    .query_snapshot     (query_snapshot),
    .reply_hit          (reply_hit),
    .reply_open_time    (reply_open_time)
  );

  logic        loader_req;
  logic        loader_write;
  logic [8:0]  loader_row;
  logic [47:0] loader_wdata;
  logic        loader_ack;
  logic        loader_valid;
  logic [63:0] table_rdata;

  window_loader u_window_loader (
    .clk                    (clk_core),
    .rst_n                  (rst_n),
    .time_base              (time_base),
    .schedule_enable        (schedule_enable),
    .schedule_start         (schedule_start),
    .cluster_cycle          (cluster_cycle),
    .window_count           (window_count),
    .load_valid             (load_valid),
    .load_link              (load_link),
    .load_open_time         (load_open_time),
    .load_close_time        (load_close_time),
    .load_ready             (load_ready),
    .publish_valid          (publish_valid),
    .publish_link           (publish_link),
    .publish_close_time     (publish_close_time),
    .publish_ack            (publish_ack),
    .loader_req             (loader_req),
    .loader_write           (loader_write),
    .loader_row             (loader_row),
    .loader_wdata           (loader_wdata),
    .loader_ack             (loader_ack),
    .loader_valid           (loader_valid),
    .table_rdata            (table_rdata),
    .window_late_load_event (window_late_load_event)
  );

  logic [2:0]                 header_req;
  logic [2:0][LINK_BITS-1:0]  header_link;
  logic [2:0]                 header_ack;
  logic [2:0]                 header_valid;
  logic [2:0]                 decision_req;
  logic [2:0][LINK_BITS-1:0]  decision_link;
  logic [2:0]                 decision_rc;
  logic [2:0][47:0]           decision_key;
  logic [2:0]                 decision_done;
  logic [2:0]                 decision_accept;
  logic                       window_sram_men;
  logic                       window_sram_wen;
  logic                       window_sram_ren;
  logic [8:0]                 window_sram_addr;
  logic [63:0]                window_sram_din;
  logic [63:0]                window_sram_bit_mask;
  logic [63:0]                window_sram_dout;

  window_table_arbiter u_window_table_arbiter (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .sram_men        (window_sram_men),
    .sram_wen        (window_sram_wen),
    .sram_ren        (window_sram_ren),
    .sram_addr       (window_sram_addr),
    .sram_din        (window_sram_din),
    .sram_bit_mask   (window_sram_bit_mask),
    .sram_dout       (window_sram_dout),
    .table_rdata     (table_rdata),
    .header_req      (header_req),
    .header_link     (header_link),
    .header_ack      (header_ack),
    .header_valid    (header_valid),
    .decision_req    (decision_req),
    .decision_link   (decision_link),
    .decision_rc     (decision_rc),
    .decision_key    (decision_key),
    .decision_done   (decision_done),
    .decision_accept (decision_accept),
    .loader_req      (loader_req),
    .loader_write    (loader_write),
    .loader_row      (loader_row),
    .loader_wdata    (loader_wdata),
    .loader_ack      (loader_ack),
    .loader_valid    (loader_valid),
    .register_req    (window_table_req),
    .register_write  (window_table_write),
    .register_row    (window_table_row),
    .register_wdata  (window_table_wdata),
    .register_done   (window_table_done),
    .register_rdata  (window_table_rdata)
  );

  sram_sp_512x64 u_window_table (
    .clk      (clk_core),
    .men      (window_sram_men),
    .wen      (window_sram_wen),
    .ren      (window_sram_ren),
    .addr     (window_sram_addr),
    .din      (window_sram_din),
    .bit_mask (window_sram_bit_mask),
    .dout     (window_sram_dout)
  );

  // receive ports and their staging buffers
  logic [2:0][31:0]          rx_data;
  logic [2:0][3:0]           rx_be;
  logic [2:0]                rx_valid;
  logic [2:0]                rx_last;
  logic [2:0]                rx_error;
  logic [2:0]                staging_write_en;
  logic [2:0][8:0]           staging_write_addr;
  logic [2:0][31:0]          staging_write_data;
  logic [2:0]                staging_read_en;
  logic [2:0][8:0]           staging_read_addr;
  logic [2:0][31:0]          staging_read_data;
  logic [2:0][9:0]           staging_read_ptr;
  logic [2:0]                descriptor_ready;
  logic [2:0]                descriptor_valid;
  logic [2:0][8:0]           descriptor_start;
  logic [2:0][8:0]           descriptor_words;
  logic [2:0][10:0]          descriptor_bytes;
  logic [2:0]                descriptor_keep;
  logic [2:0]                descriptor_late;
  logic [2:0]                descriptor_rc;
  logic [2:0][LINK_BITS-1:0] descriptor_link;
  logic [2:0][47:0]          descriptor_timestamp;

  assign rx_data  = {rx_c_data, rx_b_data, rx_a_data};
  assign rx_be    = {rx_c_be, rx_b_be, rx_a_be};
  assign rx_valid = {rx_c_valid, rx_b_valid, rx_a_valid};
  assign rx_last  = {rx_c_last, rx_b_last, rx_a_last};
  assign rx_error = {rx_c_error, rx_b_error, rx_a_error};

  for (genvar channel = 0; channel < 3; channel++) begin : g_rx
    rx_port #(
      .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_rx_port (
      .clk                   (clk_core),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .rx_data               (rx_data[channel]),
      .rx_be                 (rx_be[channel]),
      .rx_valid              (rx_valid[channel]),
      .rx_last               (rx_last[channel]),
      .rx_error              (rx_error[channel]),
      .time_base             (time_base),
      .ct_marker             (ct_marker),
      .rx_enable             (rx_enable),
      .window_open           (window_open),
      .query_valid           (query_valid[channel]),
      .query_link            (query_link[channel]),
      .query_snapshot        (query_snapshot[channel]),
      .reply_hit             (reply_hit[channel]),
      .reply_open_time       (reply_open_time[channel]),
      .header_req            (header_req[channel]),
      .header_link           (header_link[channel]),
      .header_ack            (header_ack[channel]),
      .header_valid          (header_valid[channel]),
      .table_rdata           (table_rdata),
      .decision_req          (decision_req[channel]),
      .decision_link         (decision_link[channel]),
      .decision_rc           (decision_rc[channel]),
      .decision_key          (decision_key[channel]),
      .decision_done         (decision_done[channel]),
      .decision_accept       (decision_accept[channel]),
      .staging_write_en      (staging_write_en[channel]),
      .staging_write_addr    (staging_write_addr[channel]),
      .staging_write_data    (staging_write_data[channel]),
      .staging_read_ptr      (staging_read_ptr[channel]),
      .descriptor_ready      (descriptor_ready[channel]),
      .descriptor_valid      (descriptor_valid[channel]),
      .descriptor_start      (descriptor_start[channel]),
      .descriptor_words      (descriptor_words[channel]),
      .descriptor_bytes      (descriptor_bytes[channel]),
      .descriptor_keep       (descriptor_keep[channel]),
      .descriptor_late       (descriptor_late[channel]),
      .descriptor_rc         (descriptor_rc[channel]),
      .descriptor_link       (descriptor_link[channel]),
      .descriptor_timestamp  (descriptor_timestamp[channel]),
      .pcf_valid             (pcf_valid[channel]),
      .pcf_type              (pcf_type[channel]),
      .pcf_domain            (pcf_domain[channel]),
      .pcf_priority          (pcf_priority[channel]),
      .pcf_membership        (pcf_membership[channel]),
      .pcf_integration_cycle (pcf_integration_cycle[channel]),
      .pcf_transparent_clock (pcf_transparent_clock[channel]),
      .pcf_timestamp         (pcf_timestamp[channel]),
      .counters              (counters[channel]),
      .counter_clear         (counter_clear[channel])
    );
  end

  sram_tp_512x32 u_rx_staging_a (
    .clk        (clk_core),
    .write_en   (staging_write_en[0]),
    .write_addr (staging_write_addr[0]),
    .write_data (staging_write_data[0]),
    .read_en    (staging_read_en[0]),
    .read_addr  (staging_read_addr[0]),
    .read_data  (staging_read_data[0])
  );

  sram_tp_512x32 u_rx_staging_b (
    .clk        (clk_core),
    .write_en   (staging_write_en[1]),
    .write_addr (staging_write_addr[1]),
    .write_data (staging_write_data[1]),
    .read_en    (staging_read_en[1]),
    .read_addr  (staging_read_addr[1]),
    .read_data  (staging_read_data[1])
  );

  sram_tp_512x32 u_rx_staging_c (
    .clk        (clk_core),
    .write_en   (staging_write_en[2]),
    .write_addr (staging_write_addr[2]),
    .write_data (staging_write_data[2]),
    .read_en    (staging_read_en[2]),
    .read_addr  (staging_read_addr[2]),
    .read_data  (staging_read_data[2])
  );

  // host streams and transmit buffers
  logic        tt_write_en;
  logic [8:0]  tt_write_addr;
  logic [31:0] tt_write_data;
  logic        rc_write_en;
  logic [8:0]  rc_write_addr;
  logic [31:0] rc_write_data;
  logic        rc_frame_valid;
  logic [7:0]  rc_frame_link;
  logic [10:0] rc_frame_bytes;
  logic [8:0]  rc_frame_start;
  logic        rc_frame_pop;
  logic        rc_frame_drop;
  logic        rc_frame_done;

  buffer_manager u_buffer_manager (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .host_in_tdata         (host_in_tdata),
    .host_in_tkeep         (host_in_tkeep),
    .host_in_tlast         (host_in_tlast),
    .host_in_tvalid        (host_in_tvalid),
    .host_in_tready        (host_in_tready),
    .host_in_tuser         (host_in_tuser),
    .host_out_tdata        (host_out_tdata),
    .host_out_tkeep        (host_out_tkeep),
    .host_out_tlast        (host_out_tlast),
    .host_out_tvalid       (host_out_tvalid),
    .host_out_tready       (host_out_tready),
    .host_out_tuser        (host_out_tuser),
    .tt_write_en           (tt_write_en),
    .tt_write_addr         (tt_write_addr),
    .tt_write_data         (tt_write_data),
    .rc_write_en           (rc_write_en),
    .rc_write_addr         (rc_write_addr),
    .rc_write_data         (rc_write_data),
    .rc_frame_valid        (rc_frame_valid),
    .rc_frame_link         (rc_frame_link),
    .rc_frame_bytes        (rc_frame_bytes),
    .rc_frame_start        (rc_frame_start),
    .rc_frame_pop          (rc_frame_pop),
    .rc_frame_drop         (rc_frame_drop),
    .rc_frame_done         (rc_frame_done),
    .rc_free_words         (rc_free_words),
    .staging_read_en       (staging_read_en),
    .staging_read_addr     (staging_read_addr),
    .staging_read_data     (staging_read_data),
    .staging_read_ptr      (staging_read_ptr),
    .descriptor_ready      (descriptor_ready),
    .descriptor_valid      (descriptor_valid),
    .descriptor_start      (descriptor_start),
    .descriptor_words      (descriptor_words),
    .descriptor_bytes      (descriptor_bytes),
    .descriptor_keep       (descriptor_keep),
    .descriptor_late       (descriptor_late),
    .descriptor_rc         (descriptor_rc),
    .descriptor_link       (descriptor_link),
    .descriptor_timestamp  (descriptor_timestamp),
    .rc_length_error_event (rc_length_error_event)
  );

  logic        tt_read_en;
  logic [8:0]  tt_read_addr;
  logic [31:0] tt_read_data;
  logic        rc_read_en;
  logic [8:0]  rc_read_addr;
  logic [31:0] rc_read_data;

  sram_tp_512x32 u_tx_buffer_0 (
    .clk        (clk_core),
    .write_en   (tt_write_en),
    .write_addr (tt_write_addr),
    .write_data (tt_write_data),
    .read_en    (tt_read_en),
    .read_addr  (tt_read_addr),
    .read_data  (tt_read_data)
  );

  sram_tp_512x32 u_tx_buffer_1 (
    .clk        (clk_core),
    .write_en   (rc_write_en),
    .write_addr (rc_write_addr),
    .write_data (rc_write_data),
    .read_en    (rc_read_en),
    .read_addr  (rc_read_addr),
    .read_data  (rc_read_data)
  );

  // dispatch and transmit
  logic        schedule_men;
  logic        schedule_wen;
  logic        schedule_ren;
  logic [8:0]  schedule_addr;
  logic [63:0] schedule_din;
  logic [63:0] schedule_dout;
  logic        rc_men;
  logic        rc_wen;
  logic        rc_ren;
  logic [8:0]  rc_addr;
  logic [31:0] rc_din;
  logic [31:0] rc_dout;
  logic        launch;
  logic        launch_rc;
  logic [8:0]  launch_addr;
  logic [10:0] launch_bytes;
  logic        launch_pcf;
  logic [47:0] launch_slot_time;
  logic [47:0] dispatch_time;
  logic        engine_busy;

  dispatcher u_dispatcher (
    .clk                     (clk_core),
    .rst_n                   (rst_n),
    .time_base               (time_base),
    .schedule_enable         (schedule_enable),
    .tx_enable               (tx_enable),
    .schedule_start          (schedule_start),
    .cluster_cycle           (cluster_cycle),
    .slot_count              (slot_count),
    .schedule_running        (schedule_running),
    .schedule_men            (schedule_men),
    .schedule_wen            (schedule_wen),
    .schedule_ren            (schedule_ren),
    .schedule_addr           (schedule_addr),
    .schedule_din            (schedule_din),
    .schedule_dout           (schedule_dout),
    .rc_men                  (rc_men),
    .rc_wen                  (rc_wen),
    .rc_ren                  (rc_ren),
    .rc_addr                 (rc_addr),
    .rc_din                  (rc_din),
    .rc_dout                 (rc_dout),
    .schedule_register_req   (schedule_table_req),
    .schedule_register_write (schedule_table_write),
    .schedule_register_row   (schedule_table_row),
    .schedule_register_wdata (schedule_table_wdata),
    .schedule_register_done  (schedule_table_done),
    .schedule_register_rdata (schedule_table_rdata),
    .rc_register_req         (rc_table_req),
    .rc_register_write       (rc_table_write),
    .rc_register_row         (rc_table_row),
    .rc_register_wdata       (rc_table_wdata),
    .rc_register_done        (rc_table_done),
    .rc_register_rdata       (rc_table_rdata),
    .rc_frame_valid          (rc_frame_valid),
    .rc_frame_link           (rc_frame_link),
    .rc_frame_bytes          (rc_frame_bytes),
    .rc_frame_start          (rc_frame_start),
    .rc_frame_pop            (rc_frame_pop),
    .rc_frame_drop           (rc_frame_drop),
    .launch                  (launch),
    .launch_rc               (launch_rc),
    .launch_addr             (launch_addr),
    .launch_bytes            (launch_bytes),
    .launch_pcf              (launch_pcf),
    .launch_slot_time        (launch_slot_time),
    .local_time              (dispatch_time),
    .engine_busy             (engine_busy),
    .tx_overrun_event        (tx_overrun_event)
  );

  sram_sp_512x64 u_schedule_table (
    .clk      (clk_core),
    .men      (schedule_men),
    .wen      (schedule_wen),
    .ren      (schedule_ren),
    .addr     (schedule_addr),
    .din      (schedule_din),
    .bit_mask ({64{1'b1}}),
    .dout     (schedule_dout)
  );

  sram_sp_512x32 u_rc_table (
    .clk  (clk_core),
    .men  (rc_men),
    .wen  (rc_wen),
    .ren  (rc_ren),
    .addr (rc_addr),
    .din  (rc_din),
    .dout (rc_dout)
  );

  tx_engine u_tx_engine (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .launch           (launch),
    .launch_rc        (launch_rc),
    .launch_addr      (launch_addr),
    .launch_bytes     (launch_bytes),
    .launch_pcf       (launch_pcf),
    .launch_slot_time (launch_slot_time),
    .local_time       (dispatch_time),
    .engine_busy      (engine_busy),
    .tt_read_en       (tt_read_en),
    .tt_read_addr     (tt_read_addr),
    .tt_read_data     (tt_read_data),
    .rc_read_en       (rc_read_en),
    .rc_read_addr     (rc_read_addr),
    .rc_read_data     (rc_read_data),
    .rc_frame_done    (rc_frame_done),
    .tx_a_data        (tx_a_data),
    .tx_a_be          (tx_a_be),
    .tx_a_valid       (tx_a_valid),
    .tx_a_last        (tx_a_last),
    .tx_b_data        (tx_b_data),
    .tx_b_be          (tx_b_be),
    .tx_b_valid       (tx_b_valid),
    .tx_b_last        (tx_b_last),
    .tx_c_data        (tx_c_data),
    .tx_c_be          (tx_c_be),
    .tx_c_valid       (tx_c_valid),
    .tx_c_last        (tx_c_last)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
