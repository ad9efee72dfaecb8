// ------------------------------------------------------------------
// inv_lane.sv - pipelined complex multiply-accumulate lane
// ------------------------------------------------------------------
module inv_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue,
  input  logic [1:0]  kind,
  input  logic        conj,
  input  logic [4:0]  shift,
  input  logic [4:0]  dest,
  input  logic [4:0]  mirror,
  input  logic        first,
  input  logic        last,
  input  logic        diag,
  input  logic        pivot,
  input  logic [47:0] factor,
  input  logic [47:0] value,
  input  logic [21:0] lambda_gram,

  output logic [4:0]  accum_index,
  input  logic [47:0] accum,

  output logic        write_en,
  output logic [4:0]  write_index,
  output logic [47:0] write_data,
  output logic        mirror_en,
  output logic [4:0]  mirror_index,
  output logic [47:0] mirror_data,
  output logic        pivot_write,
  output logic        saturated,
  output logic        busy
);

  localparam logic [1:0] KIND_GRAM  = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;

  // ------------------------------------------------------------------
  // Operation pipeline
  // ------------------------------------------------------------------

  logic [4:0] valid;
  logic [1:0] kind_q   [5];
  logic       conj_q   [5];
  logic [4:0] shift_q  [5];
  logic [4:0] dest_q   [5];
  logic [4:0] mirror_q [5];
  logic       first_q  [5];
  logic       last_q   [5];
  logic       diag_q   [5];
  logic       pivot_q  [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 5'd0;
    end else begin
      valid <= {valid[3:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    kind_q[0]   <= kind;
    conj_q[0]   <= conj;
    shift_q[0]  <= shift;
    dest_q[0]   <= dest;
    mirror_q[0] <= mirror;
    first_q[0]  <= first;
    last_q[0]   <= last;
    diag_q[0]   <= diag;
    pivot_q[0]  <= pivot;
    for (int s = 1; s < 5; s++) begin
      kind_q[s]   <= kind_q[s-1];
      conj_q[s]   <= conj_q[s-1];
      shift_q[s]  <= shift_q[s-1];
      dest_q[s]   <= dest_q[s-1];
      mirror_q[s] <= mirror_q[s-1];
      first_q[s]  <= first_q[s-1];
      last_q[s]   <= last_q[s-1];
      diag_q[s]   <= diag_q[s-1];
      pivot_q[s]  <= pivot_q[s-1];
    end
  end

  assign busy = |valid;

  // ------------------------------------------------------------------
  // Stage 0: operands
  // ------------------------------------------------------------------

  logic signed [23:0] factor_re;
  logic signed [23:0] factor_im;
  logic signed [23:0] value_re;
  logic signed [23:0] value_im;

  always_ff @(posedge clk) begin
    factor_re <= factor[47:24];
    factor_im <= factor[23:0];
    value_re  <= value[47:24];
    value_im  <= value[23:0];
  end

  // ------------------------------------------------------------------
  // Stage 1: partial products, value split in 12-bit halves
  // ------------------------------------------------------------------

  logic signed [35:0] rr_high;
  logic signed [35:0] ii_high;
  logic signed [35:0] ri_high;
  logic signed [35:0] ir_high;
  logic signed [36:0] rr_low;
  logic signed [36:0] ii_low;
  logic signed [36:0] ri_low;
  logic signed [36:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= factor_re * signed'(value_re[23:12]);
    ii_high <= factor_im * signed'(value_im[23:12]);
    ri_high <= factor_re * signed'(value_im[23:12]);
    ir_high <= factor_im * signed'(value_re[23:12]);
    rr_low  <= factor_re * signed'({1'b0, value_re[11:0]});
    ii_low  <= factor_im * signed'({1'b0, value_im[11:0]});
    ri_low  <= factor_re * signed'({1'b0, value_im[11:0]});
    ir_low  <= factor_im * signed'({1'b0, value_re[11:0]});
  end

  // ------------------------------------------------------------------
  // Stage 2: real products
  // ------------------------------------------------------------------

  logic signed [47:0] rr;
  logic signed [47:0] ii;
  logic signed [47:0] ri;
  logic signed [47:0] ir;

  always_ff @(posedge clk) begin
    rr <= (48'(rr_high) <<< 12) + 48'(rr_low);
    ii <= (48'(ii_high) <<< 12) + 48'(ii_low);
    ri <= (48'(ri_high) <<< 12) + 48'(ri_low);
    ir <= (48'(ir_high) <<< 12) + 48'(ir_low);
  end

  // ------------------------------------------------------------------
  // Stage 3: complex product with rounding constant
  // ------------------------------------------------------------------

  logic signed [49:0] half;
  logic signed [49:0] product_re;
  logic signed [49:0] product_im;
  logic        [47:0] accum_q;

  assign accum_index = dest_q[2];

  always_comb begin
    half = 50'sd0;
    if (kind_q[2] != KIND_GRAM) begin
      half = 50'sd1 <<< (shift_q[2] - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (conj_q[2]) begin
      product_re <= 50'(rr) + 50'(ii) + half;
      product_im <= 50'(ir) - 50'(ri) + half;
    end else begin
      product_re <= 50'(rr) - 50'(ii) + half;
      product_im <= 50'(ri) + 50'(ir) + half;
    end
    accum_q <= accum;
  end

  // ------------------------------------------------------------------
  // Stage 4: shift, subtract or accumulate
  // ------------------------------------------------------------------

  logic signed [47:0] wide_re;
  logic signed [47:0] wide_im;
  logic signed [47:0] start_re;
  logic signed [47:0] start_im;
  logic signed [47:0] accum_re;
  logic signed [47:0] accum_im;

  // Gram sums start at half an LSB of the Gram format, plus lambda on the diagonal.
  assign start_re = (48'sd1 <<< 14) + (diag_q[3] ? (48'(lambda_gram) <<< 15) : 48'sd0);
  assign start_im = 48'sd1 <<< 14;
  assign accum_re = 48'(signed'(accum_q[47:24]));
  assign accum_im = 48'(signed'(accum_q[23:0]));

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      case (kind_q[3])
        KIND_GRAM: begin
          wide_re <= (first_q[3] ? start_re : wide_re) + 48'(product_re);
          wide_im <= (first_q[3] ? start_im : wide_im) + 48'(product_im);
        end
        KIND_SCALE: begin
          wide_re <= 48'(product_re >>> shift_q[3]);
          wide_im <= 48'(product_im >>> shift_q[3]);
        end
        default: begin
          wide_re <= accum_re - 48'(product_re >>> shift_q[3]);
          wide_im <= accum_im - 48'(product_im >>> shift_q[3]);
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Write back
  // ------------------------------------------------------------------

  logic [23:0] result_re;
  logic [23:0] result_im;
  logic        over_re;
  logic        over_im;
  logic [23:0] gram_re;
  logic [23:0] gram_im;

  assign over_re = (wide_re[47:23] != {25{wide_re[47]}});
  assign over_im = (wide_im[47:23] != {25{wide_im[47]}});

  always_comb begin
    result_re = wide_re[23:0];
    result_im = wide_im[23:0];
    if (over_re) begin
      result_re = wide_re[47] ? 24'h800000 : 24'h7FFFFF;
    end
    if (over_im) begin
      result_im = wide_im[47] ? 24'h800000 : 24'h7FFFFF;
    end
  end

  assign gram_re = wide_re[38:15];
  assign gram_im = wide_im[38:15];

  assign write_en     = valid[4] && (kind_q[4] != KIND_GRAM || last_q[4]);
  assign write_index  = dest_q[4];
  assign write_data   = (kind_q[4] == KIND_GRAM) ? {gram_re, gram_im} : {result_re, result_im};
  assign mirror_en    = valid[4] && kind_q[4] == KIND_GRAM && last_q[4] && !diag_q[4];
  assign mirror_index = mirror_q[4];
  assign mirror_data  = {gram_re, 24'd0 - gram_im};
  assign pivot_write  = valid[4] && pivot_q[4];
  assign saturated    = valid[4] && kind_q[4] != KIND_GRAM && (over_re || over_im);

endmodule
