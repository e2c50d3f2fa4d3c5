// ORCAS-DRE slice testbench

`timescale 1ns/1ps

module dre_slice_tb;

  localparam real RESET_NS = 80.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int TOK_DEPTH = 65536;
  localparam int RES_DEPTH = 65536;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_ERRORS = 10;
  localparam int PASS_CYCLES = 8192 / dre_pkg::LANES;

  localparam int CHECK_OFF = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_ZERO_STATE = 2;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_HEAD_ENABLE = 7'h01;
  localparam logic [6:0] REG_PART_STATUS = 7'h08;
  localparam logic [6:0] REG_TOKENS = 7'h10;
  localparam logic [6:0] REG_MALFORMED = 7'h14;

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

  // Run settings
  string test_name;
  int unsigned seed;
  real core_period_ns;
  int errors;
  longint watchdog_cycles;

  // Shared state between the runs and the drivers
  int unsigned random_state;
  longint cycle;
  longint ring_cycle;
  bit core_armed;
  bit ring_armed;
  bit stop_run;

  // Generate the clocks with unrelated phases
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

  // Report a mismatch; the supervisor below ends the run after too many
  function automatic void fail(string message);
    $display("%s: ERROR at core cycle %0d ring cycle %0d (%0t): %s",
             test_name, cycle, ring_cycle, $realtime, message);
    errors++;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    stop_run = 1'b1;
  endfunction

  function automatic void note(string message);
    $display("%s: %s", test_name, message);
  endfunction

  // Draw from a small xorshift generator so that every simulator gives the same sequence
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // ------------------------------------------------------------------
  // Test cases

  logic [143:0] tok_mem [0:TOK_DEPTH-1];
  logic [143:0] res_mem [0:RES_DEPTH-1];
  logic [31:0] len_mem [0:1];
  logic [15:0] regs_mem [0:4];
  int tok_lines;
  int res_lines;

  // Record starts in the token file, found by tok_first
  int record_line [MAX_RECORDS*4+1];
  int record_head [MAX_RECORDS*4];
  int record_total;

  // Expected result records per head
  int expected_line [4][MAX_RECORDS];
  int expected_kind [4][MAX_RECORDS];
  int expected_count [4];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    int line;
    int head;
    int kind;
    int length;
    base = {"tests/cases/", name};

    // Read the three files
    if (!file_exists({base, ".len.hex"}) || !file_exists({base, ".tok.hex"}) ||
        !file_exists({base, ".res.hex"}))
      fatal($sformatf("case %s is missing from tests/cases", name));
    $readmemh({base, ".len.hex"}, len_mem);
    tok_lines = int'(len_mem[0]);
    res_lines = int'(len_mem[1]);
    if (tok_lines > TOK_DEPTH || res_lines > RES_DEPTH)
      fatal($sformatf("case %s is larger than the bench memories", name));
    $readmemh({base, ".tok.hex"}, tok_mem);
    $readmemh({base, ".res.hex"}, res_mem);

    // Find the records of the token stream
    record_total = 0;
    for (line = 0; line < tok_lines; line++) begin
      if (tok_mem[line][133]) begin
        if (record_total >= MAX_RECORDS * 4)
          fatal($sformatf("case %s has too many records", name));
        record_line[record_total] = line;
        record_head[record_total] = int'(tok_mem[line][132:131]);
        record_total++;
      end
    end
    record_line[record_total] = tok_lines;

    // Split the expected results into records per head
    for (head = 0; head < 4; head++)
      expected_count[head] = 0;
    line = 0;
    while (line < res_lines) begin
      head = int'(res_mem[line][142:141]);
      kind = int'(res_mem[line][140]);
      length = (kind != 0) ? 4096 : 32;
      if (res_mem[line][139:128] != 12'd0)
        fatal($sformatf("case %s: result line %0d does not start a record", name, line));
      if (expected_count[head] >= MAX_RECORDS)
        fatal($sformatf("case %s has too many result records", name));
      expected_line[head][expected_count[head]] = line;
      expected_kind[head][expected_count[head]] = kind;
      expected_count[head]++;
      line += length;
    end
    if (line != res_lines)
      fatal($sformatf("case %s: result file ends inside a record", name));

    note($sformatf("case %s: %0d token beats in %0d records, results %0d %0d %0d %0d",
                   name, tok_lines, record_total, expected_count[0], expected_count[1],
                   expected_count[2], expected_count[3]));
  endtask

  task automatic load_regs(input string name);
    string path;
    path = {"tests/cases/", name, ".regs.hex"};
    if (!file_exists(path))
      fatal($sformatf("%s is missing", path));
    $readmemh(path, regs_mem);
  endtask

  // Keep only the results of the first records sent, for cases where every record is a token
  function automatic void keep_first_records(int records);
    int taken [4];
    int index;
    int head;
    for (head = 0; head < 4; head++)
      taken[head] = 0;
    for (index = 0; index < records && index < record_total; index++)
      taken[record_head[index]]++;
    for (head = 0; head < 4; head++)
      if (taken[head] < expected_count[head])
        expected_count[head] = taken[head];
  endfunction

  // ------------------------------------------------------------------
  // Token stream driver

  logic [143:0] tok_queue [$];
  int gap_percent;
  bit driver_flush;
  bit hold_ready_on_load;
  int load_hold_cycles;
  int ready_hold_left;

  always @(posedge core_clk) begin
    logic [143:0] beat;

    // Retire a beat that the slice took at this edge
    if (tok_valid && tok_ready && tok_queue.size() != 0)
      void'(tok_queue.pop_front());

    // Present the next beat, holding a presented one until it is taken
    if (driver_flush) begin
      tok_queue.delete();
      driver_flush = 1'b0;
      tok_valid <= 1'b0;
    end else if (!tok_valid || tok_ready) begin
      if (tok_queue.size() != 0 && random_below(100) >= gap_percent) begin
        beat = tok_queue[0];
        tok_valid <= 1'b1;
        tok_data <= beat[127:0];
        tok_kind <= beat[130:128];
        tok_head <= beat[132:131];
        tok_first <= beat[133];
        tok_last <= beat[134];
        if (hold_ready_on_load && beat[133] && beat[130:128] == 3'd4) begin
          ready_hold_left = load_hold_cycles;
          note($sformatf("holding res_ready low for %0d cycles during a load of head %0d",
                         load_hold_cycles, beat[132:131]));
        end
      end else begin
        // Drive junk while idle so that a beat taken without tok_valid shows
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
    int line;
    for (line = first_line; line < end_line; line++)
      tok_queue.push_back(tok_mem[line]);
  endtask

  task automatic enqueue_records(input int first_record, input int end_record);
    enqueue_lines(record_line[first_record], record_line[end_record]);
  endtask

  task automatic enqueue_case();
    enqueue_lines(0, tok_lines);
  endtask

  task automatic enqueue_beat(input logic [127:0] data, input int head, input int kind,
                              input bit first, input bit last);
    logic [143:0] beat;
    beat = '0;
    beat[127:0] = data;
    beat[130:128] = 3'(kind);
    beat[132:131] = 2'(head);
    beat[133] = first;
    beat[134] = last;
    tok_queue.push_back(beat);
  endtask

  task automatic wait_queue_empty(input string what, input longint limit);
    longint start;
    start = cycle;
    while (tok_queue.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fatal($sformatf("%s: %0d token beats still unsent after %0d cycles", what,
                        tok_queue.size(), limit));
    end
  endtask

  // ------------------------------------------------------------------
  // Result stream ready

  int ready_low_percent;
  int ready_burst_max;
  int ready_burst_left;

  always @(posedge core_clk) begin
    if (ready_hold_left > 0) begin
      ready_hold_left--;
      res_ready <= 1'b0;
    end else if (ready_burst_left > 0) begin
      ready_burst_left--;
      res_ready <= 1'b0;
    end else if (ready_low_percent > 0 && random_below(100) < ready_low_percent) begin
      ready_burst_left = int'(random_below(ready_burst_max));
      res_ready <= 1'b0;
    end else begin
      res_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Result monitor and core-domain checks

  int check_mode;
  int records_done [4];
  int beats_in_record [4];
  bit [4095:0] beat_seen [4];
  longint first_beat_cycle [4][MAX_RECORDS];
  longint beats_total [4];
  string progress_label;

  bit core_reset_before;
  bit hold_pending;
  logic [143:0] hold_payload;

  function automatic void take_beat();
    int head;
    int record;
    int length;
    int line;
    logic [143:0] expected;
    head = int'(res_head);
    beats_total[head]++;

    if (check_mode == CHECK_ZERO_STATE) begin
      if (res_kind != 1'b1 || res_data != '0)
        fail($sformatf("head %0d: beat index %0d kind %0d data %h, only zero state words expected",
                       head, res_index, res_kind, res_data));
      return;
    end
    if (check_mode != CHECK_CASE)
      return;

    // Match the beat to the head's current record
    record = records_done[head];
    if (record >= expected_count[head]) begin
      fail($sformatf("head %0d: unexpected beat after %0d records (kind %0d index %0d)",
                     head, record, res_kind, res_index));
      return;
    end
    length = (expected_kind[head][record] != 0) ? 4096 : 32;
    if (int'(res_kind) != expected_kind[head][record]) begin
      fail($sformatf("head %0d record %0d: kind %0d, expected %0d", head, record, res_kind,
                     expected_kind[head][record]));
      return;
    end
    if (int'(res_index) >= length) begin
      fail($sformatf("head %0d record %0d: index %0d out of range", head, record, res_index));
      return;
    end
    if (beat_seen[head][res_index]) begin
      fail($sformatf("head %0d record %0d: index %0d sent twice", head, record, res_index));
      return;
    end
    beat_seen[head][res_index] = 1'b1;
    if (beats_in_record[head] == 0)
      first_beat_cycle[head][record] = cycle;
    beats_in_record[head]++;

    // Compare the payload bit for bit
    line = expected_line[head][record] + int'(res_index);
    expected = res_mem[line];
    if (expected[139:128] != res_index)
      fail($sformatf("case file: head %0d record %0d line %0d has index %0d", head, record,
                     line, expected[139:128]));
    if (res_data !== expected[127:0])
      fail($sformatf("head %0d record %0d index %0d: data %h, expected %h", head, record,
                     res_index, res_data, expected[127:0]));

    // Check res_last on the last beat of the record to leave
    if (res_last !== (beats_in_record[head] == length))
      fail($sformatf("head %0d record %0d index %0d: res_last %0d after %0d of %0d beats",
                     head, record, res_index, res_last, beats_in_record[head], length));
    if (beats_in_record[head] == length) begin
      $display("%s: head %0d record %0d ok", progress_label, head, record);
      records_done[head]++;
      beats_in_record[head] = 0;
      beat_seen[head] = '0;
    end
  endfunction

  function automatic void clear_partial_records();
    int head;
    for (head = 0; head < 4; head++) begin
      beats_in_record[head] = 0;
      beat_seen[head] = '0;
    end
  endfunction

  function automatic void restart_records();
    int head;
    clear_partial_records();
    for (head = 0; head < 4; head++)
      records_done[head] = 0;
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;
    cycle++;
    in_reset = !core_rst_n;

    if (core_armed) begin
      // Check the handshake outputs in and right after a core reset
      if (in_reset || core_reset_before) begin
        if (tok_ready !== 1'b0)
          fail($sformatf("tok_ready is %b in a core reset or the cycle after it", tok_ready));
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid is %b in a core reset or the cycle after it", res_valid));
      end

      // Check for unknown outputs
      if ($isunknown(tok_ready))
        fail("tok_ready is unknown");
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown({res_data, res_head, res_kind, res_index, res_last}))
        fail("a result beat is unknown");

      // Check that a presented result beat stays until it is taken
      if (hold_pending && !in_reset) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before the beat was taken");
        else if ({res_data, res_head, res_kind, res_index, res_last} !== hold_payload)
          fail("a presented result beat changed before it was taken");
      end

      if (res_valid === 1'b1 && res_ready && !in_reset)
        take_beat();
    end

    hold_pending = core_armed && !in_reset && res_valid === 1'b1 && !res_ready;
    hold_payload = {res_data, res_head, res_kind, res_index, res_last};
    if (in_reset)
      clear_partial_records();
    core_reset_before = in_reset;
  end

  function automatic bit records_complete();
    int head;
    for (head = 0; head < 4; head++)
      if (records_done[head] < expected_count[head])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string record_summary();
    return $sformatf("records done %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                     records_done[0], expected_count[0], records_done[1], expected_count[1],
                     records_done[2], expected_count[2], records_done[3], expected_count[3]);
  endfunction

  task automatic wait_records(input string what, input longint limit);
    longint start;
    start = cycle;
    while (!records_complete()) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fatal($sformatf("%s: results missing after %0d cycles, %s", what, limit,
                        record_summary()));
    end
    note($sformatf("every expected record of %s arrived (%s)", what, record_summary()));
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_tok_ready(input string what, input int limit);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (tok_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("%s: tok_ready still low after %0d cycles", what, limit));
    end
  endtask

  // ------------------------------------------------------------------
  // Register ring driver and monitor

  logic [8:0] ring_tx_queue [$];
  longint ring_tx_start [$];
  logic [63:0] ring_rx_bytes [$];
  int ring_rx_length [$];
  longint ring_rx_start [$];
  logic [63:0] rx_bytes;
  int rx_length;
  longint rx_start;
  bit ring_valid_before;
  bit ring_reset_before;

  always @(posedge ring_clk) begin
    logic [8:0] entry;
    bit in_reset;
    ring_cycle++;
    in_reset = !ring_rst_n;

    // Check ring_out in and right after a ring reset
    if (ring_armed) begin
      if ((in_reset || ring_reset_before) && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b in a ring reset or the cycle after it",
                       ring_out_valid));
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("ring_out_data is unknown");
    end
    ring_reset_before = in_reset;

    // Collect the bytes leaving the slice into packets
    if (ring_armed && ring_out_valid === 1'b1) begin
      if (rx_length == 0) begin
        rx_start = ring_cycle;
        rx_bytes = '0;
      end
      if (rx_length < 8)
        rx_bytes[8*rx_length +: 8] = ring_out_data;
      rx_length++;
    end else if (rx_length != 0) begin
      ring_rx_bytes.push_back(rx_bytes);
      ring_rx_length.push_back(rx_length);
      ring_rx_start.push_back(rx_start);
      rx_length = 0;
    end

    // Send the next byte, or idle
    if (ring_tx_queue.size() != 0) begin
      entry = ring_tx_queue.pop_front();
      ring_in_valid <= entry[8];
      ring_in_data <= entry[7:0];
      if (entry[8] && !ring_valid_before)
        ring_tx_start.push_back(ring_cycle);
      ring_valid_before = entry[8];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'(next_random());
      ring_valid_before = 1'b0;
    end
  end

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Queue a packet and the idle cycle after it
  task automatic ring_send(input logic [63:0] bytes, input int length);
    int index;
    for (index = 0; index < length; index++)
      ring_tx_queue.push_back({1'b1, bytes[8*index +: 8]});
    ring_tx_queue.push_back(9'h000);
  endtask

  task automatic ring_receive(input string what, input int limit, output logic [63:0] bytes,
                              output int length, output longint start);
    int waited;
    waited = 0;
    while (ring_rx_bytes.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("%s: no ring packet came back within %0d ring cycles", what, limit));
    end
    bytes = ring_rx_bytes.pop_front();
    length = ring_rx_length.pop_front();
    start = ring_rx_start.pop_front();
  endtask

  function automatic void ring_drain();
    ring_rx_bytes.delete();
    ring_rx_length.delete();
    ring_rx_start.delete();
    ring_tx_start.delete();
  endfunction

  // Requests from the runs go through one process, which checks every reply
  bit ring_busy;
  string ring_label;
  logic [63:0] ring_request;
  int ring_request_length;
  bit ring_check_value;
  logic [15:0] ring_expected;
  logic [63:0] ring_reply;
  int ring_reply_length;

  initial begin
    longint reply_start;
    longint sent;
    ring_busy = 1'b0;
    forever begin
      wait (ring_busy);
      if (ring_rx_bytes.size() != 0)
        fail($sformatf("%s: %0d stray ring packets before the request", ring_label,
                       ring_rx_bytes.size()));
      ring_drain();
      @(posedge ring_clk);
      #1;
      ring_send(ring_request, ring_request_length);
      ring_receive(ring_label, 40, ring_reply, ring_reply_length, reply_start);
      sent = (ring_tx_start.size() != 0) ? ring_tx_start.pop_front() : -1;

      // Check one register stage and the length
      if (reply_start != sent + 2)
        fail($sformatf("%s: reply started %0d ring cycles after the request, expected 1",
                       ring_label, reply_start - sent - 1));
      if (ring_reply_length != ring_request_length)
        fail($sformatf("%s: reply has %0d bytes, request %0d", ring_label, ring_reply_length,
                       ring_request_length));

      // Check the header and the register value of a request for this slice
      if (ring_check_value) begin
        if (ring_reply[15:0] !== {ring_request[15:8], 8'h80})
          fail($sformatf("%s: reply header %h, expected %h 80", ring_label, ring_reply[15:0],
                         ring_request[15:8]));
        else if (ring_reply[31:16] !== ring_expected)
          fail($sformatf("%s: register %h gives %h, expected %h", ring_label,
                         ring_request[14:8], ring_reply[31:16], ring_expected));
        else
          $display("%s: %s: register %h gives %h ok", test_name, ring_label,
                   ring_request[14:8], ring_reply[31:16]);
      end
      ring_busy = 1'b0;
    end
  end

  task automatic ring_transfer(input string label, input logic [63:0] bytes, input int length);
    ring_label = label;
    ring_request = bytes;
    ring_request_length = length;
    ring_check_value = 1'b0;
    ring_busy = 1'b1;
    wait (!ring_busy);
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [15:0] expected,
                             input string label);
    ring_label = label;
    ring_request = {32'h0, 16'h0000, 1'b0, address, 8'h00};
    ring_request_length = 4;
    ring_check_value = 1'b1;
    ring_expected = expected;
    ring_busy = 1'b1;
    wait (!ring_busy);
  endtask

  task automatic ring_write_expect(input logic [6:0] address, input logic [15:0] data,
                                   input logic [15:0] expected, input string label);
    ring_label = label;
    ring_request = {32'h0, data, 1'b1, address, 8'h00};
    ring_request_length = 4;
    ring_check_value = 1'b1;
    ring_expected = expected;
    ring_busy = 1'b1;
    wait (!ring_busy);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    ring_transfer($sformatf("read of %h", address), {32'h0, 16'h0000, 1'b0, address, 8'h00}, 4);
    if (ring_reply[15:0] !== {1'b0, address, 8'h80})
      fail($sformatf("read of %h: reply header %h", address, ring_reply[15:0]));
    value = ring_reply[31:16];
  endtask

  task automatic set_head_enable(input logic [15:0] value);
    ring_write_expect(REG_HEAD_ENABLE, value, value & 16'h000f, "write HEAD_ENABLE");
    // A write reaches the core domain within 12 ring cycles
    wait_ring(12);
  endtask

  // Read every counter and compare with the expected values
  task automatic check_counters(input string what, input logic [15:0] malformed,
                                input logic [15:0] tokens [4]);
    int head;
    // Let the status crossing catch up
    wait_ring(20);
    wait_core(40);
    ring_expect(REG_MALFORMED, malformed, {what, " MALFORMED"});
    for (head = 0; head < 4; head++)
      ring_expect(REG_TOKENS + 7'(head), tokens[head], $sformatf("%s TOKENS%0d", what, head));
  endtask

  // Output records of each head that the loaded case expects
  task automatic expected_tokens(output logic [15:0] tokens [4]);
    int head;
    int record;
    for (head = 0; head < 4; head++) begin
      tokens[head] = 0;
      for (record = 0; record < expected_count[head]; record++)
        if (expected_kind[head][record] == 0)
          tokens[head]++;
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input real length_ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Core reset between cases: every head restarts from S = 0
  task automatic core_reset_and_wait(input string what);
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    driver_flush = 1'b1;
    pulse_core_reset(RESET_NS);
    restart_records();
    wait_tok_ready(what, 4000);
    note("core reset done, tok_ready high");
  endtask

  task automatic boot();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 21.7);
    ring_rst_n = 1'b1;
    ring_armed = 1'b1;
    #(13.9);
    core_rst_n = 1'b1;
    core_armed = 1'b1;
    note($sformatf("core clock %0.3f ns, LANES %0d, pass %0d cycles, seed %0d", core_period_ns,
                   dre_pkg::LANES, PASS_CYCLES, seed));
    wait_tok_ready("boot", 4000);
    note($sformatf("out of reset, tok_ready high at core cycle %0d", cycle));
    wait_ring(4);
    ring_expect(REG_ID, 16'h0de1, "boot ID");
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Run a whole case at full rate and check every record
  task automatic run_case(input string name, input longint limit);
    load_case(name);
    restart_records();
    progress_label = name;
    check_mode = CHECK_CASE;
    enqueue_case();
    wait_records(name, limit);
  endtask

  task automatic run_workload();
    longint worst;
    longint interval;
    longint tokens_measured;
    int head;
    int last;
    logic [15:0] tokens [4];

    load_case("workload");
    progress_label = "workload";
    check_mode = CHECK_CASE;
    restart_records();
    enqueue_case();
    wait_records("workload", longint'(PASS_CYCLES) * 30);

    // Mean interval between first beats, after two records of warm-up
    worst = 0;
    for (head = 0; head < 4; head++) begin
      last = expected_count[head] - 1;
      tokens_measured = longint'(last) - 64'sd2;
      if (tokens_measured < 16) begin
        fail($sformatf("head %0d has %0d records, too few for the throughput figure", head,
                       expected_count[head]));
        continue;
      end
      interval = (first_beat_cycle[head][last] - first_beat_cycle[head][2] +
                  tokens_measured / 2) / tokens_measured;
      note($sformatf("head %0d mean interval %0d cycles over %0d tokens", head, interval,
                     tokens_measured));
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE cycles_per_token %0d", worst);
    $display("FIGURE lanes %0d", dre_pkg::LANES);

    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
  endtask

  task automatic check_rank_one();
    // The first token of head 0 has a known answer of 1.0 on every row
    int word;
    int element;
    logic [31:0] value;
    if (expected_count[0] == 0 || expected_kind[0][0] != 0) begin
      fail("rank_one: the case has no output record on head 0");
      return;
    end
    for (word = 0; word < 32; word++)
      for (element = 0; element < 4; element++) begin
        value = res_mem[expected_line[0][0] + word][32*element +: 32];
        if (value < 32'h3f7e0000 || value > 32'h3f810000)
          fail($sformatf("rank_one: row %0d of the first output is %h, not 1.0 within BF16 precision",
                         4 * word + element, value));
      end
    note("rank_one: the first output of head 0 is 1.0 within BF16 precision on every row");
  endtask

  // Load every head with -Inf in column 2 of rows 5 and 69 and send a token whose key
  // includes that column and whose query leaves it out. The query reduction then meets
  // -Inf times 0 while the key reduction meets -Inf, and the correction is +Inf, so the
  // output is exactly NaN on those two rows and +0 on every other row.
  task automatic run_infinite_rows();
    int head;
    int beat;
    logic [127:0] data;
    logic [143:0] line;

    core_reset_and_wait("infinite rows");
    for (head = 0; head < 4; head++)
      for (beat = 0; beat < 4096; beat++) begin
        data = '0;
        if (beat == 32 * 5 || beat == 32 * 69)
          data[95:64] = 32'hff80_0000;
        enqueue_beat(data, head, 4, beat == 0, beat == 4095);
      end
    for (head = 0; head < 4; head++) begin
      for (beat = 0; beat < 16; beat++) begin
        enqueue_beat((beat == 0) ? {80'h0, 16'h3f80, 16'h0, 16'h3f80} : 128'h0, head, 0,
                     beat == 0, 1'b0);
        enqueue_beat((beat == 0) ? {112'h0, 16'h3f80} : 128'h0, head, 1, 1'b0, 1'b0);
      end
      for (beat = 0; beat < 16; beat++)
        enqueue_beat(128'h0, head, 2, 1'b0, 1'b0);
      enqueue_beat({96'h0, 32'h3f80_0000}, head, 3, 1'b0, 1'b1);
    end

    // Expect one output record per head
    for (head = 0; head < 4; head++) begin
      for (beat = 0; beat < 32; beat++) begin
        line = '0;
        line[142:141] = 2'(head);
        line[139:128] = 12'(beat);
        if (beat == 1 || beat == 17)
          line[63:32] = 32'h7fc0_0000;
        res_mem[32 * head + beat] = line;
      end
      expected_line[head][0] = 32 * head;
      expected_kind[head][0] = 0;
      expected_count[head] = 1;
    end
    restart_records();
    progress_label = "infinite rows";
    check_mode = CHECK_CASE;
    wait_records("infinite rows", longint'(PASS_CYCLES) * 10);
  endtask

  task automatic run_numerics();
    logic [15:0] tokens [4];
    run_case("rank_one", longint'(PASS_CYCLES) * 10);
    check_rank_one();
    expected_tokens(tokens);
    check_counters("rank_one", 16'h0000, tokens);
    core_reset_and_wait("numerics");
    run_case("specials", longint'(PASS_CYCLES) * 30);
    expected_tokens(tokens);
    check_counters("specials", 16'h0000, tokens);
    run_infinite_rows();
    core_reset_and_wait("cancellation");
    run_case("cancellation", longint'(PASS_CYCLES) * 20);
  endtask

  task automatic run_state();
    logic [15:0] tokens [4];
    hold_ready_on_load = 1'b1;
    load_hold_cycles = 1500;

    // Stall the unloads at many words, so that a bank write while the issue waits shows
    ready_low_percent = 8;
    ready_burst_max = 30;
    run_case("state", longint'(PASS_CYCLES) * 40);
    hold_ready_on_load = 1'b0;
    ready_low_percent = 0;
    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
  endtask

  task automatic run_records();
    logic [15:0] tokens [4];
    int head;
    run_case("records", longint'(PASS_CYCLES) * 40);
    load_regs("records");
    for (head = 0; head < 4; head++)
      tokens[head] = regs_mem[1 + head];
    check_counters("final", regs_mem[0], tokens);
  endtask

  task automatic run_backpressure();
    logic [15:0] tokens [4];
    load_case("workload");
    progress_label = "backpressure";
    check_mode = CHECK_CASE;
    restart_records();
    gap_percent = 30;
    ready_low_percent = 10;
    ready_burst_max = 40;
    enqueue_case();

    // Stall the result stream hard for a while in the middle
    wait_core(PASS_CYCLES + PASS_CYCLES / 3);
    note("holding res_ready low for 3000 cycles");
    ready_hold_left = 3000;
    wait_records("backpressure", longint'(PASS_CYCLES) * 30);
    gap_percent = 0;
    ready_low_percent = 0;
    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
    core_reset_and_wait("refill offsets");
    run_refill_offsets();
  endtask

  task automatic wait_first_beat(input int head, input int record);
    while (records_done[head] < record ||
           (records_done[head] == record && beats_in_record[head] == 0))
      @(posedge core_clk);
  endtask

  // Send each head's next token a stepped number of cycles after the previous output
  // starts, so that its value beats reach the partitions in every phase of the
  // correction writes of the running pass. A value beat that a partition took in the
  // same cycle as a correction would lose half its word. The offsets step through
  // 256 cycles, the period of the correction writes at LANES = 2.
  localparam int REFILL_STEP = 11;

  task automatic send_refill_tokens(input int head);
    int record;
    int sent;
    sent = 0;
    for (record = 0; record < record_total; record++) begin
      if (record_head[record] != head)
        continue;
      if (sent > 0) begin
        wait_first_beat(head, sent - 1);
        wait_core((REFILL_STEP * sent + 37 * head) % 256);
      end
      enqueue_records(record, record + 1);
      sent++;
    end
  endtask

  task automatic run_refill_offsets();
    load_case("workload");
    progress_label = "refill offsets";
    check_mode = CHECK_CASE;
    restart_records();
    fork
      send_refill_tokens(0);
      send_refill_tokens(1);
      send_refill_tokens(2);
      send_refill_tokens(3);
    join
    wait_records("refill offsets", longint'(PASS_CYCLES) * 6);
  endtask

  // Ring traffic during token traffic
  task automatic run_ring();
    string packet_label [10];
    logic [63:0] packet_request [10];
    int packet_length [10];
    logic [63:0] packet_reply [10];
    logic [63:0] packet_other [10];
    logic [63:0] mask;
    int index;
    logic [15:0] value;
    logic [15:0] tokens [4];
    int head;
    int partition;
    int previous [4];
    longint beats_before;
    int others;

    packet_label = '{"hop 3", "hop 127", "hop 1 write", "hop 1 long", "response",
                     "response with hop 0", "short write", "long write", "two-byte write",
                     "one-byte request"};
    packet_request = '{64'h0005_8103, 64'habcd_007f, 64'h0000_8101, 64'h55_0000_8101,
                       64'h1234_0185, 64'hbeef_8180, 64'h05_8100, 64'h77_0003_8100, 64'h8100,
                       64'h00};
    packet_length = '{4, 4, 4, 5, 4, 4, 3, 5, 2, 1};
    packet_reply = '{64'h0005_8102, 64'habcd_007e, 64'h0000_8100, 64'h55_0000_8100,
                     64'h1234_0185, 64'hbeef_8180, 64'h05_8180, 64'h77_0003_8180, 64'h8180,
                     64'h80};
    packet_other = packet_reply;
    packet_other[6] = 64'h0f_8180;
    packet_other[7] = 64'h77_000f_8180;

    // Check the registers after reset
    ring_expect(REG_HEAD_ENABLE, 16'h000f, "reset HEAD_ENABLE");
    for (partition = 0; partition < 8; partition++)
      ring_expect(REG_PART_STATUS + 7'(partition), 16'h0000,
                  $sformatf("reset PART_STATUS%0d", partition));
    tokens = '{default: 16'h0000};
    check_counters("reset", 16'h0000, tokens);

    // Start four tokens on each head
    load_case("workload");
    keep_first_records(16);
    progress_label = "ring";
    check_mode = CHECK_CASE;
    restart_records();
    enqueue_records(0, 16);
    while (records_done[0] == 0)
      @(posedge core_clk);

    // Read every register during the passes
    ring_expect(REG_ID, 16'h0de1, "busy ID");
    ring_expect(REG_HEAD_ENABLE, 16'h000f, "busy HEAD_ENABLE");
    for (partition = 0; partition < 8; partition++) begin
      ring_read(REG_PART_STATUS + 7'(partition), value);
      if (value[15:8] !== 8'h00 || value[3:0] !== 4'b0011)
        fail($sformatf("PART_STATUS%0d reads %h during passes, expected busy and pending",
                       partition, value));
      else
        note($sformatf("busy PART_STATUS%0d reads %h", partition, value));
    end
    for (head = 0; head < 4; head++) begin
      previous[head] = records_done[head];
      ring_read(REG_TOKENS + 7'(head), value);
      if (int'(value) + 1 < previous[head] || int'(value) > records_done[head] + 1)
        fail($sformatf("TOKENS%0d reads %0d while %0d to %0d records left", head, value,
                       previous[head], records_done[head]));
      else
        note($sformatf("busy TOKENS%0d reads %0d", head, value));
    end
    ring_expect(REG_MALFORMED, 16'h0000, "busy MALFORMED");

    // Check unmapped addresses and writes that must not land
    ring_expect(7'h02, 16'h0000, "unmapped");
    ring_expect(7'h07, 16'h0000, "unmapped");
    ring_expect(7'h15, 16'h0000, "unmapped");
    ring_expect(7'h7f, 16'h0000, "unmapped");
    ring_write_expect(7'h7f, 16'hffff, 16'h0000, "unmapped write");
    ring_write_expect(REG_ID, 16'h1234, 16'h0de1, "read-only ID");
    ring_write_expect(REG_MALFORMED, 16'hffff, 16'h0000, "read-only MALFORMED");
    ring_expect(REG_ID, 16'h0de1, "ID after write");
    ring_write_expect(REG_HEAD_ENABLE, 16'hfff0 | 16'h000f, 16'h000f, "HEAD_ENABLE upper bits");

    // Forward requests for other slices with the hop count one lower and responses unchanged,
    // and leave packets of the wrong length unexecuted. Reply bytes leave before the length
    // is known, so a wrong-length write may carry the written value or the register value.
    for (index = 0; index < 10; index++) begin
      ring_transfer(packet_label[index], packet_request[index], packet_length[index]);
      mask = (64'h1 << (8 * packet_length[index])) - 64'h1;
      if ((ring_reply & mask) !== packet_reply[index] && (ring_reply & mask) !== packet_other[index])
        fail($sformatf("%s: forwarded as %h, expected %h", packet_label[index], ring_reply & mask,
                       packet_reply[index]));
      else
        note($sformatf("%s: forwarded as %h ok", packet_label[index], ring_reply & mask));
    end
    ring_expect(REG_HEAD_ENABLE, 16'h000f, "HEAD_ENABLE after foreign and malformed writes");

    // Disable head 2: its passes stop and the others go on
    set_head_enable(16'h000b);
    note("head 2 disabled");
    wait_core(PASS_CYCLES + 600);
    beats_before = beats_total[2];
    for (head = 0; head < 4; head++)
      previous[head] = records_done[head];
    wait_core(PASS_CYCLES + 600);
    if (beats_total[2] != beats_before)
      fail($sformatf("head 2 sent %0d beats while disabled", beats_total[2] - beats_before));
    others = 0;
    for (head = 0; head < 4; head++)
      if (head != 2 && records_done[head] > previous[head])
        others++;
    if (others == 0)
      fail("no other head completed a record while head 2 was disabled");
    else
      note($sformatf("head 2 stopped, %0d other heads went on", others));

    // Enable it again and finish exactly
    set_head_enable(16'h000f);
    note("head 2 enabled");
    wait_records("ring", longint'(PASS_CYCLES) * 12);

    // Check the settled status
    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
    for (partition = 0; partition < 8; partition++)
      ring_expect(REG_PART_STATUS + 7'(partition),
                  16'h0002 | {8'h00, tokens[partition / 2][3:0], 4'h0},
                  $sformatf("idle PART_STATUS%0d", partition));
  endtask

  // Core reset in mid-pass and mid-record
  task automatic run_core_reset();
    int cut_record;
    int head;
    int partition;
    logic [143:0] rest [$];
    logic [15:0] tokens [4];
    longint beats_before;
    longint reset_cycle;
    logic [15:0] status;

    // Run tokens on every head and stop in the middle of a record
    load_case("workload");
    progress_label = "core_reset";
    check_mode = CHECK_CASE;
    restart_records();
    cut_record = 9;
    enqueue_records(0, cut_record);
    enqueue_lines(record_line[cut_record], record_line[cut_record] + 20);
    for (int line = record_line[cut_record] + 20; line < record_line[cut_record + 1]; line++)
      rest.push_back(tok_mem[line]);
    wait_queue_empty("core_reset", longint'(PASS_CYCLES) * 4);
    note($sformatf("20 beats of record %0d sent", cut_record));

    // Wait until a pass is leaving results
    while (beats_in_record[0] == 0 && beats_in_record[1] == 0 && beats_in_record[2] == 0 &&
           beats_in_record[3] == 0)
      @(posedge core_clk);
    wait_core(37);

    // Disable head 3 in the ring before the reset
    set_head_enable(16'h0007);

    // Reset for exactly the minimum length, then resend the rest of the cut record
    @(posedge core_clk);
    #(core_period_ns * 0.29);
    note($sformatf("core reset in a pass, beats of the current records %0d %0d %0d %0d",
                   beats_in_record[0], beats_in_record[1], beats_in_record[2],
                   beats_in_record[3]));
    core_rst_n = 1'b0;
    foreach (rest[index])
      tok_queue.push_back(rest[index]);
    #(RESET_NS);
    core_rst_n = 1'b1;
    reset_cycle = cycle;
    beats_before = beats_total[3];

    // Expect the reset_tail results, with head 3 held back
    load_case("reset_tail");
    restart_records();
    progress_label = "core_reset";
    enqueue_case();

    // Read zeroing while the state is cleared. The status is at most about 18 ring cycles
    // old, and the clearing lasts about 30 ring cycles after the reset.
    wait_ring(17);
    for (partition = 0; partition < 8; partition += 7) begin
      ring_read(REG_PART_STATUS + 7'(partition), status);
      if (status[2] !== 1'b1)
        fail($sformatf("PART_STATUS%0d reads %h while the state is cleared, zeroing expected",
                       partition, status));
      else
        note($sformatf("PART_STATUS%0d reads %h while the state is cleared", partition, status));
    end
    wait_tok_ready("core_reset", 4000);
    note($sformatf("tok_ready rose %0d cycles after the reset", cycle - reset_cycle));
    ring_expect(REG_HEAD_ENABLE, 16'h0007, "HEAD_ENABLE after the core reset");

    while (records_done[0] < 1 || records_done[1] < 1 || records_done[2] < 1) begin
      @(posedge core_clk);
      if (cycle - reset_cycle > PASS_CYCLES * 4)
        fatal($sformatf("core_reset: heads 0 to 2 gave no record, %s", record_summary()));
    end
    wait_core(600);
    if (beats_total[3] != beats_before)
      fail("head 3 ran after the core reset although HEAD_ENABLE disables it");
    else
      note("head 3 stays disabled after the core reset");

    // Enable head 3 and finish exactly
    set_head_enable(16'h000f);
    wait_records("core_reset", longint'(PASS_CYCLES) * 8);
    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
    for (partition = 0; partition < 8; partition++)
      ring_expect(REG_PART_STATUS + 7'(partition), 16'h0022,
                  $sformatf("PART_STATUS%0d", partition));

    // Reset twice more in a second pass, one cycle apart
    reset_in_second_pass(11);
    reset_in_second_pass(12);
  endtask

  // Reset while head 1 runs its second pass, whose lanes carry nonzero words, and check
  // that the next token of every head starts from S = 0. A stray write-back in the
  // clearing would leave one of those words in the state.
  task automatic reset_in_second_pass(input int delay);
    longint start;
    core_reset_and_wait("core_reset");
    load_case("reset_tail");
    restart_records();
    progress_label = "core_reset";
    check_mode = CHECK_CASE;
    enqueue_case();
    start = cycle;
    while (records_done[1] < 1 || beats_in_record[1] == 0) begin
      @(posedge core_clk);
      if (cycle - start > PASS_CYCLES * 6)
        fatal($sformatf("core_reset: head 1 did not start its second record, %s", record_summary()));
    end
    wait_core(delay);
    note($sformatf("core reset %0d cycles into the second output record of head 1", delay));
    core_reset_and_wait("core_reset");
    run_case("short", longint'(PASS_CYCLES) * 6);
  endtask

  // Ring reset ending at each byte of a packet
  task automatic run_ring_reset();
    logic [63:0] reply;
    int reply_length;
    longint beats_before;
    logic [15:0] tokens [4];
    int release_byte;
    bit read_answered;
    bit id_answered;

    // Disable head 1 and start tokens on every head
    set_head_enable(16'h000d);
    load_case("workload");
    keep_first_records(12);
    progress_label = "ring_reset";
    check_mode = CHECK_CASE;
    restart_records();
    enqueue_records(0, 12);
    while (records_done[0] == 0 || records_done[2] == 0 || records_done[3] == 0)
      @(posedge core_clk);
    if (beats_total[1] != 0)
      fail("head 1 ran while disabled");
    else
      note("heads 0, 2 and 3 run, head 1 waits");

    // Send a write, a read of HEAD_ENABLE and a read of ID back to back, with the reset
    // ending at each of their first bytes in turn. Packets with a byte in the reset or
    // starting in the first cycle after it are dropped whole. The reset synchroniser takes
    // three more cycles, so a packet starting in cycles 2 to 4 after the reset may be
    // dropped whole too. Every packet starting later is answered.
    for (release_byte = 0; release_byte <= 6; release_byte++) begin
      ring_drain();
      @(posedge ring_clk);
      #2.9;
      ring_rst_n = 1'b0;
      fork
        begin
          #(RESET_NS);
          ring_rst_n = 1'b1;
        end
        begin
          repeat (7 - release_byte) @(posedge ring_clk);
          #1;
          ring_send({32'h0, 16'h0007, 1'b1, REG_HEAD_ENABLE, 8'h00}, 4);
          ring_send({32'h0, 16'h0000, 1'b0, REG_HEAD_ENABLE, 8'h00}, 4);
          ring_send({32'h0, 16'h0000, 1'b0, REG_ID, 8'h00}, 4);
        end
      join
      wait_ring(20);

      // Match the replies to the packets, which start 1, 6 and 11 cycles after the reset
      read_answered = 1'b0;
      id_answered = 1'b0;
      while (ring_rx_bytes.size() != 0) begin
        reply = ring_rx_bytes.pop_front();
        reply_length = ring_rx_length.pop_front();
        void'(ring_rx_start.pop_front());
        if (reply_length == 4 && reply[31:0] === 32'h000f_0180 && !read_answered && !id_answered)
          read_answered = 1'b1;
        else if (reply_length == 4 && reply[31:0] === 32'h0de1_0080 && !id_answered)
          id_answered = 1'b1;
        else
          fail($sformatf("reset ending %0d bytes into the write: a cut or wrong packet %h (%0d bytes)",
                         release_byte, reply, reply_length));
      end
      if (!read_answered && 6 - release_byte >= 5)
        fail($sformatf("reset ending %0d bytes into the write: the read starting %0d cycles after it was dropped",
                       release_byte, 6 - release_byte));
      if (!id_answered)
        fail($sformatf("reset ending %0d bytes into the write: the read starting %0d cycles after it was dropped",
                       release_byte, 11 - release_byte));
      note($sformatf("reset ending %0d bytes into the write: write dropped, read of HEAD_ENABLE %0s, read of ID %0s",
                     release_byte, read_answered ? "answered" : "dropped",
                     id_answered ? "answered" : "dropped"));
      ring_drain();
      ring_expect(REG_HEAD_ENABLE, 16'h000f, "HEAD_ENABLE after the ring reset");
    end

    // Head 1 runs again and every head finishes exactly
    wait_records("ring_reset", longint'(PASS_CYCLES) * 12);
    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
    run_ring_reset_passes();
  endtask

  // Disable head 1 during each of its passes, then reset the ring so that the reset ends
  // close to the start of the next pass, a little earlier each time. From the moment the
  // core domain sees the ring reset it must hold the reset value of HEAD_ENABLE, so the
  // next token, which waits in the buffers, starts back to back and its output follows
  // one interval later. The leads place the end of the reset, and the resend of the
  // settings that follows it, over the start of the next pass at LANES = 2.
  localparam int RING_RESET_PASSES = 16;
  localparam int RING_RESET_LEAD = 385;
  localparam int RING_RESET_STEP = 3;

  task automatic run_ring_reset_passes();
    int head;
    int record;
    int boundary;
    longint interval;
    longint start;
    longint gap;

    core_reset_and_wait("ring reset passes");
    load_case("workload");
    for (head = 0; head < 4; head++)
      if (head != 1)
        expected_count[head] = 0;
    restart_records();
    progress_label = "ring reset passes";
    check_mode = CHECK_CASE;
    for (record = 0; record < record_total; record++)
      if (record_head[record] == 1)
        enqueue_records(record, record + 1);

    // Measure the interval of back-to-back passes without a reset
    wait_first_beat(1, 1);
    interval = first_beat_cycle[1][1] - first_beat_cycle[1][0];
    note($sformatf("head 1 passes start %0d cycles apart", interval));

    for (boundary = 1; boundary <= RING_RESET_PASSES; boundary++) begin
      wait_core(400);
      set_head_enable(16'h000d);
      start = first_beat_cycle[1][boundary] + interval -
              longint'(RING_RESET_LEAD + RING_RESET_STEP * boundary);
      while (cycle < start)
        @(posedge core_clk);
      #(core_period_ns * 0.41);
      pulse_ring_reset(RESET_NS);
      wait_first_beat(1, boundary + 1);
      gap = first_beat_cycle[1][boundary + 1] - first_beat_cycle[1][boundary];
      if (gap != interval)
        fail($sformatf("ring reset %0d cycles before the next output was due: head 1 started its pass %0d cycles late",
                       RING_RESET_LEAD + RING_RESET_STEP * boundary, gap - interval));
      else
        note($sformatf("ring reset %0d cycles before the next output was due: the pass followed at once",
                       RING_RESET_LEAD + RING_RESET_STEP * boundary));
    end
    wait_records("ring reset passes", longint'(PASS_CYCLES) * 12);
  endtask

  // Reset in each cycle of a settings transfer and of a status read
  int probe_wait;

  longint probe_previous;

  task automatic start_probe(input int head);
    probe_previous = beats_total[head];
    enqueue_beat(128'h0, head, 5, 1'b1, 1'b1);
  endtask

  task automatic finish_probe(input int head, input bit enabled, input string what);
    longint start;
    wait_queue_empty(what, 4000);
    start = cycle;
    if (enabled) begin
      while (beats_total[head] == probe_previous && cycle - start <= longint'(probe_wait))
        @(posedge core_clk);
      if (beats_total[head] == probe_previous)
        fail($sformatf("%s: head %0d should be enabled but its unload did not start", what,
                       head));
    end else begin
      wait_core(probe_wait);
      if (beats_total[head] != probe_previous)
        fail($sformatf("%s: head %0d should be disabled but its unload ran", what, head));
    end
  endtask

  task automatic run_crossing();
    int kind;
    int transfer;
    int step;
    real offset_ns;
    int combination;
    int head;
    logic [15:0] setting;
    logic [15:0] expected;
    logic [15:0] value;
    longint start;
    string what;
    string kind_name [3];

    kind_name = '{"core", "ring", "both"};
    check_mode = CHECK_ZERO_STATE;
    progress_label = "crossing";

    // Measure how soon an unload sends its first beat
    start_probe(0);
    wait_queue_empty("calibration", 2000);
    start = cycle;
    while (beats_total[0] == 0) begin
      @(posedge core_clk);
      if (cycle - start > 4000)
        fatal("calibration: an unload of head 0 sent nothing");
    end
    probe_wait = 2 * int'(cycle - start) + 64;
    note($sformatf("an unload sends its first beat after %0d cycles, probes wait %0d",
                   cycle - start, probe_wait));
    core_reset_and_wait("calibration");

    combination = 0;
    for (kind = 0; kind < 3; kind++) begin
      for (transfer = 0; transfer < 2; transfer++) begin
        for (step = 0; step < ((transfer == 0) ? 29 : 20); step++) begin
          head = combination % 4;
          setting = 16'h000f & ~(16'h0001 << head);

          // Offsets count from the ring edge that takes the last byte of the write (one core
          // cycle apart over the first two ring cycles, then one ring cycle apart) or the
          // first byte of the read (two core cycles apart)
          if (transfer == 1)
            offset_ns = 2.7 + 2.0 * core_period_ns * real'(step);
          else if (step == 0)
            offset_ns = -7.3;
          else if (step <= 17)
            offset_ns = 2.7 + core_period_ns * real'(step - 1);
          else
            offset_ns = 2.7 + RING_PERIOD_NS * real'(step - 16);
          what = $sformatf("%s reset %0.1f ns after the %s", kind_name[kind], offset_ns,
                           (transfer == 0) ? "write" : "read");

          // Clear earlier probes out of the core when this reset leaves it alone
          if (kind == 1)
            core_reset_and_wait(what);

          // For a read, set the setting first
          if (transfer == 1)
            set_head_enable(setting);

          // Start the transfer and the reset at the chosen time
          ring_drain();
          @(posedge ring_clk);
          #1;
          if (transfer == 0)
            ring_send({32'h0, setting, 1'b1, REG_HEAD_ENABLE, 8'h00}, 4);
          else
            ring_send({32'h0, 16'h0000, 1'b0, REG_PART_STATUS + 7'(head * 2), 8'h00}, 4);
          repeat ((transfer == 0) ? 4 : 1) @(posedge ring_clk);
          #(RING_PERIOD_NS + offset_ns);
          driver_flush = 1'b1;
          expected = (kind == 0) ? setting : 16'h000f;
          case (kind)
            0: pulse_core_reset(RESET_NS);
            1: begin
              // Probe the core while the ring is still in reset, since the core takes
              // the reset values as soon as it sees the ring reset
              fork
                pulse_ring_reset(RESET_NS);
                begin
                  wait_core(4);
                  start_probe(head);
                  finish_probe(head, 1'b1, what);
                  if (ring_rst_n !== 1'b0)
                    note($sformatf("%s: the unload started only after the ring reset", what));
                end
              join
            end
            default: pulse_both_resets(RESET_NS);
          endcase

          // Present the probe from the first cycle after a core reset, so that it is taken
          // as soon as tok_ready rises, which must wait for the first settings transfer
          if (kind != 1) begin
            start_probe(head);
            wait_tok_ready(what, 4000);
            finish_probe(head, expected[head], what);
          end
          wait_ring(8);
          if (kind == 0 && ring_rx_bytes.size() == 0)
            fail($sformatf("%s: the request was not answered", what));
          if (kind == 0 && transfer == 0 && ring_rx_bytes.size() != 0 &&
              ring_rx_bytes[0][31:0] !== {setting, 16'h8180})
            fail($sformatf("%s: the write was answered with %h", what, ring_rx_bytes[0]));
          ring_drain();

          // Read the setting back in the ring domain
          ring_read(REG_HEAD_ENABLE, value);
          if (value !== expected)
            fail($sformatf("%s: HEAD_ENABLE reads %h, expected %h", what, value, expected));
          note($sformatf("%s: HEAD_ENABLE %h in both domains ok", what, expected));
          combination++;
        end
      end
    end

    // Finish with queued unloads and an exact case
    set_head_enable(16'h000f);
    core_reset_and_wait("crossing");
    queue_unloads();
    core_reset_and_wait("crossing");
    run_case("short", longint'(PASS_CYCLES) * 6);
  endtask

  // Send 14 unloads to a disabled head from S = 0. Four fill its pass queue, the
  // partitions' input buffers take the next ones and the rest wait in the distributor.
  // Then enable the head and expect 14 state records of zeros.
  task automatic queue_unloads();
    localparam int UNLOADS = 14;
    longint words_before;
    longint start;
    check_mode = CHECK_ZERO_STATE;
    set_head_enable(16'h000e);
    words_before = beats_total[0];
    repeat (UNLOADS)
      enqueue_beat(128'h0, 0, 5, 1'b1, 1'b1);
    wait_core(600);
    if (beats_total[0] != words_before)
      fail("queued unloads: head 0 sent state words while disabled");
    if (tok_queue.size() == 0)
      fail("queued unloads: every unload was taken although the pass queue is full");
    else
      note($sformatf("queued unloads: %0d held at the token stream", tok_queue.size()));

    set_head_enable(16'h000f);
    start = cycle;
    while (beats_total[0] - words_before < UNLOADS * 4096) begin
      @(posedge core_clk);
      if (cycle - start > longint'(UNLOADS) * (PASS_CYCLES + 4096) * 2)
        fatal($sformatf("queued unloads: %0d of %0d state words after %0d cycles",
                        beats_total[0] - words_before, UNLOADS * 4096, cycle - start));
    end
    wait_core(200);
    if (beats_total[0] - words_before != UNLOADS * 4096)
      fail($sformatf("queued unloads: %0d state words, expected %0d", beats_total[0] - words_before,
                     UNLOADS * 4096));
    else
      note($sformatf("queued unloads: %0d records of zeros", UNLOADS));
  endtask

  // Short token and two unloads on consecutive cycles

  // Keep the last res_index of each head, to name where a record stopped
  int last_result_index [4] = '{default: -1};

  always @(posedge core_clk)
    if (core_armed && res_valid === 1'b1 && res_ready === 1'b1 && !$isunknown(res_head))
      last_result_index[res_head] = int'(res_index);

  function automatic void fill_result_block(input int first_line, input int beats,
                                            input logic [127:0] data);
    logic [143:0] line;
    for (int beat = 0; beat < beats; beat++) begin
      line = '0;
      line[139:128] = 12'(beat);
      line[127:0] = data;
      res_mem[first_line + beat] = line;
    end
  endfunction

  function automatic void expect_record(input int head, input int kind, input int line);
    expected_line[head][expected_count[head]] = line;
    expected_kind[head][expected_count[head]] = kind;
    expected_count[head]++;
  endfunction

  task automatic wait_head_records(input int head, input int count, input longint limit,
                                   input string what);
    longint start;
    int missing;
    start = cycle;
    while (records_done[head] < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        missing = 0;
        while (missing < 4095 && beat_seen[head][missing])
          missing++;
        fatal($sformatf("%s: head %0d has %0d of %0d records after %0d cycles, %0d beats of the next one, last res_index %0d, first missing %0d",
                        what, head, records_done[head], count, limit, beats_in_record[head],
                        last_result_index[head], missing));
        return;
      end
    end
  endtask

  // Present the three beats at three consecutive edges. The driver presents each beat at
  // the edge that takes the one before, and with no gaps set it inserts none.
  task automatic send_token_and_unloads(input int head, input string what);
    longint taken [3];
    int count;
    longint start;
    if (gap_percent != 0)
      fatal($sformatf("%s: token gaps are set", what));
    @(posedge core_clk);
    #(core_period_ns * 0.25);
    enqueue_beat({8{16'h3f80}}, head, 2, 1'b1, 1'b1);
    enqueue_beat(128'h0, head, 5, 1'b1, 1'b1);
    enqueue_beat(128'h0, head, 5, 1'b1, 1'b1);

    // Note the edges that take them
    count = 0;
    start = cycle;
    while (count < 3) begin
      @(posedge core_clk);
      if (tok_valid === 1'b1 && tok_ready === 1'b1) begin
        taken[count] = cycle;
        count++;
      end
      if (cycle - start > 4000) begin
        fatal($sformatf("%s: head %0d: %0d of 3 beats taken after 4000 cycles", what, head,
                        count));
        return;
      end
    end
    if (taken[2] - taken[0] == 2)
      note($sformatf("head %0d: the three beats were taken in consecutive cycles", head));
    else
      note($sformatf("head %0d: tok_ready fell, beats taken %0d and %0d cycles after the first",
                     head, taken[1] - taken[0], taken[2] - taken[0]));
  endtask

  task automatic run_collector_unloads();
    logic [15:0] tokens [4];
    int head;
    int record;
    int first_record [4];
    int zero_output_line;
    int zero_state_line;
    int token_line;

    // Expect zero records, then the first workload token of the head. That token starts
    // from S = 0 with no correction pending, as it does after the unloads, so the case's
    // first output record of the head is its answer.
    load_case("workload");
    zero_output_line = res_lines;
    zero_state_line = res_lines + 32;
    if (zero_state_line + 4096 > RES_DEPTH)
      fatal("collector_unloads: no room for the zero records in the result memory");
    fill_result_block(zero_output_line, 32, 128'h0);
    fill_result_block(zero_state_line, 4096, 128'h0);
    for (head = 0; head < 4; head++) begin
      first_record[head] = -1;
      for (record = record_total - 1; record >= 0; record--)
        if (record_head[record] == head)
          first_record[head] = record;
      if (first_record[head] < 0 || expected_kind[head][0] != 0)
        fatal($sformatf("collector_unloads: the workload case has no token for head %0d", head));
      token_line = expected_line[head][0];
      expected_count[head] = 0;
      expect_record(head, 0, zero_output_line);
      expect_record(head, 1, zero_state_line);
      expect_record(head, 1, zero_state_line);
      expect_record(head, 0, token_line);
    end
    restart_records();
    progress_label = "collector_unloads";
    check_mode = CHECK_CASE;

    // Send each head its three beats and wait for its three records
    for (head = 0; head < 4; head++) begin
      note($sformatf("head %0d: short token and two unloads", head));
      send_token_and_unloads(head, "collector_unloads");
      wait_head_records(head, 3, 3 * longint'(PASS_CYCLES + 4096), "collector_unloads");
    end

    // Send every head a complete token afterwards
    note("one complete token a head");
    for (head = 0; head < 4; head++)
      enqueue_records(first_record[head], first_record[head] + 1);
    wait_records("collector_unloads", longint'(PASS_CYCLES) * 6);
    tokens = '{default: 16'h0002};
    check_counters("final", 16'h0004, tokens);
  endtask

  // Pulse the ring reset and send reads from the fifth ring edge after its release, one
  // every five ring cycles, each compared with the expected value under a mask
  localparam int STATUS_FIRST_EDGE = 5;

  task automatic ring_reset_and_read(input logic [6:0] address, input int reads,
                                     input logic [15:0] expected, input logic [15:0] mask,
                                     input string what);
    longint rise_cycle;
    longint sent;
    logic [63:0] reply;
    int length;
    longint start;
    int read;
    int waited;

    // Release the reset away from a ring edge
    ring_drain();
    @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    rise_cycle = ring_cycle;

    // Queue the reads after the third edge, so that the first byte is driven at the
    // fourth and taken at the fifth
    while (ring_cycle < rise_cycle + STATUS_FIRST_EDGE - 2) begin
      @(posedge ring_clk);
      #1;
    end
    for (read = 0; read < reads; read++)
      ring_send({32'h0, 16'h0000, 1'b0, address, 8'h00}, 4);

    waited = 0;
    while (ring_rx_bytes.size() < reads) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 5 * reads + 20) begin
        fatal($sformatf("%s: %0d of %0d reads answered", what, ring_rx_bytes.size(), reads));
        return;
      end
    end
    for (read = 0; read < reads; read++) begin
      reply = ring_rx_bytes.pop_front();
      length = ring_rx_length.pop_front();
      start = ring_rx_start.pop_front();
      sent = ring_tx_start.pop_front();
      if (read == 0 && sent + 1 != rise_cycle + STATUS_FIRST_EDGE)
        fail($sformatf("%s: the first read was taken at edge %0d after the reset, not %0d", what,
                       sent + 1 - rise_cycle, STATUS_FIRST_EDGE));
      if (start != sent + 2 || length != 4)
        fail($sformatf("%s: reply of %0d bytes started %0d ring cycles after the request", what,
                       length, start - sent - 1));
      else if (reply[15:0] !== {1'b0, address, 8'h80})
        fail($sformatf("%s: reply header %h", what, reply[15:0]));
      else if ((reply[31:16] & mask) !== (expected & mask))
        fail($sformatf("%s: register %h taken at edge %0d after the reset gives %h, expected %h under mask %h",
                       what, address, sent + 1 - rise_cycle, reply[31:16], expected, mask));
      else
        note($sformatf("%s: register %h taken at edge %0d after the reset gives %h ok", what,
                       address, sent + 1 - rise_cycle, reply[31:16]));
    end
    ring_drain();
  endtask

  task automatic run_ring_reset_status();
    logic [15:0] tokens [4];
    int head;
    int partition;

    // Run one token a head to the end
    run_case("short", longint'(PASS_CYCLES) * 6);
    wait_core(200);
    tokens = '{default: 16'h0001};
    check_counters("idle", 16'h0000, tokens);

    // Reset the ring with the slice idle, TOKENS must hold from the first read
    for (head = 0; head < 4; head++)
      ring_reset_and_read(REG_TOKENS + 7'(head), 6, 16'h0001, 16'hffff,
                          $sformatf("idle TOKENS%0d", head));

    // Reset the ring while every head runs its passes, busy must show from the first read
    core_reset_and_wait("ring_reset_status");
    load_case("workload");
    keep_first_records(16);
    restart_records();
    progress_label = "ring_reset_status";
    check_mode = CHECK_CASE;
    enqueue_records(0, 16);
    for (head = 0; head < 4; head++)
      wait_first_beat(head, 0);
    for (partition = 0; partition < 8; partition++) begin
      for (head = 0; head < 4; head++)
        if (records_done[head] + 2 > expected_count[head])
          fail($sformatf("busy PART_STATUS%0d: head %0d is near its last pass, too late for the check",
                         partition, head));
      ring_reset_and_read(REG_PART_STATUS + 7'(partition), 2, 16'h0001, 16'hff01,
                          $sformatf("busy PART_STATUS%0d", partition));
    end

    wait_records("ring_reset_status", longint'(PASS_CYCLES) * 8);
    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
  endtask

  // Random overlapping resets during random traffic
  task automatic run_resets_random();
    int event_index;
    int choice;
    real length_ns;
    logic [15:0] tokens [4];
    int record;

    check_mode = CHECK_OFF;
    progress_label = "resets_random";
    load_case("workload");
    gap_percent = 20;
    ready_low_percent = 5;
    ready_burst_max = 30;

    for (event_index = 0; event_index < 12; event_index++) begin
      // Top up the token traffic with records from a random place
      if (tok_queue.size() < 200) begin
        record = int'(random_below(record_total - 4));
        enqueue_records(record, record + 4);
      end

      // Send a few random ring packets
      repeat (1 + random_below(3)) begin
        choice = int'(random_below(4));
        case (choice)
          0: ring_send({32'h0, 16'(random_below(16)), 1'b1, REG_HEAD_ENABLE, 8'h00}, 4);
          1: ring_send({32'h0, 16'h0000, 1'b0, 7'(random_below(24)), 8'h00}, 4);
          2: ring_send({24'h0, 32'(next_random()), 8'(next_random())}, 1 + int'(random_below(5)));
          default: ring_send({32'h0, 16'h0000, 1'b0, REG_TOKENS, 8'(1 + random_below(5))}, 4);
        endcase
      end
      wait_core(int'(random_below(3000)));

      // Assert one or both resets at a random time, overlapping at random
      length_ns = RESET_NS + real'(random_below(12000)) / 100.0;
      choice = int'(random_below(4));
      #(real'(random_below(1000)) / 100.0);
      note($sformatf("event %0d: reset choice %0d for %0.2f ns", event_index, choice, length_ns));
      case (choice)
        0: pulse_core_reset(length_ns);
        1: pulse_ring_reset(length_ns);
        2: pulse_both_resets(length_ns);
        default: begin
          fork
            pulse_core_reset(length_ns);
            begin
              #(real'(random_below(6000)) / 100.0);
              pulse_ring_reset(RESET_NS + real'(random_below(50)));
            end
          join
        end
      endcase
      if (random_below(2) == 0)
        wait_core(int'(random_below(600)));
    end

    // End with a minimum core reset, then a clean exact case
    gap_percent = 0;
    ready_low_percent = 0;
    wait_ring(30);
    ring_drain();
    set_head_enable(16'h000f);
    ring_drain();
    core_reset_and_wait("resets_random");
    run_case("short", longint'(PASS_CYCLES) * 6);
    expected_tokens(tokens);
    check_counters("final", 16'h0000, tokens);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;

    // Start every driver from a known state
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    core_armed = 1'b0;
    ring_armed = 1'b0;
    stop_run = 1'b0;
    check_mode = CHECK_OFF;
    progress_label = test_name;
    gap_percent = 0;
    driver_flush = 1'b0;
    hold_ready_on_load = 1'b0;
    load_hold_cycles = 0;
    ready_hold_left = 0;
    ready_low_percent = 0;
    ready_burst_max = 1;
    ready_burst_left = 0;
    core_reset_before = 1'b1;
    ring_reset_before = 1'b1;
    hold_pending = 1'b0;
    hold_payload = '0;
    rx_length = 0;
    rx_bytes = '0;
    rx_start = 0;
    ring_valid_before = 1'b0;
    for (int head = 0; head < 4; head++) begin
      expected_count[head] = 0;
      records_done[head] = 0;
      beats_in_record[head] = 0;
      beat_seen[head] = '0;
      beats_total[head] = 0;
    end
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

    boot();

    case (test_name)
      "workload": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 32;
        run_workload();
      end
      "numerics": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 70;
        run_numerics();
      end
      "state": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 45;
        run_state();
      end
      "records": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 45;
        run_records();
      end
      "backpressure": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 60;
        run_backpressure();
      end
      "ring": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 20;
        run_ring();
      end
      "core_reset": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 20;
        run_core_reset();
      end
      "ring_reset": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 40;
        run_ring_reset();
      end
      "crossing": begin
        // Bound this run in core cycles of the slowest build, since it waits
        // mostly on the ring clock and takes as long at LANES = 4.
        watchdog_cycles = longint'(8192 / 2) * 60;
        run_crossing();
      end
      "collector_unloads": begin
        watchdog_cycles = longint'(8192 / 2) * 20;
        run_collector_unloads();
      end
      "ring_reset_status": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 20;
        run_ring_reset_status();
      end
      "resets_random": begin
        watchdog_cycles = longint'(PASS_CYCLES) * 20;
        run_resets_random();
      end
      default: fatal($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // End the run on a fatal error, too many errors or a hang
  initial begin
    watchdog_cycles = longint'(PASS_CYCLES) * 50;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles)
        fatal($sformatf("watchdog: the run took more than %0d core cycles, %s", watchdog_cycles,
                        record_summary()));
      if (stop_run || errors >= MAX_ERRORS)
        finish_run();
    end
  end

endmodule
