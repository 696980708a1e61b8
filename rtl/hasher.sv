// Seed hash: xor-shift, multiply by an odd constant, xor-shift, all modulo 2^24.
// We split the multiply by constant bytes. The first stage forms the three byte products, each
// cut to the bits that still reach the low 24 of the result, and the second adds them.
module hasher (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        seed_valid,
  input  logic [23:0] seed,
  output logic [3:0]  lookup_valid,
  output logic [7:0]  bucket,
  output logic [3:0]  check_tag
);

  localparam logic [23:0] MULTIPLIER = 24'h5BD1E9;

  // first xor-shift and byte products
  logic [23:0] mixed;
  logic [23:0] product_low;
  logic [15:0] product_middle;
  logic [7:0]  product_high;

  assign mixed = seed ^ (seed >> 13);
  assign product_low = mixed * 24'(MULTIPLIER[7:0]);
  assign product_middle = mixed[15:0] * 16'(MULTIPLIER[15:8]);
  assign product_high = mixed[7:0] * MULTIPLIER[23:16];

  logic        partial_valid;
  logic [23:0] partial_low;
  logic [15:0] partial_middle;
  logic [7:0]  partial_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_low <= '0;
      partial_middle <= '0;
      partial_high <= '0;
    end else begin
      partial_valid <= seed_valid;
      partial_low <= product_low;
      partial_middle <= product_middle;
      partial_high <= product_high;
    end
  end

  // sum and second xor-shift
  logic [23:0] product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] hash;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = partial_low + {partial_middle, 8'd0} + {partial_high, 16'd0};

  // Hash bits 13:4 are not used.
  assign hash = product ^ (product >> 11);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= '0;
      bucket <= '0;
      check_tag <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        lookup_valid[b] <= partial_valid && hash[23:22] == 2'(b);
      end
      bucket <= hash[21:14];
      check_tag <= hash[3:0];
    end
  end

endmodule
