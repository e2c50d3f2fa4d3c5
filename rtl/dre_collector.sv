// Result collector

module dre_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   col_valid,
  input  logic [7:0][127:0] col_data,
  input  logic [7:0]   col_kind,
  input  logic [7:0][10:0] col_index,
  input  logic [7:0]   col_parity,
  output logic [7:0]   col_ready,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [1:0]   res_head,
  output logic         res_kind,
  output logic [11:0]  res_index,
  output logic         res_last,

  output logic [3:0][15:0] tokens
);

  // Chain one merge node per column from west to east
  logic         chain_valid [5];
  logic [143:0] chain_word [5];
  logic         chain_pop [5];

  assign chain_valid[0] = 1'b0;
  assign chain_word[0] = '0;

  for (genvar h = 0; h < 4; h++) begin : g_node
    dre_merge_node #(
      .HEAD(2'(h))
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .col_valid(col_valid[2*h +: 2]),
      .col_data(col_data[2*h +: 2]),
      .col_kind(col_kind[2*h +: 2]),
      .col_index(col_index[2*h +: 2]),
      .col_parity(col_parity[2*h +: 2]),
      .col_ready(col_ready[2*h +: 2]),
      .up_valid(chain_valid[h]),
      .up_word(chain_word[h]),
      .up_pop(chain_pop[h]),
      .down_valid(chain_valid[h+1]),
      .down_word(chain_word[h+1]),
      .down_pop(chain_pop[h+1])
    );
  end

  // Hold a presented result beat until it is taken
  logic load_result;

  assign load_result = chain_valid[4] && (!res_valid || res_ready);
  assign chain_pop[4] = load_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (!res_valid || res_ready) begin
      res_valid <= chain_valid[4];
    end
  end

  logic result_clk;

  dre_clock_gate u_result_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_result),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    {res_last, res_head, res_kind, res_index, res_data} <= chain_word[4];
  end

  // Count completed output records of each head
  for (genvar h = 0; h < 4; h++) begin : g_tokens
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tokens[h] <= '0;
      end else if (res_valid && res_ready && res_last && !res_kind && res_head == 2'(h)) begin
        tokens[h] <= tokens[h] + 16'd1;
      end
    end
  end

endmodule
