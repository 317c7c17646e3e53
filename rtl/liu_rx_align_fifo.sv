module liu_rx_align_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [66:0] write_word,
  input  logic        write_valid,
  input  logic        frame_start,
  input  logic        aln_restart,
  input  logic        aln_read,
  output logic        aln_push,
  output logic        aln_overflow,
  output logic [66:0] row_word,
  output logic        row_valid,
  output logic        ev_overflow,
  output logic        ev_word_written
);

  // waiting for a sync word in lock, writing, or stopped by an overflow
  logic       waiting;
  logic       writing;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] unread_count;
  logic       full;
  logic       empty;
  logic       write_request;
  logic       write;
  logic       overflow;
  logic       read;

  assign full = unread_count[6];
  assign empty = unread_count == 7'd0;

  // a word in the restart cycle is flushed with the rest, so it is never pushed
  assign write_request = write_valid & ~aln_restart & (writing | (waiting & frame_start));
  assign write = write_request & ~full;
  assign overflow = write_request & full;

  // the alignment protocol never reads an empty fifo, the guard keeps the macro legal
  assign read = aln_read & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      writing <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      unread_count <= '0;
    end else if (aln_restart) begin
      waiting <= 1'b1;
      writing <= 1'b0;
      read_pointer <= write_pointer;
      unread_count <= '0;
    end else begin
      if (write) begin
        waiting <= 1'b0;
        writing <= 1'b1;
        write_pointer <= write_pointer + 6'd1;
      end
      if (overflow) begin
        waiting <= 1'b0;
        writing <= 1'b0;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      unread_count <= unread_count + {6'd0, write} - {6'd0, read};
    end
  end

  // pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aln_push <= 1'b0;
      aln_overflow <= 1'b0;
      ev_overflow <= 1'b0;
      ev_word_written <= 1'b0;
    end else begin
      aln_push <= write;
      aln_overflow <= overflow;
      ev_overflow <= overflow;
      ev_word_written <= write;
    end
  end

  // payload in the macro
  logic [63:0] read_payload;

  liu_sram_64x64 u_payload (
    .clk(clk),
    .write_enable(write),
    .write_address(write_pointer),
    .write_data(write_word[63:0]),
    .read_enable(read),
    .read_address(read_pointer),
    .read_data(read_payload)
  );

  // framing flag and header in flops, read beside the macro
  logic [2:0] flag_words [64];
  logic [2:0] read_flags;

  // the block gates have no reset, because no entry is read before it is written
  for (genvar block = 0; block < 8; block++) begin : flag_memory
    logic            block_write;
    logic            block_clock;
    logic [7:0][2:0] word;

    assign block_write = write && write_pointer[5:3] == 3'(block);

    liu_clock_gate u_gate (
      .clk       (clk),
      .enable    (block_write),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (block_clock)
    );

    // each word still decodes its whole address, so that the gate never decides what is
    // written
    always_ff @(posedge block_clock) begin
      for (int index = 0; index < 8; index++) begin
        if (write && write_pointer == 6'(8*block + index)) begin
          word[index] <= write_word[66:64];
        end
      end
    end

    for (genvar index = 0; index < 8; index++) begin : g_word
      assign flag_words[8*block + index] = word[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flags <= '0;
    end else if (read) begin
      read_flags <= flag_words[read_pointer];
    end
  end

  // row register
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      row_valid <= 1'b0;
      row_word <= '0;
    end else begin
      read_pending <= aln_read;
      row_valid <= read_pending;
      if (read_pending) begin
        row_word <= {read_flags, read_payload};
      end
    end
  end

endmodule
