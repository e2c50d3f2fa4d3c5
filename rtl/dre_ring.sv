// Register ring

module dre_ring (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  input  logic            ring_in_valid,
  input  logic [7:0]      ring_in_data,
  output logic            ring_out_valid,
  output logic [7:0]      ring_out_data,

  input  logic [7:0][7:0] part_status,
  input  logic [3:0][15:0] tokens,
  input  logic [15:0]     malformed,
  output logic [3:0]      head_enable,
  output logic            settings_ready
);

  // Show each domain the other's reset through a synchroniser
  logic core_rst_n_seen;
  logic ring_rst_n_seen;
  logic ring_hold;
  logic core_hold;

  dre_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_rst_n_seen)
  );

  dre_sync u_ring_reset_sync (
    .clk(core_clk),
    .d(ring_rst_n),
    .q(ring_rst_n_seen)
  );

  assign ring_hold = !ring_rst_n || !core_rst_n_seen;
  assign core_hold = !core_rst_n || !ring_rst_n_seen;

  // Handle the packets and the register map
  logic [3:0]   ring_head_enable;
  logic         head_enable_written;
  logic [143:0] ring_status;

  dre_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .head_enable(ring_head_enable),
    .head_enable_written(head_enable_written),
    .status(ring_status)
  );

  // Send the settings again after every write and after either reset
  logic settings_due;
  logic settings_taken;

  always_ff @(posedge ring_clk) begin
    if (ring_hold || head_enable_written) begin
      settings_due <= 1'b1;
    end else if (settings_taken) begin
      settings_due <= 1'b0;
    end
  end

  // Copy the settings into the core domain, with reset values while either domain is in reset
  logic settings_loaded;

  dre_handshake #(
    .WIDTH(4),
    .CLEAR_VALUE(4'hF)
  ) u_settings (
    .scan_en(scan_en),
    .source_clk(ring_clk),
    .source_hold(ring_hold),
    .source_send(settings_due),
    .source_data(ring_head_enable),
    .source_taken(settings_taken),
    .dest_clk(core_clk),
    .dest_hold(core_hold),
    .dest_clear(core_hold),
    .dest_loaded(settings_loaded),
    .dest_data(head_enable)
  );

  // Let tokens in after the first settings arrive, or at once while the ring is in reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settings_ready <= 1'b0;
    end else if (settings_loaded || !ring_rst_n_seen) begin
      settings_ready <= 1'b1;
    end
  end

  // Copy the status into the ring domain, sampling again as soon as the last copy is taken
  // Only a core reset holds this handshake, so that the ring domain's copy stays
  // live through a ring reset and the first packet after it reads a status of
  // the stated age. The copy is cleared only while both domains are in reset.
  /* verilator lint_off PINCONNECTEMPTY */
  dre_handshake #(
    .WIDTH(144),
    .CLEAR_VALUE('0)
  ) u_status (
    .scan_en(scan_en),
    .source_clk(core_clk),
    .source_hold(!core_rst_n),
    .source_send(1'b1),
    .source_data({malformed, tokens, part_status}),
    .source_taken(),
    .dest_clk(ring_clk),
    .dest_hold(!core_rst_n_seen),
    .dest_clear(!ring_rst_n && !core_rst_n_seen),
    .dest_loaded(),
    .dest_data(ring_status)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
