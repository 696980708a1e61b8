// The chainer scores each anchor against the WINDOW_DEPTH anchors of its read
// that came before it. Pair terms depend only on coordinates, so one evaluator
// a window entry computes them in three stages from the window as it stood when
// the anchor entered. Scores join them in three more stages: the older entries
// are compared pairwise and picked one-hot, then the second and the first
// predecessor are added, each in the cycle after its own score is final.

module chainer
  import mapper_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  item_t               in_item,
  output logic                result_valid,
  output end_info_t           result_end,
  output logic [SCORE_BITS-1:0] result_score,
  output logic                result_strand,
  output logic [POS_BITS-1:0] result_pos
);

  localparam int OLDER_COUNT = WINDOW_DEPTH - 1;

  // Items travel down the pipeline with one of three flags and a 28-bit field:
  // weight and coef for a start marker, strand and position for an anchor,
  // the end information for an end marker.
  typedef struct packed {
    logic        start;
    logic        anchor;
    logic        finish;
    logic [27:0] info;
  } stage_t;

  chain_params_t in_params;
  anchor_t       in_anchor;

  assign in_params = chain_params_t'(in_item.payload);
  assign in_anchor = anchor_t'(in_item.payload[$bits(anchor_t)-1:0]);

  // entry stage
  logic [15:0] entry_max_dist;
  logic [11:0] entry_coef;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_max_dist <= '0;
      entry_coef <= '0;
    end else if (in_valid && in_item.kind == KIND_START) begin
      entry_max_dist <= in_params.max_dist;
      entry_coef <= in_params.coef;
    end
  end

  logic               newest_start;
  logic               newest_anchor;
  logic               newest_finish;
  logic [59:0]        newest_payload;
  logic [16:0]        newest_diagonal;
  logic signed [27:0] newest_reach;
  anchor_t            newest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      newest_start <= 1'b0;
      newest_anchor <= 1'b0;
      newest_finish <= 1'b0;
      newest_payload <= '0;
      newest_diagonal <= '0;
      newest_reach <= '0;
    end else begin
      newest_start <= in_valid && in_item.kind == KIND_START;
      newest_anchor <= in_valid && in_item.kind == KIND_ANCHOR;
      newest_finish <= in_valid && in_item.kind == KIND_END;
      newest_payload <= in_item.payload;
      newest_diagonal <= in_anchor.pos[16:0] - {1'b0, in_anchor.qidx};
      newest_reach <= $signed({1'b0, in_anchor.pos}) - $signed({12'd0, entry_max_dist});
    end
  end

  assign newest = anchor_t'(newest_payload[$bits(anchor_t)-1:0]);

  // The linear gap cost is coef * |dy - dx|, and dy - dx is the difference of
  // the two diagonals. Each anchor therefore carries coef times its diagonal,
  // modulo 2^28, which is exact for every pair that can count, and the
  // evaluators subtract instead of multiplying.
  logic [27:0] newest_product;

  assign newest_product = 28'(entry_coef * newest.pos) - 28'(entry_coef * newest.qidx);

  // window
  logic                                window_clk;
  logic [WINDOW_DEPTH-1:0]             window_valid;
  anchor_t [WINDOW_DEPTH-1:0]          window;
  logic [WINDOW_DEPTH:0][27:0]         window_product;

  clock_gate u_cg_window (
    .clk(clk),
    .enable(newest_anchor | !reset_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!reset_n) begin
      window <= '0;
      window_product <= '0;
    end else begin
      window <= {window[WINDOW_DEPTH-2:0], newest};
      window_product <= {window_product[WINDOW_DEPTH-1:0], newest_product};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= '0;
    end else if (newest_start) begin
      window_valid <= '0;
    end else if (newest_anchor) begin
      window_valid <= {window_valid[WINDOW_DEPTH-2:0], 1'b1};
    end
  end

  // item pipeline
  stage_t distance_item;
  stage_t cost_item;
  stage_t pair_item;
  stage_t older_item;
  stage_t recent_item;
  stage_t score_item;
  logic [27:0] newest_info;

  always_comb begin
    if (newest_start) begin
      newest_info = newest_payload[59:32];
    end else if (newest_anchor) begin
      newest_info = newest_payload[43:16];
    end else begin
      newest_info = newest_payload[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      distance_item <= '0;
      cost_item <= '0;
      pair_item <= '0;
      older_item <= '0;
      recent_item <= '0;
      score_item <= '0;
    end else begin
      distance_item <= '{start: newest_start, anchor: newest_anchor, finish: newest_finish, info: newest_info};
      cost_item <= distance_item;
      pair_item <= cost_item;
      older_item <= pair_item;
      recent_item <= older_item;
      score_item <= recent_item;
    end
  end

  // Each stage that needs chain parameters keeps its own copy, loaded as the
  // start marker passes, so anchors of the previous read still in the pipeline
  // keep theirs.
  chain_params_t newest_params;
  logic [15:0]   cost_weight;
  logic [15:0]   cost_band;
  logic [15:0]   older_weight;

  assign newest_params = chain_params_t'(newest_payload);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cost_weight <= '0;
      cost_band <= '0;
      older_weight <= '0;
    end else begin
      if (newest_start) begin
        cost_weight <= newest_params.weight;
        cost_band <= newest_params.band;
      end
      if (cost_item.start) begin
        older_weight <= cost_item.info[27:12];
      end
    end
  end

  // Pair evaluators. The window has shifted once when an anchor reaches the
  // cost stage, so its own product is then in place 0 and that of window entry
  // k in place k + 1.
  logic distance_clk;
  logic cost_clk;
  logic pair_clk;

  clock_gate u_cg_distance (
    .clk(clk),
    .enable(newest_anchor | !reset_n),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  clock_gate u_cg_cost (
    .clk(clk),
    .enable(distance_item.anchor | !reset_n),
    .test_enable(scan_en),
    .gated_clk(cost_clk)
  );

  clock_gate u_cg_pair (
    .clk(clk),
    .enable(cost_item.anchor | !reset_n),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  logic [WINDOW_DEPTH-1:0][16:0] pair;

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_evaluator
    pair_evaluator u_pair_evaluator (
      .clk_distance(distance_clk),
      .clk_cost(cost_clk),
      .clk_pair(pair_clk),
      .reset_n(reset_n),
      .newest(newest),
      .newest_diagonal(newest_diagonal),
      .newest_reach(newest_reach),
      .entry_valid(window_valid[k]),
      .entry(window[k]),
      .anchor_product(window_product[0]),
      .entry_product(window_product[k + 1]),
      .weight(cost_weight),
      .band(cost_band),
      .pair(pair[k])
    );
  end

  // Score store, newest first. It shifts as each anchor leaves the last score
  // stage, so entry 0 always holds the score of the anchor before the one in
  // that stage, and WINDOW_DEPTH entries reach every window entry.
  logic                                 store_clk;
  logic [WINDOW_DEPTH-1:0][SCORE_BITS-1:0] store;
  logic [SCORE_BITS-1:0]                score_next;

  // older predecessors
  logic [1:0]                    ahead;
  logic [OLDER_COUNT-1:0][17:0]  older_sums;
  logic [SCORE_BITS-1:0]         older_best;
  logic [SCORE_BITS-1:0]         older_best_q;
  logic signed [16:0]            older_pair_recent;
  logic signed [16:0]            older_pair_last;

  // Anchors still ahead in the two later stages have no score in the store
  // yet, so entry k of the window finds its score k - ahead places deep. The
  // count is registered a cycle early because it selects every older score.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahead <= '0;
    end else begin
      ahead <= 2'(pair_item.anchor) + 2'(older_item.anchor);
    end
  end

  logic [WINDOW_DEPTH-1:0][SCORE_BITS-1:0] older_scores;

  always_comb begin
    older_scores = '0;
    for (int k = 2; k < WINDOW_DEPTH; k++) begin
      case (ahead)
        2'd0: older_scores[k] = store[k];
        2'd1: older_scores[k] = store[k - 1];
        default: older_scores[k] = store[k - 2];
      endcase
    end
  end

  always_comb begin
    older_sums[0] = {2'b00, older_weight};
    for (int k = 2; k < WINDOW_DEPTH; k++) begin
      older_sums[k - 1] = {2'b00, older_scores[k]} + {pair[k][16], pair[k]};
    end
  end

  score_select #(
    .COUNT(OLDER_COUNT)
  ) u_score_select (
    .sums(older_sums),
    .best(older_best)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older_best_q <= '0;
      older_pair_recent <= '0;
      older_pair_last <= '0;
    end else begin
      older_best_q <= older_best;
      older_pair_recent <= pair[1];
      older_pair_last <= pair[0];
    end
  end

  // second predecessor
  logic [SCORE_BITS-1:0] second_score;
  logic [17:0]           second_sum;
  logic [SCORE_BITS-1:0] second_saturated;
  logic [SCORE_BITS-1:0] recent_best;
  logic signed [16:0]    recent_pair_last;

  assign second_score = recent_item.anchor ? store[0] : store[1];
  assign second_sum = {2'b00, second_score} + {older_pair_recent[16], older_pair_recent};
  assign second_saturated = second_sum[17] ? '0 : (second_sum[16] ? '1 : second_sum[15:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recent_best <= '0;
      recent_pair_last <= '0;
    end else begin
      recent_best <= ($signed(second_sum) > $signed({2'b00, older_best_q})) ? second_saturated : older_best_q;
      recent_pair_last <= older_pair_last;
    end
  end

  // first predecessor, the one-cycle loop
  logic [17:0]           first_sum;
  logic [SCORE_BITS-1:0] first_saturated;

  assign first_sum = {2'b00, store[0]} + {recent_pair_last[16], recent_pair_last};
  assign first_saturated = first_sum[17] ? '0 : (first_sum[16] ? '1 : first_sum[15:0]);
  assign score_next = ($signed(first_sum) > $signed({2'b00, recent_best})) ? first_saturated : recent_best;

  clock_gate u_cg_store (
    .clk(clk),
    .enable(recent_item.anchor | !reset_n),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!reset_n) begin
      store <= '0;
    end else begin
      store <= {store[WINDOW_DEPTH-2:0], score_next};
    end
  end

  // best chain of the read, the earliest on a tie
  logic                  best_found;
  logic [SCORE_BITS-1:0] best_score;
  logic                  best_strand;
  logic [POS_BITS-1:0]   best_pos;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best_found <= 1'b0;
      best_score <= '0;
      best_strand <= 1'b0;
      best_pos <= '0;
    end else if (score_item.start) begin
      best_found <= 1'b0;
      best_score <= '0;
      best_strand <= 1'b0;
      best_pos <= '0;
    end else if (score_item.anchor && (!best_found || store[0] > best_score)) begin
      best_found <= 1'b1;
      best_score <= store[0];
      best_strand <= score_item.info[27];
      best_pos <= score_item.info[26:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_end <= '0;
      result_score <= '0;
      result_strand <= 1'b0;
      result_pos <= '0;
    end else begin
      result_valid <= score_item.finish;
      if (score_item.finish) begin
        result_end <= end_info_t'(score_item.info[$bits(end_info_t)-1:0]);
        result_score <= best_score;
        result_strand <= best_strand;
        result_pos <= best_pos;
      end
    end
  end

endmodule
