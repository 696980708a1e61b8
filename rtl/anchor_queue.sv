// The anchor queue holds up to 32 items between the index banks and the
// diagonal sorter. Each cycle it first pops its oldest item into the output
// register, then appends the start marker, the seed's hits and the end marker
// in that order, dropping all hits of the seed when they would leave fewer
// than two free slots. Slot s lives in bank s mod 8, so the up to six items of
// one cycle land in six different banks and each bank needs only one write
// port.

module anchor_queue
  import mapper_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        start_valid,
  input  item_t       start_item,
  input  logic [3:0]  hit_valid,
  input  item_t [3:0] hit_item,
  input  logic        end_valid,
  input  item_t       end_item,
  output logic        out_valid,
  output item_t       out_item
);

  localparam int SOURCES = 6;
  localparam int BANKS = 8;
  localparam int HIT_LIMIT = QUEUE_DEPTH - 2;

  logic [5:0] occupancy;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  item_t      slots [QUEUE_DEPTH];

  // Drop rule. The room left for hits depends only on the occupancy, so it
  // is ready early and the late inputs meet it in a 3-bit compare.
  logic       pop;
  logic [5:0] room;
  logic [2:0] hit_count;
  logic [2:0] entering;
  logic       hits_fit;

  assign pop = occupancy != 6'd0;
  assign room = 6'(HIT_LIMIT) + {5'b0, pop} - occupancy;
  assign hit_count = {2'b0, hit_valid[0]} + {2'b0, hit_valid[1]} + {2'b0, hit_valid[2]} + {2'b0, hit_valid[3]};
  assign entering = {2'b0, start_valid} + {2'b0, end_valid} + hit_count;
  assign hits_fit = room[5] ? 1'b0 : (room > 6'd6 || {3'b0, entering} <= room);

  // sources in queue order
  logic  [SOURCES-1:0] source_valid;
  item_t               source_item [SOURCES];
  logic  [2:0]         source_offset [SOURCES];

  always_comb begin
    source_valid[0] = start_valid;
    source_item[0] = start_item;
    for (int lane = 0; lane < 4; lane++) begin
      source_valid[lane + 1] = hit_valid[lane] & hits_fit;
      source_item[lane + 1] = hit_item[lane];
    end
    source_valid[5] = end_valid;
    source_item[5] = end_item;
  end

  // Offsets of the hits do not wait for the drop decision, because a dropped
  // hit is not written anyway. Only the end marker's offset depends on it.
  always_comb begin
    source_offset[0] = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      source_offset[lane + 1] = {2'b0, start_valid};
      for (int k = 0; k < lane; k++) begin
        source_offset[lane + 1] = source_offset[lane + 1] + {2'b0, hit_valid[k]};
      end
    end
    source_offset[5] = {2'b0, start_valid} + (hits_fit ? hit_count : 3'd0);
  end

  logic [2:0] write_count;
  assign write_count = source_offset[5] + {2'b0, end_valid};

  // bank write ports
  logic  [BANKS-1:0] bank_write;
  item_t             bank_item [BANKS];
  item_t             bank_data [BANKS];
  logic  [1:0]       bank_row [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = 1'b0;
      bank_item[bank] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (source_valid[j] && (write_pointer[2:0] + source_offset[j] == 3'(bank))) begin
          bank_write[bank] = 1'b1;
          bank_item[bank] = bank_item[bank] | source_item[j];
        end
      end
      bank_data[bank] = reset_n ? bank_item[bank] : '0;
      if (3'(bank) >= write_pointer[2:0]) begin
        bank_row[bank] = write_pointer[4:3];
      end else begin
        bank_row[bank] = write_pointer[4:3] + 2'd1;
      end
    end
  end

  // Storage, one clock gate a slot. Reset is applied once on each bank's
  // write data while every gate is open, rather than at each of the 32 slots.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    localparam int BANK = slot % BANKS;
    localparam int ROW = slot / BANKS;

    logic  slot_write;
    logic  slot_clk;

    assign slot_write = bank_write[BANK] && bank_row[BANK] == 2'(ROW);

    clock_gate u_cg_slot (
      .clk(clk),
      .enable(slot_write | !reset_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    item_t stored;

    always_ff @(posedge slot_clk) begin
      stored <= bank_data[BANK];
    end

    assign slots[slot] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      occupancy <= occupancy - {5'b0, pop} + {3'b0, write_count};
      write_pointer <= write_pointer + {2'b0, write_count};
      read_pointer <= read_pointer + {4'b0, pop};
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
      out_item <= slots[read_pointer];
    end
  end

endmodule
