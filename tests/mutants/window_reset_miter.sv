// Chainer against its mutant without the window reset, from the state a reset edge leaves
module window_reset_miter
  import mapper_pkg::*;
#(
  parameter int WINDOW_DEPTH = 18
) (
  input logic  clk,
  input logic  reset_n,
  input logic  scan_en,
  input logic  in_valid,
  input item_t in_item
);

  logic                  design_valid;
  end_info_t             design_end;
  logic [SCORE_BITS-1:0] design_score;
  logic                  design_strand;
  logic [POS_BITS-1:0]   design_pos;
  logic                  mutant_valid;
  end_info_t             mutant_end;
  logic [SCORE_BITS-1:0] mutant_score;
  logic                  mutant_strand;
  logic [POS_BITS-1:0]   mutant_pos;

  chainer #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_design (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_item(in_item),
    .result_valid(design_valid),
    .result_end(design_end),
    .result_score(design_score),
    .result_strand(design_strand),
    .result_pos(design_pos)
  );

  chainer_mutant #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_item(in_item),
    .result_valid(mutant_valid),
    .result_end(mutant_end),
    .result_score(mutant_score),
    .result_strand(mutant_strand),
    .result_pos(mutant_pos)
  );

  // outputs
  always_comb begin
    valid: assert (design_valid == mutant_valid);
    end_info: assert (design_end == mutant_end);
    score: assert (design_score == mutant_score);
    strand: assert (design_strand == mutant_strand);
    pos: assert (design_pos == mutant_pos);
  end

  // Window places written since the last reset edge. Both copies shift their
  // window on the same edges, so a place written since then holds the same
  // entry and product in both.
  logic [5:0] written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
    end else if ((u_design.newest_anchor || scan_en) && written <= 6'(WINDOW_DEPTH)) begin
      written <= written + 6'd1;
    end
  end

  always_comb begin
    written_bound: assert (written <= 6'(WINDOW_DEPTH + 1));
  end

  for (genvar k = 0; k <= WINDOW_DEPTH; k++) begin : g_product
    always_comb begin
      if (k < written) begin
        product: assert (u_design.window_product[k] == u_mutant.window_product[k]);
      end
    end
  end

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_entry
    always_comb begin
      if (k < written) begin
        entry: assert (u_design.window[k] == u_mutant.window[k]);
      end
      if (u_design.window_valid[k]) begin
        valid_written: assert (k < written);
      end
    end
  end

  // Evaluator stages hold stale distances for pairs that do not count and
  // stale costs for dropped pairs. Only those may differ.
  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_evaluator
    always_comb begin
      if (u_design.g_evaluator[k].u_pair_evaluator.counts_d) begin
        counts_written: assert (k + 1 < written);
        negative: assert (u_design.g_evaluator[k].u_pair_evaluator.negative_d == u_mutant.g_evaluator[k].u_pair_evaluator.negative_d);
        gap: assert (u_design.g_evaluator[k].u_pair_evaluator.gap_d == u_mutant.g_evaluator[k].u_pair_evaluator.gap_d);
        span: assert (u_design.g_evaluator[k].u_pair_evaluator.span_d == u_mutant.g_evaluator[k].u_pair_evaluator.span_d);
      end
      if (!u_design.g_evaluator[k].u_pair_evaluator.dropped_c) begin
        linear: assert (u_design.g_evaluator[k].u_pair_evaluator.linear_c == u_mutant.g_evaluator[k].u_pair_evaluator.linear_c);
        half_log: assert (u_design.g_evaluator[k].u_pair_evaluator.half_log_c == u_mutant.g_evaluator[k].u_pair_evaluator.half_log_c);
        match: assert (u_design.g_evaluator[k].u_pair_evaluator.match_c == u_mutant.g_evaluator[k].u_pair_evaluator.match_c);
      end
    end
  end

endmodule
