// Decodes configuration packets from the west register and holds the configuration registers.
// A register write lands at the end of its data word's cycle, so the next event already sees it.
// RAM writes go down a pipeline as deep as the lookup's, so each write takes its own word's slot
// in the bucket stage, or for a row's fourth word, in the position stage a cycle later.
module config_decoder (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [5:0]         inst_id,

  input  logic               event_valid,
  input  logic [15:0]        event_level,
  input  logic [15:0]        event_tag,
  input  logic               event_start,
  input  logic               event_cfg,

  output logic [14:0][15:0]  threshold,
  output mapper_pkg::chain_params_t params,
  output logic               enable,
  output logic               row_head,
  output logic               flush,

  output logic [3:0]         bucket_write,
  output logic [7:0]         bucket_addr,
  output logic [31:0]        bucket_data,
  output logic [3:0]         row_write,
  output logic [7:0]         row_addr,
  output logic [127:0]       row_data
);

  import mapper_pkg::*;

  localparam logic [2:0] OP_REGISTER = 3'd0;
  localparam logic [2:0] OP_BUCKET = 3'd1;
  localparam logic [2:0] OP_ROW = 3'd2;
  localparam logic [2:0] OP_FLUSH = 3'd3;

  localparam logic [9:0] ADDR_WEIGHT = 10'h010;
  localparam logic [9:0] ADDR_COEF = 10'h011;
  localparam logic [9:0] ADDR_MAX_DIST = 10'h012;
  localparam logic [9:0] ADDR_BAND = 10'h013;
  localparam logic [9:0] ADDR_CONTROL = 10'h014;

  // word fields
  logic [31:0] word;
  logic        header;
  logic        data;
  logic        accepted;
  logic [2:0]  header_op;
  logic [9:0]  header_addr;

  assign word = {event_tag, event_level};
  assign header = event_valid && event_cfg && event_start;
  assign data = event_valid && event_cfg && !event_start;
  assign header_op = word[24:22];
  assign header_addr = word[9:0];
  assign accepted = word[25] || (word[31:26] == inst_id);

  // packet state
  logic       packet_open;
  logic [1:0] packet_op;
  logic [9:0] packet_addr;
  logic [1:0] packet_words;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      packet_op <= 2'd0;
      packet_addr <= '0;
      packet_words <= 2'd0;
    end else if (header) begin
      packet_open <= accepted && (header_op == OP_REGISTER || header_op == OP_BUCKET || header_op == OP_ROW);
      packet_op <= header_op[1:0];
      packet_addr <= header_addr;
      packet_words <= 2'd0;
    end else if (data && packet_open) begin
      packet_open <= (packet_op == OP_ROW[1:0]) && (packet_words != 2'd3);
      packet_words <= packet_words + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush <= 1'b0;
    end else begin
      flush <= header && accepted && header_op == OP_FLUSH;
    end
  end

  // writes decoded this cycle
  logic register_write;
  logic bucket_word;
  logic row_word;
  logic row_last;

  assign register_write = data && packet_open && packet_op == OP_REGISTER[1:0];
  assign bucket_word = data && packet_open && packet_op == OP_BUCKET[1:0];
  assign row_word = data && packet_open && packet_op == OP_ROW[1:0];
  assign row_last = row_word && packet_words == 2'd3;

  // thresholds
  for (genvar i = 0; i < 15; i++) begin : g_threshold
    logic        gclk;
    logic [15:0] value;

    clock_gate u_cg (
      .clk(clk),
      .enable((register_write && packet_addr == 10'(i)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= word[15:0];
      end
    end

    assign threshold[i] = value;
  end

  // chain parameters and control
  logic [15:0] weight;
  logic [11:0] coef;
  logic [15:0] max_dist;
  logic [15:0] band;
  logic        weight_gclk;
  logic        coef_gclk;
  logic        max_dist_gclk;
  logic        band_gclk;
  logic        control_gclk;

  clock_gate u_cg_weight (
    .clk(clk),
    .enable((register_write && packet_addr == ADDR_WEIGHT) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(weight_gclk)
  );

  clock_gate u_cg_coef (
    .clk(clk),
    .enable((register_write && packet_addr == ADDR_COEF) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(coef_gclk)
  );

  clock_gate u_cg_max_dist (
    .clk(clk),
    .enable((register_write && packet_addr == ADDR_MAX_DIST) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(max_dist_gclk)
  );

  clock_gate u_cg_band (
    .clk(clk),
    .enable((register_write && packet_addr == ADDR_BAND) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(band_gclk)
  );

  clock_gate u_cg_control (
    .clk(clk),
    .enable((register_write && packet_addr == ADDR_CONTROL) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(control_gclk)
  );

  always_ff @(posedge weight_gclk) begin
    if (!reset_n) begin
      weight <= '0;
    end else begin
      weight <= word[15:0];
    end
  end

  always_ff @(posedge coef_gclk) begin
    if (!reset_n) begin
      coef <= '0;
    end else begin
      coef <= word[11:0];
    end
  end

  always_ff @(posedge max_dist_gclk) begin
    if (!reset_n) begin
      max_dist <= '0;
    end else begin
      max_dist <= word[15:0];
    end
  end

  always_ff @(posedge band_gclk) begin
    if (!reset_n) begin
      band <= '0;
    end else begin
      band <= word[15:0];
    end
  end

  always_ff @(posedge control_gclk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      row_head <= 1'b0;
    end else begin
      enable <= word[0];
      row_head <= word[1];
    end
  end

  assign params.weight = weight;
  assign params.coef = coef;
  assign params.max_dist = max_dist;
  assign params.band = band;

  // RAM write pipeline, one stage a cycle up to the bucket stage
  logic [2:0]       stage_bucket;
  logic [2:0]       stage_row;
  logic [2:0]       stage_last;
  logic [2:0][1:0]  stage_lane;
  logic [2:0][1:0]  stage_bank;
  logic [2:0][7:0]  stage_addr;
  logic [2:0][31:0] stage_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_bucket <= '0;
      stage_row <= '0;
      stage_last <= '0;
      stage_lane <= '0;
      stage_bank <= '0;
      stage_addr <= '0;
    end else begin
      stage_bucket <= {stage_bucket[1:0], bucket_word};
      stage_row <= {stage_row[1:0], row_word};
      stage_last <= {stage_last[1:0], row_last};
      stage_lane <= {stage_lane[1:0], packet_words};
      stage_bank <= {stage_bank[1:0], packet_addr[9:8]};
      stage_addr <= {stage_addr[1:0], packet_addr[7:0]};
    end
  end

  logic [2:0] word_load;
  logic [2:0] word_gclk;

  assign word_load = {stage_bucket[1] || stage_row[1], stage_bucket[0] || stage_row[0], bucket_word || row_word};

  for (genvar s = 0; s < 3; s++) begin : g_word
    clock_gate u_cg (
      .clk(clk),
      .enable(word_load[s] || !reset_n),
      .test_enable(scan_en),
      .gated_clk(word_gclk[s])
    );
  end

  always_ff @(posedge word_gclk[0]) begin
    if (!reset_n) begin
      stage_word[0] <= '0;
    end else begin
      stage_word[0] <= word;
    end
  end

  for (genvar s = 1; s < 3; s++) begin : g_word_stage
    always_ff @(posedge word_gclk[s]) begin
      if (!reset_n) begin
        stage_word[s] <= '0;
      end else begin
        stage_word[s] <= stage_word[s-1];
      end
    end
  end

  // bucket stage
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bucket_write[b] = stage_bucket[2] && stage_bank[2] == 2'(b);
    end
  end

  assign bucket_addr = stage_addr[2];
  assign bucket_data = stage_word[2];

  // Row words are gathered in the bucket stage, so the next packet cannot overwrite a lane
  // before the row is written one cycle later.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        gclk;
    logic [31:0] value;

    clock_gate u_cg (
      .clk(clk),
      .enable((stage_row[2] && stage_lane[2] == 2'(l)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= stage_word[2];
      end
    end

    assign row_data[32*l +: 32] = value;
  end

  // position stage
  logic       row_pending;
  logic [1:0] row_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_pending <= 1'b0;
      row_bank <= 2'd0;
      row_addr <= '0;
    end else begin
      row_pending <= stage_last[2];
      row_bank <= stage_bank[2];
      row_addr <= stage_addr[2];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_write[b] = row_pending && row_bank == 2'(b);
    end
  end

endmodule
