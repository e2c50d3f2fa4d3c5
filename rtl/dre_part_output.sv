// Partition output stage

module dre_part_output
  import dre_pkg::OUT_DEPTH;
  import dre_pkg::COL_OUTPUT;
  import dre_pkg::COL_STATE;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,
  input  logic         zeroing,

  // Credits for words that the pass will produce
  input  logic         issue_reserve,
  output logic         credit_ok,

  // Output words from the error-and-scale unit
  input  logic         output_push,
  input  logic [3:0]   output_index,
  input  logic         output_parity,
  input  logic [127:0] output_data,

  // State words of an unload
  input  logic         unload_push,
  input  logic [10:0]  unload_index,
  input  logic         unload_parity,
  input  logic [127:0] unload_data,

  // Collector port, registered at the pins
  input  logic         col_ready_seen,
  output logic         col_valid,
  output logic [127:0] col_data,
  output logic         col_kind,
  output logic [10:0]  col_index,
  output logic         col_parity
);

  localparam int ENTRY_BITS = 141;
  localparam int POINTER_BITS = $clog2(OUT_DEPTH);
  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(OUT_DEPTH - 1);

  // Take output words and state words, which never come in the same cycle
  logic                  write;
  logic [ENTRY_BITS-1:0] write_entry;

  assign write = output_push || unload_push;
  assign write_entry = output_push ? {COL_OUTPUT, 7'd0, output_index, output_parity, output_data} : {COL_STATE, unload_index, unload_parity, unload_data};

  always_ff @(posedge clk) begin
    if (rst_n && rst_pin_n) begin
      assert (!(output_push && unload_push)) else $error("output word and state word in one cycle");
    end
  end

  // Output buffer, each entry clocked only when it is written
  logic [ENTRY_BITS-1:0]   entries [OUT_DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   reserved;
  logic                    pop;

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    dre_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write && write_ptr == POINTER_BITS'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entries[entry] = stored;
  end

  assign pop = !zeroing && col_ready_seen && count != '0;
  assign credit_ok = reserved < COUNT_BITS'(OUT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr == LAST_ENTRY ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == LAST_ENTRY ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
      reserved <= reserved + COUNT_BITS'(issue_reserve) - COUNT_BITS'(pop);
    end
  end

  // Check that the buffer never overflows
  always_ff @(posedge clk) begin
    if (rst_n && rst_pin_n) begin
      assert (!(write && !pop && count == COUNT_BITS'(OUT_DEPTH))) else $error("output buffer overflow");
    end
  end

  // Send a word two cycles after col_ready was high at the pin, never while the reset pin is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= pop && rst_pin_n;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {col_kind, col_index, col_parity, col_data} <= entries[read_ptr];
    end
  end

endmodule
