// Revision B bench runs

  localparam int MAX_CHECKPOINTS = 64;

  // Record count and the PART_STATUS of partitions 7 to 0 at each checkpoint
  logic [79:0] status_mem [0:MAX_CHECKPOINTS-1];
  int status_lines;

  task automatic load_status(input string name);
    string path;
    path = {case_dir, name, ".status.hex"};
    if (!file_exists(path))
      fatal($sformatf("%s is missing", path));
    status_mem = '{default: '1};
    $readmemh(path, status_mem);
    status_lines = 0;
    while (status_lines < MAX_CHECKPOINTS && status_mem[status_lines][79:64] !== 16'hffff)
      status_lines++;
    note($sformatf("case %s: %0d status checkpoints", name, status_lines));
  endtask

  // Expect the results of the first records of the case. A load gives none.
  function automatic void expect_first_records(int records);
    int head;
    int index;
    for (head = 0; head < 4; head++)
      expected_count[head] = 0;
    for (index = 0; index < records && index < record_total; index++)
      if (tok_mem[record_line[index]][130:128] != 3'd4)
        expected_count[record_head[index]]++;
  endfunction

  // Wait until no partition is busy, then read every PART_STATUS
  task automatic check_status(input string what, input logic [63:0] expected);
    int partition;
    int tries;
    bit busy;
    logic [15:0] value;

    // Let the status crossing catch up with the last record
    wait_core(200);
    wait_ring(20);
    for (tries = 0; tries < 50; tries++) begin
      busy = 1'b0;
      for (partition = 0; partition < 8; partition++) begin
        ring_read(REG_PART_STATUS + 7'(partition), value);
        busy |= value[0] === 1'b1;
      end
      if (!busy)
        break;
      wait_ring(30);
    end
    if (busy)
      fail($sformatf("%s: a partition is still busy", what));
    for (partition = 0; partition < 8; partition++)
      ring_expect(REG_PART_STATUS + 7'(partition), {8'h00, expected[8*partition +: 8]},
                  $sformatf("%s PART_STATUS%0d", what, partition));
  endtask

  // Send a case in segments, checking the results and every PART_STATUS after each
  task automatic run_checkpoints(input string name, input longint limit);
    int checkpoint;
    int sent;
    int records;

    load_case(name);
    load_status(name);
    restart_records();
    progress_label = name;
    check_mode = CHECK_CASE;
    sent = 0;
    for (checkpoint = 0; checkpoint < status_lines; checkpoint++) begin
      records = int'(status_mem[checkpoint][79:64]);
      if (records < sent || records > record_total)
        fatal($sformatf("%s: checkpoint %0d names %0d records", name, checkpoint, records));
      expect_first_records(records);
      enqueue_records(sent, records);
      sent = records;
      wait_queue_empty(name, limit);
      wait_records($sformatf("%s up to record %0d", name, records), limit);
      check_status($sformatf("%s checkpoint %0d", name, checkpoint),
                   status_mem[checkpoint][63:0]);
    end
    if (sent != record_total)
      fail($sformatf("%s: the checkpoints cover %0d of %0d records", name, sent, record_total));
  endtask

  // Round to nearest even: ties with lsb 0 and 1, each sticky bit alone, carries into
  // the exponent, overflow to Inf, and NaN, Inf and zero values, shown by the outputs
  // and by an unload of each head
  task automatic run_rounding();
    logic [15:0] tokens [4];
    run_checkpoints("rounding", longint'(PASS_CYCLES) * 20);
    expected_tokens(tokens);
    check_counters("rounding", 16'h0000, tokens);
  endtask

  // Exception flags set one partition at a time, held through clean passes and a ring
  // reset, and cleared by a core reset
  task automatic run_exception();
    logic [63:0] held;
    logic [15:0] tokens [4];

    run_checkpoints("exception", longint'(PASS_CYCLES) * 20);
    expected_tokens(tokens);
    check_counters("exception", 16'h0000, tokens);
    held = status_mem[status_lines - 1][63:0];

    ring_drain();
    @(posedge ring_clk);
    #2.9;
    note("ring reset with the flags set");
    pulse_ring_reset(RESET_NS);
    wait_ring(20);
    ring_drain();
    check_status("after the ring reset", held);

    core_reset_and_wait("exception");
    check_status("after the core reset", 64'h0);
  endtask

  task automatic run_revision_b();
    run_rounding();
    core_reset_and_wait("revision B");
    run_exception();
  endtask
