// ------------------------------------------------------------------
// inv_recip.sv - radix-4 reciprocal of the real pivot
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
  logic [3:0]  iteration;
  logic [23:0] pivot_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      normalizing <= 1'b0;
      dividing    <= 1'b0;
      iteration   <= 4'd0;
      done_count  <= 3'd0;
      bad         <= 1'b0;
    end else if (start) begin
      normalizing <= 1'b1;
    end else if (normalizing) begin
      normalizing <= 1'b0;
      bad         <= bad || pivot_q[23] || pivot_q == 24'd0;
      dividing    <= 1'b1;
      iteration   <= 4'd11;
    end else if (dividing) begin
      iteration <= iteration - 4'd1;
      if (iteration == 4'd0) begin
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
  // Division of 2^45 - 1 by the mantissa, two bits per cycle
  // ------------------------------------------------------------------

  logic [24:0] divisor1;
  logic [24:0] divisor2;
  logic [24:0] divisor3;
  logic [22:0] remainder;
  logic [22:0] quotient;
  logic [24:0] partial;
  logic [25:0] diff1;
  logic [25:0] diff2;
  logic [25:0] diff3;
  logic [22:0] remainder_next;
  logic [1:0]  digit;

  assign partial = {remainder, 2'b11};
  assign diff1   = {1'b0, partial} - {1'b0, divisor1};
  assign diff2   = {1'b0, partial} - {1'b0, divisor2};
  assign diff3   = {1'b0, partial} - {1'b0, divisor3};

  always_comb begin
    if (!diff3[25]) begin
      digit          = 2'd3;
      remainder_next = diff3[22:0];
    end else if (!diff2[25]) begin
      digit          = 2'd2;
      remainder_next = diff2[22:0];
    end else if (!diff1[25]) begin
      digit          = 2'd1;
      remainder_next = diff1[22:0];
    end else begin
      digit          = 2'd0;
      remainder_next = partial[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (normalizing) begin
      divisor1  <= {2'b00, mantissa};
      divisor2  <= {1'b0, mantissa, 1'b0};
      divisor3  <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
      remainder <= 23'h1FFFFF;
      quotient  <= 23'd0;
      zeros     <= lead;
    end else if (dividing) begin
      remainder <= remainder_next;
      quotient  <= {quotient[20:0], digit};
    end
  end

  assign recip = quotient;

endmodule
