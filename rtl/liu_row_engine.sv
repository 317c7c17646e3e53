module liu_row_engine #(
  parameter int CLOSERS_PER_ROW = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             row_valid,
  input  logic [12*67-1:0] row_words,
  input  logic             row_start,
  output logic             out_valid,
  output logic [12*67-1:0] out_words,

  input  logic [4*40-1:0]  rule_match_mask,
  input  logic [4*40-1:0]  rule_match_value,
  input  logic [4*12-1:0]  rule_lane_mask,
  input  logic [4*64-1:0]  rule_xor_mask,
  input  logic [4*2-1:0]   rule_mode,
  input  logic [4*16-1:0]  rule_nth,
  input  logic [3:0]       rule_commit,
  output logic [3:0]       rule_armed,
  output logic [4*24-1:0]  rule_term,

  output logic [3:0]       ev_crc24_errors,
  output logic [3:0]       ev_closers_exceeded,
  output logic [4*4-1:0]   ev_rule_hits,
  output logic [3:0]       ev_rebuilt,
  output logic             ev_row,
  output logic             sync_row,
  output logic [11:0]      sync_lanes
);

  function automatic logic [3:0] ones(input logic [11:0] bits);
    logic [3:0] total;
    total = '0;
    for (int j = 0; j < 12; j++) begin
      total = total + {3'b000, bits[j]};
    end
    return total;
  endfunction

  // row j holds the xor mask bits 63:24 that reach crc bit j
  function automatic logic [24*40-1:0] build_term_rows();
    logic [24*40-1:0] rows;
    logic [23:0] column;
    rows = '0;
    for (int b = 0; b < 40; b++) begin
      column = liu_pkg::crc24_fold(24'h000000, 64'h1 << (b + 24));
      for (int j = 0; j < 24; j++) begin
        rows[j * 40 + b] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [24*40-1:0] TERM_ROWS = build_term_rows();

  // rule fields by rule
  logic [3:0][39:0] match_mask;
  logic [3:0][39:0] match_value;
  logic [3:0][11:0] lane_mask;
  logic [3:0][63:0] xor_mask;
  logic [3:0][1:0]  mode;
  logic [3:0][15:0] nth;

  assign match_mask = rule_match_mask;
  assign match_value = rule_match_value;
  assign lane_mask = rule_lane_mask;
  assign xor_mask = rule_xor_mask;
  assign mode = rule_mode;
  assign nth = rule_nth;

  // t1: row register

  logic              t1_valid;
  logic              t1_start;
  logic [11:0][66:0] t1_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_start <= 1'b0;
    end else begin
      t1_valid <= row_valid;
      t1_start <= row_valid & row_start;
    end
  end

  always_ff @(posedge clk) begin
    t1_words <= row_words;
  end

  // word class
  logic [11:0] t1_control;
  logic [11:0] t1_data;
  logic [11:0] t1_sync;
  logic        t1_partial;

  liu_row_classify u_classify (
    .valid(t1_valid),
    .words(t1_words),
    .control(t1_control),
    .data(t1_data),
    .sync(t1_sync),
    .partial(t1_partial)
  );

  // sync row, at least 7 of the 12 words
  logic t1_sync_row;

  assign t1_sync_row = ones(t1_sync) >= 4'd7;

  // crc24 of each word from a zero state, crc field of a control word read as zero, weighted
  // to the end of the row so that segment sums are plain xors
  logic [11:0][23:0] t1_weighted;
  logic [11:0][39:0] t1_fields;

  for (genvar i = 0; i < 12; i++) begin : g_lane
    assign t1_fields[i] = t1_words[i][63:24];

    liu_crc24_word #(
      .WEIGHT(11 - i)
    ) u_word (
      .data(t1_words[i][63:0]),
      .field_zero({t1_words[i][65:64], t1_words[i][63]} == {liu_pkg::HEADER_CONTROL, 1'b1}),
      .crc(t1_weighted[i])
    );
  end

  // rule match on the received word
  logic [11:0]      t1_win_valid;
  logic [11:0][1:0] t1_win_rule;

  liu_rule_match u_match (
    .fields(t1_fields),
    .control(t1_control),
    .match_mask(match_mask),
    .match_value(match_value),
    .lane_mask(lane_mask),
    .mode(mode),
    .win_valid(t1_win_valid),
    .win_rule(t1_win_rule)
  );

  // rule terms and the crc24 change of an applied rule
  logic [3:0][39:0] xor_high;
  logic [3:0][23:0] term;
  logic [3:0][23:0] adjust;

  for (genvar k = 0; k < 4; k++) begin : g_rule
    assign xor_high[k] = xor_mask[k][63:24];

    for (genvar j = 0; j < 24; j++) begin : g_bit
      assign term[k][j] = ^(xor_high[k] & TERM_ROWS[j * 40 +: 40]);
    end

    assign adjust[k] = term[k] ^ xor_mask[k][23:0];
  end

  assign rule_term = term;

  // t2: class, weighted word crc, rule winner and the rule fields it was matched with.
  // the kit's flops have only an inverted output, so the words are held inverted in t2, t4
  // and t6 (and the xor fields in t3), and no inverter sits between two stages.

  logic              t2_valid;
  logic              t2_start;
  logic [3:0]        t2_commit;
  logic [11:0][66:0] t2_inverted_words;
  logic [11:0]       t2_control;
  logic [11:0]       t2_data;
  logic              t2_partial;
  logic [11:0][23:0] t2_weighted;
  logic [11:0]       t2_win_valid;
  logic [11:0][1:0]  t2_win_rule;
  logic [3:0][39:0]  t2_xor_high;
  logic [3:0][23:0]  t2_adjust;
  logic [3:0][1:0]   t2_mode;
  logic [3:0][15:0]  t2_nth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_start <= 1'b0;
      t2_commit <= '0;
      sync_row <= 1'b0;
      sync_lanes <= '0;
    end else begin
      t2_valid <= t1_valid;
      t2_start <= t1_start;
      t2_commit <= rule_commit;
      sync_row <= t1_sync_row;
      sync_lanes <= t1_sync;
    end
  end

  always_ff @(posedge clk) begin
    t2_inverted_words <= ~t1_words;
    t2_control <= t1_control;
    t2_data <= t1_data;
    t2_partial <= t1_partial;
    t2_weighted <= t1_weighted;
    t2_win_valid <= t1_win_valid;
    t2_win_rule <= t1_win_rule;
    t2_xor_high <= xor_high;
    t2_adjust <= adjust;
    t2_mode <= mode;
    t2_nth <= nth;
  end

  // segment sums over the row
  logic [11:0][23:0] t2_segment;
  logic [23:0]       t2_row_last;

  liu_crc24_scan u_scan (
    .control(t2_control),
    .weighted(t2_weighted),
    .segment(t2_segment),
    .row_last(t2_row_last)
  );

  // burst ends within the row
  logic [11:0] t2_first_control;
  logic [11:0] t2_lone_control;
  logic [11:0] t2_later_burst_end;
  logic [11:0] t2_room;
  logic [11:0] t2_room_after_first;
  logic        t2_any_control;
  logic        t2_any_data;
  logic        t2_data_tail;
  logic        t2_data_before_first;

  liu_row_burst #(
    .CLOSERS_PER_ROW(CLOSERS_PER_ROW)
  ) u_burst (
    .control(t2_control),
    .data(t2_data),
    .first_control(t2_first_control),
    .lone_control(t2_lone_control),
    .later_burst_end(t2_later_burst_end),
    .room(t2_room),
    .room_after_first(t2_room_after_first),
    .any_control(t2_any_control),
    .any_data(t2_any_data),
    .data_tail(t2_data_tail),
    .data_before_first(t2_data_before_first)
  );

  // order of the winners of each rule
  logic [11:0][3:0] t2_rank;
  logic [3:0][3:0]  t2_count;

  liu_rule_rank u_rank (
    .win_valid(t2_win_valid),
    .win_rule(t2_win_rule),
    .rank(t2_rank),
    .count(t2_count)
  );

  // every-nth period; n of 0 or 1 acts as 1, divisor 0 marks a period above 11
  logic [3:0][15:0] t2_period_last;
  logic [3:0][3:0]  t2_divisor;

  for (genvar k = 0; k < 4; k++) begin : g_period
    assign t2_period_last[k] = (t2_nth[k] < 16'd2) ? 16'd0 : t2_nth[k] - 16'd1;
    assign t2_divisor[k] = (t2_nth[k] < 16'd2) ? 4'd1 : (t2_nth[k] < 16'd12) ? t2_nth[k][3:0] : 4'd0;
  end

  // t3: segment sums, burst flags, winner ranks

  logic              t3_valid;
  logic              t3_start;
  logic [11:0][66:0] t3_words;
  logic              t3_partial;
  logic [11:0][23:0] t3_segment;
  logic [23:0]       t3_row_last;
  logic [11:0]       t3_first_control;
  logic [11:0]       t3_lone_control;
  logic [11:0]       t3_later_burst_end;
  logic [11:0]       t3_room;
  logic [11:0]       t3_room_after_first;
  logic              t3_any_control;
  logic              t3_any_data;
  logic              t3_data_tail;
  logic              t3_data_before_first;
  logic [11:0]       t3_win_valid;
  logic [11:0][1:0]  t3_win_rule;
  logic [11:0][3:0]  t3_rank;
  logic [3:0][3:0]   t3_count;
  logic [3:0][39:0]  t3_inverted_xor_high;
  logic [3:0][23:0]  t3_inverted_adjust;
  logic [3:0][1:0]   t3_mode;
  logic [3:0][15:0]  t3_period_last;
  logic [3:0][3:0]   t3_divisor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t3_start <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
      t3_start <= t2_start;
    end
  end

  always_ff @(posedge clk) begin
    t3_words <= ~t2_inverted_words;
    t3_partial <= t2_partial;
    t3_segment <= t2_segment;
    t3_row_last <= t2_row_last;
    t3_first_control <= t2_first_control;
    t3_lone_control <= t2_lone_control;
    t3_later_burst_end <= t2_later_burst_end;
    t3_room <= t2_room;
    t3_room_after_first <= t2_room_after_first;
    t3_any_control <= t2_any_control;
    t3_any_data <= t2_any_data;
    t3_data_tail <= t2_data_tail;
    t3_data_before_first <= t2_data_before_first;
    t3_win_valid <= t2_win_valid;
    t3_win_rule <= t2_win_rule;
    t3_rank <= t2_rank;
    t3_count <= t2_count;
    t3_inverted_xor_high <= ~t2_xor_high;
    t3_inverted_adjust <= ~t2_adjust;
    t3_mode <= t2_mode;
    t3_period_last <= t2_period_last;
    t3_divisor <= t2_divisor;
  end

  // kept and rebuilt control words
  logic [11:0] t3_rebuilt;
  logic [11:0] t3_exceeded;

  liu_row_closers u_closers (
    .clk(clk),
    .rst_n(rst_n),
    .start(t3_start),
    .partial(t3_partial),
    .first_control(t3_first_control),
    .lone_control(t3_lone_control),
    .later_burst_end(t3_later_burst_end),
    .room(t3_room),
    .room_after_first(t3_room_after_first),
    .any_control(t3_any_control),
    .any_data(t3_any_data),
    .data_tail(t3_data_tail),
    .data_before_first(t3_data_before_first),
    .rebuilt(t3_rebuilt),
    .exceeded(t3_exceeded)
  );

  // rule modes
  logic [11:0] t3_applied;

  liu_rule_mode u_mode (
    .clk(clk),
    .rst_n(rst_n),
    .commit_next(t2_commit),
    .period_next(t2_period_last),
    .mode(t3_mode),
    .period_last(t3_period_last),
    .divisor(t3_divisor),
    .win_valid(t3_win_valid),
    .win_rule(t3_win_rule),
    .rank(t3_rank),
    .count(t3_count),
    .applied(t3_applied),
    .armed(rule_armed)
  );

  // running state, one row per cycle, advanced to the end of the row
  logic [23:0] t3_carried;

  liu_crc24_state u_state (
    .clk(clk),
    .rst_n(rst_n),
    .row_last(t3_row_last),
    .row_control(t3_any_control),
    .row_data(t3_any_data),
    .carried(t3_carried)
  );

  // crc24 register after each word
  logic [11:0][23:0] t3_lane_crc;

  liu_row_expand u_expand (
    .segment(t3_segment),
    .first_control(t3_first_control),
    .carried(t3_carried),
    .lane_crc(t3_lane_crc)
  );

  // crc24 insertion and the received-field check
  logic [11:0][66:0] t3_out_words;
  logic [11:0]       t3_mismatch;

  for (genvar i = 0; i < 12; i++) begin : g_insert
    logic [23:0] received;

    assign received = t3_words[i][23:0];
    assign t3_out_words[i][66:24] = t3_words[i][66:24];
    assign t3_out_words[i][23:0] = t3_rebuilt[i] ? ~t3_lane_crc[i] : received;
    assign t3_mismatch[i] = t3_rebuilt[i] & (t3_lane_crc[i] != ~received);
  end

  // t4: words with the crc24 inserted, decisions and the rule fields of the row

  logic              t4_valid;
  logic [11:0][66:0] t4_inverted_words;
  logic [11:0][66:0] t4_words;
  logic [11:0]       t4_mismatch;
  logic [11:0]       t4_rebuilt;
  logic [11:0]       t4_exceeded;
  logic [11:0]       t4_applied;
  logic [11:0][1:0]  t4_win_rule;
  logic [3:0][39:0]  t4_xor_high;
  logic [3:0][23:0]  t4_adjust;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  always_ff @(posedge clk) begin
    t4_inverted_words <= ~t3_out_words;
    t4_mismatch <= t3_mismatch;
    t4_rebuilt <= t3_rebuilt;
    t4_exceeded <= t3_exceeded;
    t4_applied <= t3_applied;
    t4_win_rule <= t3_win_rule;
    t4_xor_high <= ~t3_inverted_xor_high;
    t4_adjust <= ~t3_inverted_adjust;
  end

  assign t4_words = ~t4_inverted_words;

  // rule xor on bits 63:24 and its crc24 change
  logic [11:0][3:0]  t4_apply_rule;
  logic [11:0][66:0] t4_changed_words;

  for (genvar i = 0; i < 12; i++) begin : g_change
    logic [39:0] flips;
    logic [23:0] adjust_lane;

    for (genvar k = 0; k < 4; k++) begin : g_rule
      assign t4_apply_rule[i][k] = t4_applied[i] & (t4_win_rule[i] == 2'(k));
    end

    assign flips = ({40{t4_apply_rule[i][0]}} & t4_xor_high[0]) | ({40{t4_apply_rule[i][1]}} & t4_xor_high[1])
                 | ({40{t4_apply_rule[i][2]}} & t4_xor_high[2]) | ({40{t4_apply_rule[i][3]}} & t4_xor_high[3]);
    assign adjust_lane = ({24{t4_apply_rule[i][0]}} & t4_adjust[0]) | ({24{t4_apply_rule[i][1]}} & t4_adjust[1])
                       | ({24{t4_apply_rule[i][2]}} & t4_adjust[2]) | ({24{t4_apply_rule[i][3]}} & t4_adjust[3]);
    assign t4_changed_words[i] = {t4_words[i][66:64], t4_words[i][63:24] ^ flips, t4_words[i][23:0] ^ adjust_lane};
  end

  // event counts of the row; a word changed by a rule is not compared
  logic [3:0][11:0] t4_hit;
  logic [3:0]       t4_errors;
  logic [3:0]       t4_closers_exceeded;
  logic [3:0][3:0]  t4_rule_hits;
  logic [3:0]       t4_rebuilt_count;

  for (genvar k = 0; k < 4; k++) begin : g_hits
    for (genvar i = 0; i < 12; i++) begin : g_lane
      assign t4_hit[k][i] = t4_apply_rule[i][k];
    end

    assign t4_rule_hits[k] = ones(t4_hit[k]);
  end

  assign t4_errors = ones(t4_mismatch & ~t4_applied);
  assign t4_closers_exceeded = ones(t4_exceeded);
  assign t4_rebuilt_count = ones(t4_rebuilt);

  // t5 and t6: output delay

  logic              t5_valid;
  logic [11:0][66:0] t5_words;
  logic [11:0][66:0] t6_inverted_words;
  logic [3:0]        t5_errors;
  logic [3:0]        t5_closers_exceeded;
  logic [3:0][3:0]   t5_rule_hits;
  logic [3:0]        t5_rebuilt_count;
  logic [3:0]        t6_errors;
  logic [3:0]        t6_closers_exceeded;
  logic [3:0][3:0]   t6_rule_hits;
  logic [3:0]        t6_rebuilt_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t5_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      t5_valid <= t4_valid;
      out_valid <= t5_valid;
    end
  end

  always_ff @(posedge clk) begin
    t5_words <= t4_changed_words;
    t5_errors <= t4_errors;
    t5_closers_exceeded <= t4_closers_exceeded;
    t5_rule_hits <= t4_rule_hits;
    t5_rebuilt_count <= t4_rebuilt_count;
    t6_inverted_words <= ~t5_words;
    t6_errors <= t5_errors;
    t6_closers_exceeded <= t5_closers_exceeded;
    t6_rule_hits <= t5_rule_hits;
    t6_rebuilt_count <= t5_rebuilt_count;
  end

  assign out_words = ~t6_inverted_words;

  // t7: row events

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_crc24_errors <= '0;
      ev_closers_exceeded <= '0;
      ev_rule_hits <= '0;
      ev_rebuilt <= '0;
      ev_row <= 1'b0;
    end else begin
      ev_crc24_errors <= t6_errors;
      ev_closers_exceeded <= t6_closers_exceeded;
      ev_rule_hits <= t6_rule_hits;
      ev_rebuilt <= t6_rebuilt_count;
      ev_row <= out_valid;
    end
  end

endmodule
