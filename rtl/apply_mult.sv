// ------------------------------------------------------------------
// apply_mult.sv - three-stage signed 16x14 Booth multiplier
// ------------------------------------------------------------------
module apply_mult (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [13:0] multiplier,
  output logic signed [29:0] product
);

  localparam int ROWS  = 7;
  localparam int WIDTH = 30;

  // ---------------------------------------------------------------
  // Stage 1: radix-4 Booth partial products
  // ---------------------------------------------------------------
  logic [14:0]        window;
  logic [ROWS-1:0][16:0] row_d;
  logic [ROWS-1:0]       negate_d;
  logic [ROWS-1:0][16:0] row_q;
  logic [ROWS-1:0]       negate_q;

  assign window = {multiplier, 1'b0};

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      logic        high;
      logic        middle;
      logic        low;
      logic        single;
      logic        double;
      logic [16:0] magnitude;

      high   = window[2*k+2];
      middle = window[2*k+1];
      low    = window[2*k];
      single = middle ^ low;
      double = (high & ~middle & ~low) | (~high & middle & low);

      if (single) begin
        magnitude = {multiplicand[15], multiplicand};
      end else if (double) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end

      // Negative digits use the one's complement here and get their +1
      // as a separate correction row in stage 2.
      row_d[k]    = high ? ~magnitude : magnitude;
      negate_d[k] = high;
    end
  end

  always_ff @(posedge clk) begin
    row_q    <= row_d;
    negate_q <= negate_d;
  end

  // ---------------------------------------------------------------
  // Stage 2: carry-save reduction of eight rows to two
  // ---------------------------------------------------------------
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Each row enters with its sign bit inverted and without extension. The
  // sum of the -2^(16+2k) terms that this leaves is folded into the
  // correction row, where it shares no bit with the +1 corrections.
  function automatic logic [WIDTH-1:0] sign_fold();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < ROWS; k++) begin
      total = total - (WIDTH'(1) << (16 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_FOLD = sign_fold();

  logic [WIDTH-1:0] term [ROWS+1];
  logic [WIDTH-1:0] level1 [4];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [2];
  logic [WIDTH-1:0] level4 [2];
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  function automatic logic [WIDTH-1:0] corrections(input logic [ROWS-1:0] negate);
    logic [WIDTH-1:0] row;
    row = SIGN_FOLD;
    for (int k = 0; k < ROWS; k++) begin
      row[2*k] = negate[k];
    end
    return row;
  endfunction

  for (genvar k = 0; k < ROWS; k++) begin : g_term
    assign term[k] = WIDTH'({~row_q[k][16], row_q[k][15:0]}) << (2 * k);
  end

  assign term[ROWS] = corrections(negate_q);

  assign {level1[1], level1[0]} = compress(term[0], term[1], term[2]);
  assign {level1[3], level1[2]} = compress(term[3], term[4], term[5]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], term[6], term[7]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level2[3]);

  always_ff @(posedge clk) begin
    sum_q   <= level4[0];
    carry_q <= level4[1];
  end

  // ---------------------------------------------------------------
  // Stage 3: final addition
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    product <= signed'(sum_q + carry_q);
  end

endmodule
