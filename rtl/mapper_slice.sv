// Mapper slice top level
module mapper_slice #(
  parameter int WINDOW_DEPTH = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  inst_id,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        ev_in_valid,
  input  logic [15:0] ev_in_level,
  input  logic [19:0] ev_in_tag,
  input  logic        ev_in_start,
  input  logic        ev_in_end,
  input  logic        ev_in_cfg,
  output logic        ev_out_valid,
  output logic [15:0] ev_out_level,
  output logic [19:0] ev_out_tag,
  output logic        ev_out_start,
  output logic        ev_out_end,
  output logic        ev_out_cfg,

  input  logic        mg_in_valid,
  input  logic [19:0] mg_in_tag,
  input  logic [15:0] mg_in_score,
  input  logic        mg_in_strand,
  input  logic [26:0] mg_in_pos,
  output logic        mg_in_credit,
  output logic        mg_out_valid,
  output logic [19:0] mg_out_tag,
  output logic [15:0] mg_out_score,
  output logic        mg_out_strand,
  output logic [26:0] mg_out_pos,
  input  logic        mg_out_credit
);

  import mapper_pkg::*;

  // Scan chains are stitched in layout, so the RTL leaves scan_in unread.
  assign scan_out = 8'd0;

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // event stream
  logic        west_valid;
  logic [15:0] west_level;
  logic [19:0] west_tag;
  logic        west_start;
  logic        west_end;
  logic        west_cfg;

  event_path u_event_path (
    .clk(clk),
    .reset_n(reset_n),
    .ev_in_valid(ev_in_valid),
    .ev_in_level(ev_in_level),
    .ev_in_tag(ev_in_tag),
    .ev_in_start(ev_in_start),
    .ev_in_end(ev_in_end),
    .ev_in_cfg(ev_in_cfg),
    .west_valid(west_valid),
    .west_level(west_level),
    .west_tag(west_tag),
    .west_start(west_start),
    .west_end(west_end),
    .west_cfg(west_cfg),
    .ev_out_valid(ev_out_valid),
    .ev_out_level(ev_out_level),
    .ev_out_tag(ev_out_tag),
    .ev_out_start(ev_out_start),
    .ev_out_end(ev_out_end),
    .ev_out_cfg(ev_out_cfg)
  );

  // configuration
  logic [14:0][15:0] threshold;
  chain_params_t     params;
  logic              enable;
  logic              row_head;
  logic              flush;
  logic [3:0]        bucket_write;
  logic [7:0]        bucket_addr;
  logic [31:0]       bucket_data;
  logic [3:0]        row_write;
  logic [7:0]        row_addr;
  logic [127:0]      row_data;

  config_decoder u_config_decoder (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .inst_id(inst_id),
    .event_valid(west_valid),
    .event_level(west_level),
    .event_tag(west_tag[15:0]),
    .event_start(west_start),
    .event_cfg(west_cfg),
    .threshold(threshold),
    .params(params),
    .enable(enable),
    .row_head(row_head),
    .flush(flush),
    .bucket_write(bucket_write),
    .bucket_addr(bucket_addr),
    .bucket_data(bucket_data),
    .row_write(row_write),
    .row_addr(row_addr),
    .row_data(row_data)
  );

  // seeds and queue items
  logic                  seed_valid;
  logic [23:0]           seed;
  logic                  reserve_valid;
  logic [TAG_BITS-1:0]   reserve_tag;
  logic                  reserve_granted;
  logic [ENTRY_BITS-1:0] reserve_entry;
  logic [3:0][3:0]       bank_hit_valid;
  logic [3:0][3:0][27:0] bank_hit_entry;
  logic                  queue_start_valid;
  item_t                 queue_start_item;
  logic [3:0]            queue_hit_valid;
  item_t [3:0]           queue_hit_item;
  logic                  queue_end_valid;
  item_t                 queue_end_item;

  seed_packer u_seed_packer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .event_valid(west_valid),
    .event_level(west_level),
    .event_tag(west_tag),
    .event_start(west_start),
    .event_end(west_end),
    .event_cfg(west_cfg),
    .threshold(threshold),
    .params(params),
    .enable(enable),
    .seed_valid(seed_valid),
    .seed(seed),
    .reserve_valid(reserve_valid),
    .reserve_tag(reserve_tag),
    .reserve_granted(reserve_granted),
    .reserve_entry(reserve_entry),
    .bank_hit_valid(bank_hit_valid),
    .bank_hit_entry(bank_hit_entry),
    .start_valid(queue_start_valid),
    .start_item(queue_start_item),
    .hit_valid(queue_hit_valid),
    .hit_item(queue_hit_item),
    .end_valid(queue_end_valid),
    .end_item(queue_end_item)
  );

  // hash
  logic [3:0] lookup_valid;
  logic [7:0] lookup_bucket;
  logic [3:0] lookup_check;

  hasher u_hasher (
    .clk(clk),
    .reset_n(reset_n),
    .seed_valid(seed_valid),
    .seed(seed),
    .lookup_valid(lookup_valid),
    .bucket(lookup_bucket),
    .check_tag(lookup_check)
  );

  // index banks
  index_bank u_bank_0 (
    .clk(clk),
    .reset_n(reset_n),
    .lookup_valid(lookup_valid[0]),
    .bucket(lookup_bucket),
    .check_tag(lookup_check),
    .bucket_write(bucket_write[0]),
    .bucket_addr(bucket_addr),
    .bucket_data(bucket_data),
    .row_write(row_write[0]),
    .row_addr(row_addr),
    .row_data(row_data),
    .hit_valid(bank_hit_valid[0]),
    .hit_entry(bank_hit_entry[0])
  );

  index_bank u_bank_1 (
    .clk(clk),
    .reset_n(reset_n),
    .lookup_valid(lookup_valid[1]),
    .bucket(lookup_bucket),
    .check_tag(lookup_check),
    .bucket_write(bucket_write[1]),
    .bucket_addr(bucket_addr),
    .bucket_data(bucket_data),
    .row_write(row_write[1]),
    .row_addr(row_addr),
    .row_data(row_data),
    .hit_valid(bank_hit_valid[1]),
    .hit_entry(bank_hit_entry[1])
  );

  index_bank u_bank_2 (
    .clk(clk),
    .reset_n(reset_n),
    .lookup_valid(lookup_valid[2]),
    .bucket(lookup_bucket),
    .check_tag(lookup_check),
    .bucket_write(bucket_write[2]),
    .bucket_addr(bucket_addr),
    .bucket_data(bucket_data),
    .row_write(row_write[2]),
    .row_addr(row_addr),
    .row_data(row_data),
    .hit_valid(bank_hit_valid[2]),
    .hit_entry(bank_hit_entry[2])
  );

  index_bank u_bank_3 (
    .clk(clk),
    .reset_n(reset_n),
    .lookup_valid(lookup_valid[3]),
    .bucket(lookup_bucket),
    .check_tag(lookup_check),
    .bucket_write(bucket_write[3]),
    .bucket_addr(bucket_addr),
    .bucket_data(bucket_data),
    .row_write(row_write[3]),
    .row_addr(row_addr),
    .row_data(row_data),
    .hit_valid(bank_hit_valid[3]),
    .hit_entry(bank_hit_entry[3])
  );

  // anchor queue
  logic  sorter_in_valid;
  item_t sorter_in_item;

  anchor_queue u_anchor_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start_valid(queue_start_valid),
    .start_item(queue_start_item),
    .hit_valid(queue_hit_valid),
    .hit_item(queue_hit_item),
    .end_valid(queue_end_valid),
    .end_item(queue_end_item),
    .out_valid(sorter_in_valid),
    .out_item(sorter_in_item)
  );

  // diagonal sorter
  logic  chainer_in_valid;
  item_t chainer_in_item;

  diagonal_sorter u_diagonal_sorter (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(sorter_in_valid),
    .in_item(sorter_in_item),
    .out_valid(chainer_in_valid),
    .out_item(chainer_in_item)
  );

  // chainer
  logic                  result_valid;
  end_info_t             result_end;
  logic [SCORE_BITS-1:0] result_score;
  logic                  result_strand;
  logic [POS_BITS-1:0]   result_pos;

  chainer #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_chainer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(chainer_in_valid),
    .in_item(chainer_in_item),
    .result_valid(result_valid),
    .result_end(result_end),
    .result_score(result_score),
    .result_strand(result_strand),
    .result_pos(result_pos)
  );

  // merge table and link
  merge_unit u_merge_unit (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .row_head(row_head),
    .flush(flush),
    .reserve_valid(reserve_valid),
    .reserve_tag(reserve_tag),
    .reserve_granted(reserve_granted),
    .reserve_entry(reserve_entry),
    .result_valid(result_valid),
    .result_end(result_end),
    .result_score(result_score),
    .result_strand(result_strand),
    .result_pos(result_pos),
    .mg_in_valid(mg_in_valid),
    .mg_in_tag(mg_in_tag),
    .mg_in_score(mg_in_score),
    .mg_in_strand(mg_in_strand),
    .mg_in_pos(mg_in_pos),
    .mg_in_credit(mg_in_credit),
    .mg_out_valid(mg_out_valid),
    .mg_out_tag(mg_out_tag),
    .mg_out_score(mg_out_score),
    .mg_out_strand(mg_out_strand),
    .mg_out_pos(mg_out_pos),
    .mg_out_credit(mg_out_credit)
  );

endmodule
