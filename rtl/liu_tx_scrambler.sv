module liu_tx_scrambler
  import liu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [65:0] word_in,
  input  logic [2:0]  kind_in,
  input  logic [57:0] side_in,
  input  logic        valid_in,
  output logic [65:0] word_out,
  output logic        valid_out
);

  localparam int SYNC = 0;
  localparam int STATE = 1;

  // 64 steps of x^58 + x^39 + 1, first output bit onto payload bit 63
  function automatic logic [63:0] keystream(input logic [57:0] state);
    logic [57:0] shift;
    logic [63:0] result;
    logic        feedback;
    shift = state;
    for (int i = 0; i < 64; i++) begin
      feedback = shift[57] ^ shift[38];
      shift = {shift[56:0], feedback};
      result[63 - i] = feedback;
    end
    return result;
  endfunction

  // a scrambler state word loads the state and goes out plain, like a sync word, so one
  // key network serves both the payload and the next state
  logic [57:0] scrambler_state;
  logic [57:0] start_state;
  logic [63:0] key;
  logic        scrambled;

  assign start_state = kind_in[STATE] ? side_in : scrambler_state;
  assign key = keystream(start_state);
  assign scrambled = ~kind_in[SYNC] & ~kind_in[STATE];

  // after 64 steps the state holds the last 58 key bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrambler_state <= SCRAMBLER_RESET;
    end else if (valid_in) begin
      scrambler_state <= key[57:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // gates open in reset on a registered copy of rst_n, which comes too late for a gate
  // enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic word_clock;

  liu_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (valid_in),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_out[65:64] <= word_in[65:64];
    word_out[63:0] <= word_in[63:0] ^ (scrambled ? key : 64'd0);
  end

endmodule
