// FP32 adder unit testbench
module fp32_add_tb;

  localparam int HALF_PERIOD = 5;
  localparam int SETTLE = 1;
  localparam int LATENCY = 3;
  localparam int MAX_SUMS = 8192;

  logic clk = 0;
  logic [31:0] a = 0;
  logic [31:0] b = 0;
  logic [31:0] sum;

  always #(HALF_PERIOD) clk = ~clk;

  rre_fp32_add dut (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(sum)
  );

  // Operands and sums of the model, {a, b, sum} a line
  logic [95:0] cases [MAX_SUMS];

  int errors = 0;
  int count = 0;
  int exponents [256];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %s", message);
  endfunction

  initial begin
    string folder;
    logic [31:0] wanted;
    int seen;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    $display("fp32_add_tb: sums of the adder against the model");
    // A sum of all ones cannot come out of the adder, so it marks the end of the file
    for (int n = 0; n < MAX_SUMS; n++)
      cases[n] = '1;
    $readmemh({folder, "/fp32_add.hex"}, cases);
    while (count < MAX_SUMS && cases[count][31:0] != 32'hFFFF_FFFF)
      count++;
    if (count == 0) begin
      $display("ERROR no sums in %s/fp32_add.hex", folder);
      $display("UNIT FAIL");
      $finish;
    end
    for (int e = 0; e < 256; e++)
      exponents[e] = 0;

    // One pair a cycle; each sum leaves the result register LATENCY edges later
    for (int n = 0; n < count + LATENCY; n++) begin
      @(posedge clk);
      #(SETTLE);
      if (n >= LATENCY) begin
        wanted = cases[n - LATENCY][31:0];
        exponents[wanted[30:23]]++;
        if (sum !== wanted)
          fail($sformatf("%h + %h gave %h, expected %h", cases[n - LATENCY][95:64], cases[n - LATENCY][63:32], sum,
                         wanted));
      end
      if (n < count) begin
        a = cases[n][95:64];
        b = cases[n][63:32];
      end
    end

    seen = 0;
    for (int e = 0; e < 256; e++)
      if (exponents[e] != 0)
        seen++;
    $display("%0d sums checked, %0d result exponents seen, %0d errors", count, seen, errors);
    if (seen != 256)
      fail("not every result exponent was seen");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
