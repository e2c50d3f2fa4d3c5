// Token distributor

module dre_distributor
  import dre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [127:0] tok_data,
  input  logic [1:0]   tok_head,
  input  logic [2:0]   tok_kind,
  input  logic         tok_first,
  input  logic         tok_last,

  input  logic [7:0]   part_ready,
  input  logic         settings_ready,

  output logic         bc_valid,
  output logic [2:0]   bc_kind,
  output logic [1:0]   bc_head,
  output logic [11:0]  bc_index,
  output logic [127:0] bc_data,

  output logic [15:0]  malformed
);

  // Token beat kinds
  localparam logic [2:0] TOK_KEY = 3'd0;
  localparam logic [2:0] TOK_QUERY = 3'd1;
  localparam logic [2:0] TOK_VALUE = 3'd2;
  localparam logic [2:0] TOK_GATE = 3'd3;
  localparam logic [2:0] TOK_STATE = 3'd4;
  localparam logic [2:0] TOK_UNLOAD = 3'd5;

  // Record types
  localparam logic [1:0] RECORD_TOKEN = 2'd0;
  localparam logic [1:0] RECORD_LOAD = 2'd1;
  localparam logic [1:0] RECORD_UNLOAD = 2'd2;
  localparam logic [1:0] RECORD_DISCARD = 2'd3;

  // Phases of a record
  localparam logic [2:0] PHASE_STREAM = 3'd0;
  localparam logic [2:0] PHASE_CLOSE = 3'd1;
  localparam logic [2:0] PHASE_FILL = 3'd2;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;
  localparam logic [2:0] PHASE_FINISH = 3'd4;
  localparam logic [2:0] PHASE_SCALARS = 3'd5;

  localparam int QUEUE_DEPTH = 3;

  // Register the token port every cycle
  logic         in_valid;
  logic [134:0] in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tok_valid && tok_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= {tok_first, tok_last, tok_head, tok_kind, tok_data};
  end

  // Queue the beats
  logic         pop;
  logic [134:0] queue_head;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;

  dre_spine_fifo #(
    .WIDTH(135),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(in_valid),
    .push_data(in_beat),
    .pop(pop),
    .head(queue_head),
    .count(queue_count)
  );

  assign queue_count_next = queue_count + 3'(in_valid) - 3'(pop);

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [1:0]   beat_head;
  logic [2:0]   beat_kind;
  logic [127:0] beat_data;

  assign beat_valid = queue_count != 3'd0;
  assign {beat_first, beat_last, beat_head, beat_kind, beat_data} = queue_head;

  // Register the readiness of each head
  logic [7:0] ready_seen;
  logic [3:0] head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= part_ready;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_head_ready
    assign head_ready[h] = ready_seen[2*h] && ready_seen[2*h+1];
  end

  // Record state
  logic [2:0]   phase;
  logic [2:0]   phase_next;
  logic         record_open;
  logic [1:0]   record_type;
  logic [1:0]   record_head;
  logic         record_malformed;
  logic         record_framed;
  logic         first_pending;
  logic [4:0]   key_count;
  logic [4:0]   query_count;
  logic [4:0]   value_count;
  logic [12:0]  state_count;
  logic         gate_taken;
  logic         unload_taken;
  logic         query_second;
  logic         finish_started;
  logic [31:0]  beta;
  logic [127:0] key_last;
  logic         record_ready;

  assign record_ready = head_ready[record_head];

  // Norm engine
  logic        norm_busy;
  logic        norm_start;
  logic        norm_issue;
  logic [1:0]  norm_sum;
  logic [1:0]  norm_slot;
  logic [31:0] rho_k;
  logic [31:0] rho_q;
  logic [31:0] gamma;

  // Decide the action of this cycle
  logic        open_record;
  logic        close_framed;
  logic        close_cut;
  logic        drop;
  logic        send;
  logic        send_zero;
  logic        send_scalars;
  logic [2:0]  send_kind;
  logic [11:0] send_index;
  logic        take_key;
  logic        take_query;
  logic        take_query_overlap;
  logic        take_gate;
  logic        take_unload;
  logic        step_key;
  logic        step_query;
  logic        step_value;
  logic        step_state;
  logic        record_complete;
  logic        count_malformed;

  always_comb begin
    pop = 1'b0;
    open_record = 1'b0;
    close_framed = 1'b0;
    close_cut = 1'b0;
    drop = 1'b0;
    send = 1'b0;
    send_zero = 1'b0;
    send_scalars = 1'b0;
    send_kind = beat_kind;
    send_index = '0;
    take_key = 1'b0;
    take_query = 1'b0;
    take_query_overlap = 1'b0;
    take_gate = 1'b0;
    take_unload = 1'b0;
    step_key = 1'b0;
    step_query = 1'b0;
    step_value = 1'b0;
    step_state = 1'b0;
    norm_start = 1'b0;
    count_malformed = 1'b0;
    phase_next = phase;

    case (record_type)
      RECORD_TOKEN: record_complete = key_count[4] && query_count[4] && value_count[4] && gate_taken;
      RECORD_LOAD: record_complete = state_count[12];
      RECORD_UNLOAD: record_complete = unload_taken;
      default: record_complete = 1'b0;
    endcase

    case (phase)
      PHASE_STREAM: begin
        if (beat_valid && !record_open) begin
          // Open a record on its first beat and discard stray beats
          if (beat_first) begin
            open_record = 1'b1;
          end else begin
            pop = 1'b1;
          end
        end else if (beat_valid && beat_first && !first_pending) begin
          // Close the open record and keep the new first beat
          close_cut = 1'b1;
          phase_next = PHASE_CLOSE;
        end else if (beat_valid) begin
          case (record_type)
            RECORD_TOKEN: begin
              if (beat_kind == TOK_KEY && !key_count[4]) begin
                send_index = 12'(key_count);
                if (record_ready) begin
                  take_key = 1'b1;
                  step_key = 1'b1;
                  send = 1'b1;
                  pop = 1'b1;
                end
              end else if (beat_kind == TOK_QUERY && !query_count[4]) begin
                send_index = 12'(query_count);
                if (query_second) begin
                  take_query_overlap = 1'b1;
                  step_query = 1'b1;
                  pop = 1'b1;
                end else if (record_ready) begin
                  take_query = 1'b1;
                  send = 1'b1;
                end
              end else if (beat_kind == TOK_VALUE && !value_count[4]) begin
                send_index = 12'(value_count);
                if (record_ready) begin
                  step_value = 1'b1;
                  send = 1'b1;
                  pop = 1'b1;
                end
              end else if (beat_kind == TOK_GATE && !gate_taken) begin
                take_gate = 1'b1;
                pop = 1'b1;
              end else begin
                drop = 1'b1;
                pop = 1'b1;
              end
            end
            RECORD_LOAD: begin
              send_index = state_count[11:0];
              if (beat_kind == TOK_STATE && !state_count[12]) begin
                if (record_ready) begin
                  step_state = 1'b1;
                  send = 1'b1;
                  pop = 1'b1;
                end
              end else begin
                drop = 1'b1;
                pop = 1'b1;
              end
            end
            RECORD_UNLOAD: begin
              if (beat_kind == TOK_UNLOAD && !unload_taken) begin
                if (record_ready) begin
                  take_unload = 1'b1;
                  send = 1'b1;
                  send_zero = 1'b1;
                  pop = 1'b1;
                end
              end else begin
                drop = 1'b1;
                pop = 1'b1;
              end
            end
            default: begin
              drop = 1'b1;
              pop = 1'b1;
            end
          endcase
          if (pop && beat_last) begin
            close_framed = 1'b1;
            phase_next = PHASE_CLOSE;
          end
        end
      end

      PHASE_CLOSE: begin
        count_malformed = record_malformed || !record_framed || !record_complete;
        if (record_type == RECORD_TOKEN || record_type == RECORD_LOAD) begin
          phase_next = PHASE_FILL;
        end else begin
          phase_next = PHASE_STREAM;
        end
      end

      PHASE_FILL: begin
        // Send zero beats for every short vector or the missing state words,
        // while the norms are formed
        send_zero = 1'b1;
        norm_start = record_type == RECORD_TOKEN && !finish_started && !norm_busy;
        if (record_type == RECORD_LOAD) begin
          send_kind = TOK_STATE;
          send_index = state_count[11:0];
          step_state = !state_count[12] && record_ready;
          if (state_count[12]) begin
            phase_next = PHASE_STREAM;
          end
        end else if (!key_count[4]) begin
          send_kind = TOK_KEY;
          send_index = 12'(key_count);
          step_key = record_ready;
        end else if (!query_count[4]) begin
          send_kind = TOK_QUERY;
          send_index = 12'(query_count);
          step_query = record_ready;
        end else if (!value_count[4]) begin
          send_kind = TOK_VALUE;
          send_index = 12'(value_count);
          step_value = record_ready;
        end else if (finish_started || norm_start) begin
          phase_next = PHASE_FINISH;
        end else begin
          phase_next = PHASE_DRAIN;
        end
        send = step_key || step_query || step_value || step_state;
      end

      PHASE_DRAIN: begin
        if (!norm_busy) begin
          norm_start = 1'b1;
          phase_next = PHASE_FINISH;
        end
      end

      PHASE_FINISH: begin
        if (!norm_busy) begin
          phase_next = PHASE_SCALARS;
        end
      end

      default: begin
        send_kind = BC_SCALARS;
        send_scalars = 1'b1;
        if (record_ready) begin
          send = 1'b1;
          phase_next = PHASE_STREAM;
        end
      end
    endcase
  end

  // Update the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_STREAM;
      record_open <= 1'b0;
      record_type <= RECORD_DISCARD;
      record_head <= '0;
      record_malformed <= 1'b0;
      record_framed <= 1'b0;
      first_pending <= 1'b0;
      key_count <= '0;
      query_count <= '0;
      value_count <= '0;
      state_count <= '0;
      gate_taken <= 1'b0;
      unload_taken <= 1'b0;
      query_second <= 1'b0;
      finish_started <= 1'b0;
      malformed <= '0;
    end else begin
      phase <= phase_next;

      // Remember that the norms are under way
      if (norm_start) begin
        finish_started <= 1'b1;
      end
      if (phase_next == PHASE_STREAM) begin
        finish_started <= 1'b0;
      end

      // Open a record from its first beat
      if (open_record) begin
        record_open <= 1'b1;
        record_head <= beat_head;
        record_malformed <= beat_kind[2] && beat_kind[1];
        first_pending <= 1'b1;
        key_count <= '0;
        query_count <= '0;
        value_count <= '0;
        state_count <= '0;
        gate_taken <= 1'b0;
        unload_taken <= 1'b0;
        query_second <= 1'b0;
        case (beat_kind)
          TOK_STATE: record_type <= RECORD_LOAD;
          TOK_UNLOAD: record_type <= RECORD_UNLOAD;
          3'd6, 3'd7: record_type <= RECORD_DISCARD;
          default: record_type <= RECORD_TOKEN;
        endcase
      end

      // Count the beats taken
      if (pop) begin
        first_pending <= 1'b0;
      end
      if (drop) begin
        record_malformed <= 1'b1;
      end
      if (step_key) begin
        key_count <= key_count + 5'd1;
      end
      if (take_query) begin
        query_second <= 1'b1;
      end
      if (step_query) begin
        query_second <= 1'b0;
        query_count <= query_count + 5'd1;
      end
      if (step_value) begin
        value_count <= value_count + 5'd1;
      end
      if (step_state) begin
        state_count <= state_count + 13'd1;
      end
      if (take_gate) begin
        gate_taken <= 1'b1;
      end
      if (take_unload) begin
        unload_taken <= 1'b1;
      end

      // Close the record
      if (close_framed || close_cut) begin
        record_open <= 1'b0;
        record_framed <= close_framed;
      end
      if (count_malformed) begin
        malformed <= malformed + 16'd1;
      end
    end
  end

  // Hold the gate and the last key
  logic beta_clk;
  logic key_clk;

  dre_clock_gate u_beta_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(open_record || take_gate),
    .scan_en(scan_en),
    .gated_clk(beta_clk)
  );

  dre_clock_gate u_key_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(open_record || take_key),
    .scan_en(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge beta_clk) begin
    beta <= open_record ? 32'd0 : beat_data[31:0];
  end

  always_ff @(posedge key_clk) begin
    key_last <= open_record ? 128'd0 : beat_data;
  end

  // Form the sums and inverse norms
  assign norm_issue = take_key || take_query || take_query_overlap;
  assign norm_sum = take_key ? 2'd0 : take_query ? 2'd1 : 2'd2;
  assign norm_slot = take_key ? key_count[1:0] : query_count[1:0];

  dre_norm_engine u_norm (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(open_record),
    .issue(norm_issue),
    .issue_sum(norm_sum),
    .issue_slot(norm_slot),
    .issue_left(take_query_overlap ? key_last : beat_data),
    .issue_right(beat_data),
    .start(norm_start),
    .busy(norm_busy),
    .rho_k(rho_k),
    .rho_q(rho_q),
    .gamma(gamma)
  );

  // Take beats only once the partitions have cleared their state and the settings are in
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (ready_seen == 8'hFF && settings_ready) begin
      started <= 1'b1;
    end
  end

  // Keep room in the queue for the beat in the input register and the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_ready <= 1'b0;
    end else begin
      tok_ready <= started && phase_next == PHASE_STREAM && queue_count_next + 3'(tok_ready) < 3'(QUEUE_DEPTH);
    end
  end

  // Register the broadcast beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= send;
    end
  end

  logic bc_clk;

  dre_clock_gate u_bc_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_kind <= send_kind;
    bc_head <= record_head;
    bc_index <= send_index;
    if (send_scalars) begin
      bc_data <= {gamma, rho_q, rho_k, beta};
    end else if (send_zero) begin
      bc_data <= '0;
    end else begin
      bc_data <= beat_data;
    end
  end

endmodule
