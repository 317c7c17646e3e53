module liu_rx_metaframe
  import liu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] metaframe_length,
  input  logic [1:0]  plain_header,
  input  logic [63:0] plain_payload,
  input  logic        plain_valid,
  input  logic        block_lock_loss,
  input  logic        sync_word,
  input  logic        state_word,
  input  logic        plain_word,
  input  logic        state_mismatch,
  output logic [66:0] row_word,
  output logic        row_valid,
  output logic        frame_start,
  output logic        word_in_lock,
  output logic        metaframe_lock,
  output logic        next_in_lock,
  output logic        ev_metaframe_lock_loss
);

  // positions in the metaframe
  logic        sync_found;
  logic [12:0] until_sync;
  logic        sync_position;
  logic        state_position;
  logic [12:0] next_until_sync;
  logic        bad_state;

  assign sync_position = until_sync == 13'd0;
  assign next_until_sync = sync_position ? metaframe_length - 13'd1 : until_sync - 13'd1;
  assign bad_state = ~state_word | state_mismatch;

  // hunting and lock, which a block lock loss also ends
  logic [1:0] good_sync_count;
  logic [1:0] bad_sync_count;
  logic [1:0] bad_state_count;
  logic       lock_loss;

  assign lock_loss = block_lock_loss |
                     (sync_position & ~sync_word & (bad_sync_count == 2'd3)) |
                     (state_position & bad_state & (bad_state_count == 2'd2));

  // lock once the word at the input is taken, which the descrambler needs for the word
  // behind it in the same cycle
  logic lock_reached;

  assign lock_reached = ~block_lock_loss & sync_found & sync_position & sync_word &
                        (good_sync_count == 2'd3);
  assign next_in_lock = metaframe_lock ? ~(plain_valid & lock_loss) : (plain_valid & lock_reached);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_found <= 1'b0;
      metaframe_lock <= 1'b0;
      until_sync <= '0;
      state_position <= 1'b0;
      good_sync_count <= '0;
      bad_sync_count <= '0;
      bad_state_count <= '0;
      ev_metaframe_lock_loss <= 1'b0;
    end else begin
      ev_metaframe_lock_loss <= 1'b0;
      if (plain_valid) begin
        state_position <= sync_position & sync_found;
        if (sync_found) begin
          until_sync <= next_until_sync;
        end

        if (metaframe_lock) begin
          if (lock_loss) begin
            metaframe_lock <= 1'b0;
            sync_found <= 1'b0;
            ev_metaframe_lock_loss <= 1'b1;
          end else if (sync_position) begin
            bad_sync_count <= sync_word ? 2'd0 : bad_sync_count + 2'd1;
          end else if (state_position) begin
            bad_state_count <= bad_state ? bad_state_count + 2'd1 : 2'd0;
          end
        end else if (block_lock_loss) begin
          sync_found <= 1'b0;
        end else if (!sync_found) begin
          if (sync_word) begin
            sync_found <= 1'b1;
            good_sync_count <= 2'd1;
            until_sync <= metaframe_length - 13'd1;
          end
        end else if (sync_position) begin
          if (!sync_word) begin
            sync_found <= 1'b0;
          end else if (good_sync_count == 2'd3) begin
            metaframe_lock <= 1'b1;
            bad_sync_count <= '0;
            bad_state_count <= '0;
          end else begin
            good_sync_count <= good_sync_count + 2'd1;
          end
        end
      end
    end
  end

  // row format
  logic plain_control;
  logic framing;
  logic row_clock;

  // the framing flag marks the words that the transmit lane may send plain: a Sync or
  // Scrambler State word only where the descrambler passed it plain, so that a descrambled
  // word whose bits read as one is scrambled again downstream
  assign plain_control = plain_header == HEADER_CONTROL;
  assign framing = plain_word |
                   plain_control &
                   (plain_payload[63:58] == TYPE_SKIP ||
                    plain_payload[63:58] == TYPE_DIAGNOSTIC);

  // gates and the registers behind them take a registered copy of rst_n, which comes too
  // late for a gate enable
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  liu_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (plain_valid),
    .reset     (~local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (!local_rst_n) begin
      row_word <= '0;
    end else begin
      row_word <= {framing, plain_header, plain_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      frame_start <= 1'b0;
      word_in_lock <= 1'b0;
    end else begin
      row_valid <= plain_valid;
      frame_start <= plain_valid & metaframe_lock & sync_position & sync_word;
      word_in_lock <= metaframe_lock;
    end
  end

endmodule
