// ORCAS-DRE slice

module dre_slice (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [127:0] tok_data,
  input  logic [1:0]   tok_head,
  input  logic [2:0]   tok_kind,
  input  logic         tok_first,
  input  logic         tok_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [1:0]   res_head,
  output logic         res_kind,
  output logic [11:0]  res_index,
  output logic         res_last,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Select the scan clock in shift mode
  logic core_domain_clk;
  logic ring_domain_clk;

  dre_clock_mux u_core_clock_mux (
    .select(scan_mode),
    .clock0(core_clk),
    .clock1(scan_clk),
    .clock(core_domain_clk)
  );

  dre_clock_mux u_ring_clock_mux (
    .select(scan_mode),
    .clock0(ring_clk),
    .clock1(scan_clk),
    .clock(ring_domain_clk)
  );

  // Synchronise the resets
  logic core_synced_rst_n;
  logic ring_domain_rst_n;

  dre_reset_sync u_core_reset_sync (
    .clk(core_domain_clk),
    .raw_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_synced_rst_n)
  );

  dre_reset_sync u_ring_reset_sync (
    .clk(ring_domain_clk),
    .raw_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_domain_rst_n)
  );

  // Register the core reset twice on its way out, with a second stage for
  // each partition and for each spine unit. Each stage clears as soon as the
  // stage before it does and releases one cycle after it, so every unit is in
  // reset from the moment the pin falls. The synchroniser already holds the
  // reset off in shift, so these stages need no scan_mode of their own.
  logic       core_tree_rst_n;
  logic [7:0] part_rst_n;
  logic       distributor_rst_n;
  logic       collector_rst_n;
  logic       ring_core_rst_n;

  dre_reset_sync #(
    .STAGES(1)
  ) u_core_tree_reset (
    .clk(core_domain_clk),
    .raw_rst_n(core_synced_rst_n),
    .scan_mode(1'b0),
    .rst_n(core_tree_rst_n)
  );

  dre_reset_sync #(
    .STAGES(1)
  ) u_distributor_reset (
    .clk(core_domain_clk),
    .raw_rst_n(core_tree_rst_n),
    .scan_mode(1'b0),
    .rst_n(distributor_rst_n)
  );

  dre_reset_sync #(
    .STAGES(1)
  ) u_collector_reset (
    .clk(core_domain_clk),
    .raw_rst_n(core_tree_rst_n),
    .scan_mode(1'b0),
    .rst_n(collector_rst_n)
  );

  dre_reset_sync #(
    .STAGES(1)
  ) u_ring_core_reset (
    .clk(core_domain_clk),
    .raw_rst_n(core_tree_rst_n),
    .scan_mode(1'b0),
    .rst_n(ring_core_rst_n)
  );

  // Decode the records and form the norms
  logic         distributor_tok_ready;
  logic [7:0]   part_ready_seen;
  logic         settings_ready;
  logic         bc_out_valid;
  logic [144:0] bc_out_beat;
  logic [15:0]  malformed;

  dre_distributor u_distributor (
    .clk(core_domain_clk),
    .rst_n(distributor_rst_n),
    .scan_en(scan_en),
    .tok_valid(tok_valid),
    .tok_ready(distributor_tok_ready),
    .tok_data(tok_data),
    .tok_head(tok_head),
    .tok_kind(tok_kind),
    .tok_first(tok_first),
    .tok_last(tok_last),
    .part_ready(part_ready_seen),
    .settings_ready(settings_ready),
    .bc_valid(bc_out_valid),
    .bc_kind(bc_out_beat[144:142]),
    .bc_head(bc_out_beat[141:140]),
    .bc_index(bc_out_beat[139:128]),
    .bc_data(bc_out_beat[127:0]),
    .malformed(malformed)
  );

  // Pipeline the broadcast along the spine. Columns 0 and 1 take the near
  // stage and columns 2 and 3 the far one.
  logic         bc_near_valid;
  logic [144:0] bc_near_beat;
  logic         bc_far_valid;
  logic [144:0] bc_far_beat;

  always_ff @(posedge core_domain_clk) begin
    if (!distributor_rst_n) begin
      bc_near_valid <= 1'b0;
      bc_far_valid <= 1'b0;
    end else begin
      bc_near_valid <= bc_out_valid;
      bc_far_valid <= bc_near_valid;
    end
  end

  always_ff @(posedge core_domain_clk) begin
    bc_near_beat <= bc_out_beat;
    bc_far_beat <= bc_near_beat;
  end

  // Return bc_ready through a stage beside each partition, a second stage
  // for columns 2 and 3 and the distributor's own register. A fall at a pin
  // in cycle c is seen in c+2 or c+3, the last beat sent before it leaves
  // the output register in c+2 or c+3 and reaches the pins one or two stages
  // later. No beat arrives after c+3 or c+5, and the partition takes beats
  // up to c+5.
  logic [7:0] bc_ready;
  logic [7:0] ready_near;
  logic [7:4] ready_middle;

  always_ff @(posedge core_domain_clk) begin
    if (!distributor_rst_n) begin
      ready_near <= '0;
      ready_middle <= '0;
    end else begin
      ready_near <= bc_ready;
      ready_middle <= ready_near[7:4];
    end
  end

  assign part_ready_seen = {ready_middle, ready_near[3:0]};

  // Merge the results
  logic [7:0]        col_valid;
  logic [7:0][127:0] col_data;
  logic [7:0]        col_kind;
  logic [7:0][10:0]  col_index;
  logic [7:0]        col_parity;
  logic [7:0]        col_ready;
  logic              collector_res_valid;
  logic [3:0][15:0]  tokens;

  dre_collector u_collector (
    .clk(core_domain_clk),
    .rst_n(collector_rst_n),
    .scan_en(scan_en),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_kind(col_kind),
    .col_index(col_index),
    .col_parity(col_parity),
    .col_ready(col_ready),
    .res_valid(collector_res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_head(res_head),
    .res_kind(res_kind),
    .res_index(res_index),
    .res_last(res_last),
    .tokens(tokens)
  );

  // Run the register ring
  logic [7:0][7:0] sts_word;
  logic [3:0]      head_enable;
  logic            ring_node_out_valid;

  dre_ring u_ring (
    .ring_clk(ring_domain_clk),
    .ring_rst_n(ring_domain_rst_n),
    .core_clk(core_domain_clk),
    .core_rst_n(ring_core_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_node_out_valid),
    .ring_out_data(ring_out_data),
    .part_status(sts_word),
    .tokens(tokens),
    .malformed(malformed),
    .head_enable(head_enable),
    .settings_ready(settings_ready)
  );

  // Lower the handshakes as soon as a reset pin falls, because the
  // synchronisers act three cycles later.
  assign tok_ready = distributor_tok_ready && core_rst_n;
  assign res_valid = collector_res_valid && core_rst_n;
  assign ring_out_valid = ring_node_out_valid && ring_rst_n;

  // Register the head enables beside each partition
  logic [7:0] cfg_enable;

  always_ff @(posedge core_domain_clk) begin
    for (int p = 0; p < 8; p++) begin
      cfg_enable[p] <= head_enable[p/2];
    end
  end

  // Place the eight partitions
  for (genvar p = 0; p < 8; p++) begin : g_part
    logic         pin_valid;
    logic [144:0] pin_beat;
    logic [1:0]   chain_out;

    if (p < 4) begin : g_near
      assign pin_valid = bc_near_valid;
      assign pin_beat = bc_near_beat;
    end else begin : g_far
      assign pin_valid = bc_far_valid;
      assign pin_beat = bc_far_beat;
    end

    dre_reset_sync #(
      .STAGES(1)
    ) u_reset (
      .clk(core_domain_clk),
      .raw_rst_n(core_tree_rst_n),
      .scan_mode(1'b0),
      .rst_n(part_rst_n[p])
    );

    dre_partition u_part (
      .clk(core_domain_clk),
      .rst_n(part_rst_n[p]),
      .part_id(3'(p)),
      .bc_valid(pin_valid),
      .bc_kind(pin_beat[144:142]),
      .bc_head(pin_beat[141:140]),
      .bc_index(pin_beat[139:128]),
      .bc_data(pin_beat[127:0]),
      .bc_ready(bc_ready[p]),
      .col_valid(col_valid[p]),
      .col_data(col_data[p]),
      .col_kind(col_kind[p]),
      .col_index(col_index[p]),
      .col_parity(col_parity[p]),
      .col_ready(col_ready[p]),
      .cfg_enable(cfg_enable[p]),
      .sts_word(sts_word[p]),
      .scan_en(scan_en),
      .scan_in({chain_out[0], scan_in[p]}),
      .scan_out(chain_out)
    );

    assign scan_out[p] = chain_out[1];

    // Check the broadcast skid window at the pins
    logic [2:0] low_cycles;

    always_ff @(posedge core_domain_clk) begin
      if (!part_rst_n[p] || bc_ready[p]) begin
        low_cycles <= '0;
      end else if (low_cycles != 3'd7) begin
        low_cycles <= low_cycles + 3'd1;
      end
    end

    always_ff @(posedge core_domain_clk) begin
      if (part_rst_n[p]) begin
        assert (!(pin_valid && pin_beat[141:140] == 2'(p/2) && !bc_ready[p] && low_cycles >= 3'd6))
          else $error("beat for head %0d reached partition %0d after its skid window", p/2, p);
      end
    end
  end

endmodule
