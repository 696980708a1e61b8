// The merge unit keeps this instance's results in a 32-entry table in read
// order and merges them into the records that pass along the row. A west
// record is compared with the table while it sits in the west register, and
// it enters the 4-entry west buffer already merged, or marked to wait for its
// entry's result, so the east stage only checks a credit. The row head sends
// its own filled entries instead, oldest first.

module merge_unit
  import mapper_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  row_head,
  input  logic                  flush,
  input  logic                  reserve_valid,
  input  logic [TAG_BITS-1:0]   reserve_tag,
  output logic                  reserve_granted,
  output logic [ENTRY_BITS-1:0] reserve_entry,
  input  logic                  result_valid,
  input  end_info_t             result_end,
  input  logic [SCORE_BITS-1:0] result_score,
  input  logic                  result_strand,
  input  logic [POS_BITS-1:0]   result_pos,
  input  logic                  mg_in_valid,
  input  logic [TAG_BITS-1:0]   mg_in_tag,
  input  logic [SCORE_BITS-1:0] mg_in_score,
  input  logic                  mg_in_strand,
  input  logic [POS_BITS-1:0]   mg_in_pos,
  output logic                  mg_in_credit,
  output logic                  mg_out_valid,
  output logic [TAG_BITS-1:0]   mg_out_tag,
  output logic [SCORE_BITS-1:0] mg_out_score,
  output logic                  mg_out_strand,
  output logic [POS_BITS-1:0]   mg_out_pos,
  input  logic                  mg_out_credit
);

  localparam int BUFFER_DEPTH = 4;
  localparam logic [2:0] LINK_CREDITS = 3'd4;

  typedef struct packed {
    logic [SCORE_BITS-1:0] score;
    logic                  strand;
    logic [POS_BITS-1:0]   pos;
  } result_t;

  typedef struct packed {
    logic                  valid;
    logic                  has_entry;
    logic                  pending;
    logic [ENTRY_BITS-1:0] entry;
    record_t               record;
  } buffered_t;

  // table state
  logic [MERGE_ENTRIES-1:0] used;
  logic [MERGE_ENTRIES-1:0] filled;
  logic [TAG_BITS-1:0]      entry_tag [MERGE_ENTRIES];
  result_t                  entry_result [MERGE_ENTRIES];
  logic [ENTRY_BITS-1:0]    alloc_pointer;
  logic [ENTRY_BITS-1:0]    oldest_pointer;

  // Reservation. Entries are allocated in a ring, so the entry under the
  // allocation pointer is in use exactly when the table is full. That bit is
  // kept in its own register to give the front end the answer early.
  logic table_full;
  logic reserve_fire;

  assign reserve_granted = !table_full;
  assign reserve_entry = alloc_pointer;
  assign reserve_fire = reserve_valid & !table_full;

  // While the row keeps its link contract the table never fills (the merge
  // table bound of the plan), so a full table in simulation is a broken bound.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!table_full) else $error("merge table full");
    end
  end

  // fill
  result_t                  result_in;
  logic                     fill_fire;
  logic [MERGE_ENTRIES-1:0] fill_hit;

  assign result_in = '{score: result_score, strand: result_strand, pos: result_pos};
  assign fill_fire = result_valid & result_end.entry_valid;

  always_comb begin
    for (int j = 0; j < MERGE_ENTRIES; j++) begin
      fill_hit[j] = fill_fire && used[j] && result_end.entry == ENTRY_BITS'(j);
    end
  end

  // west register
  logic    west_valid;
  record_t west_record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      west_record <= '0;
    end else begin
      west_valid <= mg_in_valid & !row_head;
      west_record <= '{tag: mg_in_tag, score: mg_in_score, strand: mg_in_strand, pos: mg_in_pos};
    end
  end

  // Tag search on the west register. The result is kept with the buffered
  // record and not repeated at the head of the buffer. That is safe because
  // an entry is reserved at least six cycles before its west record arrives
  // and stays until that record leaves or a flush, so only its filling can
  // change while the record waits, and the buffer watches for that.

  // Two entries can hold one tag when a read's record never came and its tag
  // returned with a later read. The record meets the newest of them, its own
  // read's. Hits below the oldest pointer are newer than those at or above.
  logic [MERGE_ENTRIES-1:0] tag_hit;
  logic [MERGE_ENTRIES-1:0] from_oldest;
  logic [MERGE_ENTRIES-1:0] wrapped_hit;
  logic [MERGE_ENTRIES-1:0] newer_hits;
  logic [MERGE_ENTRIES-1:0] newest_hit;
  logic                     found;
  logic                     found_filled;
  logic                     found_filling;
  logic [ENTRY_BITS-1:0]    found_entry;
  result_t                  table_result;
  result_t                  local_result;
  logic                     local_wins;
  buffered_t                arriving;

  always_comb begin
    for (int j = 0; j < MERGE_ENTRIES; j++) begin
      tag_hit[j] = used[j] && entry_tag[j] == west_record.tag;
      from_oldest[j] = ENTRY_BITS'(j) >= oldest_pointer;
    end
    wrapped_hit = tag_hit & ~from_oldest;
    newer_hits = (|wrapped_hit) ? wrapped_hit : tag_hit;
    for (int j = 0; j < MERGE_ENTRIES; j++) begin
      newest_hit[j] = newer_hits[j];
      for (int k = j + 1; k < MERGE_ENTRIES; k++) begin
        newest_hit[j] = newest_hit[j] & !newer_hits[k];
      end
    end
  end

  always_comb begin
    found_entry = '0;
    table_result = '0;
    for (int j = 0; j < MERGE_ENTRIES; j++) begin
      if (newest_hit[j]) begin
        found_entry = found_entry | ENTRY_BITS'(j);
        table_result = table_result | entry_result[j];
      end
    end
  end

  assign found = |tag_hit;
  assign found_filled = |(newest_hit & filled);
  assign found_filling = |(newest_hit & fill_hit);
  assign local_result = found_filling ? result_in : table_result;
  assign local_wins = (found_filled | found_filling) && local_result.score > west_record.score;

  // A flush frees the entry that the record would wait for, so the record
  // then passes unchanged.
  always_comb begin
    arriving.valid = west_valid;
    arriving.has_entry = found & !flush;
    arriving.pending = found & !found_filled & !found_filling & !flush;
    arriving.entry = found_entry;
    arriving.record = west_record;
    if (local_wins) begin
      arriving.record.score = local_result.score;
      arriving.record.strand = local_result.strand;
      arriving.record.pos = local_result.pos;
    end
  end

  // west buffer
  buffered_t buffer [BUFFER_DEPTH];
  buffered_t updated [BUFFER_DEPTH];
  buffered_t shifted [BUFFER_DEPTH];
  buffered_t next_buffer [BUFFER_DEPTH];
  logic      send_west;

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      updated[i] = buffer[i];
      if (flush) begin
        updated[i].has_entry = 1'b0;
        updated[i].pending = 1'b0;
      end else if (buffer[i].pending && fill_fire && result_end.entry == buffer[i].entry) begin
        updated[i].pending = 1'b0;
        if (result_in.score > buffer[i].record.score) begin
          updated[i].record.score = result_in.score;
          updated[i].record.strand = result_in.strand;
          updated[i].record.pos = result_in.pos;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (!send_west) begin
        shifted[i] = updated[i];
      end else if (i == BUFFER_DEPTH - 1) begin
        shifted[i] = '0;
      end else begin
        shifted[i] = updated[i + 1];
      end
    end
  end

  logic [BUFFER_DEPTH-1:0] first_free;

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (i == 0) begin
        first_free[i] = !shifted[i].valid;
      end else begin
        first_free[i] = !shifted[i].valid & shifted[i - 1].valid;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (!reset_n) begin
        next_buffer[i] = '0;
      end else if (arriving.valid && first_free[i]) begin
        next_buffer[i] = arriving;
      end else begin
        next_buffer[i] = shifted[i];
      end
    end
  end

  logic buffer_clk;

  clock_gate u_cg_buffer (
    .clk(clk),
    .enable(west_valid | send_west | fill_fire | flush | !reset_n),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      buffer[i] <= next_buffer[i];
    end
  end

  // east stage
  logic [2:0] east_credits;
  logic       credit_held;
  logic       own_ready;
  logic       send_own;
  logic       send;
  record_t    own_record;

  assign credit_held = east_credits != 3'd0;
  assign own_ready = used[oldest_pointer] & filled[oldest_pointer];
  assign send_west = !row_head & buffer[0].valid & !buffer[0].pending & credit_held;
  assign send_own = row_head & own_ready & credit_held;
  assign send = send_west | send_own;

  always_comb begin
    own_record.tag = entry_tag[oldest_pointer];
    own_record.score = entry_result[oldest_pointer].score;
    own_record.strand = entry_result[oldest_pointer].strand;
    own_record.pos = entry_result[oldest_pointer].pos;
  end

  // entries released by a send
  logic [ENTRY_BITS-1:0]    release_span;
  logic [MERGE_ENTRIES-1:0] released;

  assign release_span = buffer[0].entry - oldest_pointer;

  always_comb begin
    for (int j = 0; j < MERGE_ENTRIES; j++) begin
      released[j] = 1'b0;
      if (send_west && buffer[0].has_entry && ENTRY_BITS'(ENTRY_BITS'(j) - oldest_pointer) <= release_span) begin
        released[j] = 1'b1;
      end
      if (send_own && oldest_pointer == ENTRY_BITS'(j)) begin
        released[j] = 1'b1;
      end
    end
  end

  // table state and pointers
  logic [MERGE_ENTRIES-1:0] next_used;
  logic [MERGE_ENTRIES-1:0] next_filled;
  logic [ENTRY_BITS-1:0]    next_alloc;

  always_comb begin
    for (int j = 0; j < MERGE_ENTRIES; j++) begin
      if (reserve_fire && alloc_pointer == ENTRY_BITS'(j)) begin
        next_used[j] = 1'b1;
        next_filled[j] = 1'b0;
      end else begin
        next_used[j] = used[j] & !released[j] & !flush;
        next_filled[j] = filled[j] | fill_hit[j];
      end
    end
  end

  assign next_alloc = alloc_pointer + ENTRY_BITS'(reserve_fire);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
      filled <= '0;
      table_full <= 1'b0;
      alloc_pointer <= '0;
      oldest_pointer <= '0;
    end else begin
      used <= next_used;
      filled <= next_filled;
      table_full <= next_used[next_alloc];
      alloc_pointer <= next_alloc;
      if (flush) begin
        oldest_pointer <= alloc_pointer;
      end else if (send_west && buffer[0].has_entry) begin
        oldest_pointer <= buffer[0].entry + 1'b1;
      end else if (send_own) begin
        oldest_pointer <= oldest_pointer + 1'b1;
      end
    end
  end

  // Table contents, two clock gates an entry. Reset is applied once on the
  // common write data while every gate is open.
  logic [TAG_BITS-1:0] tag_write;
  result_t             result_write;

  assign tag_write = reset_n ? reserve_tag : '0;
  assign result_write = reset_n ? result_in : '0;

  for (genvar j = 0; j < MERGE_ENTRIES; j++) begin : g_entry
    logic tag_clk;
    logic result_clk;

    clock_gate u_cg_tag (
      .clk(clk),
      .enable((reserve_fire && alloc_pointer == ENTRY_BITS'(j)) | !reset_n),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    clock_gate u_cg_result (
      .clk(clk),
      .enable(fill_hit[j] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    logic [TAG_BITS-1:0] tag;
    result_t             result;

    always_ff @(posedge tag_clk) begin
      tag <= tag_write;
    end

    always_ff @(posedge result_clk) begin
      result <= result_write;
    end

    assign entry_tag[j] = tag;
    assign entry_result[j] = result;
  end

  // link credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_credits <= LINK_CREDITS;
      mg_in_credit <= 1'b0;
      mg_out_valid <= 1'b0;
    end else begin
      east_credits <= east_credits - 3'(send) + 3'(mg_out_credit);
      mg_in_credit <= send_west;
      mg_out_valid <= send;
    end
  end

  // east register
  logic    out_clk;
  record_t out_record;

  clock_gate u_cg_out (
    .clk(clk),
    .enable(send | !reset_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_record <= '0;
    end else if (send_own) begin
      out_record <= own_record;
    end else begin
      out_record <= buffer[0].record;
    end
  end

  assign mg_out_tag = out_record.tag;
  assign mg_out_score = out_record.score;
  assign mg_out_strand = out_record.strand;
  assign mg_out_pos = out_record.pos;

endmodule
