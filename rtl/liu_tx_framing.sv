module liu_tx_framing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [65:0]     word_in,
  input  logic [2:0]      kind_in,
  input  logic            valid_in,
  input  logic [3*64-1:0] frame_mask,
  input  logic [3*64-1:0] frame_value,
  input  logic [2:0]      frame_overwrite,
  input  logic [3*2-1:0]  frame_header_flip,
  input  logic [3*2-1:0]  frame_mode,
  input  logic [3*16-1:0] frame_nth,
  input  logic [2:0]      frame_commit,
  output logic [2:0]      frame_armed,
  output logic [2:0]      frame_hits,
  output logic [65:0]     word_out,
  output logic [2:0]      kind_out,
  output logic [57:0]     side_out,
  output logic            valid_out
);

  localparam int DIAGNOSTIC = 2;

  localparam logic [1:0] MODE_EVERY = 2'd1;
  localparam logic [1:0] MODE_ONCE = 2'd2;
  localparam logic [1:0] MODE_NTH = 2'd3;

  // gates open in reset on a registered copy of rst_n, which comes too late for a gate
  // enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // kind_in has one bit per rule: sync, scrambler state, diagnostic
  logic [63:0] payload;
  logic [1:0]  header;

  assign payload = word_in[63:0];
  assign header = word_in[65:64];

  // rule decision, with a commit in this cycle already in force
  logic [2:0]       fire;
  logic [2:0][63:0] changed;

  for (genvar f = 0; f < 3; f++) begin : g_rule
    logic [1:0]  mode;
    logic [63:0] mask;
    logic [63:0] value;
    logic [15:0] nth;
    logic [15:0] reload;
    logic        armed_now;
    logic [15:0] remaining_now;
    logic        due;
    logic        eligible;
    logic        match;
    logic        armed;
    logic [15:0] remaining;

    assign mode = frame_mode[2*f +: 2];
    assign mask = frame_mask[64*f +: 64];
    assign value = frame_value[64*f +: 64];
    assign nth = frame_nth[16*f +: 16];
    assign armed_now = frame_commit[f] | armed;

    // words still to pass before the next nth hit; an nth of 0 or 1 fires on every word
    assign reload = (nth[15:1] == 15'd0) ? 16'd0 : nth - 16'd1;
    assign remaining_now = frame_commit[f] ? reload : remaining;
    assign due = frame_commit[f] ? (nth[15:1] == 15'd0) : (remaining == 16'd0);
    assign eligible = (mode == MODE_EVERY) |
                      ((mode == MODE_ONCE) & armed_now) |
                      ((mode == MODE_NTH) & due);
    assign match = valid_in & kind_in[f];
    assign fire[f] = match & eligible;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed <= 1'b0;
        remaining <= 16'd0;
      end else begin
        armed <= armed_now & ~(fire[f] & (mode == MODE_ONCE));
        if (match && mode == MODE_NTH) begin
          remaining <= due ? reload : remaining_now - 16'd1;
        end else begin
          remaining <= remaining_now;
        end
      end
    end

    assign changed[f] = frame_overwrite[f] ? ((payload & ~mask) | (value & mask)) : (payload ^ mask);
    assign frame_armed[f] = armed;
  end

  // apply the rule that fired, header flips included
  logic [63:0] rule_payload;
  logic [1:0]  rule_header;
  logic [31:0] keep;
  logic [31:0] inject;

  always_comb begin
    rule_payload = payload;
    rule_header = header;
    for (int f = 0; f < 3; f++) begin
      if (fire[f]) begin
        rule_payload = changed[f];
        rule_header = header ^ frame_header_flip[2*f +: 2];
      end
    end
  end

  // crc field of a diagnostic word, applied after insertion as (crc & keep) ^ inject
  logic [31:0] low_mask;
  logic [31:0] low_value;

  assign low_mask = frame_mask[64*DIAGNOSTIC +: 32];
  assign low_value = frame_value[64*DIAGNOSTIC +: 32];

  always_comb begin
    if (!fire[DIAGNOSTIC]) begin
      keep = 32'hFFFF_FFFF;
      inject = 32'd0;
    end else if (frame_overwrite[DIAGNOSTIC]) begin
      keep = ~low_mask;
      inject = low_value & low_mask;
    end else begin
      keep = 32'hFFFF_FFFF;
      inject = low_mask;
    end
  end

  // the diagnostic crc field carries its inject term until insertion, and the side field
  // carries the keep term, or the received scrambler state of a scrambler state word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      frame_hits <= '0;
    end else begin
      valid_out <= valid_in;
      frame_hits <= fire;
    end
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
    word_out[65:64] <= rule_header;
    word_out[63:32] <= rule_payload[63:32];
    word_out[31:0] <= kind_in[DIAGNOSTIC] ? inject : rule_payload[31:0];
    kind_out <= kind_in;
    side_out <= kind_in[DIAGNOSTIC] ? {26'd0, keep} : payload[57:0];
  end

endmodule
