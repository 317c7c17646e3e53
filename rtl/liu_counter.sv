module liu_counter #(
  parameter int INC_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [INC_WIDTH-1:0] increment,
  input  logic                 clear,
  output logic [31:0]          value
);

  logic [32:0] sum;
  logic [31:0] base;

  assign base = clear ? 32'd0 : value;
  assign sum = {1'b0, base} + {{(33 - INC_WIDTH){1'b0}}, increment};

  // rst_n also opens the gate, so it must come from a register of this clock and not
  // from a port
  logic count_enable;
  logic count_clock;

  assign count_enable = (|increment) | clear;

  liu_clock_gate u_gate (
    .clk       (clk),
    .enable    (count_enable),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      value <= '0;
    end else if (sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
