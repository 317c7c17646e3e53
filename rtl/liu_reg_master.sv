module liu_reg_master (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             transaction_start,
  input  logic [1:0]       transaction_op,
  input  logic [15:0]      transaction_address,
  input  logic [63:0]      transaction_wdata,
  input  logic             transaction_clear,
  output logic             transaction_done,
  output logic [1:0]       transaction_status,
  output logic [63:0]      transaction_rdata,

  output logic [5:0]       reg_sel,
  output logic             top_sel,
  output logic             reg_write,
  output logic             reg_read,
  output logic [11:0]      reg_addr,
  output logic [63:0]      reg_wdata,
  input  logic [5:0]       reg_rvalid,
  input  logic [6*64-1:0]  reg_rdata,
  input  logic             top_rvalid,
  input  logic [63:0]      top_rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_COUNTER = 2'd3;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [7:0] TOP_BLOCK = 8'h10;
  localparam logic [3:0] LANES = 4'd12;
  localparam int TARGETS = 7;

  logic [3:0]         lane;
  logic [2:0]         pair;
  logic               slot;
  logic               lane_block;
  logic               top_block;
  logic               op_valid;
  logic               address_valid;
  logic               counter_read;
  logic [TARGETS-1:0] target;
  logic [TARGETS-1:0] expected;
  logic               waiting;
  logic [6:0]         wait_count;
  logic [TARGETS-1:0] answer_valid;
  logic [63:0]        answer_data;
  logic [TARGETS-1:0] answer_valid_q;
  logic [63:0]        answer_data_q;

  // address decode
  assign lane = transaction_address[11:8];
  assign pair = lane[3:1];
  assign slot = (pair < 3'd3) ? lane[0] : !lane[0];
  assign lane_block = (transaction_address[15:12] == 4'd0) && (lane < LANES);
  assign top_block = (transaction_address[15:8] == TOP_BLOCK);
  assign counter_read = (transaction_op == OP_COUNTER);
  assign op_valid = (transaction_op != 2'd0);
  assign address_valid = op_valid && (lane_block || top_block) && (!counter_read || transaction_address[7]);

  always_comb begin
    for (int index = 0; index < 6; index++)
      target[index] = lane_block && (pair == 3'(index));
    target[6] = top_block;
  end

  // bus request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_sel <= '0;
      top_sel <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_sel <= '0;
      top_sel <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      if (transaction_start && address_valid) begin
        reg_sel <= target[5:0];
        top_sel <= target[6];
        reg_write <= (transaction_op == OP_WRITE);
        reg_read <= (transaction_op == OP_READ) || counter_read;
        reg_addr <= {counter_read && transaction_clear, 2'b00, slot && !top_block, transaction_address[7:0]};
        reg_wdata <= transaction_wdata;
      end
    end
  end

  // read answer capture
  // only the target of the transaction is taken, so a late answer from another is ignored
  always_comb begin
    answer_valid = {top_rvalid, reg_rvalid} & expected;
    answer_data = top_rdata & {64{expected[6]}};
    for (int index = 0; index < 6; index++)
      answer_data = answer_data | (reg_rdata[index*64 +: 64] & {64{expected[index]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= '0;
      answer_data_q <= '0;
    end else begin
      answer_valid_q <= answer_valid;
      answer_data_q <= answer_data;
    end
  end

  // transaction result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      waiting <= 1'b0;
      wait_count <= '0;
      transaction_done <= 1'b0;
      transaction_status <= STATUS_OK;
      transaction_rdata <= '0;
    end else begin
      transaction_done <= 1'b0;
      if (transaction_start) begin
        if (!address_valid) begin
          transaction_done <= 1'b1;
          transaction_status <= STATUS_BAD_ADDRESS;
          transaction_rdata <= '0;
        end else if (transaction_op == OP_WRITE) begin
          transaction_done <= 1'b1;
          transaction_status <= STATUS_OK;
          transaction_rdata <= '0;
        end else begin
          expected <= target;
          waiting <= 1'b1;
          wait_count <= '0;
        end
      end else if (waiting) begin
        wait_count <= wait_count + 7'd1;
        if (|answer_valid_q) begin
          expected <= '0;
          waiting <= 1'b0;
          transaction_done <= 1'b1;
          transaction_status <= STATUS_OK;
          transaction_rdata <= answer_data_q;
        end else if (wait_count[6]) begin
          expected <= '0;
          waiting <= 1'b0;
          transaction_done <= 1'b1;
          transaction_status <= STATUS_BAD_ADDRESS;
          transaction_rdata <= '0;
        end
      end
    end
  end

endmodule
