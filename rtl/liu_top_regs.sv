module liu_top_regs #(
  parameter int CLOSERS_PER_ROW = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            top_sel,
  input  logic            reg_write,
  input  logic            reg_read,
  input  logic [11:0]     reg_addr,
  input  logic [63:0]     reg_wdata,
  output logic [63:0]     top_rdata,
  output logic            top_rvalid,

  output logic            align_enable,
  output logic            align_restart,
  input  logic            aligned,
  input  logic [11:0]     lanes_started,
  input  logic            ev_alignment_loss,
  input  logic            ev_alignment_start,

  output logic [4*40-1:0] rule_match_mask,
  output logic [4*40-1:0] rule_match_value,
  output logic [4*12-1:0] rule_lane_mask,
  output logic [4*64-1:0] rule_xor_mask,
  output logic [4*2-1:0]  rule_mode,
  output logic [4*16-1:0] rule_nth,
  output logic [3:0]      rule_commit,
  input  logic [3:0]      rule_armed,
  input  logic [4*24-1:0] rule_term,

  input  logic [3:0]      ev_crc24_errors,
  input  logic [3:0]      ev_closers_exceeded,
  input  logic [4*4-1:0]  ev_rule_hits,
  input  logic [3:0]      ev_rebuilt,
  input  logic            ev_row
);

  import liu_pkg::*;

  localparam int RULES = 4;
  localparam int COUNTERS = 10;

  logic        core_reset;
  logic        access_write;
  logic        access_read;
  logic        access_clear;
  logic [7:0]  access_address;
  logic [63:0] access_wdata;
  logic [63:0] read_value;
  logic        rule_space;
  logic [1:0]  rule_index;
  logic [2:0]  rule_field;
  logic        counter_space;
  logic [3:0]  counter_index;

  logic [RULES*40-1:0] shadow_match_mask;
  logic [RULES*40-1:0] shadow_match_value;
  logic [RULES*12-1:0] shadow_lane_mask;
  logic [RULES*64-1:0] shadow_xor_mask;
  logic [RULES-1:0] write_match_mask;
  logic [RULES-1:0] write_match_value;
  logic [RULES-1:0] write_lane_mask;
  logic [RULES-1:0] write_xor_mask;
  logic [RULES-1:0] write_rule_ctrl;

  logic [3:0]  event_increment [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0] counter_value [COUNTERS];

  logic        unused_address;

  assign core_reset = !rst_n;
  assign unused_address = ^reg_addr[10:8];

  // access capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_read <= 1'b0;
      access_clear <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= top_sel && reg_write;
      access_read <= top_sel && reg_read;
      if (top_sel) begin
        access_clear <= reg_addr[11];
        access_address <= reg_addr[7:0];
        access_wdata <= reg_wdata;
      end
    end
  end

  // address decode
  assign rule_space = (access_address[7:4] == 4'h1) || (access_address[7:4] == 4'h2);
  assign rule_index = 2'(access_address[5:3] - 3'd2);
  assign rule_field = access_address[2:0];
  assign counter_space = (access_address[7:4] == 4'h8) && (access_address[3:0] < 4'(COUNTERS));
  assign counter_index = access_address[3:0];

  // alignment control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_enable <= 1'b1;
      align_restart <= 1'b0;
    end else begin
      align_restart <= 1'b0;
      if (access_write && access_address == REG_ALIGN_CTRL) begin
        align_enable <= access_wdata[0];
        align_restart <= access_wdata[1];
      end
    end
  end

  // corruption rules
  for (genvar rule = 0; rule < RULES; rule++) begin : g_rule
    logic match_mask_clock;
    logic match_value_clock;
    logic lane_mask_clock;
    logic xor_mask_clock;
    logic active_clock;
    logic [39:0] shadow_match_mask_field;
    logic [39:0] shadow_match_value_field;
    logic [11:0] shadow_lane_mask_field;
    logic [63:0] shadow_xor_mask_field;
    logic [39:0] active_match_mask;
    logic [39:0] active_match_value;
    logic [11:0] active_lane_mask;
    logic [63:0] active_xor_mask;
    logic [1:0]  active_mode;
    logic [15:0] active_nth;

    assign write_match_mask[rule] = access_write && rule_space && rule_index == 2'(rule) && rule_field == 3'd0;
    assign write_match_value[rule] = access_write && rule_space && rule_index == 2'(rule) && rule_field == 3'd1;
    assign write_lane_mask[rule] = access_write && rule_space && rule_index == 2'(rule) && rule_field == 3'd2;
    assign write_xor_mask[rule] = access_write && rule_space && rule_index == 2'(rule) && rule_field == 3'd3;
    assign write_rule_ctrl[rule] = access_write && rule_space && rule_index == 2'(rule) && rule_field == 3'd4;

    liu_clock_gate u_gate_match_mask (
      .clk       (clk),
      .enable    (write_match_mask[rule]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (match_mask_clock)
    );

    liu_clock_gate u_gate_match_value (
      .clk       (clk),
      .enable    (write_match_value[rule]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (match_value_clock)
    );

    liu_clock_gate u_gate_lane_mask (
      .clk       (clk),
      .enable    (write_lane_mask[rule]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (lane_mask_clock)
    );

    liu_clock_gate u_gate_xor_mask (
      .clk       (clk),
      .enable    (write_xor_mask[rule]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (xor_mask_clock)
    );

    liu_clock_gate u_gate_active (
      .clk       (clk),
      .enable    (write_rule_ctrl[rule]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (active_clock)
    );

    // shadow set, written field by field
    always_ff @(posedge match_mask_clock) begin
      if (!rst_n)
        shadow_match_mask_field <= '0;
      else
        shadow_match_mask_field <= access_wdata[63:24];
    end

    always_ff @(posedge match_value_clock) begin
      if (!rst_n)
        shadow_match_value_field <= '0;
      else
        shadow_match_value_field <= access_wdata[63:24];
    end

    always_ff @(posedge lane_mask_clock) begin
      if (!rst_n)
        shadow_lane_mask_field <= '0;
      else
        shadow_lane_mask_field <= access_wdata[11:0];
    end

    always_ff @(posedge xor_mask_clock) begin
      if (!rst_n)
        shadow_xor_mask_field <= '0;
      else
        shadow_xor_mask_field <= access_wdata;
    end

    // active set, committed by the control write
    always_ff @(posedge active_clock) begin
      if (!rst_n) begin
        active_match_mask <= '0;
        active_match_value <= '0;
        active_lane_mask <= '0;
        active_xor_mask <= '0;
        active_mode <= '0;
        active_nth <= '0;
      end else begin
        active_match_mask <= shadow_match_mask_field;
        active_match_value <= shadow_match_value_field;
        active_lane_mask <= shadow_lane_mask_field;
        active_xor_mask <= shadow_xor_mask_field;
        active_mode <= access_wdata[1:0];
        active_nth <= access_wdata[31:16];
      end
    end

    assign shadow_match_mask[rule*40 +: 40] = shadow_match_mask_field;
    assign shadow_match_value[rule*40 +: 40] = shadow_match_value_field;
    assign shadow_lane_mask[rule*12 +: 12] = shadow_lane_mask_field;
    assign shadow_xor_mask[rule*64 +: 64] = shadow_xor_mask_field;
    assign rule_match_mask[rule*40 +: 40] = active_match_mask;
    assign rule_match_value[rule*40 +: 40] = active_match_value;
    assign rule_lane_mask[rule*12 +: 12] = active_lane_mask;
    assign rule_xor_mask[rule*64 +: 64] = active_xor_mask;
    assign rule_mode[rule*2 +: 2] = active_mode;
    assign rule_nth[rule*16 +: 16] = active_nth;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rule_commit <= '0;
    else
      rule_commit <= write_rule_ctrl;
  end

  // event capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++)
        event_increment[index] <= '0;
    end else begin
      event_increment[0] <= {3'd0, ev_alignment_loss};
      event_increment[1] <= {3'd0, ev_alignment_start};
      event_increment[2] <= ev_crc24_errors;
      event_increment[3] <= ev_closers_exceeded;
      for (int index = 0; index < RULES; index++)
        event_increment[4 + index] <= ev_rule_hits[index*4 +: 4];
      event_increment[8] <= {3'd0, ev_row};
      event_increment[9] <= ev_rebuilt;
    end
  end

  // counters
  // a clear lands in the cycle that samples the value, so the read returns
  // the count before the clear and an event in that cycle is kept
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign counter_clear[index] = access_read && access_clear && counter_space && counter_index == 4'(index);

    liu_counter #(
      .INC_WIDTH (4)
    ) u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (event_increment[index]),
      .clear     (counter_clear[index]),
      .value     (counter_value[index])
    );
  end

  // read data
  always_comb begin
    read_value = '0;
    if (counter_space) begin
      read_value = {32'd0, counter_value[counter_index]};
    end else if (rule_space) begin
      case (rule_field)
        3'd0:    read_value = {shadow_match_mask[rule_index*40 +: 40], 24'd0};
        3'd1:    read_value = {shadow_match_value[rule_index*40 +: 40], 24'd0};
        3'd2:    read_value = {52'd0, shadow_lane_mask[rule_index*12 +: 12]};
        3'd3:    read_value = shadow_xor_mask[rule_index*64 +: 64];
        3'd4:    read_value = {32'd0, rule_nth[rule_index*16 +: 16], 7'd0, rule_armed[rule_index], 6'd0, rule_mode[rule_index*2 +: 2]};
        3'd5:    read_value = {40'd0, rule_term[rule_index*24 +: 24]};
        default: read_value = '0;
      endcase
    end else begin
      case (access_address)
        REG_ALIGN_CTRL:       read_value = {63'd0, align_enable};
        REG_ALIGN_STATUS:     read_value = {51'd0, lanes_started, aligned};
        REG_ID:               read_value = {52'd0, 4'(CLOSERS_PER_ROW), ID_CODE};
        default:              read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_rvalid <= 1'b0;
      top_rdata <= '0;
    end else begin
      top_rvalid <= access_read;
      top_rdata <= access_read ? read_value : '0;
    end
  end

endmodule
