// ------------------------------------------------------------------
// inv_recip.sv - radix-2 reciprocal of the real pivot
// ------------------------------------------------------------------
module inv_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [23:0] pivot,
  output logic [22:0] recip,
  output logic [4:0]  zeros,
  output logic        bad,
  output logic [2:0]  done_count
);

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  logic        normalizing;
  logic        dividing;
  logic [4:0]  iteration;
  logic [23:0] pivot_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      normalizing <= 1'b0;
      dividing    <= 1'b0;
      iteration   <= 5'd0;
      done_count  <= 3'd0;
      bad         <= 1'b0;
    end else if (start) begin
      normalizing <= 1'b1;
    end else if (normalizing) begin
      normalizing <= 1'b0;
      bad         <= bad || pivot_q[23] || pivot_q == 24'd0;
      dividing    <= 1'b1;
      iteration   <= 5'd22;
    end else if (dividing) begin
      iteration <= iteration - 5'd1;
      if (iteration == 5'd0) begin
        dividing   <= 1'b0;
        done_count <= done_count + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Normalize the pivot
  // ------------------------------------------------------------------

  logic [22:0] magnitude;
  logic [4:0]  lead;
  logic [22:0] mantissa;

  always_ff @(posedge clk) begin
    if (start) begin
      pivot_q <= pivot;
    end
  end

  // A pivot that is not positive is replaced by one LSB and flagged.
  assign magnitude = (pivot_q[23] || pivot_q == 24'd0) ? 23'd1 : pivot_q[22:0];

  always_comb begin
    lead = 5'd22;
    for (int b = 0; b < 23; b++) begin
      if (magnitude[b]) begin
        lead = 5'(22 - b);
      end
    end
  end

  assign mantissa = magnitude << lead;

  // ------------------------------------------------------------------
  // Division of 2^45 - 1 by the mantissa, one bit per cycle
  // ------------------------------------------------------------------

  logic [22:0] divisor;
  logic [22:0] remainder;
  logic [22:0] quotient;
  logic [23:0] partial;
  logic [24:0] difference;

  assign partial    = {remainder, 1'b1};
  assign difference = {1'b0, partial} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (normalizing) begin
      divisor   <= mantissa;
      remainder <= 23'h3FFFFF;
      quotient  <= 23'd0;
      zeros     <= lead;
    end else if (dividing) begin
      remainder <= difference[24] ? partial[22:0] : difference[22:0];
      quotient  <= {quotient[21:0], !difference[24]};
    end
  end

  assign recip = quotient;

endmodule
