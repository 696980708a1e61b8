`timescale 1ns / 1ps

// Merge table occupancy against a case's stated bound, attached to the RTL's merge unit
module merge_table_bound #(
  parameter int ENTRIES = 32
) (
  input logic clk,
  input logic reset_n,
  input logic [ENTRIES-1:0] used
);

  string test;
  logic [31:0] setup_lines [0:6];
  int bound = 0;
  int peak = 0;

  // the bound is line 5 of a setup.hex that states the link limits
  initial begin
    foreach (setup_lines[i])
      setup_lines[i] = '1;
    if ($value$plusargs("test=%s", test)) begin
      $readmemh({"tests/cases/", test, "/setup.hex"}, setup_lines);
      if (setup_lines[0] == 32'd5)
        bound = int'(setup_lines[5][15:0]);
    end
  end

  always @(negedge clk) begin
    if (reset_n === 1'b1 && $countones(used) > peak) begin
      peak = $countones(used);
      if (bound != 0 && peak > bound)
        $error("merge table holds %0d entries, over the bound of %0d", peak, bound);
    end
  end

  final
    $display("merge table peak %0d of %0d entries", peak, ENTRIES);

endmodule

bind merge_unit merge_table_bound #(.ENTRIES($bits(used))) u_table_bound (
  .clk(clk),
  .reset_n(reset_n),
  .used(used)
);
