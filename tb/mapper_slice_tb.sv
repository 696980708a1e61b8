`timescale 1ns / 1ps

// Self-checking top-level testbench of the mapper slice
module mapper_slice_tb;

  localparam int EVENT_LINES = 131072;
  localparam int WEST_LINES = 32768;
  localparam int EXPECTED_LINES = 32768;
  localparam int CREDIT_LINES = 32768;
  localparam int CREDIT_LIST = 'hFFFF;
  localparam int CREDIT_CONTRACT = 16;
  localparam int MAX_RESETS = 256;
  localparam int MAX_READS = 32768;
  localparam int LINK_CREDITS = 4;
  localparam int EVENT_LATENCY = 3;
  localparam int DRAIN_CYCLES = 2000;
  localparam int QUIET_CYCLES = 200;
  localparam int PRINTED_ERRORS = 20;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [5:0] inst_id = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic ev_in_valid = 1'b0;
  logic [15:0] ev_in_level = '0;
  logic [19:0] ev_in_tag = '0;
  logic ev_in_start = 1'b0;
  logic ev_in_end = 1'b0;
  logic ev_in_cfg = 1'b0;
  logic ev_out_valid;
  logic [15:0] ev_out_level;
  logic [19:0] ev_out_tag;
  logic ev_out_start;
  logic ev_out_end;
  logic ev_out_cfg;

  logic mg_in_valid = 1'b0;
  logic [19:0] mg_in_tag = '0;
  logic [15:0] mg_in_score = '0;
  logic mg_in_strand = 1'b0;
  logic [26:0] mg_in_pos = '0;
  logic mg_in_credit;
  logic mg_out_valid;
  logic [19:0] mg_out_tag;
  logic [15:0] mg_out_score;
  logic mg_out_strand;
  logic [26:0] mg_out_pos;
  logic mg_out_credit = 1'b0;

  mapper_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .inst_id(inst_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev_in_valid(ev_in_valid),
    .ev_in_level(ev_in_level),
    .ev_in_tag(ev_in_tag),
    .ev_in_start(ev_in_start),
    .ev_in_end(ev_in_end),
    .ev_in_cfg(ev_in_cfg),
    .ev_out_valid(ev_out_valid),
    .ev_out_level(ev_out_level),
    .ev_out_tag(ev_out_tag),
    .ev_out_start(ev_out_start),
    .ev_out_end(ev_out_end),
    .ev_out_cfg(ev_out_cfg),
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

  // clock
  real period_ns = 1.111;

  real high_ns;

  // Round the high phase down to a whole picosecond, so that both phases add up to the period exactly.
  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // case files, with the line count in entry 0
  string test;
  logic [31:0] setup_lines [0:6];
  logic [40:0] event_lines [0:EVENT_LINES];
  logic [95:0] west_lines [0:WEST_LINES];
  logic [67:0] expected_lines [0:EXPECTED_LINES];
  logic [31:0] credit_lines [0:CREDIT_LINES];
  int event_count = 0;
  int west_count = 0;
  int expected_count = 0;
  int credit_delay = 0;
  bit credit_listed = 1'b0;
  int credit_count = 0;
  int inputs_end = 0;

  // what a run may ask of the link, 0 where it asks nothing
  int credit_limit = 0;
  int drain_minimum = 0;
  int table_bound = 0;

  // reset runs in the event file and the record segments between them
  int reset_count = 0;
  int reset_first [MAX_RESETS];
  int reset_last [MAX_RESETS];
  int segment_first [MAX_RESETS + 1];
  int segment_end [MAX_RESETS + 1];

  // west records grouped by the segment that their earliest cycle falls in, in file order
  int west_order [WEST_LINES];
  int west_segment_first [MAX_RESETS + 1];
  int west_segment_end [MAX_RESETS + 1];

  // checker state
  int cycle = -3;
  int errors = 0;
  int segment = 0;
  int next_reset = 0;
  int expected_next = 0;
  int matched_records = 0;
  int complete_cycle = -1;

  // west neighbour and east end
  int west_next = 0;
  int west_end = 0;
  int west_credits = LINK_CREDITS;
  int west_outstanding = 0;
  bit west_credit_seen = 1'b0;
  int east_outstanding = 0;
  int east_due [$];
  int east_sent_cycles [$];
  int east_sent = 0;
  int east_last_due = -1;

  // credit stalls, bursts and holds
  int west_waiting [$];
  int stall_cycles = 0;
  int late_stall_cycles = 0;
  int hold_cycles = 0;
  int longest_hold = 0;
  int burst_length = 0;
  int bursts = 0;
  bit hold_drained = 1'b0;
  int drains = 0;
  int longest_credit_delay = 0;

  // record offered in the first accepting cycle after a reset
  bit restart_record_waiting = 1'b0;
  int restart_record_cycle = 0;
  int restart_events = 0;
  int restart_records = 0;

  // row head bit, followed from the configuration packets
  bit row_head = 1'b0;
  bit control_packet_open = 1'b0;

  // reads, for the throughput figure
  int read_count = 0;
  bit read_open = 1'b0;
  logic [19:0] read_tag [MAX_READS];
  int read_first [MAX_READS];
  int read_last [MAX_READS];
  int read_levels [MAX_READS];
  int read_cursor = 0;
  longint figure_levels = 0;
  int figure_first = -1;
  int figure_last = -1;

  task automatic fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (test == "workload") begin
      longint figure = 0;
      if (figure_levels > 0)
        figure = 1000 * figure_levels / (longint'(figure_last) - longint'(figure_first) + 1);
      $display("FIGURE events_per_kcycle %0d", figure);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in run %s", errors, test);
    end
    $finish;
  endtask

  function automatic string record_text(logic [63:0] record);
    return $sformatf("tag %05h score %04h strand %0d pos %07h", record[63:44], record[43:28], record[27], record[26:0]);
  endfunction

  // rst_n is low at the pin in cycle t
  function automatic bit reset_line(int t);
    if (t == -3 || t == -2)
      return 1'b1;
    if (t < 0 || t >= event_count)
      return 1'b0;
    return event_lines[t + 1][40];
  endfunction

  // the slice takes an event or a record offered in cycle t
  function automatic bit accepting(int t);
    return !reset_line(t) && !reset_line(t - 1);
  endfunction

  function automatic int west_earliest(int index);
    return int'(west_lines[index + 1][95:64]);
  endfunction

  // a missing file leaves entry 0 at the fill value
  task automatic check_length(string name, logic count_unset, int count, int limit, logic last_unset, logic after_set);
    if (count_unset)
      fail($sformatf("%s is missing or empty", name));
    else if (count < 0 || count > limit)
      fail($sformatf("%s holds %0d lines, the bench takes at most %0d", name, count, limit));
    else if (count > 0 && last_unset)
      fail($sformatf("%s is shorter than its count of %0d", name, count));
    else if (after_set)
      fail($sformatf("%s is longer than its count of %0d", name, count));
  endtask

  task automatic load_case();
    string folder = {"tests/cases/", test, "/"};
    int position;

    foreach (setup_lines[i])
      setup_lines[i] = '1;
    foreach (event_lines[i])
      event_lines[i] = '1;
    foreach (west_lines[i])
      west_lines[i] = '1;
    foreach (expected_lines[i])
      expected_lines[i] = '1;

    $readmemh({folder, "setup.hex"}, setup_lines);
    $readmemh({folder, "events.hex"}, event_lines);
    $readmemh({folder, "west.hex"}, west_lines);
    $readmemh({folder, "expected.hex"}, expected_lines);

    if (!(setup_lines[0] inside {32'd2, 32'd5}))
      fail("setup.hex must hold a count of 2, or of 5 with the link limits");
    else if (&setup_lines[setup_lines[0]] || !(&setup_lines[setup_lines[0] + 1]))
      fail($sformatf("setup.hex does not hold exactly its count of %0d lines", setup_lines[0]));
    inst_id = setup_lines[1][5:0];
    credit_delay = int'(setup_lines[2][15:0]);
    if (setup_lines[0] == 32'd5) begin
      credit_limit = int'(setup_lines[3][15:0]);
      drain_minimum = int'(setup_lines[4][15:0]);
      table_bound = int'(setup_lines[5][15:0]);
    end

    // one delay a record from credits.hex
    credit_listed = credit_delay == CREDIT_LIST;
    if (credit_listed) begin
      foreach (credit_lines[i])
        credit_lines[i] = '1;
      $readmemh({folder, "credits.hex"}, credit_lines);
      credit_count = int'(credit_lines[0]);
      check_length("credits.hex", &credit_lines[0], credit_count, CREDIT_LINES - 1,
                   credit_count > 0 && credit_count < CREDIT_LINES && &credit_lines[credit_count],
                   credit_count >= 0 && credit_count < CREDIT_LINES && !(&credit_lines[credit_count + 1]));
    end

    event_count = int'(event_lines[0][31:0]);
    check_length("events.hex", &event_lines[0], event_count, EVENT_LINES - 1,
                 event_count > 0 && event_count < EVENT_LINES && &event_lines[event_count],
                 event_count >= 0 && event_count < EVENT_LINES && !(&event_lines[event_count + 1]));
    west_count = int'(west_lines[0][31:0]);
    check_length("west.hex", &west_lines[0], west_count, WEST_LINES - 1,
                 west_count > 0 && west_count < WEST_LINES && &west_lines[west_count],
                 west_count >= 0 && west_count < WEST_LINES && !(&west_lines[west_count + 1]));
    expected_count = int'(expected_lines[0][31:0]);
    check_length("expected.hex", &expected_lines[0], expected_count, EXPECTED_LINES - 1,
                 expected_count > 0 && expected_count < EXPECTED_LINES && &expected_lines[expected_count],
                 expected_count >= 0 && expected_count < EXPECTED_LINES && !(&expected_lines[expected_count + 1]));
    if (errors != 0) begin
      event_count = 0;
      west_count = 0;
      expected_count = 0;
      return;
    end

    // reset runs
    for (int t = 0; t < event_count; t++) begin
      if (reset_line(t) && !reset_line(t - 1)) begin
        if (reset_count == MAX_RESETS) begin
          fail("events.hex holds too many resets");
          break;
        end
        reset_first[reset_count] = t;
        reset_last[reset_count] = t;
        reset_count++;
      end else if (reset_line(t)) begin
        reset_last[reset_count - 1] = t;
      end
    end
    for (int k = 0; k < reset_count; k++)
      if (reset_last[k] == reset_first[k])
        fail($sformatf("events.hex holds a reset of one cycle at cycle %0d, shorter than the minimum of two", reset_first[k]));

    // west records by segment
    for (int s = 0; s <= reset_count; s++)
      west_segment_end[s] = 0;
    for (int i = 0; i < west_count; i++) begin
      int s = 0;
      for (int k = 0; k < reset_count; k++) begin
        if (west_earliest(i) >= reset_first[k] && west_earliest(i) <= reset_last[k] + 1)
          fail($sformatf("west.hex record %0d falls in the reset at cycle %0d", i, reset_first[k]));
        if (west_earliest(i) >= reset_last[k] + 2)
          s = k + 1;
      end
      west_segment_end[s]++;
    end
    position = 0;
    for (int s = 0; s <= reset_count; s++) begin
      west_segment_first[s] = position;
      position += west_segment_end[s];
      west_segment_end[s] = west_segment_first[s];
    end
    for (int i = 0; i < west_count; i++) begin
      int s = 0;
      for (int k = 0; k < reset_count; k++)
        if (west_earliest(i) >= reset_last[k] + 2)
          s = k + 1;
      west_order[west_segment_end[s]] = i;
      west_segment_end[s]++;
    end

    // segments in order, each a run of lines
    for (int s = 0; s <= reset_count; s++) begin
      segment_first[s] = -1;
      segment_end[s] = -1;
    end
    for (int i = 0; i < expected_count; i++) begin
      int s = int'(expected_lines[i + 1][67:64]);
      if (s > reset_count)
        fail($sformatf("expected.hex record %0d names segment %0d, after the last reset", i, s));
      else if (i > 0 && s < int'(expected_lines[i][67:64]))
        fail($sformatf("expected.hex record %0d is out of segment order", i));
      else begin
        if (segment_first[s] < 0)
          segment_first[s] = i;
        segment_end[s] = i + 1;
      end
    end
    position = 0;
    for (int s = 0; s <= reset_count; s++) begin
      if (segment_first[s] < 0) begin
        segment_first[s] = position;
        segment_end[s] = position;
      end
      position = segment_end[s];
    end

    inputs_end = event_count;
    for (int i = 0; i < west_count; i++)
      if (west_earliest(i) + 1 > inputs_end)
        inputs_end = west_earliest(i) + 1;
  endtask

  // configuration and reads, as the slice sees them
  task automatic follow_event(logic [40:0] line);
    logic [31:0] word = {line[31:16], line[15:0]};
    logic cfg = line[38];
    logic last = line[37];
    logic first = line[36];

    if (cfg) begin
      if (first)
        control_packet_open = (word[25] || word[31:26] == inst_id) && word[24:22] == 3'd0 && word[9:0] == 10'h014;
      else if (control_packet_open) begin
        row_head = word[1];
        control_packet_open = 1'b0;
      end
      return;
    end

    if (first) begin
      read_open = read_count < MAX_READS;
      if (read_open) begin
        read_tag[read_count] = line[35:16];
        read_first[read_count] = cycle;
        read_last[read_count] = cycle;
        read_levels[read_count] = 1;
        read_count++;
      end
    end else if (read_open) begin
      read_last[read_count - 1] = cycle;
      read_levels[read_count - 1]++;
    end
    if (last)
      read_open = 1'b0;
  endtask

  task automatic count_matched_read(logic [19:0] tag);
    for (int i = read_cursor; i < read_count; i++)
      if (read_tag[i] == tag) begin
        figure_levels += longint'(read_levels[i]);
        if (figure_first < 0 || read_first[i] < figure_first)
          figure_first = read_first[i];
        if (read_last[i] > figure_last)
          figure_last = read_last[i];
        read_cursor = i + 1;
        return;
      end
  endtask

  // both link models and the bench's view of the slice restart together
  task automatic restart_links();
    west_next = west_segment_first[segment];
    west_end = west_segment_end[segment];
    west_credits = LINK_CREDITS;
    west_outstanding = 0;
    west_credit_seen = 1'b0;
    restart_record_waiting = 1'b0;
    east_outstanding = 0;
    east_due.delete();
    east_sent_cycles.delete();
    east_sent = 0;
    east_last_due = -1;
    west_waiting.delete();
    row_head = 1'b0;
    control_packet_open = 1'b0;
    read_open = 1'b0;
  endtask

  task automatic check_events();
    int t = cycle - EVENT_LATENCY;
    logic [38:0] seen = {ev_out_cfg, ev_out_end, ev_out_start, ev_out_tag, ev_out_level};
    bit due = t >= 0 && t < event_count && event_lines[t + 1][39] && accepting(t) && !reset_line(t + 1);

    if (due) begin
      if (ev_out_valid !== 1'b1)
        fail($sformatf("event offered in cycle %0d not forwarded (ev_out_valid %b)", t, ev_out_valid));
      else if (seen !== event_lines[t + 1][38:0])
        fail($sformatf("event offered in cycle %0d forwarded as %h, offered as %h", t, seen, event_lines[t + 1][38:0]));
    end else if (ev_out_valid !== 1'b0) begin
      fail($sformatf("ev_out_valid is %b with no event due", ev_out_valid));
    end
  endtask

  // The east end returns one credit a cycle, oldest first, so a long delay holds back the later credits too.
  task automatic queue_credit();
    int delay = credit_delay;

    if (credit_listed) begin
      if (east_sent >= credit_count) begin
        fail($sformatf("credits.hex holds no delay for record %0d sent east", east_sent));
        delay = 0;
      end else begin
        delay = int'(credit_lines[east_sent + 1]);
      end
    end
    east_sent++;
    east_sent_cycles.push_back(cycle);
    east_last_due = cycle + 1 + delay > east_last_due + 1 ? cycle + 1 + delay : east_last_due + 1;
    east_due.push_back(east_last_due);
  endtask

  // a west record that could have left in this cycle waits for a credit
  task automatic count_stalls();
    if (east_outstanding >= LINK_CREDITS) begin
      hold_cycles++;
      if (hold_cycles > longest_hold)
        longest_hold = hold_cycles;
      if (!row_head && mg_out_valid !== 1'b1 && west_waiting.size() != 0 && west_waiting[0] + EVENT_LATENCY <= cycle) begin
        stall_cycles++;
        if (hold_cycles > CREDIT_CONTRACT)
          late_stall_cycles++;
        if (!hold_drained)
          drains++;
        hold_drained = 1'b1;
      end
    end else begin
      hold_cycles = 0;
      hold_drained = 1'b0;
    end
  endtask

  task automatic check_records();
    logic [63:0] seen = {mg_out_tag, mg_out_score, mg_out_strand, mg_out_pos};
    logic [63:0] expected;

    if (mg_out_valid === 1'b1) begin
      if (east_outstanding >= LINK_CREDITS)
        fail($sformatf("record sent east with no credit held (%s)", record_text(seen)));
      east_outstanding++;
      queue_credit();
      if (!row_head && west_waiting.size() != 0)
        void'(west_waiting.pop_front());

      if (expected_next >= segment_end[segment]) begin
        fail($sformatf("record beyond the %0d expected in segment %0d: %s",
                       segment_end[segment] - segment_first[segment], segment, record_text(seen)));
      end else begin
        expected = expected_lines[expected_next + 1][63:0];
        if (seen !== expected) begin
          fail($sformatf("record %0d of segment %0d: expected %s, seen %s",
                         expected_next - segment_first[segment], segment, record_text(expected), record_text(seen)));
        end else begin
          matched_records++;
          count_matched_read(seen[63:44]);
        end
        expected_next++;
      end
    end else if (mg_out_valid !== 1'b0) begin
      fail($sformatf("mg_out_valid is %b", mg_out_valid));
    end
  endtask

  task automatic check_credits();
    if (mg_in_credit === 1'b1) begin
      if (west_outstanding == 0)
        fail("mg_in_credit returned with no west record outstanding");
      else
        west_outstanding--;
      west_credit_seen = 1'b1;
      restart_record_waiting = 1'b0;
    end else if (mg_in_credit !== 1'b0) begin
      fail($sformatf("mg_in_credit is %b", mg_in_credit));
    end
  endtask

  // outputs of the current cycle, as registered at the edge before it
  task automatic check_outputs();
    if (next_reset < reset_count && cycle == reset_first[next_reset] + 2) begin
      segment = next_reset + 1;
      expected_next = segment_first[segment];
      next_reset++;
    end

    if (reset_line(cycle - 2)) begin
      if (ev_out_valid !== 1'b0)
        fail($sformatf("ev_out_valid is %b in reset", ev_out_valid));
      if (mg_out_valid !== 1'b0)
        fail($sformatf("mg_out_valid is %b in reset", mg_out_valid));
      if (mg_in_credit !== 1'b0)
        fail($sformatf("mg_in_credit is %b in reset", mg_in_credit));
      return;
    end

    check_events();
    count_stalls();
    check_records();
    check_credits();
  endtask

  task automatic drive_inputs();
    logic [40:0] line = '0;

    if (cycle >= 0 && cycle < event_count)
      line = event_lines[cycle + 1];

    if (cycle >= 0 && accepting(cycle) && !accepting(cycle - 1)) begin
      restart_links();
      if (cycle > 0 && line[39])
        restart_events++;
    end
    if (next_reset < reset_count && cycle == reset_first[next_reset] && restart_record_waiting)
      fail($sformatf("record offered in the first accepting cycle %0d was never credited", restart_record_cycle));

    // event port, with the fields scrambled while idle
    rst_n = !reset_line(cycle);
    ev_in_valid = line[39];
    if (!line[39])
      line[38:0] = 39'({$urandom, $urandom});
    ev_in_cfg = line[38];
    ev_in_end = line[37];
    ev_in_start = line[36];
    ev_in_tag = line[35:16];
    ev_in_level = line[15:0];
    if (accepting(cycle) && line[39])
      follow_event(line);

    // east end
    mg_out_credit = 1'b0;
    if (accepting(cycle) && east_due.size() != 0 && east_due[0] == cycle) begin
      int delay;
      delay = cycle - east_sent_cycles.pop_front();
      if (delay > longest_credit_delay)
        longest_credit_delay = delay;
      if (credit_limit != 0 && delay > credit_limit)
        fail($sformatf("credit returned %0d cycles after its record, beyond the link contract of %0d", delay, credit_limit));
      mg_out_credit = 1'b1;
      void'(east_due.pop_front());
      east_outstanding--;
      burst_length++;
    end else begin
      if (burst_length >= 3)
        bursts++;
      burst_length = 0;
    end

    // west neighbour, with unused fields scrambled while idle
    mg_in_valid = 1'b0;
    {mg_in_tag, mg_in_score, mg_in_strand, mg_in_pos} = {$urandom, $urandom};
    if (accepting(cycle) && west_next < west_end && west_earliest(west_order[west_next]) <= cycle && west_credits > 0) begin
      mg_in_valid = 1'b1;
      {mg_in_tag, mg_in_score, mg_in_strand, mg_in_pos} = west_lines[west_order[west_next] + 1][63:0];
      west_waiting.push_back(cycle);
      west_next++;
      west_credits--;
      west_outstanding++;
      if (!accepting(cycle - 1)) begin
        restart_record_waiting = 1'b1;
        restart_record_cycle = cycle;
        if (cycle > 0)
          restart_records++;
      end
    end
    if (west_credit_seen)
      west_credits++;
    west_credit_seen = 1'b0;
  endtask

  // all inputs used, every expected record seen and every west record credited
  function automatic bit run_complete();
    if (cycle < inputs_end + EVENT_LATENCY || segment != reset_count || expected_next != segment_end[segment])
      return 1'b0;
    if (restart_record_waiting)
      return 1'b0;
    return row_head || (west_next == west_end && west_outstanding == 0);
  endfunction

  task automatic report_missing();
    if (segment != reset_count)
      fail($sformatf("the run ended in segment %0d of %0d", segment, reset_count));
    else if (expected_next != segment_end[segment])
      fail($sformatf("%0d expected record(s) of segment %0d never arrived, the first %s",
                     segment_end[segment] - expected_next, segment, record_text(expected_lines[expected_next + 1][63:0])));
    if (restart_record_waiting)
      fail($sformatf("record offered in the first accepting cycle %0d was never credited", restart_record_cycle));
    if (!row_head && west_next != west_end)
      fail($sformatf("%0d west record(s) never offered for lack of credits", west_end - west_next));
    if (!row_head && west_outstanding != 0)
      fail($sformatf("%0d west record(s) never credited", west_outstanding));
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
      fail("no +test=NAME given");
      finish_run();
    end
    load_case();
    if (errors != 0)
      finish_run();

    // reset for cycles -3 and -2, cycle -1 ignored, cycle 0 accepts
    cycle = -3;
    drive_inputs();
    @(posedge clk);
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle >= -1)
        check_outputs();
      drive_inputs();

      if (errors >= PRINTED_ERRORS)
        finish_run();
      if (complete_cycle < 0 && run_complete())
        complete_cycle = cycle;
      if (complete_cycle >= 0 && cycle >= complete_cycle + QUIET_CYCLES) begin
        $display("%0d records matched, %0d events and %0d records offered in the first accepting cycle after a reset",
                 matched_records, restart_events, restart_records);
        $display("credit stall cycles %0d, %0d of them more than %0d cycles into a hold", stall_cycles, late_stall_cycles, CREDIT_CONTRACT);
        $display("east end held every credit for up to %0d cycles and returned %0d bursts of three or more", longest_hold, bursts);
        $display("credit drains %0d, each credit returned at most %0d cycles after its record", drains, longest_credit_delay);
        if (credit_listed && stall_cycles == 0)
          fail("the east end never ran out of credits while a west record was waiting");
        if (drains < drain_minimum)
          fail($sformatf("the east end drained the credits %0d times, fewer than the minimum of %0d", drains, drain_minimum));
        if (table_bound != 0)
          $display("merge table bound %0d entries", table_bound);
        finish_run();
      end

      // watchdog
      if (complete_cycle < 0 && cycle >= inputs_end + DRAIN_CYCLES) begin
        fail($sformatf("watchdog: the run did not complete within %0d cycles of its last input", DRAIN_CYCLES));
        report_missing();
        finish_run();
      end
    end
  end

endmodule
