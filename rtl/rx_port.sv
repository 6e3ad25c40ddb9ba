module rx_port
  import ttes_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 18
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // channel pins
  input  logic [31:0]                rx_data,
  input  logic [3:0]                 rx_be,
  input  logic                       rx_valid,
  input  logic                       rx_last,
  input  logic                       rx_error,

  // configuration
  input  logic [47:0]                time_base,
  input  logic [31:0]                ct_marker,
  input  logic                       rx_enable,

  // window bank
  input  logic [WINDOW_ENTRIES-1:0]  window_open,
  output logic                       query_valid,
  output logic [LINK_BITS-1:0]       query_link,
  output logic [WINDOW_ENTRIES-1:0]  query_snapshot,
  input  logic                       reply_hit,
  input  logic [47:0]                reply_open_time,

  // window table: link row read
  output logic                       header_req,
  output logic [LINK_BITS-1:0]       header_link,
  input  logic                       header_ack,
  input  logic                       header_valid,
  input  logic [63:0]                table_rdata,

  // window table: redundancy decision
  output logic                       decision_req,
  output logic [LINK_BITS-1:0]       decision_link,
  output logic                       decision_rc,
  output logic [47:0]                decision_key,
  input  logic                       decision_done,
  input  logic                       decision_accept,

  // staging write
  output logic                       staging_write_en,
  output logic [8:0]                 staging_write_addr,
  output logic [31:0]                staging_write_data,
  input  logic [9:0]                 staging_read_ptr,
  input  logic                       descriptor_ready,

  // frame descriptor
  output logic                       descriptor_valid,
  output logic [8:0]                 descriptor_start,
  output logic [8:0]                 descriptor_words,
  output logic [10:0]                descriptor_bytes,
  output logic                       descriptor_keep,
  output logic                       descriptor_late,
  output logic                       descriptor_rc,
  output logic [LINK_BITS-1:0]       descriptor_link,
  output logic [47:0]                descriptor_timestamp,

  // protocol control frame
  output logic                       pcf_valid,
  output logic [3:0]                 pcf_type,
  output logic [7:0]                 pcf_domain,
  output logic [7:0]                 pcf_priority,
  output logic [31:0]                pcf_membership,
  output logic [31:0]                pcf_integration_cycle,
  output logic [63:0]                pcf_transparent_clock,
  output logic [47:0]                pcf_timestamp,

  // counters and events
  output logic [127:0]               counters,
  input  logic [7:0]                 counter_clear
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [8:0] STORED_WORDS = 9'(MAX_FRAME_WORDS);
  localparam logic [9:0] MAX_USED_WORDS = 10'(512 - MAX_FRAME_WORDS);

  typedef struct packed {
    logic [8:0]           start;
    logic [8:0]           words;
    logic [10:0]          bytes;
    logic                 keep;
    logic                 late;
    logic                 rc;
    logic [LINK_BITS-1:0] link;
    logic [47:0]          timestamp;
    logic [47:0]          key;
    logic [2:0]           outcome;
    logic                 decide;
  } entry_t;

  // input registers
  logic [31:0] in_data;
  logic [3:0]  in_be;
  logic        in_valid;
  logic        in_last;
  logic        in_error;

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    in_be   <= rx_be;
  end

  // valid resets high, as if inside a frame, so that only a boundary seen after reset opens a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b1;
      in_last  <= 1'b0;
      in_error <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_last  <= rx_last;
      in_error <= rx_error;
    end
  end

  (* keep *) logic [47:0] time_copy;

  always_ff @(posedge clk) begin
    time_copy <= time_base;
  end

  // frame boundaries and room
  logic        boundary;
  logic        in_frame;
  logic [8:0]  word_count;
  logic        frame_bad;
  logic [9:0]  write_ptr;
  logic [9:0]  frame_start;
  logic        finishing;
  logic [9:0]  used_words;
  logic        room;
  logic        first_word;
  logic        start;
  logic        overflow_now;
  logic        word;
  logic        frame_cut;
  logic        settle;
  logic        frame_last;
  logic [8:0]  count_now;

  // no frame starts while a finished one waits behind a busy head, since its outcome is still held in the frame registers
  // and descriptor_ready covers only the head and the new frame
  assign used_words   = write_ptr - staging_read_ptr;
  assign room         = used_words <= MAX_USED_WORDS && descriptor_ready
                        && !((decision_req || descriptor_valid) && finishing);
  assign first_word   = in_valid && boundary;
  assign start        = first_word && rx_enable && room;
  assign overflow_now = first_word && rx_enable && !room;
  assign word         = start || (in_frame && in_valid);
  assign count_now    = first_word ? 9'd0 : word_count;

  // a frame that loses valid before its last word ends there as a frame error
  assign frame_cut  = in_frame && !in_valid;
  assign settle     = (word && in_last) || frame_cut;
  assign frame_last = in_frame && in_valid && in_last;

  // length and error checks
  logic frame_bad_now;
  logic frame_error;
  logic store_word;
  logic [9:0] frame_base;

  assign frame_bad_now = (frame_bad && !first_word) || (word && in_error) || (word && count_now == STORED_WORDS);
  assign frame_error   = frame_bad_now || frame_cut || count_now < 9'd15 || (count_now == 9'd15 && !in_be[3])
                         || (count_now == STORED_WORDS - 9'd1 && in_be[2]);
  assign store_word    = word && count_now < STORED_WORDS;
  assign frame_base    = first_word ? write_ptr : frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary   <= 1'b0;
      in_frame   <= 1'b0;
      word_count <= 9'd0;
      frame_bad  <= 1'b0;
      write_ptr  <= 10'd0;
    end else begin
      boundary  <= !in_valid || in_last;
      in_frame  <= word && !in_last;
      frame_bad <= frame_bad_now;
      if (word && count_now != STORED_WORDS) begin
        word_count <= count_now + 9'd1;
      end

      // a frame known bad at its end gives its words back at once, since a runt may end every cycle
      if (settle && frame_error) begin
        write_ptr <= frame_base;
      end else begin
        write_ptr <= write_ptr + 10'(store_word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_start <= write_ptr;
    end
  end

  // staging write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_write_en <= 1'b0;
    end else begin
      staging_write_en <= store_word;
    end
  end

  always_ff @(posedge clk) begin
    staging_write_addr <= write_ptr[8:0];
    staging_write_data <= in_data;
  end

  // crc
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_match;
  logic        crc_good;
  logic [2:0]  last_bytes;

  crc32_next u_crc (
    .crc_in  (crc),
    .data    (in_data),
    .byte_en (in_be),
    .crc_out (crc_next)
  );

  assign crc_match = crc_next == CRC_RESIDUE;

  // the crc register returns to its start value outside a frame, so a first word needs no select ahead of the trees
  always_ff @(posedge clk) begin
    crc <= (word && !in_last) ? crc_next : 32'hFFFF_FFFF;
    if (frame_last) begin
      crc_good   <= crc_match;
      last_bytes <= 3'(in_be[0]) + 3'(in_be[1]) + 3'(in_be[2]) + 3'(in_be[3]);
    end
  end

  // header registers
  logic        header_load;
  logic        header_clk;
  logic [47:0] timestamp;
  logic        marker_match;
  logic [15:0] ct_id;
  logic        is_pcf;
  logic        hit;
  logic [47:0] open_time;

  assign header_load = word && count_now <= 9'd10;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (count_now == 9'd0) begin
      timestamp      <= time_copy;
      query_snapshot <= window_open;
      marker_match   <= {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]} == ct_marker;
    end
    if (count_now == 9'd1) begin
      ct_id <= {in_data[7:0], in_data[15:8]};
    end
    if (count_now == 9'd3) begin
      is_pcf                       <= {in_data[7:0], in_data[15:8]} == ETHERTYPE_PCF;
      pcf_integration_cycle[31:16] <= {in_data[23:16], in_data[31:24]};
      hit                          <= reply_hit;
      open_time                    <= reply_open_time;
    end
    if (count_now == 9'd4) begin
      pcf_integration_cycle[15:0] <= {in_data[7:0], in_data[15:8]};
      pcf_membership[31:16]       <= {in_data[23:16], in_data[31:24]};
    end
    if (count_now == 9'd5) begin
      pcf_membership[15:0] <= {in_data[7:0], in_data[15:8]};
    end
    if (count_now == 9'd6) begin
      pcf_priority <= in_data[23:16];
      pcf_domain   <= in_data[31:24];
    end
    if (count_now == 9'd7) begin
      pcf_type <= in_data[3:0];
    end
    if (count_now == 9'd8) begin
      pcf_transparent_clock[63:48] <= {in_data[23:16], in_data[31:24]};
    end
    if (count_now == 9'd9) begin
      pcf_transparent_clock[47:16] <= {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};
    end
    if (count_now == 9'd10) begin
      pcf_transparent_clock[15:0] <= {in_data[7:0], in_data[15:8]};
    end
  end

  assign query_link    = ct_id[LINK_BITS-1:0];
  assign pcf_timestamp = timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= word && count_now == 9'd1;
    end
  end

  // link row read
  logic header_want;
  logic request_mine;
  logic data_mine;
  logic want;
  logic raise;

  // a runt can leave its read behind, so the next frame raises its own read once that one is acknowledged and ignores the stale row
  assign want  = header_want || (word && count_now == 9'd1);
  assign raise = want && (!header_req || header_ack) && !settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_req   <= 1'b0;
      header_want  <= 1'b0;
      request_mine <= 1'b0;
      data_mine    <= 1'b0;
    end else begin
      header_req   <= raise || (header_req && !header_ack);
      header_want  <= want && !raise && !settle;
      request_mine <= raise || (request_mine && !settle);
      if (header_ack) begin
        data_mine <= request_mine && !settle;
      end else begin
        data_mine <= data_mine && !settle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      header_link <= count_now == 9'd1 ? in_data[14:8] : ct_id[LINK_BITS-1:0];
    end
  end

  // link row terms
  logic row_arriving;
  logic row_match;
  logic late_new;
  logic row_known;
  logic row_rc;
  logic late_term;
  logic late_at_end;

  assign row_arriving = header_valid && data_mine;
  assign row_match    = table_rdata[63] && table_rdata[56:48] == ct_id[15:7];
  assign late_new     = row_match && marker_match && !table_rdata[62] && !hit && timestamp >= table_rdata[47:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_known   <= 1'b0;
      row_rc      <= 1'b0;
      late_term   <= 1'b0;
      late_at_end <= 1'b0;
    end else begin
      if (start) begin
        row_known <= 1'b0;
      end else if (row_arriving) begin
        row_known <= row_match;
      end
      if (row_arriving) begin
        row_rc <= table_rdata[62];
      end

      // cleared at the frame's end so that the next first word never sees it
      if (settle) begin
        late_term <= 1'b0;
      end else if (row_arriving) begin
        late_term <= late_new;
      end
      if (frame_last) begin
        late_at_end <= row_arriving ? late_new : late_term;
      end
    end
  end

  // outcome, from one cycle after the last word until the head takes it
  entry_t finish_entry;

  always_comb begin
    finish_entry.start     = frame_start[8:0];
    finish_entry.words     = 9'(write_ptr - frame_start);
    finish_entry.bytes     = {word_count, 2'b00} - 11'd4 + 11'(last_bytes);
    finish_entry.keep      = 1'b0;
    finish_entry.late      = 1'b0;
    finish_entry.rc        = row_rc;
    finish_entry.link      = ct_id[LINK_BITS-1:0];
    finish_entry.timestamp = timestamp;
    finish_entry.key       = row_rc ? timestamp : open_time;
    finish_entry.outcome   = 3'(COUNT_OUT_OF_WINDOW);
    finish_entry.decide    = 1'b0;
    if (!crc_good) begin
      finish_entry.outcome = 3'(COUNT_CRC_ERROR);
    end else if (is_pcf) begin
      finish_entry.outcome = 3'(COUNT_PCF);
    end else if (!marker_match || !row_known) begin
      finish_entry.outcome = 3'(COUNT_UNKNOWN);
    end else if (row_rc || hit) begin
      finish_entry.decide = 1'b1;
    end else if (late_at_end) begin
      finish_entry.outcome = 3'(COUNT_DELIVERED);
      finish_entry.keep    = 1'b1;
      finish_entry.late    = 1'b1;
    end
  end

  // the head drives the decision and the descriptor
  entry_t head;
  logic   to_head;

  assign to_head = finishing && !decision_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      pcf_valid <= 1'b0;
    end else begin
      finishing <= (frame_last && !frame_error) || (finishing && decision_req);
      pcf_valid <= frame_last && !frame_error && crc_match && is_pcf;
    end
  end

  always_ff @(posedge clk) begin
    if (to_head) begin
      head <= finish_entry;
    end else if (decision_done) begin
      head.keep    <= decision_accept;
      head.outcome <= decision_accept ? 3'(COUNT_DELIVERED) : 3'(COUNT_DUPLICATE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_req     <= 1'b0;
      descriptor_valid <= 1'b0;
    end else begin
      if (to_head) begin
        decision_req     <= finish_entry.decide;
        descriptor_valid <= !finish_entry.decide;
      end else begin
        decision_req     <= decision_req && !decision_done;
        descriptor_valid <= decision_req && decision_done;
      end
    end
  end

  assign decision_link        = head.link;
  assign decision_rc          = head.rc;
  assign decision_key         = head.key;
  assign descriptor_start     = head.start;
  assign descriptor_words     = head.words;
  assign descriptor_bytes     = head.bytes;
  assign descriptor_keep      = head.keep;
  assign descriptor_late      = head.late;
  assign descriptor_rc        = head.rc;
  assign descriptor_link      = head.link;
  assign descriptor_timestamp = head.timestamp;

  // counters
  logic [7:0]       events;
  logic [7:0]       count_event;
  logic [7:0][15:0] count;

  always_comb begin
    events = 8'd0;
    if (descriptor_valid) begin
      events[head.outcome] = 1'b1;
    end
    events[COUNT_FRAME_ERROR] = settle && frame_error;
    events[COUNT_OVERFLOW]    = overflow_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event <= 8'd0;
      count       <= '0;
    end else begin
      count_event <= events;
      for (int n = 0; n < 8; n++) begin
        if (counter_clear[n]) begin
          count[n] <= 16'd0;
        end else if (count_event[n] && count[n] != 16'hFFFF) begin
          count[n] <= count[n] + 16'd1;
        end
      end
    end
  end

  assign counters = count;

endmodule
