module liu_rule_mode (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       commit_next,
  input  logic [3:0][15:0] period_next,
  input  logic [3:0][1:0]  mode,
  input  logic [3:0][15:0] period_last,
  input  logic [3:0][3:0]  divisor,
  input  logic [11:0]      win_valid,
  input  logic [11:0][1:0] win_rule,
  input  logic [11:0][3:0] rank,
  input  logic [3:0][3:0]  count,
  output logic [11:0]      applied,
  output logic [3:0]       armed
);

  localparam logic [1:0] MODE_EVERY = 2'd1;
  localparam logic [1:0] MODE_ONCE = 2'd2;
  localparam logic [1:0] MODE_NTH = 2'd3;

  // value mod divisor; divisor 0 stands for a period above 11
  function automatic logic [3:0] residue(input logic [3:0] value, input logic [3:0] modulus);
    case (modulus)
      4'd1: return 4'd0;
      4'd2: return value % 4'd2;
      4'd3: return value % 4'd3;
      4'd4: return value % 4'd4;
      4'd5: return value % 4'd5;
      4'd6: return value % 4'd6;
      4'd7: return value % 4'd7;
      4'd8: return value % 4'd8;
      4'd9: return value % 4'd9;
      4'd10: return value % 4'd10;
      4'd11: return value % 4'd11;
      default: return value;
    endcase
  endfunction

  function automatic logic [5:0] pick(input logic [11:0][5:0] table_entries, input logic [11:0] select);
    logic [5:0] result;
    result = '0;
    for (int x = 0; x < 12; x++) begin
      result = result | ({6{select[x]}} & table_entries[x]);
    end
    return result;
  endfunction

  logic [3:0][11:0] pattern;

  // distance counts the winning matches still to pass before the next applied one, and near
  // holds it when it is below 16, else 15, which no rank reaches. a rule write restarts both
  // one cycle early, as the first row matched with the new fields arrives, to keep the
  // restart out of the loop.
  for (genvar k = 0; k < 4; k++) begin : g_rule
    logic [15:0] distance;
    logic [3:0]  near;
    logic [15:0] distance_next;
    logic [3:0]  near_next;
    logic        armed_next;
    logic [11:0][3:0] rank_residue;
    logic [11:0][5:0] wrap_entry;
    logic        reaches;
    logic [11:0] overshoot;
    logic [5:0]  wrap;
    logic [4:0]  low_left;
    logic        small_left;
    logic [15:0] restart;

    assign armed_next = armed[k] & ~((mode[k] == MODE_ONCE) & (count[k] != 4'h0));

    // which winner ranks of the row are applied
    for (genvar r = 0; r < 12; r++) begin : g_rank
      assign rank_residue[r] = residue(4'(r), divisor[k]);

      if (r == 0) begin : g_first
        assign pattern[k][r] = (mode[k] == MODE_EVERY) | ((mode[k] == MODE_ONCE) & armed[k]) | ((mode[k] == MODE_NTH) & (rank_residue[r] == near));
      end else begin : g_later
        assign pattern[k][r] = (mode[k] == MODE_EVERY) | ((mode[k] == MODE_NTH) & (rank_residue[r] == near));
      end
    end

    // after an applied winner the distance is the period less the winners that followed it.
    // an entry holds the borrow, whether the distance drops below 16, and the low bits. it is
    // chosen by comparing near with count - 1 - x, which keeps the subtraction out of the loop.
    for (genvar x = 0; x < 12; x++) begin : g_wrap
      logic [4:0] low;

      assign overshoot[x] = near == count[k] - 4'd1 - 4'(x);
      assign low = {1'b0, period_last[k][3:0]} - {1'b0, rank_residue[x]};
      assign wrap_entry[x] = {low[4], (period_last[k][15:4] == 12'h000) | ((period_last[k][15:4] == 12'h001) & low[4]), low[3:0]};
    end

    assign reaches = count[k] > near;
    assign wrap = pick(wrap_entry, overshoot);

    // no applied winner in the row
    assign low_left = {1'b0, distance[3:0]} - {1'b0, count[k]};
    assign small_left = (distance[15:4] == 12'h000) | ((distance[15:4] == 12'h001) & low_left[4]);

    assign distance_next = reaches ? {period_last[k][15:4] - {11'h000, wrap[5]}, wrap[3:0]} : {distance[15:4] - {11'h000, low_left[4]}, low_left[3:0]};
    assign near_next = reaches ? (wrap[4] ? wrap[3:0] : 4'hF) : (small_left ? low_left[3:0] : 4'hF);

    assign restart = period_next[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        distance <= '0;
        near <= '0;
        armed[k] <= 1'b0;
      end else if (commit_next[k]) begin
        distance <= restart;
        near <= (restart[15:4] == 12'h000) ? restart[3:0] : 4'hF;
        armed[k] <= 1'b1;
      end else begin
        distance <= distance_next;
        near <= near_next;
        armed[k] <= armed_next;
      end
    end
  end

  // stream order within the row comes from the rank
  for (genvar i = 0; i < 12; i++) begin : g_lane
    logic [11:0] lane_pattern;

    assign lane_pattern = pattern[win_rule[i]];
    assign applied[i] = win_valid[i] & lane_pattern[rank[i]];
  end

endmodule
