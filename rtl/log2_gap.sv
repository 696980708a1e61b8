// Half of log2 of a gap, truncated to three fraction bits
module log2_gap
  import mapper_pkg::*;
(
  input  logic [15:0] gap,
  output logic [5:0]  half_log
);

  logic [3:0]  lead;
  logic [15:0] normal;
  logic [3:0]  coarse;
  logic [7:0]  fine;
  logic [1:0]  quarter;

  // leading one
  always_comb begin
    lead = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (gap[b]) begin
        lead = 4'(b);
      end
    end
  end

  assign normal = gap << (4'd15 - lead);
  assign coarse = normal[14:11];
  assign fine = normal[10:3];

  // Only the two fraction bits of log2(g) above the truncation reach the cost.
  // With T[k] = floor(256 log2(1 + k/16)) and the linear correction from the
  // fine bits, T[k] + ((T[k+1] - T[k]) * fine >> 8) first reaches 64, 128 and
  // 192 at these coarse and fine values, so the table and its product reduce
  // to three comparisons.
  always_comb begin
    case (coarse)
      4'd0, 4'd1, 4'd2: quarter = 2'd0;
      4'd3: quarter = (fine >= 8'd14) ? 2'd1 : 2'd0;
      4'd4, 4'd5: quarter = 2'd1;
      4'd6: quarter = (fine >= 8'd166) ? 2'd2 : 2'd1;
      4'd7, 4'd8, 4'd9: quarter = 2'd2;
      4'd10: quarter = (fine >= 8'd238) ? 2'd3 : 2'd2;
      default: quarter = 2'd3;
    endcase
  end

  assign half_log = {lead, quarter};

endmodule
