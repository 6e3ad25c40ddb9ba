module window_bank
  import ttes_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 18
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [47:0]                          time_base,
  input  logic                                 schedule_enable,

  // loading from the window loader
  input  logic                                 load_valid,
  input  logic [LINK_BITS-1:0]                 load_link,
  input  logic [47:0]                          load_open_time,
  input  logic [47:0]                          load_close_time,
  output logic                                 load_ready,

  // close time to publish at a window's opening
  output logic                                 publish_valid,
  output logic [LINK_BITS-1:0]                 publish_link,
  output logic [47:0]                          publish_close_time,
  input  logic                                 publish_ack,

  // window state and queries of the three receive ports
  output logic [WINDOW_ENTRIES-1:0]            window_open,
  input  logic [2:0]                           query_valid,
  input  logic [2:0][LINK_BITS-1:0]            query_link,
  input  logic [2:0][WINDOW_ENTRIES-1:0]       query_snapshot,
  output logic [2:0]                           reply_hit,
  output logic [2:0][47:0]                     reply_open_time
);

  function automatic logic [WINDOW_ENTRIES-1:0] lowest_set(input logic [WINDOW_ENTRIES-1:0] bits);
    lowest_set = bits & -bits;
  endfunction

  logic [LINK_BITS-1:0]      entry_link [WINDOW_ENTRIES];
  logic [47:0]               entry_open_time [WINDOW_ENTRIES];
  logic [47:0]               entry_close_time [WINDOW_ENTRIES];
  logic [WINDOW_ENTRIES-1:0] occupied;
  logic [1:0]                cooldown [WINDOW_ENTRIES];
  logic [WINDOW_ENTRIES-1:0] publish_pending;
  logic [WINDOW_ENTRIES-1:0] publish_entry;
  logic [WINDOW_ENTRIES-1:0] publish_done;
  logic [WINDOW_ENTRIES-1:0] opening;
  logic [WINDOW_ENTRIES-1:0] closing;
  logic [WINDOW_ENTRIES-1:0] dropping;
  logic [WINDOW_ENTRIES-1:0] ready;
  logic [WINDOW_ENTRIES-1:0] load_select;

  // entry contents, one clock gate per entry
  for (genvar e = 0; e < WINDOW_ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [LINK_BITS-1:0] link;
    logic [47:0]          open_time;
    logic [47:0]          close_time;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      link <= load_link;
      open_time <= load_open_time;
      close_time <= load_close_time;
    end

    assign entry_link[e] = link;
    assign entry_open_time[e] = open_time;
    assign entry_close_time[e] = close_time;
  end

  // compare with next local time
  // a clear of schedule_enable drops the windows loaded ahead, so that a restart waits only for the open ones
  // a closed entry rests three cycles, so that a query up to two cycles after the close still finds its link and open time,
  // and an entry is not reloaded before its close time is published
  always_comb begin
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      opening[e] = occupied[e] && time_base >= entry_open_time[e] && time_base < entry_close_time[e];
      closing[e] = occupied[e] && time_base >= entry_close_time[e];
      dropping[e] = occupied[e] && !schedule_enable && time_base < entry_open_time[e];
      ready[e] = !occupied[e] && cooldown[e] == 2'd0 && !publish_pending[e];
    end
  end

  // load into the lowest ready entry
  assign load_ready = |ready;
  assign load_select = lowest_set(ready) & {WINDOW_ENTRIES{load_valid}};

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      window_open <= '0;
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        cooldown[e] <= 2'd0;
      end
    end else begin
      occupied <= (occupied | load_select) & ~closing & ~dropping;
      window_open <= opening;
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        if (closing[e]) begin
          cooldown[e] <= 2'd3;
        end else if (cooldown[e] != 2'd0) begin
          cooldown[e] <= cooldown[e] - 2'd1;
        end
      end
    end
  end

  // close time publishing
  // the offered entry is held until acknowledged, because the loader copies it into its request before the ack
  assign publish_valid = |publish_entry;
  assign publish_done = publish_entry & {WINDOW_ENTRIES{publish_ack}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_pending <= '0;
      publish_entry <= '0;
    end else begin
      publish_pending <= (publish_pending & ~publish_done) | (opening & ~window_open);
      if (publish_ack || !publish_valid) begin
        publish_entry <= lowest_set(publish_pending & ~publish_entry);
      end
    end
  end

  always_comb begin
    publish_link = '0;
    publish_close_time = '0;
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      publish_link = publish_link | (entry_link[e] & {LINK_BITS{publish_entry[e]}});
      publish_close_time = publish_close_time | (entry_close_time[e] & {48{publish_entry[e]}});
    end
  end

  // port queries
  for (genvar p = 0; p < 3; p++) begin : g_query
    logic [WINDOW_ENTRIES-1:0] match;
    logic [WINDOW_ENTRIES-1:0] first;
    logic [47:0]               open_time;
    logic                      hit;
    logic [47:0]               hit_open_time;

    always_comb begin
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        match[e] = query_snapshot[p][e] && entry_link[e] == query_link[p];
      end
      first = lowest_set(match);
      open_time = '0;
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        open_time = open_time | (entry_open_time[e] & {48{first[e]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hit <= 1'b0;
      end else begin
        hit <= query_valid[p] && |match;
      end
    end

    always_ff @(posedge clk) begin
      if (query_valid[p]) begin
        hit_open_time <= open_time;
      end
    end

    assign reply_hit[p] = hit;
    assign reply_open_time[p] = hit_open_time;
  end

endmodule
