module dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] time_base,

  // configuration
  input  logic        schedule_enable,
  input  logic        tx_enable,
  input  logic [47:0] schedule_start,
  input  logic [31:0] cluster_cycle,
  input  logic [9:0]  slot_count,
  output logic        schedule_running,

  // schedule table macro
  output logic        schedule_men,
  output logic        schedule_wen,
  output logic        schedule_ren,
  output logic [8:0]  schedule_addr,
  output logic [63:0] schedule_din,
  input  logic [63:0] schedule_dout,

  // rate-constrained table macro
  output logic        rc_men,
  output logic        rc_wen,
  output logic        rc_ren,
  output logic [8:0]  rc_addr,
  output logic [31:0] rc_din,
  input  logic [31:0] rc_dout,

  // register access to both tables
  input  logic        schedule_register_req,
  input  logic        schedule_register_write,
  input  logic [8:0]  schedule_register_row,
  input  logic [63:0] schedule_register_wdata,
  output logic        schedule_register_done,
  output logic [63:0] schedule_register_rdata,
  input  logic        rc_register_req,
  input  logic        rc_register_write,
  input  logic [8:0]  rc_register_row,
  input  logic [31:0] rc_register_wdata,
  output logic        rc_register_done,
  output logic [31:0] rc_register_rdata,

  // rate-constrained queue head
  input  logic        rc_frame_valid,
  input  logic [7:0]  rc_frame_link,
  input  logic [10:0] rc_frame_bytes,
  input  logic [8:0]  rc_frame_start,
  output logic        rc_frame_pop,
  output logic        rc_frame_drop,

  // transmit engine
  output logic        launch,
  output logic        launch_rc,
  output logic [8:0]  launch_addr,
  output logic [10:0] launch_bytes,
  output logic        launch_pcf,
  output logic [47:0] launch_slot_time,
  output logic [47:0] local_time,
  input  logic        engine_busy,

  output logic        tx_overrun_event
);

  // local time
  (* keep *) logic [47:0] time_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_copy <= '0;
    end else begin
      time_copy <= time_base;
    end
  end

  assign local_time = time_copy;

  // schedule walk
  logic        enable_seen;
  logic        walk_start;
  logic [8:0]  slot_index;
  logic [47:0] cycle_base;
  logic        slot_wrap;
  logic [8:0]  following_index;
  logic        slot_ready;
  logic [47:0] slot_time;
  logic [8:0]  slot_addr;
  logic [10:0] slot_bytes;
  logic        slot_pcf;
  logic        slot_reached;
  logic        walk_fetch;
  logic [2:0]  walk_delay;
  logic [63:0] schedule_row;

  assign walk_start = schedule_enable && !enable_seen;
  assign slot_wrap = {1'b0, slot_index} + 10'd1 >= slot_count;
  assign following_index = slot_wrap ? 9'd0 : slot_index + 9'd1;
  assign slot_reached = slot_ready && time_base >= slot_time;
  assign walk_fetch = walk_start || slot_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      schedule_running <= 1'b0;
      slot_index <= '0;
      cycle_base <= '0;
      walk_delay <= '0;
      slot_ready <= 1'b0;
    end else begin
      enable_seen <= schedule_enable;
      schedule_running <= schedule_enable && slot_count != 10'd0 && (schedule_running || walk_start);
      walk_delay <= {walk_delay[1:0], walk_fetch};
      slot_ready <= schedule_running && (walk_delay[2] || (slot_ready && !slot_reached));

      if (walk_start) begin
        slot_index <= '0;
        cycle_base <= schedule_start;
      end else if (slot_reached) begin
        slot_index <= following_index;
        if (slot_wrap) begin
          cycle_base <= cycle_base + {16'd0, cluster_cycle};
        end
      end
    end
  end

  // next slot from the row read ahead
  always_ff @(posedge clk) begin
    if (walk_delay[2]) begin
      slot_time <= cycle_base + {16'd0, schedule_row[31:0]};
      slot_addr <= schedule_row[40:32];
      slot_bytes <= schedule_row[51:41];
      slot_pcf <= schedule_row[52];
    end
  end

  // engine and line state
  logic        engine_taken;
  logic        slot_launch;
  logic [13:0] slot_line_time;
  logic [47:0] line_free;

  assign engine_taken = engine_busy || launch;
  assign slot_launch = slot_reached && tx_enable && !engine_taken;
  assign slot_line_time = {slot_bytes + 11'd20, 3'b000};

  // rate-constrained shaping
  logic        rc_cached;
  logic [2:0]  rc_fetch_step;
  logic        rc_fetch_go;
  logic [31:0] rc_bag;
  logic [31:0] rc_release;
  logic [31:0] rc_row;
  logic [13:0] rc_line_time;
  logic [47:0] rc_end;
  logic [31:0] rc_wait;
  logic        slot_settled;
  logic        rc_deadline_negative;
  logic [47:0] rc_deadline;
  logic        rc_fits;
  logic        rc_start;
  logic        rc_register_grant;
  logic        rc_head_written;

  assign rc_end = time_base + {34'd0, rc_line_time};
  assign rc_wait = time_base[31:0] - rc_release;
  assign rc_fits = !(schedule_running || walk_start) || (slot_settled && !rc_deadline_negative && time_base <= rc_deadline);
  assign rc_start = rc_cached && tx_enable && !engine_taken && !rc_wait[31]
                    && time_base >= line_free && rc_fits;

  assign rc_fetch_go = rc_frame_valid && !rc_cached && rc_fetch_step == 3'd0 && !rc_frame_pop;

  // a head released through two ends of the walk without starting fits no gap between slots, so it is dropped
  // once the engine is free, and the frames behind it move on
  logic [1:0] rc_walk_ends;
  logic       rc_released;
  logic       rc_discard;

  assign rc_released = rc_cached && tx_enable && schedule_running && !rc_wait[31];
  assign rc_discard = rc_walk_ends == 2'd2 && rc_released && !engine_taken && !rc_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_walk_ends <= 2'd0;
    end else if (!rc_released || rc_discard) begin
      rc_walk_ends <= 2'd0;
    end else if (slot_reached && slot_wrap && rc_walk_ends != 2'd2) begin
      rc_walk_ends <= rc_walk_ends + 2'd1;
    end
  end

  // line time of the queue head, and the latest start before the next slot a cycle behind it and the slot.
  // a new head is fetched for five cycles before it can start, so both are settled by then.
  always_ff @(posedge clk) begin
    rc_line_time <= {rc_frame_bytes + 11'd20, 3'b000};
    {rc_deadline_negative, rc_deadline} <= {1'b0, slot_time} - {35'd0, rc_line_time};
  end

  // launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_settled <= 1'b0;
      launch <= 1'b0;
      rc_frame_pop <= 1'b0;
      rc_frame_drop <= 1'b0;
      tx_overrun_event <= 1'b0;
      line_free <= '0;
    end else begin
      slot_settled <= slot_ready && !slot_reached;
      launch <= slot_launch || rc_start;
      rc_frame_pop <= rc_start || rc_discard;
      rc_frame_drop <= rc_discard;
      tx_overrun_event <= slot_reached && tx_enable && engine_taken;

      if (slot_launch) begin
        line_free <= slot_time + {34'd0, slot_line_time};
      end else if (rc_start) begin
        line_free <= rc_end;
      end
    end
  end

  // launch fields hold until the next launch
  always_ff @(posedge clk) begin
    if (slot_launch) begin
      launch_rc <= 1'b0;
      launch_addr <= slot_addr;
      launch_bytes <= slot_bytes;
      launch_pcf <= slot_pcf;
      launch_slot_time <= slot_time;
    end else if (rc_start) begin
      launch_rc <= 1'b1;
      launch_addr <= rc_frame_start;
      launch_bytes <= rc_frame_bytes;
      launch_pcf <= 1'b0;
    end
  end

  // bag and next release of the queue head
  assign rc_head_written = rc_register_grant && rc_register_write && rc_register_row[8:1] == rc_frame_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_cached <= 1'b0;
      rc_fetch_step <= '0;
    end else begin
      if (rc_head_written) begin
        rc_cached <= 1'b0;
        rc_fetch_step <= '0;
      end else begin
        if (rc_start || rc_discard) begin
          rc_cached <= 1'b0;
        end else if (rc_fetch_step == 3'd4) begin
          rc_cached <= 1'b1;
        end

        if (rc_fetch_step == 3'd4) begin
          rc_fetch_step <= '0;
        end else if (rc_fetch_go || rc_fetch_step != 3'd0) begin
          rc_fetch_step <= rc_fetch_step + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rc_fetch_step == 3'd3) begin
      rc_bag <= rc_row;
    end
    if (rc_fetch_step == 3'd4) begin
      rc_release <= rc_row;
    end
  end

  // schedule table port, the walk first
  logic       schedule_register_grant;
  logic       schedule_register_held;
  logic [1:0] schedule_register_delay;

  assign schedule_register_grant = schedule_register_req && !schedule_register_held && !walk_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_men <= 1'b0;
      schedule_ren <= 1'b0;
      schedule_wen <= 1'b0;
    end else begin
      schedule_men <= walk_fetch || schedule_register_grant;
      schedule_ren <= walk_fetch || (schedule_register_grant && !schedule_register_write);
      schedule_wen <= schedule_register_grant && schedule_register_write;
    end
  end

  always_ff @(posedge clk) begin
    schedule_addr <= walk_fetch ? (walk_start ? 9'd0 : following_index) : schedule_register_row;
    schedule_din <= schedule_register_wdata;
    schedule_row <= schedule_dout;
  end

  assign schedule_register_rdata = schedule_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_register_held <= 1'b0;
      schedule_register_delay <= '0;
      schedule_register_done <= 1'b0;
    end else begin
      schedule_register_held <= schedule_register_req && (schedule_register_held || schedule_register_grant);
      schedule_register_delay <= {schedule_register_delay[0], schedule_register_grant};
      schedule_register_done <= schedule_register_delay[1];
    end
  end

  // rate-constrained table port, own accesses first
  logic       rc_claim;
  logic       rc_register_held;
  logic [1:0] rc_register_delay;

  assign rc_claim = rc_start || rc_fetch_go || rc_fetch_step == 3'd1;
  assign rc_register_grant = rc_register_req && !rc_register_held && !rc_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_men <= 1'b0;
      rc_ren <= 1'b0;
      rc_wen <= 1'b0;
    end else begin
      rc_men <= rc_claim || rc_register_grant;
      rc_ren <= rc_fetch_go || rc_fetch_step == 3'd1 || (rc_register_grant && !rc_register_write);
      rc_wen <= rc_start || (rc_register_grant && rc_register_write);
    end
  end

  // next_release(k) becomes t + BAG(k) at a start
  always_ff @(posedge clk) begin
    rc_addr <= rc_claim ? {rc_frame_link, rc_start || rc_fetch_step == 3'd1} : rc_register_row;
    rc_din <= rc_start ? time_base[31:0] + rc_bag : rc_register_wdata;
    rc_row <= rc_dout;
  end

  assign rc_register_rdata = rc_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_register_held <= 1'b0;
      rc_register_delay <= '0;
      rc_register_done <= 1'b0;
    end else begin
      rc_register_held <= rc_register_req && (rc_register_held || rc_register_grant);
      rc_register_delay <= {rc_register_delay[0], rc_register_grant};
      rc_register_done <= rc_register_delay[1];
    end
  end

endmodule
