// Largest of several signed candidate sums, saturated to a score
module score_select
  import mapper_pkg::*;
#(
  parameter int COUNT = 15
) (
  input  logic [COUNT-1:0][17:0] sums,
  output logic [15:0]            best
);

  logic [COUNT-1:0][15:0]      scores;
  logic [COUNT-1:0][COUNT-1:0] beats;
  logic [COUNT-1:0]            chosen;

  // saturation, beside the comparisons
  always_comb begin
    for (int j = 0; j < COUNT; j++) begin
      if (sums[j][17]) begin
        scores[j] = 16'h0000;
      end else if (sums[j][16]) begin
        scores[j] = 16'hFFFF;
      end else begin
        scores[j] = sums[j][15:0];
      end
    end
  end

  // One comparator a pair, on the sums before saturation. Saturation keeps
  // order, so the largest sum always gives the largest score. The lower index
  // wins a tie, which keeps the choice one-hot.
  always_comb begin
    beats = '0;
    for (int j = 0; j < COUNT; j++) begin
      for (int k = j + 1; k < COUNT; k++) begin
        beats[j][k] = $signed(sums[j]) >= $signed(sums[k]);
        beats[k][j] = !beats[j][k];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < COUNT; j++) begin
      chosen[j] = 1'b1;
      for (int k = 0; k < COUNT; k++) begin
        if (k != j) begin
          chosen[j] = chosen[j] & beats[j][k];
        end
      end
    end
  end

  // one-hot select
  always_comb begin
    best = '0;
    for (int j = 0; j < COUNT; j++) begin
      best = best | (scores[j] & {16{chosen[j]}});
    end
  end

endmodule
