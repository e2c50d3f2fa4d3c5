// Four-state reset check of the slice

`timescale 1ns/1ps

module four_state_tb;
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tok_valid = 1'b0;
  logic [127:0] tok_data = '0;
  logic [1:0]   tok_head = '0;
  logic [2:0]   tok_kind = '0;
  logic         tok_first = 1'b0;
  logic         tok_last = 1'b0;
  logic         res_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          tok_ready;
  wire          res_valid;
  wire [127:0]  res_data;
  wire [1:0]    res_head;
  wire          res_kind;
  wire [11:0]   res_index;
  wire          res_last;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;
  wire [7:0]    scan_out;

  dre_slice dut (.*);

  always #0.588 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // Gather the control outputs of the slice and of every partition
  wire [2:0] slice_controls = {tok_ready, res_valid, ring_out_valid};
  wire [7:0] bc_ready;
  wire [7:0] col_valid;
  for (genvar p = 0; p < 8; p++) begin : g_probe
    assign bc_ready[p] = dut.g_part[p].u_part.bc_ready;
    assign col_valid[p] = dut.g_part[p].u_part.col_valid;
  end

  int unknown_cycles = 0;
  bit checking = 1'b0;

  // Count every core cycle in which a control output is unknown
  always @(posedge core_clk) begin
    if (checking && ($isunknown(slice_controls) || $isunknown(bc_ready) || $isunknown(col_valid))) begin
      if (unknown_cycles < 5)
        $display("four-state: unknown control output at %t: tok_ready=%b res_valid=%b ring_out_valid=%b bc_ready=%b col_valid=%b",
                 $time, tok_ready, res_valid, ring_out_valid, bc_ready, col_valid);
      unknown_cycles++;
    end
  end

  initial begin
    // Hold both resets beyond the specified 80 ns, then check from the last
    // ring cycle of the reset on
    $timeformat(-9, 1, " ns", 0);
    $display("four-state: resets asserted");
    #90;
    checking = 1'b1;
    #20;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four-state: resets released at %t", $time);

    // Run past the state clearing and the first transfer of settings
    repeat (600) @(posedge core_clk);
    $display("four-state: checked to %t, tok_ready=%b res_valid=%b ring_out_valid=%b bc_ready=%b",
             $time, tok_ready, res_valid, ring_out_valid, bc_ready);
    if (unknown_cycles != 0)
      $error("four-state: control outputs unknown in %0d core cycles", unknown_cycles);
    else
      $display("FOUR-STATE PASS");
    $finish;
  end
endmodule
