module liu_lane_pair (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [66:0] rx_a_data,
  input  logic        rx_a_valid,
  input  logic [66:0] rx_b_data,
  input  logic        rx_b_valid,

  output logic [66:0] tx_a_data,
  output logic        tx_a_valid,
  output logic [66:0] tx_b_data,
  output logic        tx_b_valid,

  output logic [66:0] row_out_a,
  output logic [66:0] row_out_b,
  output logic        row_out_valid,
  input  logic [66:0] row_in_a,
  input  logic [66:0] row_in_b,
  input  logic        row_in_valid,

  output logic [1:0]  aln_push,
  output logic        aln_epoch,
  output logic [1:0]  aln_lock,
  output logic [1:0]  aln_overflow,
  input  logic        aln_restart,
  input  logic        aln_read,

  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [11:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,
  output logic        reg_rvalid,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // port input registers
  logic [1:0]  rx_valid_q;
  logic [66:0] row_in_q [2];
  logic        row_in_valid_q;
  logic        aln_restart_q;
  logic        aln_read_q;
  logic        reg_write_q;
  logic        reg_read_q;
  logic [11:0] reg_addr_q;
  logic [63:0] reg_wdata_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_valid_q <= '0;
      row_in_valid_q <= 1'b0;
      aln_restart_q <= 1'b0;
      aln_read_q <= 1'b0;
      reg_write_q <= 1'b0;
      reg_read_q <= 1'b0;
    end else begin
      rx_valid_q <= {rx_b_valid, rx_a_valid};
      row_in_valid_q <= row_in_valid;
      aln_restart_q <= aln_restart;
      aln_read_q <= aln_read;
      reg_write_q <= reg_write & reg_sel;
      reg_read_q <= reg_read & reg_sel;
    end
  end

  always_ff @(posedge clk_core) begin
    row_in_q[0] <= row_in_a;
    row_in_q[1] <= row_in_b;
  end

  // gates open in reset on a registered copy of rst_n, which comes too late for a gate
  // enable
  logic local_rst_n;

  always_ff @(posedge clk_core) begin
    local_rst_n <= rst_n;
  end

  // register port on the free clock: an enable from the reg_sel pin leaves a gate too little
  // of the cycle, and the bus is idle in the stream, so these flops seldom toggle
  always_ff @(posedge clk_core) begin
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // receive data, loaded with valid words only
  logic [66:0] rx_port_data [2];
  logic [1:0]  rx_port_valid;

  assign rx_port_data[0] = rx_a_data;
  assign rx_port_data[1] = rx_b_data;
  assign rx_port_valid = {rx_b_valid, rx_a_valid};

  // alignment epoch, toggled by every restart
  logic epoch;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (aln_restart_q) begin
      epoch <= ~epoch;
    end
  end

  // lane configuration and events
  logic [12:0] metaframe_length [2];
  logic [6:0]  tx_delay [2];
  logic [1:0]  tx_delay_write;
  logic [3*64-1:0] frame_mask [2];
  logic [3*64-1:0] frame_value [2];
  logic [2:0]  frame_overwrite [2];
  logic [5:0]  frame_header_flip [2];
  logic [5:0]  frame_mode [2];
  logic [47:0] frame_nth [2];
  logic [2:0]  frame_commit [2];
  logic [2:0]  frame_armed [2];

  logic [1:0]  block_lock;
  logic [1:0]  metaframe_lock;
  logic [6:0]  bit_offset [2];
  logic [1:0]  ev_invalid_header;
  logic [1:0]  ev_block_lock_loss;
  logic [1:0]  ev_metaframe_lock_loss;
  logic [1:0]  ev_crc32_error;
  logic [1:0]  ev_overflow;
  logic [1:0]  ev_word_written;
  logic [1:0]  ev_word_sent;
  logic [2:0]  ev_frame_hits [2];

  logic [1:0]  lane_push;
  logic [1:0]  lane_overflow;
  logic [1:0]  lane_lock;
  logic [66:0] lane_row_word [2];
  logic [1:0]  lane_row_valid;
  logic [66:0] lane_tx_data [2];
  logic [1:0]  lane_tx_valid;

  for (genvar slot = 0; slot < 2; slot++) begin : g_lane
    logic        rx_clock;
    logic [66:0] rx_data_q;

    liu_clock_gate u_gate_rx (
      .clk       (clk_core),
      .enable    (rx_port_valid[slot]),
      .reset     (~local_rst_n),
      .scan_en   (scan_en),
      .gated_clk (rx_clock)
    );

    always_ff @(posedge rx_clock) begin
      rx_data_q <= rx_port_data[slot];
    end

    liu_rx_lane u_rx (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rx_data(rx_data_q),
      .rx_valid(rx_valid_q[slot]),
      .metaframe_length(metaframe_length[slot]),
      .aln_restart(aln_restart_q),
      .aln_read(aln_read_q),
      .aln_push(lane_push[slot]),
      .aln_overflow(lane_overflow[slot]),
      .aln_lock(lane_lock[slot]),
      .row_word(lane_row_word[slot]),
      .row_valid(lane_row_valid[slot]),
      .block_lock(block_lock[slot]),
      .metaframe_lock(metaframe_lock[slot]),
      .bit_offset(bit_offset[slot]),
      .ev_invalid_header(ev_invalid_header[slot]),
      .ev_block_lock_loss(ev_block_lock_loss[slot]),
      .ev_metaframe_lock_loss(ev_metaframe_lock_loss[slot]),
      .ev_crc32_error(ev_crc32_error[slot]),
      .ev_overflow(ev_overflow[slot]),
      .ev_word_written(ev_word_written[slot])
    );

    liu_tx_lane u_tx (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .row_word(row_in_q[slot]),
      .row_valid(row_in_valid_q),
      .delay(tx_delay[slot]),
      .delay_write(tx_delay_write[slot]),
      .frame_mask(frame_mask[slot]),
      .frame_value(frame_value[slot]),
      .frame_overwrite(frame_overwrite[slot]),
      .frame_header_flip(frame_header_flip[slot]),
      .frame_mode(frame_mode[slot]),
      .frame_nth(frame_nth[slot]),
      .frame_commit(frame_commit[slot]),
      .frame_armed(frame_armed[slot]),
      .tx_data(lane_tx_data[slot]),
      .tx_valid(lane_tx_valid[slot]),
      .ev_word_sent(ev_word_sent[slot]),
      .ev_frame_hits(ev_frame_hits[slot])
    );
  end

  // alignment outputs, epoch beside the pushes
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      aln_push <= '0;
      aln_epoch <= 1'b0;
      aln_lock <= '0;
      aln_overflow <= '0;
    end else begin
      aln_push <= lane_push;
      aln_epoch <= epoch;
      aln_lock <= lane_lock;
      aln_overflow <= lane_overflow;
    end
  end

  // row bus and transmit outputs come straight from lane registers
  assign row_out_a = lane_row_word[0];
  assign row_out_b = lane_row_word[1];
  assign row_out_valid = &lane_row_valid;
  assign tx_a_data = lane_tx_data[0];
  assign tx_a_valid = lane_tx_valid[0];
  assign tx_b_data = lane_tx_data[1];
  assign tx_b_valid = lane_tx_valid[1];

  // lane registers and counters
  liu_pair_regs u_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_write(reg_write_q),
    .reg_read(reg_read_q),
    .reg_addr(reg_addr_q),
    .reg_wdata(reg_wdata_q),
    .reg_rdata(reg_rdata),
    .reg_rvalid(reg_rvalid),
    .metaframe_length(metaframe_length),
    .tx_delay(tx_delay),
    .tx_delay_write(tx_delay_write),
    .frame_mask(frame_mask),
    .frame_value(frame_value),
    .frame_overwrite(frame_overwrite),
    .frame_header_flip(frame_header_flip),
    .frame_mode(frame_mode),
    .frame_nth(frame_nth),
    .frame_commit(frame_commit),
    .frame_armed(frame_armed),
    .block_lock(block_lock),
    .metaframe_lock(metaframe_lock),
    .bit_offset(bit_offset),
    .ev_invalid_header(ev_invalid_header),
    .ev_block_lock_loss(ev_block_lock_loss),
    .ev_metaframe_lock_loss(ev_metaframe_lock_loss),
    .ev_crc32_error(ev_crc32_error),
    .ev_overflow(ev_overflow),
    .ev_word_written(ev_word_written),
    .ev_word_sent(ev_word_sent),
    .ev_frame_hits(ev_frame_hits)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
