// ------------------------------------------------------------------
// apply_column.sv - one complex MAC column of the apply engine
// ------------------------------------------------------------------
module apply_column (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         coef_load,
  input  logic [111:0] coef_row,
  input  logic [31:0]  sample,
  input  logic [1:0]   stream,
  input  logic         multiply_valid,
  input  logic         multiply_first,
  input  logic         result_load,
  input  logic         result_zero,
  output logic [31:0]  result
);

  // ---------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------
  logic         coef_clk;
  logic [111:0] operand_q;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    operand_q <= coef_row;
  end

  // Third broadcast stage, one copy per column. The stream index is held
  // one-hot to keep the coefficient select short.
  logic [31:0] sample_q;
  logic [3:0]  select_q;

  always_ff @(posedge clk) begin
    sample_q <= sample;
    for (int j = 0; j < 4; j++) begin
      select_q[j] <= (stream == 2'(j));
    end
  end

  // ---------------------------------------------------------------
  // Four real multipliers
  // ---------------------------------------------------------------
  logic [27:0]        coef_word;
  logic signed [13:0] coef_real;
  logic signed [13:0] coef_imag;
  logic signed [15:0] target_real;
  logic signed [15:0] target_imag;
  logic signed [29:0] product_ii;
  logic signed [29:0] product_qq;
  logic signed [29:0] product_iq;
  logic signed [29:0] product_qi;

  always_comb begin
    coef_word = '0;
    for (int j = 0; j < 4; j++) begin
      coef_word = coef_word | (operand_q[28*j +: 28] & {28{select_q[j]}});
    end
  end

  assign coef_real   = coef_word[27:14];
  assign coef_imag   = coef_word[13:0];
  assign target_real = sample_q[31:16];
  assign target_imag = sample_q[15:0];

  apply_mult u_mult_ii (.clk(clk), .multiplicand(target_real), .multiplier(coef_real), .product(product_ii));
  apply_mult u_mult_qq (.clk(clk), .multiplicand(target_imag), .multiplier(coef_imag), .product(product_qq));
  apply_mult u_mult_iq (.clk(clk), .multiplicand(target_imag), .multiplier(coef_real), .product(product_iq));
  apply_mult u_mult_qi (.clk(clk), .multiplicand(target_real), .multiplier(coef_imag), .product(product_qi));

  // ---------------------------------------------------------------
  // Accumulate over the four streams
  // ---------------------------------------------------------------
  function automatic logic [65:0] carry_save(
    input logic [32:0] a,
    input logic [32:0] b,
    input logic [32:0] c,
    input logic        carry_in
  );
    logic [32:0] sum;
    logic [31:0] majority;
    sum      = a ^ b ^ c;
    majority = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
    return {majority, carry_in, sum};
  endfunction

  logic               acc_enable_q;
  logic               acc_first_q;
  logic signed [32:0] acc_real;
  logic signed [32:0] acc_imag;
  logic [32:0]        base_real;
  logic [32:0]        base_imag;
  logic [32:0]        sum_real;
  logic [32:0]        carry_real;
  logic [32:0]        sum_imag;
  logic [32:0]        carry_imag;

  always_ff @(posedge clk) begin
    acc_enable_q <= multiply_valid;
    acc_first_q  <= multiply_first;
  end

  assign base_real = acc_real & {33{~acc_first_q}};
  assign base_imag = acc_imag & {33{~acc_first_q}};

  // The subtraction of the Q*Q product takes its +1 in the free carry LSB.
  assign {carry_real, sum_real} = carry_save(base_real, 33'(product_ii), ~33'(product_qq), 1'b1);
  assign {carry_imag, sum_imag} = carry_save(base_imag, 33'(product_iq), 33'(product_qi), 1'b0);

  always_ff @(posedge clk) begin
    if (acc_enable_q) begin
      acc_real <= sum_real + carry_real;
      acc_imag <= sum_imag + carry_imag;
    end
  end

  // ---------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------
  function automatic logic [15:0] round_saturate(input logic signed [32:0] value);
    logic signed [32:0] rounded;
    logic signed [21:0] shifted;
    rounded = value + 33'sd1024;
    shifted = 22'(rounded >>> 11);
    if (shifted > 22'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (result_load) begin
      if (result_zero) begin
        result <= '0;
      end else begin
        result <= {round_saturate(acc_real), round_saturate(acc_imag)};
      end
    end
  end

endmodule
