module liu_rx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [66:0] rx_data,
  input  logic        rx_valid,
  input  logic [12:0] metaframe_length,
  input  logic        aln_restart,
  input  logic        aln_read,
  output logic        aln_push,
  output logic        aln_overflow,
  output logic        aln_lock,
  output logic [66:0] row_word,
  output logic        row_valid,
  output logic        block_lock,
  output logic        metaframe_lock,
  output logic [6:0]  bit_offset,
  output logic        ev_invalid_header,
  output logic        ev_block_lock_loss,
  output logic        ev_metaframe_lock_loss,
  output logic        ev_crc32_error,
  output logic        ev_overflow,
  output logic        ev_word_written
);

  // word boundary
  logic [66:0] aligned_word;
  logic        aligned_valid;
  logic        aligned_lock_loss;

  liu_rx_block_lock u_block_lock (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .word(aligned_word),
    .word_valid(aligned_valid),
    .block_lock(block_lock),
    .bit_offset(bit_offset),
    .ev_invalid_header(ev_invalid_header),
    .ev_block_lock_loss(aligned_lock_loss)
  );

  assign ev_block_lock_loss = aligned_lock_loss;

  // inversion and scrambling undone
  logic [1:0]  plain_header;
  logic [63:0] plain_payload;
  logic        plain_valid;
  logic        plain_lock_loss;
  logic        sync_word;
  logic        state_word;
  logic        plain_word;
  logic        state_mismatch;
  logic        next_in_lock;

  liu_rx_descrambler u_descrambler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word(aligned_word),
    .word_valid(aligned_valid),
    .word_lock_loss(aligned_lock_loss),
    .in_lock(next_in_lock),
    .plain_header(plain_header),
    .plain_payload(plain_payload),
    .plain_valid(plain_valid),
    .plain_lock_loss(plain_lock_loss),
    .sync_word(sync_word),
    .state_word(state_word),
    .plain_word(plain_word),
    .state_mismatch(state_mismatch)
  );

  // metaframe lock and row format
  logic [66:0] lane_word;
  logic        lane_valid;
  logic        frame_start;
  logic        word_in_lock;

  liu_rx_metaframe u_metaframe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .metaframe_length(metaframe_length),
    .plain_header(plain_header),
    .plain_payload(plain_payload),
    .plain_valid(plain_valid),
    .block_lock_loss(plain_lock_loss),
    .sync_word(sync_word),
    .state_word(state_word),
    .plain_word(plain_word),
    .state_mismatch(state_mismatch),
    .row_word(lane_word),
    .row_valid(lane_valid),
    .frame_start(frame_start),
    .word_in_lock(word_in_lock),
    .metaframe_lock(metaframe_lock),
    .next_in_lock(next_in_lock),
    .ev_metaframe_lock_loss(ev_metaframe_lock_loss)
  );

  assign aln_lock = metaframe_lock;

  // diagnostic crc
  liu_rx_crc32 u_crc32 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .plain_header(plain_header),
    .plain_payload(plain_payload),
    .plain_valid(plain_valid),
    .frame_start(frame_start),
    .word_in_lock(word_in_lock),
    .ev_crc32_error(ev_crc32_error)
  );

  // alignment fifo
  liu_rx_align_fifo u_align_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_word(lane_word),
    .write_valid(lane_valid),
    .frame_start(frame_start),
    .aln_restart(aln_restart),
    .aln_read(aln_read),
    .aln_push(aln_push),
    .aln_overflow(aln_overflow),
    .row_word(row_word),
    .row_valid(row_valid),
    .ev_overflow(ev_overflow),
    .ev_word_written(ev_word_written)
  );

endmodule
