module liu_rx_crc32
  import liu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  plain_header,
  input  logic [63:0] plain_payload,
  input  logic        plain_valid,
  input  logic        frame_start,
  input  logic        word_in_lock,
  output logic        ev_crc32_error
);

  localparam logic [32*32-1:0] STATE_ROWS = crc32_state_rows();
  localparam logic [32*64-1:0] WORD_ROWS = crc32_word_rows();
  localparam logic [31:0] START_TERM = crc32_fold(32'hFFFF_FFFF, 64'd0);

  // word term, with the state and crc fields read as zero
  logic        plain_control;
  logic        state_type;
  logic        diagnostic_type;
  logic [31:0] high_term;
  logic [31:0] middle_term;
  logic [31:0] low_term;
  logic [31:0] word_term;

  assign plain_control = plain_header == HEADER_CONTROL;
  assign state_type = plain_control & (plain_payload[63:58] == TYPE_SCRAMBLER_STATE);
  assign diagnostic_type = plain_control & (plain_payload[63:58] == TYPE_DIAGNOSTIC);

  for (genvar i = 0; i < 32; i++) begin : g_word_term
    assign high_term[i] = ^(WORD_ROWS[64 * i + 58 +: 6] & plain_payload[63:58]);
    assign middle_term[i] = ^(WORD_ROWS[64 * i + 32 +: 26] & plain_payload[57:32]);
    assign low_term[i] = ^(WORD_ROWS[64 * i +: 32] & plain_payload[31:0]);
  end

  assign word_term = high_term ^
                     (state_type ? 32'd0 : middle_term) ^
                     ((state_type | diagnostic_type) ? 32'd0 : low_term);

  // gates and the registers behind them take a registered copy of rst_n, which comes too
  // late for a gate enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic        term_clock;
  logic [31:0] term;
  logic [31:0] term_field;
  logic        term_valid;
  logic        term_diagnostic;

  liu_clock_gate u_gate_term (
    .clk       (clk),
    .enable    (plain_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (term_clock)
  );

  always_ff @(posedge term_clock) begin
    if (!local_rst_n) begin
      term <= '0;
      term_field <= '0;
      term_diagnostic <= 1'b0;
    end else begin
      term <= word_term;
      term_field <= plain_payload[31:0];
      term_diagnostic <= diagnostic_type;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= plain_valid;
    end
  end

  // running crc, one word per cycle, and the field compare at a diagnostic word
  logic [31:0] crc;
  logic [31:0] state_term;
  logic [31:0] next_crc;
  logic        armed;
  logic        check;

  for (genvar i = 0; i < 32; i++) begin : g_state_term
    assign state_term[i] = ^(STATE_ROWS[32 * i +: 32] & crc);
  end

  assign next_crc = (frame_start ? START_TERM : state_term) ^ term;
  assign check = term_valid & term_diagnostic & armed & word_in_lock & ~frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= '0;
      armed <= 1'b0;
      ev_crc32_error <= 1'b0;
    end else begin
      ev_crc32_error <= check & (~next_crc != term_field);
      if (term_valid) begin
        crc <= next_crc;
        if (frame_start) begin
          armed <= 1'b1;
        end else if (term_diagnostic || !word_in_lock) begin
          armed <= 1'b0;
        end
      end
    end
  end

endmodule
