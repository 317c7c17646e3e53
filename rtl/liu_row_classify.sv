module liu_row_classify (
  input  logic              valid,
  input  logic [11:0][66:0] words,
  output logic [11:0]       control,
  output logic [11:0]       data,
  output logic [11:0]       sync,
  output logic              partial
);

  import liu_pkg::*;

  logic [11:0] framing;
  logic [11:0] header_control;

  // word class from the header and block type; the framing flag is left to the transmit
  // lane, since it is clear on a descrambled word that reads as a Sync or Scrambler State
  // word, which is a framing word here as at a receiver downstream
  for (genvar i = 0; i < 12; i++) begin : g_class
    assign header_control[i] = words[i][65:64] == HEADER_CONTROL;
    assign framing[i] = valid & header_control[i] &
                        (words[i][63:58] == TYPE_SYNC ||
                         words[i][63:58] == TYPE_SCRAMBLER_STATE ||
                         words[i][63:58] == TYPE_SKIP ||
                         words[i][63:58] == TYPE_DIAGNOSTIC);
    assign sync[i] = framing[i] & (words[i][63:58] == TYPE_SYNC);
    assign control[i] = valid & header_control[i] & words[i][63];
    assign data[i] = valid & ~framing[i] & ~control[i];
  end

  assign partial = (|framing) & ~(&framing);

endmodule
