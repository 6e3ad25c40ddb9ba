module window_table_arbiter
  import ttes_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // window table macro
  output logic                       sram_men,
  output logic                       sram_wen,
  output logic                       sram_ren,
  output logic [8:0]                 sram_addr,
  output logic [63:0]                sram_din,
  output logic [63:0]                sram_bit_mask,
  input  logic [63:0]                sram_dout,

  // read data to every requester
  output logic [63:0]                table_rdata,

  // link row reads of the receive ports
  input  logic [2:0]                 header_req,
  input  logic [2:0][LINK_BITS-1:0]  header_link,
  output logic [2:0]                 header_ack,
  output logic [2:0]                 header_valid,

  // redundancy decisions of the receive ports
  input  logic [2:0]                 decision_req,
  input  logic [2:0][LINK_BITS-1:0]  decision_link,
  input  logic [2:0]                 decision_rc,
  input  logic [2:0][47:0]           decision_key,
  output logic [2:0]                 decision_done,
  output logic [2:0]                 decision_accept,

  // window loader
  input  logic                       loader_req,
  input  logic                       loader_write,
  input  logic [8:0]                 loader_row,
  input  logic [47:0]                loader_wdata,
  output logic                       loader_ack,
  output logic                       loader_valid,

  // register port
  input  logic                       register_req,
  input  logic                       register_write,
  input  logic [8:0]                 register_row,
  input  logic [63:0]                register_wdata,
  output logic                       register_done,
  output logic [63:0]                register_rdata
);

  localparam logic [1:0] RECORD_ROWS = 2'b01;

  // slot counter
  logic [1:0] slot;
  logic [1:0] next_slot;
  logic [2:0] port_turn;
  logic       shared_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign next_slot = slot + 2'd1;
  assign shared_turn = next_slot == 2'd3;

  for (genvar p = 0; p < 3; p++) begin : g_turn
    assign port_turn[p] = next_slot == 2'(p);
  end

  // requests taken for the next slot
  logic [2:0] decision_issue;
  logic [2:0] decision_read;
  logic [2:0] decision_decide;
  logic [2:0] decision_conflict;
  logic       register_blocked;
  logic       take_writeback;
  logic [2:0] take_header;
  logic [2:0] take_decision;
  logic       take_loader;
  logic       take_register;
  logic       take_access;
  logic       take_write;

  // decision order
  // a port's request rises a fixed two cycles after its frame's last word, so request age is end order. a waiting
  // decision is taken only when no older one waits, and requests that rise together go in channel order.
  logic [2:0] request_seen;
  logic [2:0] decision_waiting;
  logic [2:0] decision_arrival;
  logic [2:0] decision_blocked;
  logic       a_before_b;
  logic       a_before_c;
  logic       b_before_c;
  logic       a_before_b_now;
  logic       a_before_c_now;
  logic       b_before_c_now;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      decision_waiting[p] = decision_req[p] && !decision_done[p] && !decision_issue[p] && !decision_read[p]
                            && !decision_decide[p];
      decision_arrival[p] = decision_req[p] && !request_seen[p];
    end

    a_before_b_now = a_before_b;
    a_before_c_now = a_before_c;
    b_before_c_now = b_before_c;
    if (decision_arrival[0]) begin
      a_before_b_now = decision_arrival[1] || !decision_waiting[1];
      a_before_c_now = decision_arrival[2] || !decision_waiting[2];
    end else begin
      if (decision_arrival[1]) begin
        a_before_b_now = decision_waiting[0];
      end
      if (decision_arrival[2]) begin
        a_before_c_now = decision_waiting[0];
      end
    end
    if (decision_arrival[1]) begin
      b_before_c_now = decision_arrival[2] || !decision_waiting[2];
    end else if (decision_arrival[2]) begin
      b_before_c_now = decision_waiting[1];
    end

    decision_blocked[0] = (decision_waiting[1] && !a_before_b_now) || (decision_waiting[2] && !a_before_c_now);
    decision_blocked[1] = (decision_waiting[0] && a_before_b_now) || (decision_waiting[2] && !b_before_c_now);
    decision_blocked[2] = (decision_waiting[0] && a_before_c_now) || (decision_waiting[1] && b_before_c_now);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
      a_before_b <= 1'b1;
      a_before_c <= 1'b1;
      b_before_c <= 1'b1;
    end else begin
      request_seen <= decision_req;
      a_before_b <= a_before_b_now;
      a_before_c <= a_before_c_now;
      b_before_c <= b_before_c_now;
    end
  end

  // an accepted decision is done one cycle before the next turn of its slot, so its write-back always lands there.
  // a port still holds its decision request in the cycle of its done.
  // at a slot 3, the decisions in their first three cycles are the only ones whose write-back is still to come.
  // a port's link-row read keeps its own slot, since a 64-byte frame needs its row by its last word. the oldest
  // waiting decision takes any port slot that no write-back or read holds, so the decisions behind it are not held
  // up by one port's reads. the write-back of a decision lands four cycles after it in the same slot, so the bypass
  // below still covers every decision whose write-back a read can miss.
  logic decision_slot;

  always_comb begin
    take_writeback = |decision_accept;
    decision_slot = !shared_turn && !take_writeback && !(|(port_turn & header_req));
    for (int p = 0; p < 3; p++) begin
      take_header[p] = port_turn[p] && !take_writeback && header_req[p];
      take_decision[p] = decision_slot && decision_waiting[p] && !decision_blocked[p];
      decision_conflict[p] = (decision_issue[p] || decision_read[p] || decision_decide[p]) && decision_link[p] == register_row[LINK_BITS-1:0];
    end
    register_blocked = register_write && register_row[8:7] == RECORD_ROWS && |decision_conflict;
    take_loader = shared_turn && loader_req;
    take_register = shared_turn && !loader_req && register_req && !register_blocked;
    take_access = take_writeback || |take_header || |take_decision || take_loader || take_register;
    take_write = take_writeback || (take_loader && loader_write) || (take_register && register_write);
  end

  // access row and data
  logic [LINK_BITS-1:0] writeback_link;
  logic [47:0]          writeback_key;
  logic [8:0]           access_row;
  logic [47:0]          access_data;
  logic                 full_row;

  always_comb begin
    access_row = register_row;
    access_data = register_wdata[47:0];
    if (take_writeback) begin
      access_row = {RECORD_ROWS, writeback_link};
      access_data = writeback_key;
    end else if (take_loader) begin
      access_row = loader_row;
      access_data = loader_wdata;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (take_header[p]) begin
          access_row = {2'b00, header_link[p]};
        end
        if (take_decision[p]) begin
          access_row = {RECORD_ROWS, decision_link[p]};
        end
      end
    end
  end

  // sram inputs
  // the enables clear synchronously, so that a reset never moves the inputs inside the macro's hold time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= take_access;
      sram_wen <= take_write;
      sram_ren <= take_access && !take_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take_access) begin
      sram_addr <= access_row;
      sram_din <= {register_wdata[63:48], access_data};
      full_row <= take_register;
    end
  end

  assign sram_bit_mask = {{16{full_row}}, {48{1'b1}}};

  // read data beside the macro
  always_ff @(posedge clk) begin
    table_rdata <= sram_dout;
  end

  assign register_rdata = table_rdata;

  // access pipeline
  logic [2:0] header_read;
  logic       loader_read_issue;
  logic       loader_read;
  logic       register_read_issue;
  logic       register_read;
  logic       writeback_issue;
  logic       duplicate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ack <= '0;
      header_read <= '0;
      header_valid <= '0;
      decision_issue <= '0;
      decision_read <= '0;
      decision_decide <= '0;
      decision_done <= '0;
      decision_accept <= '0;
      loader_ack <= 1'b0;
      loader_read_issue <= 1'b0;
      loader_read <= 1'b0;
      loader_valid <= 1'b0;
      register_read_issue <= 1'b0;
      register_read <= 1'b0;
      register_done <= 1'b0;
      writeback_issue <= 1'b0;
    end else begin
      header_ack <= take_header;
      header_read <= header_ack;
      header_valid <= header_read;
      decision_issue <= take_decision;
      decision_read <= decision_issue;
      decision_decide <= decision_read;
      decision_done <= decision_decide;
      decision_accept <= decision_decide & {3{!duplicate}};
      loader_ack <= take_loader;
      loader_read_issue <= take_loader && !loader_write;
      loader_read <= loader_read_issue;
      loader_valid <= loader_read;
      register_read_issue <= take_register && !register_write;
      register_read <= register_read_issue;
      register_done <= (take_register && register_write) || register_read;
      writeback_issue <= take_writeback;
    end
  end

  // decision inputs, copied while the port still holds them
  logic [LINK_BITS-1:0] read_link;
  logic [LINK_BITS-1:0] decide_link;
  logic [47:0]          decide_key;
  logic                 decide_rc;

  always_comb begin
    read_link = '0;
    for (int p = 0; p < 3; p++) begin
      if (decision_read[p]) begin
        read_link = decision_link[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (decision_read[p]) begin
        decide_link <= decision_link[p];
        decide_key <= decision_key[p];
        decide_rc <= decision_rc[p];
      end
    end
  end

  // record bypass
  // a read misses the write-backs of the three decisions before it: the pending one, the one in the sram inputs and the one
  // written last cycle. the decision four cycles back had the same slot, so it cannot have accepted.
  // the valid bit and the link matches are taken a cycle ahead, while the row is read. the decision made in that cycle is
  // not yet in the valid bits, so its accept is forwarded.
  logic [47:0]          written_key;
  logic [127:0]         record_valid;
  logic                 read_valid;
  logic                 bypass_pending;
  logic                 after_issue;
  logic                 after_write;
  logic [47:0]          record;

  always_ff @(posedge clk) begin
    read_valid <= record_valid[read_link];
    bypass_pending <= |decision_decide && !duplicate && decide_link == read_link;
    after_issue <= take_writeback && writeback_link == read_link;
    after_write <= writeback_issue && sram_addr[LINK_BITS-1:0] == read_link;
  end

  always_ff @(posedge clk) begin
    if (writeback_issue) begin
      written_key <= sram_din[47:0];
    end
  end

  always_comb begin
    record = table_rdata[47:0];
    if (after_write) begin
      record = written_key;
    end
    if (after_issue) begin
      record = sram_din[47:0];
    end
    if (bypass_pending) begin
      record = writeback_key;
    end
  end

  // decision
  logic [47:0] ahead;
  logic [47:0] behind;
  logic [47:0] skew;

  // the absolute difference is below the skew when either difference is, so no negation is needed
  assign skew = {32'd0, table_rdata[63:48]};
  assign ahead = decide_key - record;
  assign behind = record - decide_key;
  assign duplicate = (read_valid || bypass_pending) && (decide_rc ? (ahead < skew || behind < skew) : record == decide_key);

  // a duplicate is only found on a valid record, so every decision sets its link's bit and the compare result stays off
  // the 128 enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else if (|decision_decide) begin
      record_valid[decide_link] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (|decision_decide) begin
      writeback_link <= decide_link;
      writeback_key <= decide_key;
    end
  end

endmodule
