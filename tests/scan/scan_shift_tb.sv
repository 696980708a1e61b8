// Scan shift through all chains of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;

  // ports
  logic        clk;
  logic        rst_n;
  logic [5:0]  inst_id;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        ev_in_valid;
  logic [15:0] ev_in_level;
  logic [19:0] ev_in_tag;
  logic        ev_in_start;
  logic        ev_in_end;
  logic        ev_in_cfg;
  logic        ev_out_valid;
  logic [15:0] ev_out_level;
  logic [19:0] ev_out_tag;
  logic        ev_out_start;
  logic        ev_out_end;
  logic        ev_out_cfg;
  logic        mg_in_valid;
  logic [19:0] mg_in_tag;
  logic [15:0] mg_in_score;
  logic        mg_in_strand;
  logic [26:0] mg_in_pos;
  logic        mg_in_credit;
  logic        mg_out_valid;
  logic [19:0] mg_out_tag;
  logic [15:0] mg_out_score;
  logic        mg_out_strand;
  logic [26:0] mg_out_pos;
  logic        mg_out_credit;

  mapper_slice dut (.*);

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  // chain lengths and output polarity, from the netlist trace
  int length[CHAINS];
  bit invert[CHAINS];
  int longest = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "expected +chains=%0d", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no +length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $fatal(1, "no +invert_%0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // shift
  int shifts;
  int errors = 0;
  int compared[CHAINS];
  bit patterns[CHAINS][];

  initial begin
    rst_n = 1'b1;
    inst_id = '0;
    scan_en = 1'b1;
    scan_in = '0;
    ev_in_valid = 1'b0;
    ev_in_level = '0;
    ev_in_tag = '0;
    ev_in_start = 1'b0;
    ev_in_end = 1'b0;
    ev_in_cfg = 1'b0;
    mg_in_valid = 1'b0;
    mg_in_tag = '0;
    mg_in_score = '0;
    mg_in_strand = 1'b0;
    mg_in_pos = '0;
    mg_out_credit = 1'b0;

    // A 16-bit LFSR with its own seed a chain, so that a chain of the wrong
    // length, or one that shows another chain's data, is caught.
    #1;
    shifts = 2 * longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      patterns[chain] = new[shifts];
      for (int index = 0; index < shifts; index++) begin
        patterns[chain][index] = state[0];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
      compared[chain] = 0;
    end

    // Bit n enters at rising edge n + 1 and must appear after edge n + length.
    for (int count = 1; count <= shifts; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = patterns[chain][count - 1];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = count - length[chain];
        if (index >= 0) begin
          if (scan_out[chain] !== (patterns[chain][index] ^ invert[chain])) begin
            errors++;
            if (errors <= 20) begin
              $error("chain %0d after %0d shifts: scan_out %b, expected %b", chain, count,
                     scan_out[chain], patterns[chain][index] ^ invert[chain]);
            end
          end
          compared[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared", chain, length[chain], compared[chain]);
      if (compared[chain] < length[chain] + 8) begin
        errors++;
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

endmodule
