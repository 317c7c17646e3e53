module liu_align_ctrl #(
  parameter int RESTART_STAGES = 2,
  parameter int STATUS_STAGES = 3,
  parameter int ROUND_TRIP = 5,
  parameter int SYNC_DELAY = 1,
  parameter int SYNC_MISS_LIMIT = 3,
  parameter int HOLDOFF = 16,
  parameter int FIFO_ENTRIES = 64,
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             restart_request,
  input  logic             sync_row,
  input  logic [LANES-1:0] sync_lanes,
  input  logic [LANES-1:0] push,
  input  logic [LANES-1:0] epoch,
  input  logic [LANES-1:0] lock,
  input  logic [LANES-1:0] overflow,
  output logic             aln_restart,
  output logic             aln_read,
  output logic             row_start,
  output logic             aligned,
  output logic [LANES-1:0] lanes_started,
  output logic             ev_alignment_loss,
  output logic             ev_alignment_start
);

  // The holdoff must outlast the pushes that a partition sends before its
  // flush, or a second epoch toggle makes them current again.
  localparam int STALE_CYCLES = RESTART_STAGES + STATUS_STAGES;
  localparam int HOLDOFF_CYCLES = (HOLDOFF > STALE_CYCLES) ? HOLDOFF : STALE_CYCLES;
  localparam int HOLDOFF_BITS = $clog2(HOLDOFF_CYCLES);
  localparam int COUNT_BITS = $clog2(FIFO_ENTRIES + 1);
  localparam int ARM_STAGES = ROUND_TRIP + SYNC_DELAY;
  localparam logic [HOLDOFF_BITS-1:0] HOLDOFF_LOAD = HOLDOFF_BITS'(HOLDOFF_CYCLES - 1);
  localparam int MISS_BITS = (SYNC_MISS_LIMIT > 2) ? $clog2(SYNC_MISS_LIMIT) : 1;
  localparam logic [MISS_BITS-1:0] MISS_LAST = MISS_BITS'(SYNC_MISS_LIMIT - 1);

  logic                    active;
  logic                    current_epoch;
  logic                    pending;
  logic                    first;
  logic                    armed;
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic [COUNT_BITS-1:0]   count [LANES];
  logic [MISS_BITS-1:0]    miss [LANES];
  logic [LANES-1:0]        started;
  logic [ROUND_TRIP:0]     mark;
  logic [ARM_STAGES:1]     arm;

  // restart and read decisions
  logic [LANES-1:0] current;
  logic [LANES-1:0] counted;
  logic [LANES-1:0] filled;
  logic             sync_armed;
  logic             sync_check;
  logic [LANES-1:0] sync_lost;
  logic             cause;
  logic             restart_now;
  logic             read_now;

  assign current = ~(epoch ^ {LANES{current_epoch}});
  // pushes counted whatever their epoch, so stale pushes fill the counts
  assign counted = push & {LANES{active}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_filled
    assign filled[lane] = count[lane] != '0;
  end

  // Sync rows count only from the first row of this alignment on, because
  // rows read before the restart are still on their way.
  assign sync_armed = armed | arm[ARM_STAGES];
  assign sync_check = sync_row & aligned & sync_armed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sync_lost
    assign sync_lost[lane] = sync_check & ~sync_lanes[lane] & (miss[lane] == MISS_LAST);
  end

  assign cause = active
    & ((|(overflow & current))
       | (|(~lock & started))
       | restart_request
       | (|sync_lost));

  assign restart_now = enable & (holdoff == '0) & (~active | pending | cause);
  assign read_now = aligned & ~pending & (&filled) & ~restart_now;

  // controller state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      aligned <= 1'b0;
      current_epoch <= 1'b0;
      pending <= 1'b0;
      first <= 1'b1;
      armed <= 1'b0;
      started <= '0;
      holdoff <= HOLDOFF_LOAD;
      aln_restart <= 1'b0;
      aln_read <= 1'b0;
      ev_alignment_loss <= 1'b0;
      ev_alignment_start <= 1'b0;
    end else if (!enable) begin
      active <= 1'b0;
      aligned <= 1'b0;
      pending <= 1'b0;
      armed <= 1'b0;
      started <= '0;
      aln_restart <= 1'b0;
      aln_read <= 1'b0;
      ev_alignment_loss <= 1'b0;
      ev_alignment_start <= 1'b0;
      if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
    end else if (restart_now) begin
      active <= 1'b1;
      aligned <= 1'b0;
      current_epoch <= ~current_epoch;
      pending <= 1'b0;
      first <= 1'b1;
      armed <= 1'b0;
      started <= '0;
      holdoff <= HOLDOFF_LOAD;
      aln_restart <= 1'b1;
      aln_read <= 1'b0;
      ev_alignment_loss <= active;
      ev_alignment_start <= 1'b0;
    end else begin
      if (cause) begin
        pending <= 1'b1;
      end
      if (read_now) begin
        first <= 1'b0;
      end
      if (arm[ARM_STAGES]) begin
        armed <= 1'b1;
      end
      started <= started | counted;
      aligned <= aligned | (&(started | counted));
      if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      aln_restart <= 1'b0;
      aln_read <= read_now;
      ev_alignment_loss <= 1'b0;
      ev_alignment_start <= ~aligned & (&(started | counted));
    end
  end

  // per-lane occupancy counts
  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[lane] <= '0;
      end else if (!enable || restart_now) begin
        count[lane] <= '0;
      end else if (counted[lane] && !read_now) begin
        count[lane] <= count[lane] + 1'b1;
      end else if (!counted[lane] && read_now) begin
        count[lane] <= count[lane] - 1'b1;
      end
    end
  end

  // consecutive sync rows without the lane's sync word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_miss
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss[lane] <= '0;
      end else if (!enable || restart_now) begin
        miss[lane] <= '0;
      end else if (sync_check && sync_lanes[lane]) begin
        miss[lane] <= '0;
      end else if (sync_check && miss[lane] != MISS_LAST) begin
        miss[lane] <= miss[lane] + 1'b1;
      end
    end
  end

  // Row start marker, delayed to the row engine's first stage.  A restart
  // never clears it, because its row is read already and still arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= '0;
    end else begin
      mark <= {mark[ROUND_TRIP-1:0], read_now & first & enable};
    end
  end

  // sync row check armed by the same marker, cleared with every restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= '0;
    end else if (!enable || restart_now) begin
      arm <= '0;
    end else begin
      arm <= {arm[ARM_STAGES-1:1], mark[0]};
    end
  end

  assign row_start = mark[ROUND_TRIP];
  assign lanes_started = started;

endmodule
