// Partition check against the reference model

module partition_unit_tb;

  localparam int MAX_BEATS = 20000;
  localparam int MAX_WORDS = 10000;
  localparam int READY_LAG = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   part_id;
  logic         bc_valid = 1'b0;
  logic [2:0]   bc_kind = '0;
  logic [1:0]   bc_head = '0;
  logic [11:0]  bc_index = '0;
  logic [127:0] bc_data = '0;
  logic         bc_ready;
  logic         col_valid;
  logic [127:0] col_data;
  logic         col_kind;
  logic [10:0]  col_index;
  logic         col_parity;
  logic         col_ready = 1'b0;
  logic         cfg_enable = 1'b1;
  logic [7:0]   sts_word;
  logic [1:0]   scan_out;

  dre_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_head(bc_head),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .bc_ready(bc_ready),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_kind(col_kind),
    .col_index(col_index),
    .col_parity(col_parity),
    .col_ready(col_ready),
    .cfg_enable(cfg_enable),
    .sts_word(sts_word),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Vectors
  logic [2:0]   beat_kind [MAX_BEATS];
  logic [1:0]   beat_head [MAX_BEATS];
  logic [11:0]  beat_index [MAX_BEATS];
  logic [127:0] beat_data [MAX_BEATS];
  logic         word_kind [MAX_WORDS];
  logic [10:0]  word_index [MAX_WORDS];
  logic         word_parity [MAX_WORDS];
  logic [127:0] word_data [MAX_WORDS];
  int           beat_count;
  int           word_count;
  int           col_busy_percent;
  int           passes;
  int           reset_at;
  int           enable_gaps;
  int           send_percent;

  initial begin
    string dir;
    int    file;
    int    part;
    if (!$value$plusargs("case=%s", dir)) dir = ".";
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("col_busy=%d", col_busy_percent)) col_busy_percent = 20;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("enable_gaps=%d", enable_gaps)) enable_gaps = 0;
    if (!$value$plusargs("send=%d", send_percent)) send_percent = 90;
    part_id = 3'(part);
    file = $fopen({dir, "/beats.txt"}, "r");
    beat_count = 0;
    while ($fscanf(file, "%h %h %h %h", beat_kind[beat_count], beat_head[beat_count], beat_index[beat_count], beat_data[beat_count]) == 4) beat_count++;
    $fclose(file);
    file = $fopen({dir, "/expected.txt"}, "r");
    word_count = 0;
    while ($fscanf(file, "%h %h %h %h", word_kind[word_count], word_index[word_count], word_parity[word_count], word_data[word_count]) == 4) word_count++;
    $fclose(file);
    file = $fopen({dir, "/passes.txt"}, "r");
    if (file == 0 || $fscanf(file, "%h", passes) != 1) passes = -1;
    if (file != 0) $fclose(file);
    $display("partition %0d: %0d beats, %0d expected words, %0d passes", part, beat_count, word_count, passes);
    if (beat_count == 0 || word_count == 0) begin
      $error("no vectors in %s", dir);
      $finish;
    end
  end

  // Reset, then run until every word is seen
  int cycle = 0;
  int next_beat = 0;
  int next_word = 0;
  int errors = 0;
  int zero_cycles = 0;
  logic [READY_LAG-1:0] ready_seen = '0;
  logic [1:0] col_ready_history = '0;
  int last_first = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) rst_n <= 1'b1;
    if (reset_at != 0 && cycle == reset_at) begin
      $display("cycle %0d: reset in mid-traffic, starting the sequence again", cycle);
      rst_n <= 1'b0;
    end
    if (reset_at != 0 && cycle == reset_at + 8) rst_n <= 1'b1;
    if (cycle > 400000) begin
      $error("time-out with %0d of %0d words", next_word, word_count);
      $finish;
    end
  end

  // Count the clearing after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      zero_cycles <= 0;
    end else if (sts_word[2]) begin
      zero_cycles <= zero_cycles + 1;
    end
  end

  // Withdraw the enable for stretches when asked
  always @(posedge clk) begin
    if (enable_gaps != 0 && $urandom_range(999) < 2) begin
      cfg_enable <= ~cfg_enable;
    end else if (enable_gaps == 0) begin
      cfg_enable <= 1'b1;
    end
  end

  // Send beats while bc_ready, as seen a few cycles late, is high
  always @(posedge clk) begin
    logic send;
    ready_seen <= {ready_seen[READY_LAG-2:0], bc_ready};
    send = 1'b0;
    if (rst_n && next_beat < beat_count && $urandom_range(99) < send_percent) begin
      if (beat_head[next_beat] != part_id[2:1]) begin
        send = 1'b1;
      end else if (ready_seen[READY_LAG-1]) begin
        send = 1'b1;
      end
    end
    if (!rst_n) begin
      next_beat <= 0;
      send = 1'b0;
    end
    bc_valid <= send;
    if (send) begin
      bc_kind <= beat_kind[next_beat];
      bc_head <= beat_head[next_beat];
      bc_index <= beat_index[next_beat];
      bc_data <= beat_data[next_beat];
      next_beat <= next_beat + 1;
    end
  end

  // Collect words and compare them in order
  always @(posedge clk) begin
    col_ready <= $urandom_range(99) >= col_busy_percent;
    col_ready_history <= {col_ready_history[0], col_ready};
    if (col_valid) begin
      if (!col_ready_history[1]) begin
        $error("word sent without col_ready two cycles before");
        errors++;
      end
      if (next_word >= word_count) begin
        $error("extra word index %0d", col_index);
        errors++;
      end else if (col_kind !== word_kind[next_word] || col_index !== word_index[next_word] || col_parity !== word_parity[next_word] || col_data !== word_data[next_word]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH word %0d: got kind %0d index %0d parity %0d %032x, expected kind %0d index %0d parity %0d %032x", next_word, col_kind, col_index, col_parity, col_data, word_kind[next_word], word_index[next_word], word_parity[next_word], word_data[next_word]);
        end
      end
      if (col_kind == 1'b0 && col_index == 11'd0) begin
        $display("cycle %0d: output record starts, %0d cycles after the previous", cycle, cycle - last_first);
        last_first <= cycle;
      end
      if (col_kind == 1'b1 && col_index == 11'd0) begin
        $display("cycle %0d: state record starts", cycle);
      end
      next_word <= next_word + 1;
    end
    if (!rst_n) begin
      next_word <= 0;
    end
    if (rst_n && cycle > 100 && next_word == word_count && next_beat == beat_count && !sts_word[0]) begin
      if (zero_cycles < 256 || zero_cycles > 258) begin
        $error("clearing took %0d cycles", zero_cycles);
        errors++;
      end
      if (sts_word[7:4] != 4'(passes) || sts_word[1]) begin
        $error("status %02x at the end", sts_word);
        errors++;
      end
      if (errors == 0) begin
        $display("PASS partition %0d, %0d words in %0d cycles", part_id, word_count, cycle);
      end else begin
        $error("FAIL partition %0d, %0d errors", part_id, errors);
      end
      $finish;
    end
  end

endmodule
