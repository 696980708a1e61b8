// Seed packer: quantizes levels, tracks reads and forms a 24-bit seed from the last six codes.
// It also owns the queue side of the front end. Markers, read order and query index travel
// beside the hash and bank pipeline, and the hits that come back from the banks are packed
// with them into anchor queue items, one seed a cycle.
module seed_packer (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  event_valid,
  input  logic [15:0]           event_level,
  input  logic [19:0]           event_tag,
  input  logic                  event_start,
  input  logic                  event_end,
  input  logic                  event_cfg,

  input  logic [14:0][15:0]     threshold,
  input  mapper_pkg::chain_params_t params,
  input  logic                  enable,

  output logic                  seed_valid,
  output logic [23:0]           seed,

  output logic                  reserve_valid,
  output logic [19:0]           reserve_tag,
  input  logic                  reserve_granted,
  input  logic [4:0]            reserve_entry,

  input  logic [3:0][3:0]       bank_hit_valid,
  input  logic [3:0][3:0][27:0] bank_hit_entry,

  output logic                  start_valid,
  output mapper_pkg::item_t     start_item,
  output logic [3:0]            hit_valid,
  output mapper_pkg::item_t [3:0] hit_item,
  output logic                  end_valid,
  output mapper_pkg::item_t     end_item
);

  import mapper_pkg::*;

  // quantizer
  logic [3:0] code;

  always_comb begin
    code = 4'd0;
    for (int i = 0; i < 15; i++) begin
      code = code + 4'(threshold[i] <= event_level);
    end
  end

  // read tracking
  logic                  read_open;
  logic                  read_enabled;
  logic                  read_mapped;
  logic [16:0]           read_count;
  logic [TAG_BITS-1:0]   read_tag;
  logic [ORDER_BITS-1:0] read_order;
  logic [ORDER_BITS-1:0] next_order;
  logic [4:0][3:0]       history;

  logic        level_event;
  logic        opening;
  logic        continuing;
  logic [16:0] count_now;
  logic        seed_now;
  logic        first_seed;
  logic        mapped_now;
  logic        end_now;

  assign level_event = event_valid && !event_cfg;
  assign opening = level_event && event_start;
  assign continuing = level_event && !event_start && read_open;

  // The count stops at 65,536, whose low bits read as index 0, so no later event gives a seed.
  assign count_now = read_count[16] ? read_count : read_count + 17'd1;

  assign seed_now = continuing && read_enabled && count_now[15:0] >= 16'd5;
  assign first_seed = continuing && read_enabled && read_count == 17'd4;
  assign mapped_now = read_mapped || first_seed;

  // A start closes the open read as if the level event before it had carried end.
  assign end_now = (opening && read_open && read_mapped) || (continuing && event_end && mapped_now);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_open <= 1'b0;
      read_enabled <= 1'b0;
      read_mapped <= 1'b0;
      read_count <= '0;
      read_tag <= '0;
    end else if (opening) begin
      read_open <= !event_end;
      read_enabled <= enable;
      read_mapped <= 1'b0;
      read_count <= '0;
      read_tag <= event_tag;
    end else if (continuing) begin
      read_open <= !event_end;
      read_mapped <= mapped_now;
      read_count <= count_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history <= '0;
    end else if (opening || continuing) begin
      history <= {history[3:0], code};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_order <= '0;
      next_order <= '0;
    end else if (first_seed) begin
      read_order <= next_order;
      next_order <= next_order + 4'd1;
    end
  end

  // chain parameters copied at the start event
  chain_params_t read_params;
  logic          read_params_gclk;

  clock_gate u_cg_read_params (
    .clk(clk),
    .enable(opening || !reset_n),
    .test_enable(scan_en),
    .gated_clk(read_params_gclk)
  );

  always_ff @(posedge read_params_gclk) begin
    if (!reset_n) begin
      read_params <= '0;
    end else begin
      read_params <= params;
    end
  end

  // The start marker's copy is taken at the first seed and read six cycles later, when the
  // marker enters the queue. First seeds of two mapped reads are at least six events apart,
  // so the next load comes no earlier than the edge that ends that cycle.
  chain_params_t marker_params;
  logic          marker_params_gclk;

  clock_gate u_cg_marker_params (
    .clk(clk),
    .enable(first_seed || !reset_n),
    .test_enable(scan_en),
    .gated_clk(marker_params_gclk)
  );

  always_ff @(posedge marker_params_gclk) begin
    if (!reset_n) begin
      marker_params <= '0;
    end else begin
      marker_params <= read_params;
    end
  end

  // seed to the hasher
  logic                  start_stage;
  logic                  end_stage;
  logic [ORDER_BITS-1:0] order_stage;
  logic [QIDX_BITS-1:0]  qidx_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_valid <= 1'b0;
      seed <= '0;
      start_stage <= 1'b0;
      end_stage <= 1'b0;
      order_stage <= '0;
      qidx_stage <= '0;
      reserve_tag <= '0;
    end else begin
      seed_valid <= seed_now;
      seed <= {history, code};
      start_stage <= first_seed;
      end_stage <= end_now;
      order_stage <= first_seed ? next_order : read_order;
      qidx_stage <= count_now[15:0];
      reserve_tag <= read_tag;
    end
  end

  // merge table entry, reserved one cycle after the closing event leaves the west register
  assign reserve_valid = end_stage;

  // markers, order and query index beside the hash and bank stages
  localparam int DELAY = 4;

  logic [DELAY-1:0]                 start_delay;
  logic [DELAY-1:0]                 end_delay;
  logic [DELAY-1:0][ORDER_BITS-1:0] order_delay;
  logic [DELAY-1:0][QIDX_BITS-1:0]  qidx_delay;
  end_info_t [DELAY-1:0]            end_info_delay;
  end_info_t                        end_info_now;

  assign end_info_now.entry_valid = end_stage && reserve_granted;
  assign end_info_now.entry = reserve_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_delay <= '0;
      end_delay <= '0;
      order_delay <= '0;
      qidx_delay <= '0;
      end_info_delay <= '0;
    end else begin
      start_delay <= {start_delay[DELAY-2:0], start_stage};
      end_delay <= {end_delay[DELAY-2:0], end_stage};
      order_delay <= {order_delay[DELAY-2:0], order_stage};
      qidx_delay <= {qidx_delay[DELAY-2:0], qidx_stage};
      end_info_delay <= {end_info_delay[DELAY-2:0], end_info_now};
    end
  end

  // hits of the selected bank
  logic [3:0]       bank_hits;
  logic [3:0][27:0] bank_entries;

  always_comb begin
    bank_hits = '0;
    bank_entries = '0;
    for (int b = 0; b < 4; b++) begin
      bank_hits = bank_hits | bank_hit_valid[b];
      bank_entries = bank_entries | bank_hit_entry[b];
    end
  end

  // queue items
  logic                  item_start;
  logic                  item_end;
  logic [ORDER_BITS-1:0] item_order;
  logic [QIDX_BITS-1:0]  item_qidx;
  end_info_t             item_end_info;
  logic [3:0][27:0]      item_entries;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_start <= 1'b0;
      item_end <= 1'b0;
      item_order <= '0;
      item_qidx <= '0;
      item_end_info <= '0;
      hit_valid <= '0;
      item_entries <= '0;
    end else begin
      item_start <= start_delay[DELAY-1];
      item_end <= end_delay[DELAY-1];
      item_order <= order_delay[DELAY-1];
      item_qidx <= qidx_delay[DELAY-1];
      item_end_info <= end_info_delay[DELAY-1];
      hit_valid <= bank_hits;
      item_entries <= bank_entries;
    end
  end

  assign start_valid = item_start;
  assign start_item.kind = KIND_START;
  assign start_item.order = item_order;
  assign start_item.payload = marker_params;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      hit_item[l].kind = KIND_ANCHOR;
      hit_item[l].order = item_order;
      hit_item[l].payload = {16'd0, item_entries[l], item_qidx};
    end
  end

  assign end_valid = item_end;
  assign end_item.kind = KIND_END;
  assign end_item.order = item_order;
  assign end_item.payload = {54'd0, item_end_info};

endmodule
