// The diagonal sorter keeps up to 16 items in ascending key order, so its
// smallest item always sits in entry 0. Each cycle it first sends entry 0 to
// the chainer when it is full or holds an end marker, then inserts the
// incoming item behind every entry whose key is less than or equal to it,
// which keeps equal keys in arrival order. Every entry compares its own key
// with the incoming one, so the insertion is one level of decision an entry.

module diagonal_sorter
  import mapper_pkg::*;
(
  input  logic  clk,
  input  logic  reset_n,
  input  logic  scan_en,
  input  logic  in_valid,
  input  item_t in_item,
  output logic  out_valid,
  output item_t out_item
);

  localparam int GROUP_BITS = POS_BITS + 1 - DIAG_GROUP_SHIFT;

  typedef struct packed {
    logic                  valid;
    logic [GROUP_BITS-1:0] group;
    item_t                 item;
  } entry_t;

  // Key after the read order. The diagonal group is stored with its sign bit
  // inverted so that an unsigned compare orders it. For a marker the fields
  // after the kind are payload bits, which never decide, because each read
  // has exactly one marker of each kind.
  function automatic logic [2 + 1 + GROUP_BITS + QIDX_BITS - 1:0] rank(input entry_t entry);
    anchor_t anchor;
    anchor = anchor_t'(entry.item.payload[$bits(anchor_t)-1:0]);
    return {entry.item.kind, anchor.strand, entry.group, anchor.qidx};
  endfunction

  // Read orders are compared by the sign of their 4-bit difference. This is
  // exact because the items held and the incoming one span at most eight
  // consecutive orders, and it needs no record of which read is oldest.
  function automatic logic precedes_or_equal(input entry_t held, input entry_t incoming);
    logic [ORDER_BITS-1:0] age;
    age = held.item.order - incoming.item.order;
    if (age == '0) begin
      return rank(held) <= rank(incoming);
    end
    return age[ORDER_BITS-1];
  endfunction

  // Input register. The diagonal group is formed here, a cycle ahead of the
  // insertion, to keep the 28-bit subtract out of the compare. This adds one
  // cycle to the sorter's latency and nothing to its order.
  logic [POS_BITS:0]     diagonal;
  anchor_t               in_anchor;
  logic                  incoming_clk;
  logic                  incoming_valid;
  logic [GROUP_BITS-1:0] incoming_group;
  item_t                 incoming_item;
  entry_t                incoming;

  assign in_anchor = anchor_t'(in_item.payload[$bits(anchor_t)-1:0]);
  assign diagonal = {1'b0, in_anchor.pos} - {{(POS_BITS + 1 - QIDX_BITS){1'b0}}, in_anchor.qidx};

  clock_gate u_cg_incoming (
    .clk(clk),
    .enable(in_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(incoming_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= in_valid;
    end
  end

  always_ff @(posedge incoming_clk) begin
    if (!reset_n) begin
      incoming_group <= '0;
      incoming_item <= '0;
    end else begin
      incoming_group <= {~diagonal[POS_BITS], diagonal[POS_BITS-1:DIAG_GROUP_SHIFT]};
      incoming_item <= in_item;
    end
  end

  assign incoming = '{valid: incoming_valid, group: incoming_group, item: incoming_item};

  // emit decision
  entry_t                  entries [SORTER_DEPTH];
  logic [SORTER_DEPTH-1:0] holds_end;
  logic                    pop;

  always_comb begin
    for (int i = 0; i < SORTER_DEPTH; i++) begin
      holds_end[i] = entries[i].valid && entries[i].item.kind == KIND_END;
    end
  end

  assign pop = entries[SORTER_DEPTH - 1].valid | (|holds_end);

  // insertion point
  logic [SORTER_DEPTH-1:0] stays_ahead;

  always_comb begin
    for (int i = 0; i < SORTER_DEPTH; i++) begin
      stays_ahead[i] = entries[i].valid && precedes_or_equal(entries[i], incoming);
    end
  end

  // neighbours of each entry
  entry_t                  above [SORTER_DEPTH];
  entry_t                  below [SORTER_DEPTH];
  logic [SORTER_DEPTH-1:0] above_ahead;
  logic [SORTER_DEPTH-1:0] below_ahead;

  always_comb begin
    for (int i = 0; i < SORTER_DEPTH; i++) begin
      if (i == SORTER_DEPTH - 1) begin
        above[i] = '0;
        above_ahead[i] = 1'b0;
      end else begin
        above[i] = entries[i + 1];
        above_ahead[i] = stays_ahead[i + 1];
      end
      if (i == 0) begin
        below[i] = '0;
        below_ahead[i] = 1'b1;
      end else begin
        below[i] = entries[i - 1];
        below_ahead[i] = stays_ahead[i - 1];
      end
    end
  end

  // next entries
  entry_t next_entries [SORTER_DEPTH];

  always_comb begin
    for (int i = 0; i < SORTER_DEPTH; i++) begin
      if (!reset_n) begin
        next_entries[i] = '0;
      end else if (pop) begin
        if (!incoming.valid || above_ahead[i]) begin
          next_entries[i] = above[i];
        end else if (stays_ahead[i] || i == 0) begin
          next_entries[i] = incoming;
        end else begin
          next_entries[i] = entries[i];
        end
      end else begin
        if (!incoming.valid || stays_ahead[i]) begin
          next_entries[i] = entries[i];
        end else if (below_ahead[i]) begin
          next_entries[i] = incoming;
        end else begin
          next_entries[i] = below[i];
        end
      end
    end
  end

  // entry registers
  logic entries_clk;

  clock_gate u_cg_entries (
    .clk(clk),
    .enable(pop | incoming.valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    for (int i = 0; i < SORTER_DEPTH; i++) begin
      entries[i] <= next_entries[i];
    end
  end

  // output register
  logic out_clk;

  clock_gate u_cg_out (
    .clk(clk),
    .enable(pop | !reset_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_item <= '0;
    end else begin
      out_item <= entries[0].item;
    end
  end

endmodule
