module liu_crc24_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] row_last,
  input  logic        row_control,
  input  logic        row_data,
  output logic [23:0] carried
);

  import liu_pkg::*;

  function automatic logic [23:0] advance_row(input logic [23:0] value);
    logic [23:0] next;
    next = value;
    for (int b = 0; b < 64 * 12; b++) begin
      next = {next[22:0], 1'b0} ^ (next[23] ? CRC24_POLY : 24'h000000);
    end
    return next;
  endfunction

  localparam logic [23:0] CARRIED_RESET = advance_row(24'hFFFFFF);

  logic [23:0] row_state;
  logic [23:0] carried_next;

  // the state is held advanced over a whole row, as the first control word of the next row
  // needs it, so the power sits inside the loop and not on the path to the lanes
  assign row_state = row_control ? row_last : carried ^ row_last;

  liu_crc24_power #(
    .POWER(12)
  ) u_power (
    .state(row_state),
    .result(carried_next)
  );

  // rows of framing words only leave the state alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried <= CARRIED_RESET;
    end else if (row_control | row_data) begin
      carried <= carried_next;
    end
  end

endmodule
