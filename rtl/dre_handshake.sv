// Toggle handshake between clock domains

module dre_handshake #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
  input  logic             scan_en,

  input  logic             source_clk,
  input  logic             source_hold,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_taken,

  input  logic             dest_clk,
  input  logic             dest_hold,
  input  logic             dest_clear,
  output logic             dest_loaded,
  output logic [WIDTH-1:0] dest_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;
  logic             dest_take;

  // Hold the word and toggle the request
  dre_sync u_acknowledge_sync (
    .clk(source_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign source_taken = !source_hold && source_send && request == acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (source_hold) begin
      request <= 1'b0;
    end else if (source_taken) begin
      request <= !request;
    end
  end

  logic held_clk;

  dre_clock_gate u_held_gate (
    .clk(source_clk),
    .rst_n(1'b1),
    .enable(source_taken),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= source_data;
  end

  // Take the held word on a request edge and answer it
  dre_sync u_request_sync (
    .clk(dest_clk),
    .d(request),
    .q(request_seen)
  );

  assign dest_take = !dest_hold && request_seen != acknowledge;

  always_ff @(posedge dest_clk) begin
    if (dest_hold) begin
      acknowledge <= 1'b0;
      dest_loaded <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      dest_loaded <= dest_take;
    end
  end

  logic dest_data_clk;

  dre_clock_gate u_dest_gate (
    .clk(dest_clk),
    .rst_n(1'b1),
    .enable(dest_clear || dest_take),
    .scan_en(scan_en),
    .gated_clk(dest_data_clk)
  );

  always_ff @(posedge dest_data_clk) begin
    dest_data <= dest_clear ? CLEAR_VALUE : held;
  end

endmodule
