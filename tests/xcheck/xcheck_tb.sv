// Power-up in four states, with every control output known after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [5:0] INSTANCE = 6'd5;
  localparam int ERROR_LIMIT = 20;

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

  // clock
  real half_period_ns = 0.5555;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    clk = 1'b0;
    forever #(half_period_ns) clk = ~clk;
  end

  // Every input is known from time 0, so any unknown output comes from the slice.
  initial begin
    rst_n = 1'b0;
    inst_id = INSTANCE;
    scan_en = 1'b0;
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
  end

  // output checks
  int cycle = 0;
  bit checking = 1'b0;
  int errors = 0;
  int events_offered = 0;
  int events_forwarded = 0;
  int records_offered = 0;
  int records_sent = 0;
  int credits_returned = 0;
  logic [15:0] merged_score;
  logic [15:0] own_score;

  task automatic fault(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(ev_out_valid)) fault("ev_out_valid unknown");
      if ($isunknown(mg_out_valid)) fault("mg_out_valid unknown");
      if ($isunknown(mg_in_credit)) fault("mg_in_credit unknown");
      if ($isunknown(scan_out)) fault($sformatf("scan_out unknown (%b)", scan_out));

      if (ev_out_valid === 1'b1) begin
        events_forwarded++;
        if ($isunknown({ev_out_level, ev_out_tag, ev_out_start, ev_out_end, ev_out_cfg})) begin
          fault($sformatf("event fields unknown: level %h tag %h start %b end %b cfg %b",
                          ev_out_level, ev_out_tag, ev_out_start, ev_out_end, ev_out_cfg));
        end
      end

      if (mg_out_valid === 1'b1) begin
        records_sent++;
        if ($isunknown({mg_out_tag, mg_out_score, mg_out_strand, mg_out_pos})) begin
          fault($sformatf("record fields unknown: tag %h score %h strand %b pos %h",
                          mg_out_tag, mg_out_score, mg_out_strand, mg_out_pos));
        end
        if (mg_out_tag === 20'h000A1) merged_score = mg_out_score;
        if (mg_out_tag === 20'h000A3) own_score = mg_out_score;
      end

      if (mg_in_credit === 1'b1) credits_returned++;
    end

    // east end returns each credit in the next cycle
    mg_out_credit <= (mg_out_valid === 1'b1);
  end

  // One tick a cycle drives whatever event and record are pending.
  logic [39:0] pending_event;
  logic [64:0] pending_record;

  initial begin
    pending_event = '0;
    pending_record = '0;
  end

  task automatic tick();
    @(negedge clk);
    {ev_in_valid, ev_in_cfg, ev_in_start, ev_in_end, ev_in_tag, ev_in_level} <= pending_event;
    {mg_in_valid, mg_in_tag, mg_in_score, mg_in_strand, mg_in_pos} <= pending_record;
    if (pending_event[39]) events_offered++;
    if (pending_record[64]) records_offered++;
    pending_event = '0;
    pending_record = '0;
  endtask

  task automatic idle();
    tick();
  endtask

  task automatic offer_event(input logic cfg, input logic start, input logic last,
                             input logic [19:0] tag, input logic [15:0] level);
    pending_event = {1'b1, cfg, start, last, tag, level};
    tick();
  endtask

  task automatic header(input logic [5:0] target, input logic broadcast,
                        input logic [2:0] operation, input logic [9:0] address);
    logic [31:0] word;
    word = {target, broadcast, operation, 12'd0, address};
    offer_event(1'b1, 1'b1, 1'b0, {4'd0, word[31:16]}, word[15:0]);
  endtask

  task automatic data_word(input logic [31:0] word);
    offer_event(1'b1, 1'b0, 1'b0, {4'd0, word[31:16]}, word[15:0]);
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] value);
    header(INSTANCE, 1'b0, 3'd0, address);
    data_word(value);
  endtask

  task automatic write_bucket(input logic [1:0] bank, input logic [7:0] bucket,
                              input logic [31:0] entry);
    header(INSTANCE, 1'b0, 3'd1, {bank, bucket});
    data_word(entry);
  endtask

  task automatic write_row(input logic [1:0] bank, input logic [7:0] row,
                           input logic [3:0][31:0] lanes);
    header(INSTANCE, 1'b0, 3'd2, {bank, row});
    for (int lane = 0; lane < 4; lane++) begin
      data_word(lanes[lane]);
    end
  endtask

  // The record goes out with the next tick.
  task automatic offer_record(input logic [19:0] tag, input logic [15:0] score,
                              input logic strand, input logic [26:0] pos);
    pending_record = {1'b1, tag, score, strand, pos};
  endtask

  // seed hash of the index, as the interface gives it
  function automatic logic [23:0] seed_hash(input logic [23:0] seed);
    logic [23:0] mixed;
    mixed = seed ^ (seed >> 13);
    mixed = mixed * 24'h5BD1E9;
    return mixed ^ (mixed >> 11);
  endfunction

  // Level 1000 * code + 500 quantizes to code with thresholds at 1000, 2000, ...
  function automatic logic [15:0] level_of(input logic [3:0] code);
    return 16'(1000 * int'(code) + 500);
  endfunction

  function automatic logic [3:0] read_code(input int index);
    return 4'((5 * index + 3) % 16);
  endfunction

  // stream
  localparam int READ_LENGTH = 16;

  initial begin
    logic [23:0] seed;
    logic [23:0] hash;
    logic [3:0][31:0] lanes;

    // minimum reset, two cycles with rst_n low at the pin
    repeat (2) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n <= 1'b1;

    // an event and a record in the first accepting cycle
    offer_record(20'h003C3, 16'd24, 1'b1, 27'h1234);
    offer_event(1'b0, 1'b0, 1'b0, 20'h00123, 16'h4321);

    // RAMs start unknown, so every bucket is written first, as a count of 0
    // that points at row 0, and row 0 of every bank is written too.
    for (int bank = 0; bank < 4; bank++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        write_bucket(2'(bank), 8'(bucket), 32'd0);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      write_row(2'(bank), 8'd0, '0);
    end

    // one hit a seed of the first read, on diagonal 1000, in a row of its own
    for (int index = 5; index < READ_LENGTH; index++) begin
      seed = '0;
      for (int back = 5; back >= 0; back--) begin
        seed = {seed[19:0], read_code(index - back)};
      end
      hash = seed_hash(seed);
      lanes[0] = {1'b0, 27'(1000 + index), hash[3:0]};
      lanes[1] = {1'b1, 27'(index), ~hash[3:0]};
      lanes[2] = 32'd0;
      lanes[3] = 32'hFFFF_FFFF;
      write_row(hash[23:22], 8'(index + 1), lanes);
      write_bucket(hash[23:22], hash[21:14], {19'd0, 3'd1, 8'(index + 1), 2'd0});
    end

    // registers, then a packet for another instance
    for (int i = 0; i < 15; i++) begin
      write_register(10'(i), 32'(1000 * (i + 1)));
    end
    write_register(10'h010, 32'd48);
    write_register(10'h011, 32'h020);
    write_register(10'h012, 32'd1000);
    write_register(10'h013, 32'd64);
    header(6'd6, 1'b0, 3'd0, 10'h014);
    data_word(32'd2);
    header(6'd0, 1'b1, 3'd0, 10'h014);
    data_word(32'd1);

    // level events outside any read
    offer_event(1'b0, 1'b0, 1'b0, 20'h00077, 16'd123);
    idle();
    offer_event(1'b0, 1'b0, 1'b1, 20'h00077, 16'd9000);

    // a mapped read, with a register write inside it
    for (int index = 0; index < READ_LENGTH; index++) begin
      offer_event(1'b0, index == 0, index == READ_LENGTH - 1, 20'h000A1, level_of(read_code(index)));
      if (index == 8) begin
        write_register(10'h013, 32'd64);
      end
    end

    // a second read of seven events
    for (int index = 0; index < 7; index++) begin
      offer_event(1'b0, index == 0, index == 6, 20'h000A2, level_of(4'(15 - 2 * index)));
    end
    repeat (40) idle();

    // West records: one merged with the first read, one with no entry. The
    // idle cycles above keep the first at least 12 cycles behind its read's end.
    offer_record(20'h000A1, 16'd8, 1'b1, 27'd77);
    idle();
    offer_record(20'h00777, 16'd16, 1'b0, 27'd5);
    repeat (300) idle();

    // flush, then the same read again as row head, which sends its own record
    header(INSTANCE, 1'b0, 3'd3, 10'd0);
    write_register(10'h014, 32'd3);
    for (int index = 0; index < READ_LENGTH; index++) begin
      offer_event(1'b0, index == 0, index == READ_LENGTH - 1, 20'h000A3, level_of(read_code(index)));
    end
    repeat (300) idle();

    // the stream must have reached every output
    if (events_forwarded != events_offered) begin
      fault($sformatf("%0d events offered, %0d forwarded", events_offered, events_forwarded));
    end
    if (records_sent != records_offered + 1) begin
      fault($sformatf("%0d records offered and one own, %0d sent east", records_offered, records_sent));
    end
    if (credits_returned != records_offered) begin
      fault($sformatf("%0d records offered, %0d credits returned", records_offered, credits_returned));
    end
    if (merged_score === 16'd8 || $isunknown(merged_score)) begin
      fault($sformatf("read 0xA1 was not mapped (score %h)", merged_score));
    end
    if (own_score !== merged_score) begin
      fault($sformatf("row head sent score %h for read 0xA3, expected %h", own_score, merged_score));
    end

    $display("events %0d, records %0d, credits %0d, scores of reads 0xA1 and 0xA3 %0d and %0d",
             events_forwarded, records_sent, credits_returned, merged_score, own_score);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
