// Token buffer controller

module dre_token_ctrl
  import dre_pkg::GROUPS;
  import dre_pkg::D;
  import dre_pkg::BC_KEY;
  import dre_pkg::BC_QUERY;
  import dre_pkg::BC_VALUE;
  import dre_pkg::BC_SCALARS;
  import dre_pkg::BC_STATE;
  import dre_pkg::BC_UNLOAD;
  import dre_pkg::SKID_DEPTH;
  import dre_pkg::SKID_LATE_BEATS;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_pin_n,
  input  logic          scan_en,
  input  logic [1:0]    head,
  input  logic          half,
  input  logic          cfg_enable,
  input  logic          zeroing,
  input  logic          pass_busy,

  // Broadcast beats from the input registers
  input  logic          beat_valid,
  input  logic [1:0]    beat_head,
  input  logic [2:0]    beat_kind,
  input  logic [11:0]   beat_index,
  input  logic [127:0]  beat_data,
  output logic          ready_next,

  // Queued passes
  output logic          pass_ready,
  output logic          pass_token,
  output logic [1:0]    pass_seq,
  input  logic          pass_start,
  input  logic          token_done,

  // State beats of a load
  output logic          load_write,
  output logic [10:0]   load_word,
  output logic [127:0]  load_data,
  output logic          loading,

  // Reads for the pass
  input  logic          issue,
  input  logic [10:0]   issue_word,
  input  logic          issue_token,
  input  logic          issue_apply,
  input  logic [1:0]    issue_seq,
  input  logic [1:0]    issue_prev,
  input  logic [D+1:1]  stage_valid,
  output logic [63:0]   key_prev_word,
  output logic [63:0]   error_prev_word,
  output logic [63:0]   key_word,
  output logic [63:0]   query_word,
  output logic [63:0]   value_word,

  // Corrections from the error-and-scale unit
  input  logic          error_write,
  input  logic          error_slot,
  input  logic [3:0]    error_index,
  input  logic [63:0]   error_data,

  // Scalars of the error-and-scale unit's token
  input  logic          scalar_slot,
  output logic [31:0]   beta,
  output logic [31:0]   rho_k,
  output logic [31:0]   rho_q,
  output logic [31:0]   gamma,

  // Token buffer macros: key of even tokens, key of odd tokens, query, value and error
  output logic [3:0]    ram_read,
  output logic [23:0]   ram_read_addr,
  input  logic [255:0]  ram_read_data,
  output logic [3:0]    ram_write,
  output logic [23:0]   ram_write_addr,
  output logic [255:0]  ram_write_data
);

  localparam int VALUE_RAM = 3;
  localparam int QUERY_RAM = 2;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(SKID_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(SKID_DEPTH - 1);
  localparam int CHAIN = 4 / GROUPS + 1;

  // Keep the beats of this partition's head and half
  logic push;
  logic keep;

  assign keep = !(beat_kind == BC_VALUE && beat_index[3] != half) && !(beat_kind == BC_STATE && beat_index[11] != half);
  assign push = beat_valid && beat_head == head && keep;

  // Skid buffer, each entry clocked only when it is written
  logic [141:0]            skid [SKID_DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [SKID_BITS-1:0]    count;
  logic                    pop;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic         entry_clk;
    logic [141:0] stored;

    dre_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push && write_ptr == POINTER_BITS'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {beat_kind, beat_index[10:0], beat_data};
    end

    assign skid[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == LAST_ENTRY ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == LAST_ENTRY ? '0 : read_ptr + 1'b1;
      end
      count <= count + SKID_BITS'(push) - SKID_BITS'(pop);
    end
  end

  // Raise bc_ready only while the late beats still fit
  assign ready_next = count <= SKID_BITS'(SKID_DEPTH - SKID_LATE_BEATS);

  // Check that the skid buffer never overflows
  always_ff @(posedge clk) begin
    if (rst_n && rst_pin_n) begin
      assert (!(push && !pop && count == SKID_BITS'(SKID_DEPTH))) else $error("skid buffer overflow");
    end
  end

  // Look at the oldest beat
  logic [2:0]   kind;
  logic [10:0]  index;
  logic [127:0] data;
  logic         present;

  assign {kind, index, data} = skid[read_ptr];
  assign present = count != '0;

  // Pass queue
  logic [2:0] queue [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_full;
  logic [2:0] queue_entry;

  assign queue_full = queue_count == 3'd4;
  assign pass_ready = queue_count != 3'd0;
  assign {pass_token, pass_seq} = queue[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(queue_push);
      queue_read <= queue_read + 2'(pass_start);
      queue_count <= queue_count + 3'(queue_push) - 3'(pass_start);
    end
  end

  // Decide whether the oldest beat can go this cycle
  logic data_beat;
  logic can_allocate;
  logic load_ok;
  logic go;
  logic phase;
  logic open;
  logic [1:0] allocated;
  logic [1:0] fill_seq;

  assign data_beat = kind == BC_KEY || kind == BC_QUERY || kind == BC_VALUE;
  assign can_allocate = open || allocated != 2'd2;
  assign load_ok = cfg_enable && !pass_busy && !pass_ready && !zeroing;

  always_comb begin
    case (kind)
      BC_KEY: go = can_allocate;
      BC_QUERY: go = can_allocate;
      BC_VALUE: go = can_allocate && !error_write;
      BC_SCALARS: go = can_allocate && !queue_full;
      BC_STATE: go = load_ok;
      BC_UNLOAD: go = !queue_full;
      default: go = 1'b1;
    endcase
  end

  assign pop = present && go && (!data_beat || phase);
  assign queue_push = present && go && (kind == BC_SCALARS || kind == BC_UNLOAD);
  assign queue_entry = {kind == BC_SCALARS, fill_seq};

  // Allocate token slots and release them when the token's last row is done
  logic allocate;

  assign allocate = present && go && !open && (data_beat || kind == BC_SCALARS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      open <= 1'b0;
      allocated <= 2'd0;
      fill_seq <= 2'd0;
      loading <= 1'b0;
    end else begin
      if (present && go && data_beat) begin
        phase <= ~phase;
      end
      if (present && go && kind == BC_SCALARS) begin
        open <= 1'b0;
        fill_seq <= fill_seq + 2'd1;
      end else if (allocate) begin
        open <= 1'b1;
      end
      allocated <= allocated + 2'(allocate) - 2'(token_done);
      if (load_write) begin
        loading <= load_word != 11'h7FF;
      end
    end
  end

  // Keep the scalars of two tokens
  logic [127:0] scalars [2];
  logic [127:0] scalar_word;

  always_ff @(posedge clk) begin
    if (present && go && kind == BC_SCALARS) begin
      scalars[fill_seq[0]] <= data;
    end
  end

  assign scalar_word = scalars[scalar_slot];
  assign beta = scalar_word[31:0];
  assign rho_k = scalar_word[63:32];
  assign rho_q = scalar_word[95:64];
  assign gamma = scalar_word[127:96];

  // Write state beats straight to the banks
  assign load_write = present && go && kind == BC_STATE;
  assign load_word = index;
  assign load_data = data;

  // Refill the buffers with two 64-bit writes a beat
  logic [63:0] half_data;
  logic        refill;

  assign half_data = phase ? data[127:64] : data[63:0];
  assign refill = present && go && data_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write <= 4'd0;
    end else begin
      ram_write[0] <= refill && kind == BC_KEY && !fill_seq[0];
      ram_write[1] <= refill && kind == BC_KEY && fill_seq[0];
      ram_write[QUERY_RAM] <= refill && kind == BC_QUERY;
      ram_write[VALUE_RAM] <= error_write || (refill && kind == BC_VALUE);
    end
  end

  // Share one address and data register between the key and query buffers.
  // A correction takes the value buffer's write port ahead of a refill.
  logic [5:0]  refill_addr;
  logic [63:0] refill_data;
  logic [5:0]  value_addr;
  logic [63:0] value_data;

  always_ff @(posedge clk) begin
    refill_addr <= {kind == BC_KEY ? fill_seq[1] : fill_seq[0], index[3:0], phase};
    refill_data <= half_data;
    if (error_write) begin
      value_addr <= {1'b1, error_slot, error_index};
      value_data <= error_data;
    end else begin
      value_addr <= {1'b0, fill_seq[0], index[2:0], phase};
      value_data <= half_data;
    end
  end

  assign ram_write_addr = {value_addr, refill_addr, refill_addr, refill_addr};
  assign ram_write_data = {value_data, refill_data, refill_data, refill_data};

  // Issue the reads of a word with its bank read
  logic [1:0] read_key;
  logic [1:0] read_key_prev;
  logic       read_query;
  logic       read_error;
  logic       read_value;

  for (genvar m = 0; m < 2; m++) begin : g_key_read
    assign read_key[m] = issue && issue_token && issue_seq[0] == 1'(m);
    assign read_key_prev[m] = issue && issue_apply && issue_prev[0] == 1'(m);
  end

  assign read_query = issue && issue_token;
  assign read_error = issue && issue_apply && issue_word[6:0] == 7'd0;
  assign read_value = issue && issue_token && issue_word[6:0] == 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read <= 4'd0;
    end else begin
      ram_read <= {read_error || read_value, read_query, read_key | read_key_prev};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (read_key_prev[m]) begin
        ram_read_addr[6*m +: 6] <= {issue_prev[1], issue_word[4:0]};
      end else begin
        ram_read_addr[6*m +: 6] <= {issue_seq[1], issue_word[4:0]};
      end
    end
    ram_read_addr[17:12] <= {issue_seq[0], issue_word[4:0]};
    if (read_error) begin
      ram_read_addr[23:18] <= {1'b1, issue_prev[0], issue_word[10:7]};
    end else begin
      ram_read_addr[23:18] <= {1'b0, issue_seq[0], issue_word[10:7]};
    end
  end

  // Check that no buffer macro is read twice in a cycle
  always_ff @(posedge clk) begin
    if (rst_n && rst_pin_n) begin
      assert (!(read_key[0] && read_key_prev[0])) else $error("key buffer 0 read twice in a cycle");
      assert (!(read_key[1] && read_key_prev[1])) else $error("key buffer 1 read twice in a cycle");
      assert (!(read_error && read_value)) else $error("value buffer read twice in a cycle");
    end
  end

  // Remember what each read returns
  logic [1:0] key_prev_from;
  logic [1:0] key_from;
  logic [1:0] prev_taken;
  logic [1:0] error_taken;
  logic [1:0] value_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_taken <= 2'd0;
      error_taken <= 2'd0;
      value_taken <= 2'd0;
    end else begin
      prev_taken <= {prev_taken[0], read_key_prev != 2'd0};
      error_taken <= {error_taken[0], read_error};
      value_taken <= {value_taken[0], read_value};
    end
    key_prev_from <= {key_prev_from[0], issue_prev[0]};
    key_from <= {key_from[0], issue_seq[0]};
  end

  // Take the read data
  always_ff @(posedge clk) begin
    if (prev_taken[1]) begin
      key_prev_word <= ram_read_data[64*key_prev_from[1] +: 64];
    end
    if (error_taken[1]) begin
      error_prev_word <= ram_read_data[64*VALUE_RAM +: 64];
    end
    if (value_taken[1]) begin
      value_word <= ram_read_data[64*VALUE_RAM +: 64];
    end
  end

  // Delay key and query to the reductions, one register a word
  logic [127:0] chain [CHAIN];

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      chain[0] <= {ram_read_data[64*QUERY_RAM +: 64], ram_read_data[64*key_from[1] +: 64]};
    end
    for (int j = 1; j < CHAIN; j++) begin
      if (stage_valid[2 + GROUPS*j]) begin
        chain[j] <= chain[j - 1];
      end
    end
  end

  assign key_word = chain[CHAIN - 1][63:0];
  assign query_word = chain[CHAIN - 1][127:64];

endmodule
