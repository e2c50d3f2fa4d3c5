// ORCAS-DRE slice bench: a core reset inside a token record, then tokens back to back

`timescale 1ns/1ps

// For each head in turn, the bench sends the first beats of one token record,
// so that the head's partitions have taken key and query beats of a token whose
// gate beat has not come, and applies a core reset of the minimum length there.
// It then sends the head's first four workload tokens back to back and checks
// every result beat against the workload case, which starts from S = 0. Four
// tokens sent at once keep two token slots of each partition busy and a third
// token waiting, so a slot count that the reset leaves wrong lets the third
// token into a busy slot and corrupts an answer. The bench drives and reads
// only the slice's ports.

module dre_slice_reset_tb;

  localparam real RESET_NS = 80.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int PASS_CYCLES = 8192 / dre_pkg::LANES;
  localparam int TOK_DEPTH = 8192;
  localparam int RES_DEPTH = 4096;
  localparam int MAX_RECORDS = 128;
  localparam int MAX_ERRORS = 10;
  localparam int RECORD_BEATS = 32;
  localparam int BEATS_BEFORE_RESET = 20;
  localparam int TOKENS_AFTER_RESET = 4;

  // Slice ports
  logic core_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic tok_valid;
  logic tok_ready;
  logic [127:0] tok_data;
  logic [1:0] tok_head;
  logic [2:0] tok_kind;
  logic tok_first;
  logic tok_last;
  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic [1:0] res_head;
  logic res_kind;
  logic [11:0] res_index;
  logic res_last;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dre_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tok_valid      (tok_valid),
    .tok_ready      (tok_ready),
    .tok_data       (tok_data),
    .tok_head       (tok_head),
    .tok_kind       (tok_kind),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_head       (res_head),
    .res_kind       (res_kind),
    .res_index      (res_index),
    .res_last       (res_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name;
  string case_dir;
  real core_period_ns;
  int errors;
  longint cycle;
  longint watchdog_cycles;
  bit core_armed;
  bit stop_run;
  int unsigned random_state;

  // Clocks with unrelated phases
  initial begin
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    #0.413;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.271;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #6.857;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // ------------------------------------------------------------------
  // Reporting

  function automatic void finish_run();
    if (errors == 0) begin
      $display("%s: finished at core cycle %0d, %0t", test_name, cycle, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("%s: ERROR at core cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    errors++;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    stop_run = 1'b1;
  endfunction

  function automatic void note(string message);
    $display("%s: %s", test_name, message);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ------------------------------------------------------------------
  // The workload case

  logic [143:0] tok_mem [0:TOK_DEPTH-1];
  logic [143:0] res_mem [0:RES_DEPTH-1];
  logic [31:0] len_mem [0:1];
  int tok_lines;
  int res_lines;
  int record_line [MAX_RECORDS+1];
  int record_head [MAX_RECORDS];
  int record_total;
  int expected_line [4][MAX_RECORDS];
  int expected_total [4];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_workload();
    string base;
    int line;
    int head;
    base = {case_dir, "workload"};
    if (!file_exists({base, ".len.hex"}) || !file_exists({base, ".tok.hex"}) ||
        !file_exists({base, ".res.hex"})) begin
      fatal($sformatf("the workload case is missing from %s", case_dir));
      return;
    end
    $readmemh({base, ".len.hex"}, len_mem);
    tok_lines = int'(len_mem[0]);
    res_lines = int'(len_mem[1]);
    if (tok_lines > TOK_DEPTH || res_lines > RES_DEPTH) begin
      fatal("the workload case is larger than the bench memories");
      return;
    end
    $readmemh({base, ".tok.hex"}, tok_mem);
    $readmemh({base, ".res.hex"}, res_mem);

    // Records start where tok_first is set; every record of the workload is a token
    record_total = 0;
    for (line = 0; line < tok_lines; line++)
      if (tok_mem[line][133]) begin
        if (record_total >= MAX_RECORDS) begin
          fatal("the workload case has too many records");
          return;
        end
        record_line[record_total] = line;
        record_head[record_total] = int'(tok_mem[line][132:131]);
        record_total++;
      end
    record_line[record_total] = tok_lines;

    // Output records of 32 beats, listed per head in the order sent
    for (head = 0; head < 4; head++)
      expected_total[head] = 0;
    for (line = 0; line < res_lines; line += RECORD_BEATS) begin
      head = int'(res_mem[line][142:141]);
      if (res_mem[line][140] != 1'b0 || res_mem[line][139:128] != 12'd0) begin
        fatal($sformatf("workload result line %0d does not start an output record", line));
        return;
      end
      expected_line[head][expected_total[head]] = line;
      expected_total[head]++;
    end
    note($sformatf("workload from %s: %0d token beats in %0d records, results %0d %0d %0d %0d",
                   case_dir, tok_lines, record_total, expected_total[0], expected_total[1],
                   expected_total[2], expected_total[3]));
  endtask

  // The index of the head's n-th record in the token stream, or -1
  function automatic int head_record(int head, int number);
    int found;
    found = 0;
    for (int record = 0; record < record_total; record++)
      if (record_head[record] == head) begin
        if (found == number)
          return record;
        found++;
      end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Token stream driver

  logic [143:0] tok_queue [$];

  always @(posedge core_clk) begin
    logic [143:0] beat;
    if (tok_valid && tok_ready && tok_queue.size() != 0)
      void'(tok_queue.pop_front());
    if (!tok_valid || tok_ready) begin
      if (tok_queue.size() != 0) begin
        beat = tok_queue[0];
        tok_valid <= 1'b1;
        tok_data <= beat[127:0];
        tok_kind <= beat[130:128];
        tok_head <= beat[132:131];
        tok_first <= beat[133];
        tok_last <= beat[134];
      end else begin
        // Junk while idle, so that a beat taken without tok_valid shows
        tok_valid <= 1'b0;
        tok_data <= {next_random(), next_random(), next_random(), next_random()};
        tok_kind <= 3'(next_random());
        tok_head <= 2'(next_random());
        tok_first <= 1'(next_random());
        tok_last <= 1'(next_random());
      end
    end
  end

  task automatic enqueue_lines(input int first_line, input int end_line);
    for (int line = first_line; line < end_line; line++)
      tok_queue.push_back(tok_mem[line]);
  endtask

  task automatic wait_queue_empty(input longint limit);
    longint start;
    start = cycle;
    while (tok_queue.size() != 0 && !stop_run) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fatal($sformatf("%0d token beats still unsent after %0d cycles", tok_queue.size(), limit));
    end
  endtask

  // ------------------------------------------------------------------
  // Result monitor

  int expected_head;
  int expected_count;
  int records_done;
  int beats_in_record;
  bit [RECORD_BEATS-1:0] beat_seen;
  bit core_reset_before;

  function automatic void take_beat();
    int line;
    logic [143:0] expected;
    if (int'(res_head) != expected_head || records_done >= expected_count) begin
      fail($sformatf("unexpected beat of head %0d (kind %0d index %0d), head %0d has %0d of %0d records",
                     res_head, res_kind, res_index, expected_head, records_done, expected_count));
      return;
    end
    if (res_kind != 1'b0 || int'(res_index) >= RECORD_BEATS) begin
      fail($sformatf("head %0d record %0d: kind %0d index %0d, an output beat expected",
                     res_head, records_done, res_kind, res_index));
      return;
    end
    if (beat_seen[res_index[4:0]]) begin
      fail($sformatf("head %0d record %0d: index %0d sent twice", res_head, records_done, res_index));
      return;
    end
    beat_seen[res_index[4:0]] = 1'b1;
    beats_in_record++;
    line = expected_line[expected_head][records_done] + int'(res_index);
    expected = res_mem[line];
    if (res_data !== expected[127:0])
      fail($sformatf("head %0d record %0d index %0d: data %h, expected %h", res_head, records_done,
                     res_index, res_data, expected[127:0]));
    if (res_last !== (beats_in_record == RECORD_BEATS))
      fail($sformatf("head %0d record %0d index %0d: res_last %0d after %0d beats", res_head,
                     records_done, res_index, res_last, beats_in_record));
    if (beats_in_record == RECORD_BEATS) begin
      note($sformatf("head %0d record %0d ok", res_head, records_done));
      records_done++;
      beats_in_record = 0;
      beat_seen = '0;
    end
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;
    cycle++;
    in_reset = !core_rst_n;
    if (core_armed) begin
      if ((in_reset || core_reset_before) && (tok_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("tok_ready %b res_valid %b in a core reset or the cycle after it",
                       tok_ready, res_valid));
      if ($isunknown({tok_ready, res_valid}))
        fail("tok_ready or res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown({res_data, res_head, res_kind, res_index, res_last}))
        fail("a result beat is unknown");
      if (res_valid === 1'b1 && res_ready && !in_reset)
        take_beat();
    end
    core_reset_before = in_reset;
  end

  // ------------------------------------------------------------------
  // Steps

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_tok_ready(input int limit);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (tok_ready !== 1'b1 && !stop_run) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("tok_ready still low %0d cycles after the reset", limit));
    end
  endtask

  task automatic boot();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 21.7);
    ring_rst_n = 1'b1;
    #(13.9);
    core_rst_n = 1'b1;
    core_armed = 1'b1;
    note($sformatf("core clock %0.3f ns, LANES %0d, pass %0d cycles", core_period_ns,
                   dre_pkg::LANES, PASS_CYCLES));
    wait_tok_ready(4000);
  endtask

  task automatic reset_in_record(input int head);
    int first;
    int record;
    longint start;

    // Part of the head's first token: key and query beats, no gate beat
    first = head_record(head, 0);
    if (first < 0 || head_record(head, TOKENS_AFTER_RESET - 1) < 0 ||
        expected_total[head] < TOKENS_AFTER_RESET) begin
      fatal($sformatf("the workload has too few tokens of head %0d", head));
      return;
    end
    expected_head = head;
    expected_count = 0;
    records_done = 0;
    enqueue_lines(record_line[first], record_line[first] + BEATS_BEFORE_RESET);
    wait_queue_empty(1000);
    wait_core(40);

    // A core reset of the minimum length, asserted between clock edges
    @(posedge core_clk);
    #(core_period_ns * 0.31);
    note($sformatf("head %0d: core reset after %0d beats of its first token", head,
                   BEATS_BEFORE_RESET));
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    beats_in_record = 0;
    beat_seen = '0;
    wait_tok_ready(4000);

    // The head's first tokens, back to back, from S = 0
    expected_count = TOKENS_AFTER_RESET;
    for (int number = 0; number < TOKENS_AFTER_RESET; number++) begin
      record = head_record(head, number);
      enqueue_lines(record_line[record], record_line[record + 1]);
    end
    start = cycle;
    while (records_done < expected_count && !stop_run) begin
      @(posedge core_clk);
      if (cycle - start > longint'(PASS_CYCLES) * longint'(TOKENS_AFTER_RESET + 3))
        fatal($sformatf("head %0d: %0d of %0d records after %0d cycles", head, records_done,
                        expected_count, cycle - start));
    end

    // Nothing more may leave
    wait_core(200);
    note($sformatf("head %0d: %0d records exact after the reset", head, records_done));
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_in_record";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/";
    random_state = 32'h6b43a9b5;
    errors = 0;
    cycle = 0;
    core_armed = 1'b0;
    stop_run = 1'b0;
    core_reset_before = 1'b1;
    expected_head = 0;
    expected_count = 0;
    records_done = 0;
    beats_in_record = 0;
    beat_seen = '0;
    tok_valid = 1'b0;
    tok_data = '0;
    tok_head = '0;
    tok_kind = '0;
    tok_first = 1'b0;
    tok_last = 1'b0;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    watchdog_cycles = longint'(PASS_CYCLES) * longint'(4 * (TOKENS_AFTER_RESET + 4));

    load_workload();
    boot();
    case (test_name)
      "reset_in_record": begin
        for (int head = 0; head < 4 && !stop_run; head++)
          reset_in_record(head);
      end
      default: fatal($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // End the run on a fatal error, too many errors or a hang
  initial begin
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles)
        fatal($sformatf("watchdog: the run took more than %0d core cycles", watchdog_cycles));
      if (stop_run || errors >= MAX_ERRORS)
        finish_run();
    end
  end

endmodule
