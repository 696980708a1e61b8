// Exhaustive check of log2_gap against the model's table
module log2_gap_tb;

  localparam int GAP_BITS = 16;
  localparam int GAPS = 1 << GAP_BITS;
  localparam int SHOWN = 8;

  logic [GAP_BITS-1:0] gap;
  logic [5:0]          half_log;
  logic [5:0]          expected [GAPS];

  log2_gap dut (
    .gap(gap),
    .half_log(half_log)
  );

  initial begin
    string table_file;
    int    handle;
    int    missing;
    int    mismatches;

    // The gap port must be exactly as wide as the table covers.
    if ($bits(dut.gap) != GAP_BITS || $bits(dut.half_log) != 6) begin
      $display("LOG2 TABLE FAIL: log2_gap ports are %0d and %0d bits", $bits(dut.gap), $bits(dut.half_log));
      $fatal(1);
    end

    // table from the model
    if (!$value$plusargs("table=%s", table_file)) begin
      $display("LOG2 TABLE FAIL: no +table given");
      $fatal(1);
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("LOG2 TABLE FAIL: cannot read %s", table_file);
      $fatal(1);
    end
    $fclose(handle);
    $readmemh(table_file, expected);

    // A short table would leave entries unknown and pass nothing, so it is
    // refused before the run.
    missing = 0;
    for (int g = 0; g < GAPS; g++) begin
      if ($isunknown(expected[g])) begin
        missing++;
      end
    end
    if (missing != 0) begin
      $display("LOG2 TABLE FAIL: %0d of %0d table entries missing in %s", missing, GAPS, table_file);
      $fatal(1);
    end

    // every gap
    mismatches = 0;
    for (int g = 0; g < GAPS; g++) begin
      gap = GAP_BITS'(g);
      #1;
      if (half_log !== expected[g]) begin
        if (mismatches < SHOWN) begin
          $display("gap %0d (0x%04h): expected %0d, got %0d", g, g, expected[g], half_log);
        end
        mismatches++;
      end
    end

    if (mismatches != 0) begin
      $display("LOG2 TABLE FAIL %0d of %0d gaps", mismatches, GAPS);
      $fatal(1);
    end
    $display("LOG2 TABLE PASS %0d gaps", GAPS);
    $finish;
  end

endmodule
