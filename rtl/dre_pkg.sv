// ORCAS-DRE package

package dre_pkg;

  // Datapath width and write-back distance
  localparam int LANES = 2;
  localparam int D = 7;
  localparam int GROUPS = 4 / LANES;

  // State banks
  localparam int BANKS = 8;

  // Arithmetic latencies in cycles
  localparam int FP32_ADD_LATENCY = 3;
  localparam int FP32_MUL_LATENCY = 3;
  localparam int BF16_MUL_LATENCY = 1;
  localparam int LANE_LATENCY = BF16_MUL_LATENCY + FP32_ADD_LATENCY;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Broadcast beat kinds
  localparam logic [2:0] BC_KEY = 3'd0;
  localparam logic [2:0] BC_QUERY = 3'd1;
  localparam logic [2:0] BC_VALUE = 3'd2;
  localparam logic [2:0] BC_SCALARS = 3'd3;
  localparam logic [2:0] BC_STATE = 3'd4;
  localparam logic [2:0] BC_UNLOAD = 3'd5;

  // Collector word kinds
  localparam logic COL_OUTPUT = 1'b0;
  localparam logic COL_STATE = 1'b1;

  // Broadcast skid buffer. bc_ready stays high only while nine more beats fit:
  // two in the input path, one while the pin is still high and six after it falls.
  localparam int SKID_DEPTH = 10;
  localparam int SKID_LATE_BEATS = 9;

  // Output buffer, sized for the unload words in flight at full rate
  localparam int OUT_DEPTH = 3 * LANES;

endpackage
