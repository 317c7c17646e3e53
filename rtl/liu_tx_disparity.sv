module liu_tx_disparity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [65:0] word_in,
  input  logic        valid_in,
  output logic [66:0] data_out,
  output logic        valid_out
);

  function automatic logic [3:0] ones_of_byte(input logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, bits[i]};
    end
    return count;
  endfunction

  // gates open in reset on a registered copy of rst_n, which comes too late for a gate
  // enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // ones per payload byte
  logic            count_clock;
  logic [65:0]     count_word;
  logic [7:0][3:0] byte_ones;
  logic [1:0]      count_header_ones;
  logic            count_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= valid_in;
    end
  end

  liu_clock_gate u_gate_count (
    .clk       (clk),
    .enable    (valid_in),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_word <= word_in;
    for (int i = 0; i < 8; i++) begin
      byte_ones[i] <= ones_of_byte(word_in[8*i +: 8]);
    end
    count_header_ones <= {1'b0, word_in[65]} + {1'b0, word_in[64]};
  end

  // ones in the payload, summed as a tree
  logic [3:0][4:0] pair_ones;
  logic [1:0][5:0] quad_ones;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_ones[i] = {1'b0, byte_ones[2*i]} + {1'b0, byte_ones[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad_ones[i] = {1'b0, pair_ones[2*i]} + {1'b0, pair_ones[2*i + 1]};
    end
  end

  logic        sum_clock;
  logic [65:0] sum_word;
  logic [6:0]  sum_payload_ones;
  logic [1:0]  sum_header_ones;
  logic        sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= count_valid;
    end
  end

  liu_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (count_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_word <= count_word;
    sum_payload_ones <= {1'b0, quad_ones[0]} + {1'b0, quad_ones[1]};
    sum_header_ones <= count_header_ones;
  end

  // word disparity D over bits 65:0 is 2 * ones - 66, and each candidate change of the
  // running disparity counts the inversion bit as sent
  logic [6:0] word_ones;
  logic [7:0] plain_change_next;
  logic [7:0] inverted_change_next;

  assign word_ones = sum_payload_ones + {5'd0, sum_header_ones};
  assign plain_change_next = {word_ones, 1'b1} - 8'd68;
  assign inverted_change_next = 8'd63 + {5'd0, sum_header_ones, 1'b0} - {sum_payload_ones, 1'b0};

  logic        change_clock;
  logic [65:0] change_word;
  logic        change_positive;
  logic [7:0]  plain_change;
  logic [7:0]  inverted_change;
  logic        change_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= sum_valid;
    end
  end

  liu_clock_gate u_gate_change (
    .clk       (clk),
    .enable    (sum_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (change_clock)
  );

  always_ff @(posedge change_clock) begin
    change_word <= sum_word;
    change_positive <= word_ones > 7'd33;
    plain_change <= plain_change_next;
    inverted_change <= inverted_change_next;
  end

  // running disparity loop, one word per cycle
  logic [9:0]  running;
  logic        running_zero;
  logic        invert;
  logic [10:0] plain_sum;
  logic [10:0] inverted_sum;
  logic [9:0]  plain_next;
  logic [9:0]  inverted_next;

  assign running_zero = running == 10'd0;
  // the plain word's disparity counts the inversion bit as zero, so it is odd and never zero
  assign invert = ~running_zero & (running[9] == ~change_positive);

  assign plain_sum = {running[9], running} + {{3{plain_change[7]}}, plain_change};
  assign inverted_sum = {running[9], running} + {{3{inverted_change[7]}}, inverted_change};

  // invalid headers can still push the running disparity one way, so it saturates at
  // 10 bits rather than wrap and change sign
  assign plain_next = (plain_sum[10] != plain_sum[9]) ? {plain_sum[10], {9{~plain_sum[10]}}} : plain_sum[9:0];
  assign inverted_next = (inverted_sum[10] != inverted_sum[9]) ? {inverted_sum[10], {9{~inverted_sum[10]}}} : inverted_sum[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
    end else if (change_valid) begin
      running <= invert ? inverted_next : plain_next;
    end
  end

  assign data_out = {invert, change_word[65:64], change_word[63:0] ^ {64{invert}}};
  assign valid_out = change_valid;

endmodule
