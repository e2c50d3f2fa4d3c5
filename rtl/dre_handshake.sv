// Toggle handshake between clock domains

module dre_handshake #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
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

  // Source side: hold the word and toggle the request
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

  always_ff @(posedge source_clk) begin
    if (source_taken) begin
      held <= source_data;
    end
  end

  // Destination side: take the held word on a request edge and answer it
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

  always_ff @(posedge dest_clk) begin
    if (dest_clear) begin
      dest_data <= CLEAR_VALUE;
    end else if (dest_take) begin
      dest_data <= held;
    end
  end

endmodule
