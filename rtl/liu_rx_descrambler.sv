module liu_rx_descrambler
  import liu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [66:0] word,
  input  logic        word_valid,
  input  logic        word_lock_loss,
  input  logic        in_lock,
  output logic [1:0]  plain_header,
  output logic [63:0] plain_payload,
  output logic        plain_valid,
  output logic        plain_lock_loss,
  output logic        sync_word,
  output logic        state_word,
  output logic        plain_word,
  output logic        state_mismatch
);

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

  // gates and the registers behind them take a registered copy of rst_n, which comes too
  // late for a gate enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // inversion undone, raw framing words found
  logic [63:0] raw_payload;
  logic        raw_control;

  assign raw_payload = word[63:0] ^ {64{word[66]}};
  assign raw_control = word[65:64] == HEADER_CONTROL;

  logic        stage_clock;
  logic [63:0] stage_payload;
  logic [1:0]  stage_header;
  logic        stage_valid;
  logic        stage_lock_loss;
  logic        stage_sync;
  logic        stage_state;

  liu_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (word_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (!local_rst_n) begin
      stage_payload <= '0;
      stage_header <= '0;
      stage_sync <= 1'b0;
      stage_state <= 1'b0;
    end else begin
      stage_payload <= raw_payload;
      stage_header <= word[65:64];
      stage_sync <= raw_control & (raw_payload == SYNC_PATTERN);
      stage_state <= raw_control & (raw_payload[63:58] == TYPE_SCRAMBLER_STATE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lock_loss <= 1'b0;
    end else begin
      stage_valid <= word_valid;
      stage_lock_loss <= word_lock_loss;
    end
  end

  // descramble, load from the word after a sync word
  logic [57:0] scrambler_state;
  logic        after_sync;
  logic        state_plain;
  logic        state_load;
  logic        state_kept;
  logic        scrambled;
  logic [63:0] running_key;
  logic [57:0] loaded_state;
  logic [63:0] descrambled;

  assign state_plain = stage_state & after_sync;
  assign scrambled = ~stage_sync & ~state_plain;
  assign running_key = keystream(scrambler_state);
  assign loaded_state = 58'(keystream(stage_payload[57:0]));
  assign descrambled = stage_payload ^ (scrambled ? running_key : 64'd0);

  // in lock the state runs on, and the word leaves with the running state in place of its
  // field, so that one bit error in the field is not taken downstream
  assign state_load = state_plain & ~in_lock;
  assign state_kept = state_plain & in_lock;

  // after 64 steps the state holds the last 58 key bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrambler_state <= SCRAMBLER_RESET;
      after_sync <= 1'b0;
    end else if (stage_valid) begin
      scrambler_state <= state_load ? loaded_state : running_key[57:0];
      after_sync <= stage_sync;
    end
  end

  // plain word
  logic plain_clock;

  liu_clock_gate u_gate_plain (
    .clk       (clk),
    .enable    (stage_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (plain_clock)
  );

  always_ff @(posedge plain_clock) begin
    if (!local_rst_n) begin
      plain_header <= '0;
      plain_payload <= '0;
      sync_word <= 1'b0;
      state_word <= 1'b0;
      plain_word <= 1'b0;
      state_mismatch <= 1'b0;
    end else begin
      plain_header <= stage_header;
      plain_payload[63:58] <= descrambled[63:58];
      plain_payload[57:0] <= state_kept ? scrambler_state : descrambled[57:0];
      sync_word <= stage_sync;
      state_word <= stage_state;
      plain_word <= ~scrambled;
      state_mismatch <= stage_payload[57:0] != scrambler_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plain_valid <= 1'b0;
      plain_lock_loss <= 1'b0;
    end else begin
      plain_valid <= stage_valid;
      plain_lock_loss <= stage_lock_loss;
    end
  end

endmodule
