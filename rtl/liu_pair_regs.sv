module liu_pair_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            reg_write,
  input  logic            reg_read,
  input  logic [11:0]     reg_addr,
  input  logic [63:0]     reg_wdata,
  output logic [63:0]     reg_rdata,
  output logic            reg_rvalid,

  output logic [12:0]     metaframe_length [2],
  output logic [6:0]      tx_delay [2],
  output logic [1:0]      tx_delay_write,
  output logic [3*64-1:0] frame_mask [2],
  output logic [3*64-1:0] frame_value [2],
  output logic [2:0]      frame_overwrite [2],
  output logic [3*2-1:0]  frame_header_flip [2],
  output logic [3*2-1:0]  frame_mode [2],
  output logic [3*16-1:0] frame_nth [2],
  output logic [2:0]      frame_commit [2],
  input  logic [2:0]      frame_armed [2],

  input  logic [1:0]      block_lock,
  input  logic [1:0]      metaframe_lock,
  input  logic [6:0]      bit_offset [2],
  input  logic [1:0]      ev_invalid_header,
  input  logic [1:0]      ev_block_lock_loss,
  input  logic [1:0]      ev_metaframe_lock_loss,
  input  logic [1:0]      ev_crc32_error,
  input  logic [1:0]      ev_overflow,
  input  logic [1:0]      ev_word_written,
  input  logic [1:0]      ev_word_sent,
  input  logic [2:0]      ev_frame_hits [2]
);

  import liu_pkg::*;

  localparam int SLOTS = 2;
  localparam int FRAMING_RULES = 3;
  localparam int COUNTERS = 10;

  logic        core_reset;
  logic        access_write;
  logic        access_read;
  logic        access_clear;
  logic        access_slot;
  logic [7:0]  access_address;
  logic [63:0] access_wdata;
  logic        framing_space;
  logic [1:0]  framing_index;
  logic [1:0]  framing_field;
  logic        counter_space;
  logic [3:0]  counter_index;
  logic [63:0] slot_read_value [SLOTS];
  logic        unused_address;

  assign core_reset = !rst_n;
  assign unused_address = ^reg_addr[10:9];

  // gates and the registers behind them take a registered copy of rst_n, which comes too
  // late for a gate enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // the partition registers the bus at its input, so the access is used as it arrives
  assign access_write = reg_write;
  assign access_read = reg_read;
  assign access_clear = reg_addr[11];
  assign access_slot = reg_addr[8];
  assign access_address = reg_addr[7:0];
  assign access_wdata = reg_wdata;

  // address decode
  assign framing_space = (access_address[7:4] == 4'h1) && (access_address[3:2] != 2'd3);
  assign framing_index = access_address[3:2];
  assign framing_field = access_address[1:0];
  assign counter_space = (access_address[7:4] == 4'h8) && (access_address[3:0] < 4'(COUNTERS));
  assign counter_index = access_address[3:0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                          slot_write;
    logic                          length_write;
    logic                          length_clock;
    logic [12:0]                   lane_metaframe_length;
    logic [6:0]                    delay;
    logic [FRAMING_RULES*64-1:0]   shadow_mask;
    logic [FRAMING_RULES*64-1:0]   shadow_value;
    logic [FRAMING_RULES*64-1:0]   active_mask;
    logic [FRAMING_RULES*64-1:0]   active_value;
    logic [FRAMING_RULES-1:0]      active_overwrite;
    logic [FRAMING_RULES*2-1:0]    active_header_flip;
    logic [FRAMING_RULES*2-1:0]    active_mode;
    logic [FRAMING_RULES*16-1:0]   active_nth;
    logic [FRAMING_RULES-1:0]      write_ctrl;
    logic [COUNTERS-1:0]           counter_clear;
    logic [COUNTERS-1:0]           counter_event;
    logic [COUNTERS*32-1:0]        counter_value;

    assign slot_write = access_write && access_slot == 1'(slot);
    assign length_write = slot_write && access_address == REG_MF_LEN;

    // lane registers
    liu_clock_gate u_gate_length (
      .clk       (clk),
      .enable    (length_write),
      .reset     (~local_rst_n),
      .scan_en   (scan_en),
      .gated_clk (length_clock)
    );

    always_ff @(posedge length_clock) begin
      if (!local_rst_n)
        lane_metaframe_length <= METAFRAME_LENGTH_RESET;
      else
        lane_metaframe_length <= access_wdata[12:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay <= '0;
        tx_delay_write[slot] <= 1'b0;
      end else begin
        tx_delay_write[slot] <= 1'b0;
        if (slot_write && access_address == REG_TX_DELAY) begin
          delay <= access_wdata[6:0];
          tx_delay_write[slot] <= 1'b1;
        end
      end
    end

    assign metaframe_length[slot] = lane_metaframe_length;
    assign tx_delay[slot] = delay;

    // framing rules
    for (genvar rule = 0; rule < FRAMING_RULES; rule++) begin : g_framing
      logic write_mask;
      logic write_value;
      logic mask_clock;
      logic value_clock;
      logic active_clock;
      logic [63:0] shadow_mask_field;
      logic [63:0] shadow_value_field;
      logic [63:0] active_mask_field;
      logic [63:0] active_value_field;
      logic        active_overwrite_field;
      logic [1:0]  active_header_flip_field;
      logic [1:0]  active_mode_field;
      logic [15:0] active_nth_field;

      assign write_mask = slot_write && framing_space && framing_index == 2'(rule) && framing_field == 2'd0;
      assign write_value = slot_write && framing_space && framing_index == 2'(rule) && framing_field == 2'd1;
      assign write_ctrl[rule] = slot_write && framing_space && framing_index == 2'(rule) && framing_field == 2'd2;

      liu_clock_gate u_gate_mask (
        .clk       (clk),
        .enable    (write_mask),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .gated_clk (mask_clock)
      );

      liu_clock_gate u_gate_value (
        .clk       (clk),
        .enable    (write_value),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .gated_clk (value_clock)
      );

      liu_clock_gate u_gate_active (
        .clk       (clk),
        .enable    (write_ctrl[rule]),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .gated_clk (active_clock)
      );

      always_ff @(posedge mask_clock) begin
        if (!rst_n)
          shadow_mask_field <= '0;
        else
          shadow_mask_field <= access_wdata;
      end

      always_ff @(posedge value_clock) begin
        if (!rst_n)
          shadow_value_field <= '0;
        else
          shadow_value_field <= access_wdata;
      end

      always_ff @(posedge active_clock) begin
        if (!rst_n) begin
          active_mask_field <= '0;
          active_value_field <= '0;
          active_overwrite_field <= 1'b0;
          active_header_flip_field <= '0;
          active_mode_field <= '0;
          active_nth_field <= '0;
        end else begin
          active_mask_field <= shadow_mask_field;
          active_value_field <= shadow_value_field;
          active_overwrite_field <= access_wdata[2];
          active_header_flip_field <= access_wdata[5:4];
          active_mode_field <= access_wdata[1:0];
          active_nth_field <= access_wdata[31:16];
        end
      end

      assign shadow_mask[rule*64 +: 64] = shadow_mask_field;
      assign shadow_value[rule*64 +: 64] = shadow_value_field;
      assign active_mask[rule*64 +: 64] = active_mask_field;
      assign active_value[rule*64 +: 64] = active_value_field;
      assign active_overwrite[rule] = active_overwrite_field;
      assign active_header_flip[rule*2 +: 2] = active_header_flip_field;
      assign active_mode[rule*2 +: 2] = active_mode_field;
      assign active_nth[rule*16 +: 16] = active_nth_field;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        frame_commit[slot] <= '0;
      else
        frame_commit[slot] <= write_ctrl;
    end

    assign frame_mask[slot] = active_mask;
    assign frame_value[slot] = active_value;
    assign frame_overwrite[slot] = active_overwrite;
    assign frame_header_flip[slot] = active_header_flip;
    assign frame_mode[slot] = active_mode;
    assign frame_nth[slot] = active_nth;

    // counters
    // a clear lands in the cycle that samples the value, so the read returns
    // the count before the clear and an event in that cycle is kept
    assign counter_event = {ev_frame_hits[slot], ev_word_sent[slot], ev_word_written[slot], ev_overflow[slot],
                            ev_crc32_error[slot], ev_metaframe_lock_loss[slot], ev_block_lock_loss[slot],
                            ev_invalid_header[slot]};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
      assign counter_clear[index] = access_read && access_clear && access_slot == 1'(slot)
                                 && counter_space && counter_index == 4'(index);

      liu_counter #(
        .INC_WIDTH (1)
      ) u_counter (
        .clk       (clk),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .increment (counter_event[index]),
        .clear     (counter_clear[index]),
        .value     (counter_value[index*32 +: 32])
      );
    end

    // slot read data
    always_comb begin
      slot_read_value[slot] = '0;
      if (counter_space) begin
        slot_read_value[slot] = {32'd0, counter_value[counter_index*32 +: 32]};
      end else if (framing_space) begin
        case (framing_field)
          2'd0:    slot_read_value[slot] = shadow_mask[framing_index*64 +: 64];
          2'd1:    slot_read_value[slot] = shadow_value[framing_index*64 +: 64];
          2'd2:    slot_read_value[slot] = {32'd0, active_nth[framing_index*16 +: 16], 7'd0,
                                            frame_armed[slot][framing_index], 2'd0,
                                            active_header_flip[framing_index*2 +: 2], 1'b0,
                                            active_overwrite[framing_index], active_mode[framing_index*2 +: 2]};
          default: slot_read_value[slot] = '0;
        endcase
      end else begin
        case (access_address)
          REG_MF_LEN:        slot_read_value[slot] = {51'd0, lane_metaframe_length};
          REG_TX_DELAY:      slot_read_value[slot] = {57'd0, delay};
          REG_RX_STATUS:     slot_read_value[slot] = {55'd0, bit_offset[slot], metaframe_lock[slot], block_lock[slot]};
          default:           slot_read_value[slot] = '0;
        endcase
      end
    end
  end

  // read answer, then the zero of the cycle after it
  // reg_rdata resets on rst_n rather than the delayed copy, so that it is zero whenever
  // reg_rvalid is low, in the first cycle of a reset too, and its gate is open in every
  // cycle in which it holds an answer
  logic read_clock;

  liu_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (access_read | reg_rvalid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= access_read ? slot_read_value[access_slot] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= access_read;
    end
  end

endmodule
