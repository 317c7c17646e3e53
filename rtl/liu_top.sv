module liu_top #(
  parameter int CLOSERS_PER_ROW = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic [66:0] rx_lane0_data,
  input  logic        rx_lane0_valid,
  input  logic [66:0] rx_lane1_data,
  input  logic        rx_lane1_valid,
  input  logic [66:0] rx_lane2_data,
  input  logic        rx_lane2_valid,
  input  logic [66:0] rx_lane3_data,
  input  logic        rx_lane3_valid,
  input  logic [66:0] rx_lane4_data,
  input  logic        rx_lane4_valid,
  input  logic [66:0] rx_lane5_data,
  input  logic        rx_lane5_valid,
  input  logic [66:0] rx_lane6_data,
  input  logic        rx_lane6_valid,
  input  logic [66:0] rx_lane7_data,
  input  logic        rx_lane7_valid,
  input  logic [66:0] rx_lane8_data,
  input  logic        rx_lane8_valid,
  input  logic [66:0] rx_lane9_data,
  input  logic        rx_lane9_valid,
  input  logic [66:0] rx_lane10_data,
  input  logic        rx_lane10_valid,
  input  logic [66:0] rx_lane11_data,
  input  logic        rx_lane11_valid,

  output logic [66:0] tx_lane0_data,
  output logic        tx_lane0_valid,
  output logic [66:0] tx_lane1_data,
  output logic        tx_lane1_valid,
  output logic [66:0] tx_lane2_data,
  output logic        tx_lane2_valid,
  output logic [66:0] tx_lane3_data,
  output logic        tx_lane3_valid,
  output logic [66:0] tx_lane4_data,
  output logic        tx_lane4_valid,
  output logic [66:0] tx_lane5_data,
  output logic        tx_lane5_valid,
  output logic [66:0] tx_lane6_data,
  output logic        tx_lane6_valid,
  output logic [66:0] tx_lane7_data,
  output logic        tx_lane7_valid,
  output logic [66:0] tx_lane8_data,
  output logic        tx_lane8_valid,
  output logic [66:0] tx_lane9_data,
  output logic        tx_lane9_valid,
  output logic [66:0] tx_lane10_data,
  output logic        tx_lane10_valid,
  output logic [66:0] tx_lane11_data,
  output logic        tx_lane11_valid,

  input  logic [63:0] cfg_in_tdata,
  input  logic        cfg_in_tvalid,
  output logic        cfg_in_tready,
  input  logic        cfg_in_tlast,
  output logic [63:0] cfg_out_tdata,
  output logic        cfg_out_tvalid,
  input  logic        cfg_out_tready,
  output logic        cfg_out_tlast,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import liu_pkg::*;

  // lane ports as arrays, stream order
  logic [66:0] rx_word [LANES];
  logic [LANES-1:0] rx_valid;
  logic [66:0] tx_word [LANES];
  logic [LANES-1:0] tx_valid;

  assign rx_word[0] = rx_lane0_data;
  assign rx_valid[0] = rx_lane0_valid;
  assign rx_word[1] = rx_lane1_data;
  assign rx_valid[1] = rx_lane1_valid;
  assign rx_word[2] = rx_lane2_data;
  assign rx_valid[2] = rx_lane2_valid;
  assign rx_word[3] = rx_lane3_data;
  assign rx_valid[3] = rx_lane3_valid;
  assign rx_word[4] = rx_lane4_data;
  assign rx_valid[4] = rx_lane4_valid;
  assign rx_word[5] = rx_lane5_data;
  assign rx_valid[5] = rx_lane5_valid;
  assign rx_word[6] = rx_lane6_data;
  assign rx_valid[6] = rx_lane6_valid;
  assign rx_word[7] = rx_lane7_data;
  assign rx_valid[7] = rx_lane7_valid;
  assign rx_word[8] = rx_lane8_data;
  assign rx_valid[8] = rx_lane8_valid;
  assign rx_word[9] = rx_lane9_data;
  assign rx_valid[9] = rx_lane9_valid;
  assign rx_word[10] = rx_lane10_data;
  assign rx_valid[10] = rx_lane10_valid;
  assign rx_word[11] = rx_lane11_data;
  assign rx_valid[11] = rx_lane11_valid;

  assign tx_lane0_data = tx_word[0];
  assign tx_lane0_valid = tx_valid[0];
  assign tx_lane1_data = tx_word[1];
  assign tx_lane1_valid = tx_valid[1];
  assign tx_lane2_data = tx_word[2];
  assign tx_lane2_valid = tx_valid[2];
  assign tx_lane3_data = tx_word[3];
  assign tx_lane3_valid = tx_valid[3];
  assign tx_lane4_data = tx_word[4];
  assign tx_lane4_valid = tx_valid[4];
  assign tx_lane5_data = tx_word[5];
  assign tx_lane5_valid = tx_valid[5];
  assign tx_lane6_data = tx_word[6];
  assign tx_lane6_valid = tx_valid[6];
  assign tx_lane7_data = tx_word[7];
  assign tx_lane7_valid = tx_valid[7];
  assign tx_lane8_data = tx_word[8];
  assign tx_lane8_valid = tx_valid[8];
  assign tx_lane9_data = tx_word[9];
  assign tx_lane9_valid = tx_valid[9];
  assign tx_lane10_data = tx_word[10];
  assign tx_lane10_valid = tx_valid[10];
  assign tx_lane11_data = tx_word[11];
  assign tx_lane11_valid = tx_valid[11];

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_n;
  logic core_rst_stage_n;
  logic top_rst_n;
  logic [PAIRS-1:0] pair_rst_n;

  liu_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_n(core_rst_sync_n)
  );

  liu_reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_async_n(rst_cfg_n),
    .rst_n(cfg_rst_n)
  );

  // equal depth to the top and to every partition
  always_ff @(posedge clk_core) begin
    core_rst_stage_n <= core_rst_sync_n;
    top_rst_n <= core_rst_stage_n;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_reset_stage
    liu_channel_stage #(
      .WIDTH(1),
      .RESET(1'b0)
    ) u_stage (
      .clk(clk_core),
      .rst_n(1'b1),
      .d(core_rst_stage_n),
      .q(pair_rst_n[pair])
    );
  end

  // lane to partition slot
  function automatic int lane_of(input int pair, input int slot);
    if (pair < PAIRS / 2) begin
      return 2 * pair + slot;
    end
    return 2 * pair + 1 - slot;
  endfunction

  // partition connections
  logic [66:0] pair_rx_data [PAIRS][2];
  logic [1:0]  pair_rx_valid [PAIRS];
  logic [66:0] pair_tx_data [PAIRS][2];
  logic [1:0]  pair_tx_valid [PAIRS];
  logic [66:0] pair_row_out [PAIRS][2];
  logic [PAIRS-1:0] pair_row_out_valid;
  logic [66:0] pair_row_in [PAIRS][2];
  logic [PAIRS-1:0] pair_row_in_valid;
  logic [1:0]  pair_push [PAIRS];
  logic [PAIRS-1:0] pair_epoch;
  logic [1:0]  pair_lock [PAIRS];
  logic [1:0]  pair_overflow [PAIRS];
  logic [PAIRS-1:0] pair_restart;
  logic [PAIRS-1:0] pair_read;
  logic [PAIRS-1:0] pair_reg_sel;
  logic [PAIRS-1:0] pair_reg_write;
  logic [PAIRS-1:0] pair_reg_read;
  logic [11:0] pair_reg_addr [PAIRS];
  logic [63:0] pair_reg_wdata [PAIRS];
  logic [63:0] pair_reg_rdata [PAIRS];
  logic [PAIRS-1:0] pair_reg_rvalid;
  logic [8:0]  scan_link [PAIRS+1];

  assign scan_link[0] = scan_in;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign pair_rx_data[pair][slot] = rx_word[lane_of(pair, slot)];
      assign pair_rx_valid[pair][slot] = rx_valid[lane_of(pair, slot)];
      assign tx_word[lane_of(pair, slot)] = pair_tx_data[pair][slot];
      assign tx_valid[lane_of(pair, slot)] = pair_tx_valid[pair][slot];
    end

    // configuration chain passes the partitions untouched
    assign scan_link[pair + 1][8] = scan_link[pair][8];
  end

  // partitions, pairs 3 to 5 are mirrored in the floorplan
  liu_lane_pair u_pair0 (
    .clk_core(clk_core),
    .rst_n(pair_rst_n[0]),
    .rx_a_data(pair_rx_data[0][0]),
    .rx_a_valid(pair_rx_valid[0][0]),
    .rx_b_data(pair_rx_data[0][1]),
    .rx_b_valid(pair_rx_valid[0][1]),
    .tx_a_data(pair_tx_data[0][0]),
    .tx_a_valid(pair_tx_valid[0][0]),
    .tx_b_data(pair_tx_data[0][1]),
    .tx_b_valid(pair_tx_valid[0][1]),
    .row_out_a(pair_row_out[0][0]),
    .row_out_b(pair_row_out[0][1]),
    .row_out_valid(pair_row_out_valid[0]),
    .row_in_a(pair_row_in[0][0]),
    .row_in_b(pair_row_in[0][1]),
    .row_in_valid(pair_row_in_valid[0]),
    .aln_push(pair_push[0]),
    .aln_epoch(pair_epoch[0]),
    .aln_lock(pair_lock[0]),
    .aln_overflow(pair_overflow[0]),
    .aln_restart(pair_restart[0]),
    .aln_read(pair_read[0]),
    .reg_sel(pair_reg_sel[0]),
    .reg_write(pair_reg_write[0]),
    .reg_read(pair_reg_read[0]),
    .reg_addr(pair_reg_addr[0]),
    .reg_wdata(pair_reg_wdata[0]),
    .reg_rdata(pair_reg_rdata[0]),
    .reg_rvalid(pair_reg_rvalid[0]),
    .scan_en(scan_en),
    .scan_in(scan_link[0][7:0]),
    .scan_out(scan_link[1][7:0])
  );

  liu_lane_pair u_pair1 (
    .clk_core(clk_core),
    .rst_n(pair_rst_n[1]),
    .rx_a_data(pair_rx_data[1][0]),
    .rx_a_valid(pair_rx_valid[1][0]),
    .rx_b_data(pair_rx_data[1][1]),
    .rx_b_valid(pair_rx_valid[1][1]),
    .tx_a_data(pair_tx_data[1][0]),
    .tx_a_valid(pair_tx_valid[1][0]),
    .tx_b_data(pair_tx_data[1][1]),
    .tx_b_valid(pair_tx_valid[1][1]),
    .row_out_a(pair_row_out[1][0]),
    .row_out_b(pair_row_out[1][1]),
    .row_out_valid(pair_row_out_valid[1]),
    .row_in_a(pair_row_in[1][0]),
    .row_in_b(pair_row_in[1][1]),
    .row_in_valid(pair_row_in_valid[1]),
    .aln_push(pair_push[1]),
    .aln_epoch(pair_epoch[1]),
    .aln_lock(pair_lock[1]),
    .aln_overflow(pair_overflow[1]),
    .aln_restart(pair_restart[1]),
    .aln_read(pair_read[1]),
    .reg_sel(pair_reg_sel[1]),
    .reg_write(pair_reg_write[1]),
    .reg_read(pair_reg_read[1]),
    .reg_addr(pair_reg_addr[1]),
    .reg_wdata(pair_reg_wdata[1]),
    .reg_rdata(pair_reg_rdata[1]),
    .reg_rvalid(pair_reg_rvalid[1]),
    .scan_en(scan_en),
    .scan_in(scan_link[1][7:0]),
    .scan_out(scan_link[2][7:0])
  );

  liu_lane_pair u_pair2 (
    .clk_core(clk_core),
    .rst_n(pair_rst_n[2]),
    .rx_a_data(pair_rx_data[2][0]),
    .rx_a_valid(pair_rx_valid[2][0]),
    .rx_b_data(pair_rx_data[2][1]),
    .rx_b_valid(pair_rx_valid[2][1]),
    .tx_a_data(pair_tx_data[2][0]),
    .tx_a_valid(pair_tx_valid[2][0]),
    .tx_b_data(pair_tx_data[2][1]),
    .tx_b_valid(pair_tx_valid[2][1]),
    .row_out_a(pair_row_out[2][0]),
    .row_out_b(pair_row_out[2][1]),
    .row_out_valid(pair_row_out_valid[2]),
    .row_in_a(pair_row_in[2][0]),
    .row_in_b(pair_row_in[2][1]),
    .row_in_valid(pair_row_in_valid[2]),
    .aln_push(pair_push[2]),
    .aln_epoch(pair_epoch[2]),
    .aln_lock(pair_lock[2]),
    .aln_overflow(pair_overflow[2]),
    .aln_restart(pair_restart[2]),
    .aln_read(pair_read[2]),
    .reg_sel(pair_reg_sel[2]),
    .reg_write(pair_reg_write[2]),
    .reg_read(pair_reg_read[2]),
    .reg_addr(pair_reg_addr[2]),
    .reg_wdata(pair_reg_wdata[2]),
    .reg_rdata(pair_reg_rdata[2]),
    .reg_rvalid(pair_reg_rvalid[2]),
    .scan_en(scan_en),
    .scan_in(scan_link[2][7:0]),
    .scan_out(scan_link[3][7:0])
  );

  liu_lane_pair u_pair3 (
    .clk_core(clk_core),
    .rst_n(pair_rst_n[3]),
    .rx_a_data(pair_rx_data[3][0]),
    .rx_a_valid(pair_rx_valid[3][0]),
    .rx_b_data(pair_rx_data[3][1]),
    .rx_b_valid(pair_rx_valid[3][1]),
    .tx_a_data(pair_tx_data[3][0]),
    .tx_a_valid(pair_tx_valid[3][0]),
    .tx_b_data(pair_tx_data[3][1]),
    .tx_b_valid(pair_tx_valid[3][1]),
    .row_out_a(pair_row_out[3][0]),
    .row_out_b(pair_row_out[3][1]),
    .row_out_valid(pair_row_out_valid[3]),
    .row_in_a(pair_row_in[3][0]),
    .row_in_b(pair_row_in[3][1]),
    .row_in_valid(pair_row_in_valid[3]),
    .aln_push(pair_push[3]),
    .aln_epoch(pair_epoch[3]),
    .aln_lock(pair_lock[3]),
    .aln_overflow(pair_overflow[3]),
    .aln_restart(pair_restart[3]),
    .aln_read(pair_read[3]),
    .reg_sel(pair_reg_sel[3]),
    .reg_write(pair_reg_write[3]),
    .reg_read(pair_reg_read[3]),
    .reg_addr(pair_reg_addr[3]),
    .reg_wdata(pair_reg_wdata[3]),
    .reg_rdata(pair_reg_rdata[3]),
    .reg_rvalid(pair_reg_rvalid[3]),
    .scan_en(scan_en),
    .scan_in(scan_link[3][7:0]),
    .scan_out(scan_link[4][7:0])
  );

  liu_lane_pair u_pair4 (
    .clk_core(clk_core),
    .rst_n(pair_rst_n[4]),
    .rx_a_data(pair_rx_data[4][0]),
    .rx_a_valid(pair_rx_valid[4][0]),
    .rx_b_data(pair_rx_data[4][1]),
    .rx_b_valid(pair_rx_valid[4][1]),
    .tx_a_data(pair_tx_data[4][0]),
    .tx_a_valid(pair_tx_valid[4][0]),
    .tx_b_data(pair_tx_data[4][1]),
    .tx_b_valid(pair_tx_valid[4][1]),
    .row_out_a(pair_row_out[4][0]),
    .row_out_b(pair_row_out[4][1]),
    .row_out_valid(pair_row_out_valid[4]),
    .row_in_a(pair_row_in[4][0]),
    .row_in_b(pair_row_in[4][1]),
    .row_in_valid(pair_row_in_valid[4]),
    .aln_push(pair_push[4]),
    .aln_epoch(pair_epoch[4]),
    .aln_lock(pair_lock[4]),
    .aln_overflow(pair_overflow[4]),
    .aln_restart(pair_restart[4]),
    .aln_read(pair_read[4]),
    .reg_sel(pair_reg_sel[4]),
    .reg_write(pair_reg_write[4]),
    .reg_read(pair_reg_read[4]),
    .reg_addr(pair_reg_addr[4]),
    .reg_wdata(pair_reg_wdata[4]),
    .reg_rdata(pair_reg_rdata[4]),
    .reg_rvalid(pair_reg_rvalid[4]),
    .scan_en(scan_en),
    .scan_in(scan_link[4][7:0]),
    .scan_out(scan_link[5][7:0])
  );

  liu_lane_pair u_pair5 (
    .clk_core(clk_core),
    .rst_n(pair_rst_n[5]),
    .rx_a_data(pair_rx_data[5][0]),
    .rx_a_valid(pair_rx_valid[5][0]),
    .rx_b_data(pair_rx_data[5][1]),
    .rx_b_valid(pair_rx_valid[5][1]),
    .tx_a_data(pair_tx_data[5][0]),
    .tx_a_valid(pair_tx_valid[5][0]),
    .tx_b_data(pair_tx_data[5][1]),
    .tx_b_valid(pair_tx_valid[5][1]),
    .row_out_a(pair_row_out[5][0]),
    .row_out_b(pair_row_out[5][1]),
    .row_out_valid(pair_row_out_valid[5]),
    .row_in_a(pair_row_in[5][0]),
    .row_in_b(pair_row_in[5][1]),
    .row_in_valid(pair_row_in_valid[5]),
    .aln_push(pair_push[5]),
    .aln_epoch(pair_epoch[5]),
    .aln_lock(pair_lock[5]),
    .aln_overflow(pair_overflow[5]),
    .aln_restart(pair_restart[5]),
    .aln_read(pair_read[5]),
    .reg_sel(pair_reg_sel[5]),
    .reg_write(pair_reg_write[5]),
    .reg_read(pair_reg_read[5]),
    .reg_addr(pair_reg_addr[5]),
    .reg_wdata(pair_reg_wdata[5]),
    .reg_rdata(pair_reg_rdata[5]),
    .reg_rvalid(pair_reg_rvalid[5]),
    .scan_en(scan_en),
    .scan_in(scan_link[5][7:0]),
    .scan_out(scan_link[6][7:0])
  );

  // scan chains are stitched in the layout
  assign scan_out = {1'b0, scan_link[PAIRS][7:0]};

  // row bus, stream order
  logic [12*67-1:0] row_words;
  logic [12*67-1:0] engine_words;
  logic row_valid;
  logic engine_valid;
  logic row_start;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_row
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign row_words[67 * lane_of(pair, slot) +: 67] = pair_row_out[pair][slot];
      assign pair_row_in[pair][slot] = engine_words[67 * lane_of(pair, slot) +: 67];
    end
    assign pair_row_in_valid[pair] = engine_valid;
  end

  assign row_valid = &pair_row_out_valid;

  // rule configuration
  logic [4*40-1:0] rule_match_mask;
  logic [4*40-1:0] rule_match_value;
  logic [4*12-1:0] rule_lane_mask;
  logic [4*64-1:0] rule_xor_mask;
  logic [4*2-1:0]  rule_mode;
  logic [4*16-1:0] rule_nth;
  logic [3:0]      rule_commit;
  logic [3:0]      rule_armed;
  logic [4*24-1:0] rule_term;
  logic [3:0]      ev_crc24_errors;
  logic [3:0]      ev_closers_exceeded;
  logic [4*4-1:0]  ev_rule_hits;
  logic [3:0]      ev_rebuilt;
  logic            ev_row;
  logic            sync_row;
  logic [11:0]     sync_lanes;

  liu_row_engine #(
    .CLOSERS_PER_ROW(CLOSERS_PER_ROW)
  ) u_row_engine (
    .clk(clk_core),
    .rst_n(top_rst_n),
    .row_valid(row_valid),
    .row_words(row_words),
    .row_start(row_start),
    .out_valid(engine_valid),
    .out_words(engine_words),
    .rule_match_mask(rule_match_mask),
    .rule_match_value(rule_match_value),
    .rule_lane_mask(rule_lane_mask),
    .rule_xor_mask(rule_xor_mask),
    .rule_mode(rule_mode),
    .rule_nth(rule_nth),
    .rule_commit(rule_commit),
    .rule_armed(rule_armed),
    .rule_term(rule_term),
    .ev_crc24_errors(ev_crc24_errors),
    .ev_closers_exceeded(ev_closers_exceeded),
    .ev_rule_hits(ev_rule_hits),
    .ev_rebuilt(ev_rebuilt),
    .ev_row(ev_row),
    .sync_row(sync_row),
    .sync_lanes(sync_lanes)
  );

  // alignment status, channel stage then controller input stage
  logic [LANES-1:0] channel_push;
  logic [LANES-1:0] channel_epoch;
  logic [LANES-1:0] channel_lock;
  logic [LANES-1:0] channel_overflow;
  logic [LANES-1:0] align_push;
  logic [LANES-1:0] align_epoch;
  logic [LANES-1:0] align_lock;
  logic [LANES-1:0] align_overflow;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_align_in
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      always_ff @(posedge clk_core) begin
        if (!top_rst_n) begin
          channel_push[lane_of(pair, slot)] <= 1'b0;
          channel_epoch[lane_of(pair, slot)] <= 1'b0;
          channel_lock[lane_of(pair, slot)] <= 1'b0;
          channel_overflow[lane_of(pair, slot)] <= 1'b0;
        end else begin
          channel_push[lane_of(pair, slot)] <= pair_push[pair][slot];
          channel_epoch[lane_of(pair, slot)] <= pair_epoch[pair];
          channel_lock[lane_of(pair, slot)] <= pair_lock[pair][slot];
          channel_overflow[lane_of(pair, slot)] <= pair_overflow[pair][slot];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!top_rst_n) begin
      align_push <= '0;
      align_epoch <= '0;
      align_lock <= '0;
      align_overflow <= '0;
    end else begin
      align_push <= channel_push;
      align_epoch <= channel_epoch;
      align_lock <= channel_lock;
      align_overflow <= channel_overflow;
    end
  end

  logic align_enable;
  logic align_restart_request;
  logic aln_restart;
  logic aln_read;
  logic aligned;
  logic [LANES-1:0] lanes_started;
  logic ev_alignment_loss;
  logic ev_alignment_start;

  // row_start meets the first row at the row engine's input, and the sync row
  // flags leave the engine's T2 register two cycles after that.  The status
  // stages count the lane's own push register ahead of the partition output.
  liu_align_ctrl #(
    .RESTART_STAGES(2),
    .STATUS_STAGES(4),
    .ROUND_TRIP(4),
    .SYNC_DELAY(2)
  ) u_align (
    .clk(clk_core),
    .rst_n(top_rst_n),
    .enable(align_enable),
    .restart_request(align_restart_request),
    .sync_row(sync_row),
    .sync_lanes(sync_lanes),
    .push(align_push),
    .epoch(align_epoch),
    .lock(align_lock),
    .overflow(align_overflow),
    .aln_restart(aln_restart),
    .aln_read(aln_read),
    .row_start(row_start),
    .aligned(aligned),
    .lanes_started(lanes_started),
    .ev_alignment_loss(ev_alignment_loss),
    .ev_alignment_start(ev_alignment_start)
  );

  // register bus, one channel stage each way
  logic [PAIRS-1:0] reg_sel;
  logic reg_write;
  logic reg_read;
  logic [11:0] reg_addr;
  logic [63:0] reg_wdata;
  logic [PAIRS-1:0] reg_rvalid;
  logic [PAIRS*64-1:0] reg_rdata;

  // restart, read and register bus, one channel stage beside every partition
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_channel
    liu_channel_stage #(
      .WIDTH(5)
    ) u_control (
      .clk(clk_core),
      .rst_n(top_rst_n),
      .d({aln_restart, aln_read, reg_sel[pair], reg_write, reg_read}),
      .q({pair_restart[pair], pair_read[pair], pair_reg_sel[pair], pair_reg_write[pair], pair_reg_read[pair]})
    );

    liu_channel_stage #(
      .WIDTH(76),
      .RESET(1'b0)
    ) u_data (
      .clk(clk_core),
      .rst_n(top_rst_n),
      .d({reg_addr, reg_wdata}),
      .q({pair_reg_addr[pair], pair_reg_wdata[pair]})
    );

    always_ff @(posedge clk_core) begin
      if (!top_rst_n) begin
        reg_rvalid[pair] <= 1'b0;
      end else begin
        reg_rvalid[pair] <= pair_reg_rvalid[pair];
      end
    end

    always_ff @(posedge clk_core) begin
      reg_rdata[64 * pair +: 64] <= pair_reg_rdata[pair];
    end
  end

  // configuration path: stream, crossing, register master, top registers
  logic        link_up;
  logic        request_ready;
  logic        request_valid;
  logic [1:0]  request_op;
  logic [15:0] request_address;
  logic [63:0] request_wdata;
  logic        request_clear;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [63:0] response_rdata;
  logic        transaction_start;
  logic [1:0]  transaction_op;
  logic [15:0] transaction_address;
  logic [63:0] transaction_wdata;
  logic        transaction_clear;
  logic        transaction_done;
  logic [1:0]  transaction_status;
  logic [63:0] transaction_rdata;
  logic        top_sel;
  logic        top_rvalid;
  logic [63:0] top_rdata;

  liu_cfg_stream u_cfg_stream (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .cfg_in_tdata(cfg_in_tdata),
    .cfg_in_tvalid(cfg_in_tvalid),
    .cfg_in_tready(cfg_in_tready),
    .cfg_in_tlast(cfg_in_tlast),
    .cfg_out_tdata(cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tready(cfg_out_tready),
    .cfg_out_tlast(cfg_out_tlast),
    .link_up(link_up),
    .request_ready(request_ready),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_clear(request_clear),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_rdata(response_rdata)
  );

  liu_cfg_cdc u_cfg_cdc (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(cfg_rst_n),
    .clk_core(clk_core),
    .rst_core_n(top_rst_n),
    .link_up(link_up),
    .request_ready(request_ready),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_clear(request_clear),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_rdata(response_rdata),
    .transaction_start(transaction_start),
    .transaction_op(transaction_op),
    .transaction_address(transaction_address),
    .transaction_wdata(transaction_wdata),
    .transaction_clear(transaction_clear),
    .transaction_done(transaction_done),
    .transaction_status(transaction_status),
    .transaction_rdata(transaction_rdata)
  );

  liu_reg_master u_reg_master (
    .clk(clk_core),
    .rst_n(top_rst_n),
    .transaction_start(transaction_start),
    .transaction_op(transaction_op),
    .transaction_address(transaction_address),
    .transaction_wdata(transaction_wdata),
    .transaction_clear(transaction_clear),
    .transaction_done(transaction_done),
    .transaction_status(transaction_status),
    .transaction_rdata(transaction_rdata),
    .reg_sel(reg_sel),
    .top_sel(top_sel),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .top_rvalid(top_rvalid),
    .top_rdata(top_rdata)
  );

  liu_top_regs #(
    .CLOSERS_PER_ROW(CLOSERS_PER_ROW)
  ) u_top_regs (
    .clk(clk_core),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .top_sel(top_sel),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .top_rdata(top_rdata),
    .top_rvalid(top_rvalid),
    .align_enable(align_enable),
    .align_restart(align_restart_request),
    .aligned(aligned),
    .lanes_started(lanes_started),
    .ev_alignment_loss(ev_alignment_loss),
    .ev_alignment_start(ev_alignment_start),
    .rule_match_mask(rule_match_mask),
    .rule_match_value(rule_match_value),
    .rule_lane_mask(rule_lane_mask),
    .rule_xor_mask(rule_xor_mask),
    .rule_mode(rule_mode),
    .rule_nth(rule_nth),
    .rule_commit(rule_commit),
    .rule_armed(rule_armed),
    .rule_term(rule_term),
    .ev_crc24_errors(ev_crc24_errors),
    .ev_closers_exceeded(ev_closers_exceeded),
    .ev_rule_hits(ev_rule_hits),
    .ev_rebuilt(ev_rebuilt),
    .ev_row(ev_row)
  );

endmodule
