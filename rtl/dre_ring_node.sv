// Register ring node

module dre_ring_node (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [7:0]   in_data,
  output logic         out_valid,
  output logic [7:0]   out_data,

  output logic [3:0]   head_enable,
  output logic         head_enable_written,
  input  logic [143:0] status
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_HEAD_ENABLE = 7'h01;
  localparam logic [15:0] ID_VALUE = 16'h0DE1;

  // Read the register map
  logic [15:0] read_value;
  logic [6:0]  read_address;

  assign read_address = in_data[6:0];

  always_comb begin
    read_value = '0;
    if (read_address == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end else if (read_address == ADDRESS_HEAD_ENABLE) begin
      read_value = {12'd0, head_enable};
    end else if (read_address[6:3] == 4'h1) begin
      read_value = {8'd0, status[8*read_address[2:0] +: 8]};
    end else if (read_address[6:2] == 5'h04) begin
      read_value = status[64 + 16*read_address[1:0] +: 16];
    end else if (read_address == 7'h14) begin
      read_value = status[143:128];
    end
  end

  // Packet state
  logic        live;
  logic [2:0]  position;
  logic        addressed;
  logic        write_enable;
  logic [15:0] reply;
  logic [3:0]  write_low;
  logic        write_pending;

  // Replace the bytes of a request for this slice on their way through
  logic [7:0] next_data;

  always_comb begin
    next_data = in_data;
    case (position)
      3'd0: begin
        if (!in_data[7] && in_data[6:0] != 7'd0) begin
          next_data = {1'b0, in_data[6:0] - 7'd1};
        end else if (!in_data[7]) begin
          next_data = 8'h80;
        end
      end
      3'd2: begin
        if (addressed && write_enable) begin
          next_data = {4'd0, in_data[3:0]};
        end else if (addressed) begin
          next_data = reply[7:0];
        end
      end
      3'd3: begin
        if (addressed && write_enable) begin
          next_data = 8'd0;
        end else if (addressed) begin
          next_data = reply[15:8];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      position <= '0;
      addressed <= 1'b0;
      write_enable <= 1'b0;
      write_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= live && in_valid;
      write_pending <= 1'b0;

      // Wait for an idle cycle after reset to find a packet boundary
      if (!in_valid) begin
        live <= 1'b1;
        position <= '0;
      end else if (live) begin
        if (position != 3'd4) begin
          position <= position + 3'd1;
        end
        if (position == 3'd0) begin
          addressed <= !in_data[7] && in_data[6:0] == 7'd0;
        end
        if (position == 3'd1) begin
          write_enable <= in_data[7] && in_data[6:0] == ADDRESS_HEAD_ENABLE;
        end
        if (position == 3'd3) begin
          write_pending <= addressed && write_enable;
        end
      end
    end
  end

  // Register the byte and the reply
  always_ff @(posedge clk) begin
    out_data <= next_data;
    if (in_valid && position == 3'd1) begin
      reply <= read_value;
    end
    if (in_valid && position == 3'd2) begin
      write_low <= in_data[3:0];
    end
  end

  // Execute a write when its packet ends after exactly four bytes
  assign head_enable_written = write_pending && !in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_enable <= 4'hF;
    end else if (head_enable_written) begin
      head_enable <= write_low;
    end
  end

endmodule
