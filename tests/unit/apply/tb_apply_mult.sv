// ------------------------------------------------------------------
// tb_apply_mult.sv - Booth multiplier against the product operator
// ------------------------------------------------------------------
module tb_apply_mult;

  logic               clk = 1'b0;
  logic signed [15:0] multiplicand;
  logic signed [13:0] multiplier;
  logic signed [29:0] product;
  longint             expected [$];
  int                 errors = 0;

  always #1 clk = ~clk;

  apply_mult u_mult (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  initial begin
    for (int n = 0; n < 300000; n++) begin
      @(negedge clk);

      // Corners first, then every multiplier value against extreme
      // multiplicands, then random pairs
      if (n < 4) begin
        multiplicand = -16'sd32768;
        multiplier   = -14'sd8192;
      end else if (n < 4 + 65536) begin
        multiplier   = 14'(n - 4);
        multiplicand = (n % 4 == 0) ? 16'sh7fff : (n % 4 == 1) ? -16'sd32768 : (n % 4 == 2) ? -16'sd1 : 16'(n);
      end else begin
        multiplicand = 16'($urandom);
        multiplier   = 14'($urandom);
      end
      expected.push_back(longint'(multiplicand) * longint'(multiplier));

      if (n >= 3) begin
        automatic longint value = expected.pop_front();
        if (longint'(product) != value) begin
          errors++;
          if (errors < 5) begin
            $display("ERROR: product %0d expected %0d", product, value);
          end
        end
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
