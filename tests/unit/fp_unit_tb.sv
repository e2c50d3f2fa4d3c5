// Arithmetic unit check against reference vectors

module fp_unit_tb;
  import dre_pkg::*;

  localparam int MAX_VECTORS = 200000;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] product;
  logic [31:0] narrow_product;

  logic [31:0] x_values [MAX_VECTORS];
  logic [31:0] y_values [MAX_VECTORS];
  logic [31:0] expected [MAX_VECTORS];

  dre_fp32_add u_add (.clk(clk), .a(a), .b(b), .sum(sum));
  dre_fp32_mul u_mul (.clk(clk), .a(a), .b(b), .product(product));
  dre_bf16_mul u_bf16 (.clk(clk), .a(a[31:16]), .b(b[31:16]), .product(narrow_product));

  always #5 clk = ~clk;

  initial begin
    string operation;
    string path;
    int    file;
    int    count;
    int    errors;
    int    latency;
    logic [31:0] result;

    if (!$value$plusargs("op=%s", operation)) operation = "add";
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";

    // Read the vectors
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%h %h %h", x_values[count], y_values[count], expected[count]) == 3) begin
      count++;
    end
    $fclose(file);
    $display("%s: %0d vectors from %s", operation, count, path);

    // Pick the unit's latency
    case (operation)
      "add": latency = FP32_ADD_LATENCY;
      "mul": latency = FP32_MUL_LATENCY;
      default: latency = BF16_MUL_LATENCY;
    endcase

    // Apply one vector a cycle and compare after the latency
    errors = 0;
    for (int i = 0; i < count + latency; i++) begin
      @(negedge clk);
      if (i >= latency) begin
        case (operation)
          "add": result = sum;
          "mul": result = product;
          default: result = narrow_product;
        endcase
        if (result !== expected[i - latency]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %s %08x %08x: got %08x, expected %08x", operation, x_values[i - latency], y_values[i - latency], result, expected[i - latency]);
          end
        end
      end
      if (i < count) begin
        a = x_values[i];
        b = y_values[i];
      end
    end

    if (errors == 0 && count > 0) begin
      $display("PASS %s %0d vectors", operation, count);
    end else begin
      $error("FAIL %s %0d of %0d vectors wrong", operation, errors, count);
    end
    $finish;
  end

endmodule
