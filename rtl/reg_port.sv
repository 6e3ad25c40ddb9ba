module reg_port (
  // register-port domain
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_rst_in_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // core domain
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_addr,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic [31:0] command_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SENT,
    ACKED
  } phase_t;

  // core reset as seen from clk_reg
  logic core_reset_view;
  logic core_ready;

  reset_sync u_core_reset_view (
    .clk       (clk_reg),
    .rst_in_n  (core_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_view)
  );

  // the view falls at any moment with rst_core_n, so the handshake takes it as data only through two clk_reg
  // stages, and the phase, the acknowledge and the read data always see one value of it at an edge. the request
  // level is cleared by the view itself as a reset, so that no request reaches a core that has already left a
  // short reset before the synchronized view falls.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_reset_view),
    .q     (core_ready)
  );

  // acknowledge into clk_reg
  logic acknowledge_level;
  logic acknowledge_synced;
  logic acknowledge_previous;
  logic acknowledge_rise;

  // the synchronizer holds 1 through a register-port reset, so an acknowledge
  // left high by an abandoned transfer is never taken as a new rising edge
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      acknowledge_previous <= 1'b1;
    end else begin
      acknowledge_previous <= acknowledge_synced;
    end
  end

  // an acknowledge that arrives once the core reset is seen is dropped, so the request is sent again after the reset
  assign acknowledge_rise = acknowledge_synced && !acknowledge_previous && core_ready;

  // transfer phase
  phase_t phase;
  logic   request_level;
  logic   request_reset_n;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      phase   <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      if (phase == IDLE) begin
        if (reg_req) begin
          phase <= SENT;
        end
      end else if (phase == SENT) begin
        if (acknowledge_rise) begin
          phase   <= ACKED;
          reg_ack <= 1'b1;
        end
      end else if (!reg_req && !acknowledge_synced) begin
        phase   <= IDLE;
        reg_ack <= 1'b0;
      end
    end
  end

  // request level, raised from the cycle after a request is taken until its acknowledge
  assign request_reset_n = reg_rst_n && core_reset_view;

  always_ff @(posedge clk_reg or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= core_ready && ((phase == IDLE && reg_req) || (phase == SENT && !acknowledge_rise));
    end
  end

  // held request
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge clk_reg) begin
    if (phase == IDLE && reg_req) begin
      held_write <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // request into the core
  logic request_synced;
  logic request_previous;

  // both stages reset to 1: a request still high when the core leaves reset
  // is withdrawn by clk_reg and must rise again before it executes
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_synced;
    end
  end

  // command registers in the core, loaded from the held request at its rising edge so that
  // no core path starts at a clk_reg register
  logic request_rise;

  assign request_rise = request_synced && !request_previous;

  always_ff @(posedge clk_core) begin
    if (request_rise) begin
      command_write <= held_write;
      command_addr  <= held_addr;
      command_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= request_rise;
    end
  end

  // acknowledge out of the core
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (!request_synced) begin
      acknowledge_level <= 1'b0;
    end else if (command_done) begin
      acknowledge_level <= 1'b1;
    end
  end

  logic [31:0] held_rdata;

  always_ff @(posedge clk_core) begin
    if (command_done) begin
      held_rdata <= command_rdata;
    end
  end

  // read data into clk_reg
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (phase == SENT && acknowledge_rise) begin
      reg_rdata <= held_rdata;
    end
  end

endmodule
