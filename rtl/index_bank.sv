// One index bank: bucket RAM lookup, then the position row it points to, then tag matching
module index_bank (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             lookup_valid,
  input  logic [7:0]       bucket,
  input  logic [3:0]       check_tag,

  input  logic             bucket_write,
  input  logic [7:0]       bucket_addr,
  input  logic [31:0]      bucket_data,
  input  logic             row_write,
  input  logic [7:0]       row_addr,
  input  logic [127:0]     row_data,

  output logic [3:0]       hit_valid,
  output logic [3:0][27:0] hit_entry
);

  // bucket stage, entry bits 31:13 unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bucket_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  bucket_ram u_bucket_ram (
    .clk(clk),
    .ce_in(lookup_valid || bucket_write),
    .we_in(bucket_write),
    .addr_in(bucket_write ? bucket_addr : bucket),
    .wd_in(bucket_data),
    .rd_out(bucket_entry)
  );

  logic       row_lookup;
  logic [3:0] row_check;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_lookup <= 1'b0;
      row_check <= '0;
    end else begin
      row_lookup <= lookup_valid;
      row_check <= check_tag;
    end
  end

  // position stage
  logic [127:0] row_entries;

  position_ram u_position_ram (
    .clk(clk),
    .ce_in(row_lookup || row_write),
    .we_in(row_write),
    .addr_in(row_write ? row_addr : bucket_entry[9:2]),
    .wd_in(row_data),
    .rd_out(row_entries)
  );

  logic       match_lookup;
  logic [3:0] match_check;
  logic [1:0] match_first;
  logic [2:0] match_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_lookup <= 1'b0;
      match_check <= '0;
      match_first <= '0;
      match_count <= '0;
    end else begin
      match_lookup <= row_lookup;
      match_check <= row_check;
      if (row_lookup) begin
        match_first <= bucket_entry[1:0];
        match_count <= bucket_entry[12:10];
      end
    end
  end

  // Lanes first to first + count - 1 whose check tag matches. Entries are masked by the lookup
  // alone, so that the OR of the four banks passes the selected bank's row.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      hit_valid[l] = match_lookup
                     && 3'(l) >= {1'b0, match_first}
                     && 4'(l) < {2'b00, match_first} + {1'b0, match_count}
                     && row_entries[32*l +: 4] == match_check;
      hit_entry[l] = match_lookup ? row_entries[32*l+4 +: 28] : '0;
    end
  end

endmodule
