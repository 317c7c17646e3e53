module liu_tx_crc32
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
  output logic [2:0]  kind_out,
  output logic [57:0] side_out,
  output logic        valid_out
);

  localparam int SYNC = 0;
  localparam int STATE = 1;
  localparam int DIAGNOSTIC = 2;

  localparam logic [32*32-1:0] STATE_ROWS = crc32_state_rows();
  localparam logic [32*64-1:0] WORD_ROWS = crc32_word_rows();
  localparam logic [31:0] START_TERM = crc32_fold(32'hFFFF_FFFF, 64'd0);

  // word term, with the scrambler state and crc fields read as zero
  logic [63:0] covered;
  logic [31:0] word_term;

  assign covered[63:58] = word_in[63:58];
  assign covered[57:32] = kind_in[STATE] ? 26'd0 : word_in[57:32];
  assign covered[31:0] = (kind_in[STATE] | kind_in[DIAGNOSTIC]) ? 32'd0 : word_in[31:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      word_term[i] = ^(WORD_ROWS[64*i +: 64] & covered);
    end
  end

  // gates open in reset on a registered copy of rst_n, which comes too late for a gate
  // enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  logic        stage_clock;
  logic [31:0] term;
  logic [65:0] stage_word;
  logic [2:0]  stage_kind;
  logic [57:0] stage_side;
  logic        stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid_in;
    end
  end

  liu_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (valid_in),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    term <= word_term;
    stage_word <= word_in;
    stage_kind <= kind_in;
    stage_side <= side_in;
  end

  // running crc, one word per cycle, restarted by every sync word
  logic [31:0] crc;
  logic [31:0] state_term;
  logic [31:0] crc_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_term[i] = ^(STATE_ROWS[32*i +: 32] & crc);
    end
  end

  assign crc_next = (stage_kind[SYNC] ? START_TERM : state_term) ^ term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 32'hFFFF_FFFF;
    end else if (stage_valid) begin
      crc <= crc_next;
    end
  end

  // diagnostic field, the rule's keep and inject terms applied to the inserted crc
  logic [31:0] field;

  assign field = (~crc_next & stage_side[31:0]) ^ stage_word[31:0];

  assign word_out[65:32] = stage_word[65:32];
  assign word_out[31:0] = stage_kind[DIAGNOSTIC] ? field : stage_word[31:0];
  assign kind_out = stage_kind;
  assign side_out = stage_side;
  assign valid_out = stage_valid;

endmodule
