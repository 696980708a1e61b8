// Pair term of one window entry against the newest anchor, three stages
module pair_evaluator
  import mapper_pkg::*;
(
  input  logic                  clk_distance,
  input  logic                  clk_cost,
  input  logic                  clk_pair,
  input  logic                  reset_n,
  input  anchor_t              newest,
  input  logic [16:0]           newest_diagonal,
  input  logic signed [27:0]    newest_reach,
  input  logic                  entry_valid,
  input  anchor_t              entry,
  input  logic [27:0]           anchor_product,
  input  logic [27:0]           entry_product,
  input  logic [15:0]           weight,
  input  logic [15:0]           band,
  output logic signed [16:0]    pair
);

  localparam logic signed [18:0] PAIR_FLOOR = -19'sd65536;

  // distances
  logic        query_ahead;
  logic        reference_ahead;
  logic        within_reach;
  logic [15:0] dx;
  logic [15:0] dy;
  logic [16:0] skew;
  logic [16:0] skew_negated;
  logic        counts;
  logic        counts_d;
  logic        negative_d;
  logic [15:0] gap_d;
  logic [15:0] span_d;

  assign query_ahead = newest.qidx > entry.qidx;
  assign reference_ahead = newest.pos > entry.pos;
  assign within_reach = $signed({1'b0, entry.pos}) >= newest_reach;
  assign dx = newest.qidx - entry.qidx;
  assign dy = newest.pos[15:0] - entry.pos[15:0];

  // dy - dx, exact in 17 bits whenever the pair can count
  assign skew = newest_diagonal - entry.pos[16:0] + {1'b0, entry.qidx};
  assign skew_negated = entry.pos[16:0] - {1'b0, entry.qidx} - newest_diagonal;

  assign counts = entry_valid & (newest.strand == entry.strand) & query_ahead & reference_ahead & within_reach;

  always_ff @(posedge clk_distance) begin
    if (!reset_n) begin
      counts_d <= 1'b0;
      negative_d <= 1'b0;
      gap_d <= '0;
      span_d <= '0;
    end else begin
      counts_d <= counts;
      negative_d <= skew[16];
      gap_d <= skew[16] ? skew_negated[15:0] : skew[15:0];
      span_d <= skew[16] ? dy : dx;
    end
  end

  // gap cost and match length
  logic [27:0] linear_product;
  logic [5:0]  half_log;
  logic [15:0] span_score;
  logic [15:0] match;

  assign linear_product = negative_d ? entry_product - anchor_product : anchor_product - entry_product;

  log2_gap u_log2_gap (
    .gap(gap_d),
    .half_log(half_log)
  );

  assign span_score = {span_d[12:0], 3'b000};
  assign match = (|span_d[15:13] || span_score > weight) ? weight : span_score;

  logic        dropped_c;
  logic [16:0] linear_c;
  logic [5:0]  half_log_c;
  logic [15:0] match_c;

  // A linear cost of 2^17 or more already sinks any candidate to zero.
  always_ff @(posedge clk_cost) begin
    if (!reset_n) begin
      dropped_c <= 1'b0;
      linear_c <= '0;
      half_log_c <= '0;
      match_c <= '0;
    end else begin
      dropped_c <= !counts_d || gap_d > band || |linear_product[27:22];
      linear_c <= linear_product[21:5];
      half_log_c <= half_log;
      match_c <= match;
    end
  end

  // Signed pair term. Any term at or below -65536 drives the candidate to zero
  // whatever the predecessor scored, so such terms and pairs that do not count
  // are all held at -65536, and later stages need no valid bit.
  logic signed [18:0] pair_full;

  assign pair_full = $signed({3'd0, match_c}) - $signed({2'b00, linear_c}) - $signed({13'd0, half_log_c});

  always_ff @(posedge clk_pair) begin
    if (!reset_n) begin
      pair <= '0;
    end else begin
      pair <= (dropped_c || pair_full < PAIR_FLOOR) ? PAIR_FLOOR[16:0] : pair_full[16:0];
    end
  end

endmodule
