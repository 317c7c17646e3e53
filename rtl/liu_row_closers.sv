module liu_row_closers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        partial,
  input  logic [11:0] first_control,
  input  logic [11:0] lone_control,
  input  logic [11:0] later_burst_end,
  input  logic [11:0] room,
  input  logic [11:0] room_after_first,
  input  logic        any_control,
  input  logic        any_data,
  input  logic        data_tail,
  input  logic        data_before_first,
  output logic [11:0] rebuilt,
  output logic [11:0] exceeded
);

  logic start_pending;
  logic data_pending;
  logic start_now;
  logic first_closes;
  logic [11:0] closer;

  assign start_now = start | start_pending;

  // the first control word of the row takes a closer unless it follows a start
  assign first_closes = ~start_now & (data_before_first | data_pending);

  // a row with some framing words keeps every control word and loses the state, like a start
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      closer[i] = later_burst_end[i] & (first_closes ? room_after_first[i] : room[i]);
      rebuilt[i] = ~partial & ((first_control[i] & ~start_now) | lone_control[i] | closer[i]);
      exceeded[i] = ~partial & later_burst_end[i] & ~closer[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
      data_pending <= 1'b0;
    end else begin
      start_pending <= partial | (start_now & ~any_control);
      if (any_control) begin
        data_pending <= data_tail;
      end else begin
        data_pending <= data_pending | any_data;
      end
    end
  end

endmodule
