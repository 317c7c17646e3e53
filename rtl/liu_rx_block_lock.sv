module liu_rx_block_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [66:0] rx_data,
  input  logic        rx_valid,
  output logic [66:0] word,
  output logic        word_valid,
  output logic        block_lock,
  output logic [6:0]  bit_offset,
  output logic        ev_invalid_header,
  output logic        ev_block_lock_loss
);

  // previous valid word, earlier in serial order
  logic [66:0]  previous_word;
  logic [133:0] word_pair;

  assign word_pair = {previous_word, rx_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_word <= '0;
    end else if (rx_valid) begin
      previous_word <= rx_data;
    end
  end

  // header bits at the current offset, chosen by a one-hot copy of it
  logic [66:0] offset_select;
  logic [66:0] first_header_bits;
  logic [66:0] second_header_bits;
  logic        header_valid;

  for (genvar i = 0; i < 67; i++) begin : g_header_bits
    assign first_header_bits[i] = word_pair[132 - i];
    assign second_header_bits[i] = word_pair[131 - i];
  end

  assign header_valid = (|(first_header_bits & offset_select)) ^ (|(second_header_bits & offset_select));

  // hunting and lock state
  logic [6:0] next_offset;
  logic [5:0] good_count;
  logic [5:0] window_count;
  logic [3:0] invalid_count;
  logic       lock_loss;

  assign next_offset = (bit_offset == 7'd66) ? 7'd0 : bit_offset + 7'd1;

  // gates and the registers behind them take a registered copy of rst_n, which comes too
  // late for a gate enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // the offset holds while in lock, and slips on an invalid header while hunting
  logic hunt_clock;

  liu_clock_gate u_gate_hunt (
    .clk       (clk),
    .enable    (~block_lock),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (hunt_clock)
  );

  always_ff @(posedge hunt_clock) begin
    if (!local_rst_n) begin
      bit_offset <= '0;
      offset_select <= 67'd1;
    end else if (rx_valid && !block_lock && !header_valid) begin
      bit_offset <= next_offset;
      offset_select <= {offset_select[65:0], offset_select[66]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_lock <= 1'b0;
      good_count <= '0;
      window_count <= '0;
      invalid_count <= '0;
      lock_loss <= 1'b0;
    end else begin
      lock_loss <= 1'b0;
      if (rx_valid && !block_lock) begin
        if (!header_valid) begin
          good_count <= '0;
        end else if (good_count == 6'd63) begin
          block_lock <= 1'b1;
          good_count <= '0;
          window_count <= '0;
          invalid_count <= '0;
        end else begin
          good_count <= good_count + 6'd1;
        end
      end else if (rx_valid) begin
        if (!header_valid && invalid_count == 4'd15) begin
          block_lock <= 1'b0;
          window_count <= '0;
          invalid_count <= '0;
          lock_loss <= 1'b1;
        end else if (window_count == 6'd63) begin
          window_count <= '0;
          invalid_count <= '0;
        end else begin
          window_count <= window_count + 6'd1;
          invalid_count <= invalid_count + {3'd0, ~header_valid};
        end
      end
    end
  end

  // coarse shift by multiples of eight
  logic [137:0] pair_padded;
  logic [73:0]  coarse_shifted;
  logic         coarse_clock;
  logic [73:0]  coarse_word;
  logic [2:0]   fine_offset;
  logic         coarse_valid;
  logic         coarse_invalid;

  assign pair_padded = {word_pair, 4'd0};
  assign coarse_shifted = 74'((pair_padded << {bit_offset[6:3], 3'd0}) >> 64);

  liu_clock_gate u_gate_coarse (
    .clk       (clk),
    .enable    (rx_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    if (!local_rst_n) begin
      coarse_word <= '0;
      fine_offset <= '0;
    end else begin
      coarse_word <= coarse_shifted;
      fine_offset <= bit_offset[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      coarse_invalid <= 1'b0;
    end else begin
      coarse_valid <= rx_valid & block_lock;
      coarse_invalid <= rx_valid & block_lock & ~header_valid;
    end
  end

  // fine shift
  logic [66:0] fine_shifted;
  logic        fine_clock;

  assign fine_shifted = 67'((coarse_word << fine_offset) >> 7);

  liu_clock_gate u_gate_fine (
    .clk       (clk),
    .enable    (coarse_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (fine_clock)
  );

  always_ff @(posedge fine_clock) begin
    if (!local_rst_n) begin
      word <= '0;
    end else begin
      word <= fine_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ev_invalid_header <= 1'b0;
      ev_block_lock_loss <= 1'b0;
    end else begin
      word_valid <= coarse_valid;
      ev_invalid_header <= coarse_invalid;
      ev_block_lock_loss <= lock_loss;
    end
  end

endmodule
