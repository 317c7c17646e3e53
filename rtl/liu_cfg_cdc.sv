module liu_cfg_cdc (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic        link_up,
  output logic        request_ready,
  input  logic        request_valid,
  input  logic [1:0]  request_op,
  input  logic [15:0] request_address,
  input  logic [63:0] request_wdata,
  input  logic        request_clear,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [63:0] response_rdata,

  output logic        transaction_start,
  output logic [1:0]  transaction_op,
  output logic [15:0] transaction_address,
  output logic [63:0] transaction_wdata,
  output logic        transaction_clear,
  input  logic        transaction_done,
  input  logic [1:0]  transaction_status,
  input  logic [63:0] transaction_rdata
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd3;

  // a capture waits this many cycles, watching the far side's reset flag,
  // because a far reset can clear the held data one cycle before its flag
  // is seen here
  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_CONFIRM
  } cfg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CONFIRM,
    CORE_BUSY
  } core_state_t;

  logic        cfg_down;
  logic        cfg_seen;
  logic        cfg_up;
  logic        cfg_alive;
  logic        core_down_sync;
  logic        core_seen_sync;
  logic        acknowledge_sync;
  logic        request_toggle;
  logic [1:0]  held_op;
  logic [15:0] held_address;
  logic [63:0] held_wdata;
  logic        held_clear;
  cfg_state_t  cfg_state;
  logic [1:0]  cfg_confirm_count;

  logic        core_down;
  logic        core_seen;
  logic        core_up;
  logic        core_alive;
  logic        cfg_down_sync;
  logic        cfg_seen_sync;
  logic        request_sync;
  logic        acknowledge_toggle;
  logic [1:0]  held_status;
  logic [63:0] held_rdata;
  core_state_t core_state;
  logic [1:0]  core_confirm_count;
  logic        core_dropped;

  // configuration side synchronisers
  liu_sync_2ff u_sync_core_down (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (core_down),
    .q     (core_down_sync)
  );

  liu_sync_2ff u_sync_core_seen (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (core_seen),
    .q     (core_seen_sync)
  );

  liu_sync_2ff u_sync_acknowledge (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // configuration side reset handshake
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_down <= 1'b1;
      cfg_seen <= 1'b0;
      cfg_up <= 1'b0;
    end else begin
      if (core_seen_sync)
        cfg_down <= 1'b0;
      cfg_seen <= core_down_sync;
      cfg_up <= !cfg_down && !cfg_seen && !core_down_sync && !core_seen_sync;
    end
  end

  assign cfg_alive = cfg_up && !core_down_sync;
  assign link_up = cfg_up;
  assign request_ready = cfg_up && (cfg_state == CFG_IDLE);

  // configuration side request
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      held_op <= '0;
      held_address <= '0;
      held_wdata <= '0;
      held_clear <= 1'b0;
    end else if (request_valid && request_ready) begin
      held_op <= request_op;
      held_address <= request_address;
      held_wdata <= request_wdata;
      held_clear <= request_clear;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      request_toggle <= 1'b0;
      cfg_state <= CFG_IDLE;
      cfg_confirm_count <= '0;
      response_valid <= 1'b0;
      response_status <= '0;
      response_rdata <= '0;
    end else begin
      response_valid <= 1'b0;
      if (!cfg_up)
        request_toggle <= 1'b0;
      else if (request_valid && request_ready)
        request_toggle <= !request_toggle;

      case (cfg_state)
        CFG_IDLE: begin
          if (request_valid && request_ready)
            cfg_state <= CFG_WAIT;
        end

        CFG_WAIT: begin
          if (!cfg_alive) begin
            response_valid <= 1'b1;
            response_status <= STATUS_CORE_RESET;
            cfg_state <= CFG_IDLE;
          end else if (acknowledge_sync == request_toggle) begin
            response_status <= held_status;
            response_rdata <= held_rdata;
            cfg_confirm_count <= '0;
            cfg_state <= CFG_CONFIRM;
          end
        end

        CFG_CONFIRM: begin
          if (!cfg_alive) begin
            response_valid <= 1'b1;
            response_status <= STATUS_CORE_RESET;
            cfg_state <= CFG_IDLE;
          end else if (cfg_confirm_count == CONFIRM_LAST) begin
            response_valid <= 1'b1;
            cfg_state <= CFG_IDLE;
          end else begin
            cfg_confirm_count <= cfg_confirm_count + 2'd1;
          end
        end

        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // core side synchronisers
  liu_sync_2ff u_sync_cfg_down (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cfg_down),
    .q     (cfg_down_sync)
  );

  liu_sync_2ff u_sync_cfg_seen (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cfg_seen),
    .q     (cfg_seen_sync)
  );

  liu_sync_2ff u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // core side reset handshake
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_down <= 1'b1;
      core_seen <= 1'b0;
      core_up <= 1'b0;
    end else begin
      if (cfg_seen_sync)
        core_down <= 1'b0;
      core_seen <= cfg_down_sync;
      core_up <= !core_down && !core_seen && !cfg_down_sync && !cfg_seen_sync;
    end
  end

  assign core_alive = core_up && !cfg_down_sync;

  // core side request capture
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      transaction_op <= '0;
      transaction_address <= '0;
      transaction_wdata <= '0;
      transaction_clear <= 1'b0;
    end else if (core_state == CORE_IDLE && core_alive && request_sync != acknowledge_toggle) begin
      transaction_op <= held_op;
      transaction_address <= held_address;
      transaction_wdata <= held_wdata;
      transaction_clear <= held_clear;
    end
  end

  // core side transaction
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge_toggle <= 1'b0;
      core_state <= CORE_IDLE;
      core_confirm_count <= '0;
      core_dropped <= 1'b0;
      transaction_start <= 1'b0;
      held_status <= '0;
      held_rdata <= '0;
    end else begin
      transaction_start <= 1'b0;
      if (!core_up)
        acknowledge_toggle <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (core_alive && request_sync != acknowledge_toggle) begin
            core_confirm_count <= '0;
            core_state <= CORE_CONFIRM;
          end
        end

        CORE_CONFIRM: begin
          if (!core_alive) begin
            core_state <= CORE_IDLE;
          end else if (core_confirm_count == CONFIRM_LAST) begin
            transaction_start <= 1'b1;
            core_dropped <= 1'b0;
            core_state <= CORE_BUSY;
          end else begin
            core_confirm_count <= core_confirm_count + 2'd1;
          end
        end

        CORE_BUSY: begin
          // the transaction always finishes, but its answer is dropped once
          // the configuration side has been reset meanwhile
          if (!core_alive)
            core_dropped <= 1'b1;
          if (transaction_done) begin
            core_state <= CORE_IDLE;
            if (core_alive && !core_dropped) begin
              held_status <= transaction_status;
              held_rdata <= transaction_rdata;
              acknowledge_toggle <= !acknowledge_toggle;
            end
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
