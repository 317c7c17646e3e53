module liu_tx_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [66:0]     row_word,
  input  logic            row_valid,
  input  logic [6:0]      delay,
  input  logic            delay_write,
  input  logic [3*64-1:0] frame_mask,
  input  logic [3*64-1:0] frame_value,
  input  logic [2:0]      frame_overwrite,
  input  logic [3*2-1:0]  frame_header_flip,
  input  logic [3*2-1:0]  frame_mode,
  input  logic [3*16-1:0] frame_nth,
  input  logic [2:0]      frame_commit,
  output logic [2:0]      frame_armed,
  output logic [66:0]     tx_data,
  output logic            tx_valid,
  output logic            ev_word_sent,
  output logic [2:0]      ev_frame_hits
);

  // delay line
  logic [65:0] delayed_word;
  logic [2:0]  delayed_kind;
  logic        delayed_valid;

  liu_tx_delay u_delay (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_word(row_word),
    .row_valid(row_valid),
    .delay(delay),
    .delay_write(delay_write),
    .delayed_word(delayed_word),
    .delayed_kind(delayed_kind),
    .delayed_valid(delayed_valid)
  );

  // framing rules
  logic [65:0] framed_word;
  logic [2:0]  framed_kind;
  logic [57:0] framed_side;
  logic        framed_valid;

  liu_tx_framing u_framing (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_in(delayed_word),
    .kind_in(delayed_kind),
    .valid_in(delayed_valid),
    .frame_mask(frame_mask),
    .frame_value(frame_value),
    .frame_overwrite(frame_overwrite),
    .frame_header_flip(frame_header_flip),
    .frame_mode(frame_mode),
    .frame_nth(frame_nth),
    .frame_commit(frame_commit),
    .frame_armed(frame_armed),
    .frame_hits(ev_frame_hits),
    .word_out(framed_word),
    .kind_out(framed_kind),
    .side_out(framed_side),
    .valid_out(framed_valid)
  );

  // crc32 inserted into diagnostic words
  logic [65:0] checked_word;
  logic [2:0]  checked_kind;
  logic [57:0] checked_side;
  logic        checked_valid;

  liu_tx_crc32 u_crc32 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_in(framed_word),
    .kind_in(framed_kind),
    .side_in(framed_side),
    .valid_in(framed_valid),
    .word_out(checked_word),
    .kind_out(checked_kind),
    .side_out(checked_side),
    .valid_out(checked_valid)
  );

  // scrambler
  logic [65:0] scrambled_word;
  logic        scrambled_valid;

  liu_tx_scrambler u_scrambler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_in(checked_word),
    .kind_in(checked_kind),
    .side_in(checked_side),
    .valid_in(checked_valid),
    .word_out(scrambled_word),
    .valid_out(scrambled_valid)
  );

  // disparity and inversion bit
  logic [66:0] line_data;
  logic        line_valid;

  liu_tx_disparity u_disparity (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_in(scrambled_word),
    .valid_in(scrambled_valid),
    .data_out(line_data),
    .valid_out(line_valid)
  );

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= line_valid;
      if (line_valid) begin
        tx_data <= line_data;
      end
    end
  end

  assign ev_word_sent = tx_valid;

endmodule
