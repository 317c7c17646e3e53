module liu_tx_delay
  import liu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [66:0] row_word,
  input  logic        row_valid,
  input  logic [6:0]  delay,
  input  logic        delay_write,
  output logic [65:0] delayed_word,
  output logic [2:0]  delayed_kind,
  output logic        delayed_valid
);

  localparam logic [2:0] FILLER_FLAGS = {1'b1, HEADER_CONTROL};

  // a reset or a delay write starts a new period, and the word in that cycle is its first
  logic       accept;
  logic       restart;
  logic       delay_zero;
  logic       filled;
  logic       take_memory;
  logic       take_filler;
  logic [6:0] write_address;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] received;

  assign accept = row_valid & rst_n;
  assign restart = ~rst_n | delay_write;
  assign delay_zero = delay == 7'd0;
  assign filled = received >= delay;
  assign take_memory = accept & ~restart & ~delay_zero & filled;
  assign take_filler = accept & ~delay_zero & (restart | ~filled);
  assign write_address = delay_write ? 7'd0 : write_pointer;

  // read pointer trails the write pointer by the delay, so a delay of 1 to 127 never
  // reads the address being written; a delay of 0 takes the bypass register
  always_ff @(posedge clk) begin
    if (restart) begin
      write_pointer <= {6'd0, accept};
      read_pointer <= {6'd0, accept} - delay;
      received <= {6'd0, accept};
    end else if (accept) begin
      write_pointer <= write_pointer + 7'd1;
      read_pointer <= read_pointer + 7'd1;
      if (received != 7'd127) begin
        received <= received + 7'd1;
      end
    end
  end

  // payload in the macro
  logic [63:0] read_payload;

  liu_sram_128x64 u_payload (
    .clk(clk),
    .write_enable(accept),
    .write_address(write_address),
    .write_data(row_word[63:0]),
    .read_enable(take_memory),
    .read_address(read_pointer),
    .read_data(read_payload)
  );

  // framing flag and header in flops, read beside the macro
  logic [2:0] flag_words [128];

  // the block gates take row_valid rather than accept and have no reset, because rst_n
  // comes too late for a gate enable and no word is read before it is written
  for (genvar block = 0; block < 16; block++) begin : flag_memory
    logic            block_write;
    logic            block_clock;
    logic [7:0][2:0] word;

    assign block_write = row_valid && write_address[6:3] == 4'(block);

    liu_clock_gate u_gate (
      .clk       (clk),
      .enable    (block_write),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (block_clock)
    );

    // each word still decodes its whole address, so that the gate never decides what is
    // written
    always_ff @(posedge block_clock) begin
      for (int index = 0; index < 8; index++) begin
        if (accept && write_address == 7'(8*block + index)) begin
          word[index] <= row_word[66:64];
        end
      end
    end

    for (genvar index = 0; index < 8; index++) begin : g_word
      assign flag_words[8*block + index] = word[index];
    end
  end

  // gates open in reset on a registered copy of rst_n, which comes too late for a gate
  // enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // source of each output word
  logic        stage_valid;
  logic        stage_memory;
  logic        stage_filler;
  logic        stage_clock;
  logic [2:0]  stage_flags;
  logic [63:0] stage_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage_memory <= take_memory;
    stage_filler <= take_filler;
  end

  liu_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (row_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (take_memory) begin
      stage_flags <= flag_words[read_pointer];
    end else if (take_filler) begin
      stage_flags <= FILLER_FLAGS;
    end else begin
      stage_flags <= row_word[66:64];
    end
    stage_bypass <= row_word[63:0];
  end

  // the macro output meets only the source mux before a register, because its timing
  // is known from a typical-only model
  logic [63:0] payload;

  always_comb begin
    if (stage_memory) begin
      payload = read_payload;
    end else if (stage_filler) begin
      payload = SKIP_PATTERN;
    end else begin
      payload = stage_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= stage_valid;
    end
  end

  // framing word kind for the rules, found here to take it off their paths:
  // bit 0 sync, bit 1 scrambler state, bit 2 diagnostic
  logic delayed_clock;

  liu_clock_gate u_gate_delayed (
    .clk       (clk),
    .enable    (stage_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (delayed_clock)
  );

  always_ff @(posedge delayed_clock) begin
    delayed_word <= {stage_flags[1:0], payload};
    delayed_kind[0] <= stage_flags[2] & (payload[63:58] == TYPE_SYNC);
    delayed_kind[1] <= stage_flags[2] & (payload[63:58] == TYPE_SCRAMBLER_STATE);
    delayed_kind[2] <= stage_flags[2] & (payload[63:58] == TYPE_DIAGNOSTIC);
  end

endmodule
