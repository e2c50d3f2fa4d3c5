// Small spine FIFO

module dre_spine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  localparam int INDEX_WIDTH = DEPTH > 2 ? 2 : 1;

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;

  assign head = entries[read_index];

  // Move the pointers and count the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == INDEX_WIDTH'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == INDEX_WIDTH'(DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dre_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push && write_index == INDEX_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Check the fill level
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == 3'(DEPTH))) else $error("spine FIFO overflow");
      assert (!(pop && count == 3'd0)) else $error("spine FIFO underflow");
    end
  end

endmodule
