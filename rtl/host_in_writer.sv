module host_in_writer (
  input  logic        clk,
  input  logic        rst_n,

  // host to block
  input  logic [31:0] host_in_tdata,
  input  logic [3:0]  host_in_tkeep,
  input  logic        host_in_tlast,
  input  logic        host_in_tvalid,
  output logic        host_in_tready,
  input  logic [15:0] host_in_tuser,

  // transmit buffer writes
  output logic        tt_write_en,
  output logic [8:0]  tt_write_addr,
  output logic [31:0] tt_write_data,
  output logic        rc_write_en,
  output logic [8:0]  rc_write_addr,
  output logic [31:0] rc_write_data,

  // rate-constrained queue
  output logic        rc_frame_valid,
  output logic [7:0]  rc_frame_link,
  output logic [10:0] rc_frame_bytes,
  output logic [8:0]  rc_frame_start,
  input  logic        rc_frame_pop,
  input  logic        rc_frame_drop,
  input  logic        rc_frame_done,
  output logic [9:0]  rc_free_words,

  output logic        rc_length_error_event
);

  localparam int QUEUE_DEPTH = 8;
  localparam int MAX_WORDS = 380;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic [10:0] user;
  } beat_t;

  typedef struct packed {
    logic [7:0]  link;
    logic [10:0] bytes;
    logic [9:0]  start;
  } frame_t;

  // input register
  logic  in_valid;
  beat_t in_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= host_in_tvalid && host_in_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_beat.data <= host_in_tdata;
    in_beat.keep <= host_in_tkeep;
    in_beat.last <= host_in_tlast;
    in_beat.user <= host_in_tuser[10:0];
  end

  // two beats held behind the input register
  logic [1:0] held_count;
  beat_t [1:0] held;
  logic       head_valid;
  beat_t      head;
  logic       consume;

  assign head_valid = held_count != 2'd0 || in_valid;
  assign head       = held_count != 2'd0 ? held[0] : in_beat;

  // frame state
  logic        in_frame;
  logic        frame_rc;
  logic [8:0]  tt_addr;
  logic [9:0]  frame_start;
  logic [7:0]  frame_link;
  logic [8:0]  beat_index;

  // transmit buffer 1 space
  logic [9:0] rc_write_ptr;
  logic [9:0] rc_release_ptr;
  logic [9:0] rc_used;
  logic       rc_room;

  assign rc_used = rc_write_ptr - rc_release_ptr;
  assign rc_room = rc_used != 10'd512;

  // frame queue
  frame_t     queue [QUEUE_DEPTH];
  logic [3:0] queue_tail;
  logic [3:0] queue_head;
  logic [3:0] queue_done;
  logic [3:0] queued_frames;

  assign queued_frames = queue_tail - queue_done;

  // beat decisions
  logic        head_first;
  logic        head_rc;
  logic        cut;
  logic        start;
  logic        continuing;
  logic        rc_beat;
  logic        rc_store;
  logic        stall;
  logic        tt_write;
  logic        rc_write;
  logic [8:0]  index;
  logic [2:0]  last_bytes;
  logic [10:0] length;
  logic        length_bad;
  logic        rc_end;

  assign head_first = head.user[0];
  assign head_rc    = head_first ? head.user[1] : frame_rc;
  assign cut        = head_valid && head_first && in_frame;
  assign start      = head_valid && head_first && !in_frame;
  assign continuing = head_valid && !head_first && in_frame;
  assign index      = start ? 9'd0 : beat_index;
  assign rc_beat    = (start || continuing) && head_rc;
  // a last beat without bytes is not stored, so the words freed at rc_frame_done match the length
  assign rc_store   = rc_beat && index < 9'(MAX_WORDS) && !(head.last && last_bytes == 3'd0);
  assign stall      = rc_store && !rc_room;
  assign consume    = head_valid && !cut && !stall;
  assign tt_write   = consume && (start || continuing) && !head_rc;
  assign rc_write   = consume && rc_store;
  assign rc_end     = consume && rc_beat && head.last;

  assign last_bytes = 3'(head.keep[0]) + 3'(head.keep[1]) + 3'(head.keep[2]) + 3'(head.keep[3]);
  assign length     = {index, 2'b00} + 11'(last_bytes);
  assign length_bad = length < 11'd64 || length > 11'd1518;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      frame_rc     <= 1'b0;
      tt_addr      <= 9'd0;
      frame_start  <= 10'd0;
      frame_link   <= 8'd0;
      beat_index   <= 9'd0;
      rc_write_ptr <= 10'd0;
    end else begin
      if (cut) begin
        in_frame <= 1'b0;
        if (frame_rc) begin
          rc_write_ptr <= frame_start;
        end
      end

      if (consume && start) begin
        in_frame    <= !head.last;
        frame_rc    <= head.user[1];
        tt_addr     <= head.user[10:2] + 9'd1;
        frame_start <= rc_write_ptr;
        frame_link  <= head.user[9:2];
        beat_index  <= 9'd1;
      end

      if (consume && continuing) begin
        in_frame <= !head.last;
        tt_addr  <= tt_addr + 9'd1;
        if (beat_index < 9'(MAX_WORDS)) begin
          beat_index <= beat_index + 9'd1;
        end
      end

      if (rc_write) begin
        rc_write_ptr <= rc_write_ptr + 10'd1;
      end

      // a bad length frees every word the frame took
      if (rc_end && length_bad) begin
        rc_write_ptr <= start ? rc_write_ptr : frame_start;
      end
    end
  end

  // frame ends ahead of a first beat
  logic [4:0] frame_ends;
  logic       ends_near_full;
  logic       ends_full;

  assign frame_ends     = 5'(queued_frames) + 5'(in_valid && in_beat.last) + 5'(held_count != 2'd0 && held[0].last)
                          + 5'(held_count == 2'd2 && held[1].last);
  assign ends_near_full = frame_ends >= 5'(QUEUE_DEPTH - 1);
  assign ends_full      = frame_ends >= 5'(QUEUE_DEPTH);

  // held beats and ready
  logic [1:0] held_next;

  always_comb begin
    held_next = held_count;
    if (in_valid && !(held_count == 2'd0 && consume)) begin
      held_next = held_next + 2'd1;
    end
    if (held_count != 2'd0 && consume) begin
      held_next = held_next - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count     <= 2'd0;
      host_in_tready <= 1'b0;
    end else begin
      held_count     <= held_next;
      // tlast is seen a cycle after its beat is taken, so one frame short of a full queue a beat is taken only every
      // other cycle, and no first beat is taken behind the eighth frame
      host_in_tready <= !stall && (held_next == 2'd0 || (held_next == 2'd1 && !host_in_tready))
                        && !(ends_near_full && host_in_tready) && !ends_full;
    end
  end

  always_ff @(posedge clk) begin
    if (held_count == 2'd0) begin
      held[0] <= in_beat;
    end else if (consume) begin
      held[0] <= held_count == 2'd2 ? held[1] : in_beat;
    end
    if (held_count == 2'd1 || consume) begin
      held[1] <= in_beat;
    end
  end

  // transmit buffer writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tt_write_en <= 1'b0;
      rc_write_en <= 1'b0;
    end else begin
      tt_write_en <= tt_write;
      rc_write_en <= rc_write;
    end
  end

  always_ff @(posedge clk) begin
    tt_write_addr <= start ? head.user[10:2] : tt_addr;
    tt_write_data <= head.data;
    rc_write_addr <= rc_write_ptr[8:0];
    rc_write_data <= head.data;
  end

  // frame queue
  frame_t     done_frame;
  logic [8:0] done_words;

  assign done_frame = queue[queue_done[2:0]];
  assign done_words = 9'((done_frame.bytes + 11'd3) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail            <= 4'd0;
      queue_head            <= 4'd0;
      queue_done            <= 4'd0;
      rc_release_ptr        <= 10'd0;
      rc_free_words         <= 10'd512;
      rc_length_error_event <= 1'b0;
    end else begin
      if (rc_end && !length_bad) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (rc_frame_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      // a dropped head is never sent, so it is done as it leaves the queue; the engine is idle then
      if (rc_frame_done || rc_frame_drop) begin
        queue_done     <= queue_done + 4'd1;
        rc_release_ptr <= done_frame.start + 10'(done_words);
      end
      rc_free_words         <= 10'd512 - rc_used;
      rc_length_error_event <= (rc_end && length_bad) || rc_frame_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (rc_end && !length_bad) begin
      queue[queue_tail[2:0]] <= {frame_link, length, frame_start};
    end
  end

  frame_t head_frame;

  assign head_frame     = queue[queue_head[2:0]];
  assign rc_frame_valid = queue_head != queue_tail;
  assign rc_frame_link  = head_frame.link;
  assign rc_frame_bytes = head_frame.bytes;
  assign rc_frame_start = head_frame.start[8:0];

endmodule
