// ------------------------------------------------------------------
// inv_lane.sv - complex multiply-accumulate lane, two passes per op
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

  output logic        ready,
  output logic        accum_read,
  output logic [4:0]  accum_index,
  input  logic [47:0] accum,

  output logic        write_en,
  output logic [4:0]  write_index,
  output logic [47:0] write_data,
  output logic        pivot_write,
  output logic        saturated,
  output logic        busy
);

  localparam logic [1:0] KIND_GRAM  = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;

  // ------------------------------------------------------------------
  // Operation registers
  // ------------------------------------------------------------------

  logic               op_valid;
  logic [1:0]         op_kind;
  logic               op_conj;
  logic [4:0]         op_shift;
  logic [4:0]         op_dest;
  logic [4:0]         op_mirror;
  logic               op_first;
  logic               op_last;
  logic               op_diag;
  logic               op_pivot;
  logic signed [23:0] factor_re;
  logic signed [23:0] factor_im;
  logic [23:0]        value_re;
  logic [23:0]        value_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_kind   <= kind;
      op_conj   <= conj;
      op_shift  <= shift;
      op_dest   <= dest;
      op_mirror <= mirror;
      op_first  <= first;
      op_last   <= last;
      op_diag   <= diag;
      op_pivot  <= pivot;
      factor_re <= factor[47:24];
      factor_im <= factor[23:0];
      value_re  <= value[47:24];
      value_im  <= value[23:0];
    end
  end

  // An operation is accepted every other cycle. The accumulator operand is
  // read through the factor port in the free cycle.
  assign ready       = !op_valid;
  assign accum_read  = op_valid;
  assign accum_index = op_dest;

  // ------------------------------------------------------------------
  // Pass operands
  // ------------------------------------------------------------------

  // The real part is taken in the first pass and the imaginary part in
  // the second. A negated operand is fed as its complement, and the
  // factor it multiplies is added once more, so no operand grows a bit.
  //   normal  re = fr vr + fi (-vi)   im = fr vi    + fi vr
  //   conj    re = fr vr + fi vi      im = fr (-vi) + fi vr
  logic        pass_valid [5];
  logic        pass_im    [5];
  logic [1:0]  pass_kind  [5];
  logic [4:0]  pass_shift [5];
  logic        pass_first [5];
  logic        pass_diag  [5];
  logic [23:0] operand_1;
  logic [23:0] operand_2;
  // Kept in its own encoding, so that the register keeps its name and bits through synthesis.
  (* fsm_encoding = "none" *) logic [1:0] correct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid[0] <= 1'b0;
    end else begin
      pass_valid[0] <= issue || op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pass_im[0]    <= 1'b0;
      pass_kind[0]  <= kind;
      pass_shift[0] <= shift;
      pass_first[0] <= first;
      pass_diag[0]  <= diag;
      operand_1     <= value[47:24];
      operand_2     <= conj ? value[23:0] : ~value[23:0];
      correct       <= conj ? 2'd0 : 2'd2;
    end else begin
      pass_im[0]    <= 1'b1;
      pass_kind[0]  <= op_kind;
      pass_shift[0] <= op_shift;
      pass_first[0] <= op_first;
      pass_diag[0]  <= 1'b0;
      operand_1     <= op_conj ? ~value_im : value_im;
      operand_2     <= value_re;
      correct       <= op_conj ? 2'd1 : 2'd0;
    end
  end

  for (genvar s = 1; s < 5; s++) begin : g_pass
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_valid[s] <= 1'b0;
      end else begin
        pass_valid[s] <= pass_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      pass_im[s]    <= pass_im[s-1];
      pass_kind[s]  <= pass_kind[s-1];
      pass_shift[s] <= pass_shift[s-1];
      pass_first[s] <= pass_first[s-1];
      pass_diag[s]  <= pass_diag[s-1];
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: partial products, operands split in 12-bit halves
  // ------------------------------------------------------------------

  logic signed [35:0] product_1_high;
  logic signed [35:0] product_2_high;
  logic signed [36:0] product_1_low;
  logic signed [36:0] product_2_low;
  logic signed [23:0] correction;

  always_ff @(posedge clk) begin
    product_1_high <= factor_re * signed'(operand_1[23:12]);
    product_2_high <= factor_im * signed'(operand_2[23:12]);
    product_1_low  <= factor_re * signed'({1'b0, operand_1[11:0]});
    product_2_low  <= factor_im * signed'({1'b0, operand_2[11:0]});
    case (correct)
      2'd1:    correction <= factor_re;
      2'd2:    correction <= factor_im;
      default: correction <= 24'sd0;
    endcase
  end

  // ------------------------------------------------------------------
  // Stage 2: sum with rounding constant
  // ------------------------------------------------------------------

  logic signed [49:0] half;
  logic signed [49:0] sum;

  always_comb begin
    half = 50'sd0;
    if (pass_kind[1] != KIND_GRAM) begin
      half = 50'sd1 <<< (pass_shift[1] - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    sum <= ((50'(product_1_high) + 50'(product_2_high)) <<< 12) + 50'(product_1_low) + 50'(product_2_low)
         + 50'(correction) + half;
  end

  // ------------------------------------------------------------------
  // Stage 3: shift
  // ------------------------------------------------------------------

  logic signed [47:0] scaled;
  logic [47:0]        accum_q;
  logic [47:0]        accum_hold;

  always_ff @(posedge clk) begin
    scaled <= 48'(sum >>> pass_shift[2]);
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      accum_q <= accum;
    end
    if (pass_valid[2] && !pass_im[2]) begin
      accum_hold <= accum_q;
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: subtract or accumulate, saturate
  // ------------------------------------------------------------------

  logic signed [39:0] gram_front;
  logic signed [39:0] gram_back;
  logic signed [39:0] gram_start;
  logic signed [39:0] gram_next;
  logic signed [47:0] base;
  logic signed [47:0] total;

  // Gram sums start at half an LSB of the Gram format, plus lambda on the diagonal.
  assign gram_start = (40'sd1 <<< 14) + (pass_diag[3] ? (40'(lambda_gram) <<< 15) : 40'sd0);
  assign gram_next  = (pass_first[3] ? gram_start : gram_front) + 40'(scaled);

  // Real and imaginary sums alternate through the two registers.
  always_ff @(posedge clk) begin
    if (pass_valid[3] && pass_kind[3] == KIND_GRAM) begin
      gram_front <= gram_back;
      gram_back  <= gram_next;
    end
  end

  assign base  = pass_im[3] ? 48'(signed'(accum_hold[23:0])) : 48'(signed'(accum_hold[47:24]));
  assign total = (pass_kind[3] == KIND_SCALE) ? scaled : base - scaled;

  logic [23:0] result;
  logic        over;
  logic [23:0] result_re;
  logic        over_re;

  always_ff @(posedge clk) begin
    if (pass_valid[3]) begin
      if (pass_kind[3] == KIND_GRAM) begin
        result <= gram_next[38:15];
        over   <= 1'b0;
      end else if (total[47:23] != {25{total[47]}}) begin
        result <= total[47] ? 24'h800000 : 24'h7FFFFF;
        over   <= 1'b1;
      end else begin
        result <= total[23:0];
        over   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid[4] && !pass_im[4]) begin
      result_re <= result;
      over_re   <= over;
    end
  end

  // ------------------------------------------------------------------
  // Write port
  // ------------------------------------------------------------------

  logic [4:0] out_dest   [5];
  logic [4:0] out_mirror [5];
  logic       out_write  [5];
  logic       out_copy   [5];
  logic       out_pivot  [5];
  logic       out_check  [5];
  logic       copy;
  logic [4:0] copy_index;
  logic [23:0] copy_im;

  // Operation fields travel beside the imaginary pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write[0] <= 1'b0;
      out_copy[0]  <= 1'b0;
    end else begin
      out_write[0] <= op_valid && (op_kind != KIND_GRAM || op_last);
      out_copy[0]  <= op_valid && op_kind == KIND_GRAM && op_last && !op_diag;
    end
    out_dest[0]   <= op_dest;
    out_mirror[0] <= op_mirror;
    out_pivot[0]  <= op_pivot;
    out_check[0]  <= op_kind != KIND_GRAM;
  end

  for (genvar s = 1; s < 5; s++) begin : g_out
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_write[s] <= 1'b0;
        out_copy[s]  <= 1'b0;
      end else begin
        out_write[s] <= out_write[s-1];
        out_copy[s]  <= out_copy[s-1];
      end
      out_dest[s]   <= out_dest[s-1];
      out_mirror[s] <= out_mirror[s-1];
      out_pivot[s]  <= out_pivot[s-1];
      out_check[s]  <= out_check[s-1];
    end
  end

  // The Gram mirror M[q][p] = conj(M[p][q]) is written in the following cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy <= 1'b0;
    end else begin
      copy <= out_copy[4];
    end
  end

  always_ff @(posedge clk) begin
    if (out_copy[4]) begin
      copy_index <= out_mirror[4];
      copy_im    <= 24'd0 - result;
    end
  end

  assign write_en    = out_write[4] || copy;
  assign write_index = copy ? copy_index : out_dest[4];
  assign write_data  = copy ? {result_re, copy_im} : {result_re, result};
  assign pivot_write = out_write[4] && out_pivot[4];
  assign saturated   = out_write[4] && out_check[4] && (over_re || over);
  assign busy        = op_valid || pass_valid[0] || pass_valid[1] || pass_valid[2] || pass_valid[3] || pass_valid[4]
                    || out_write[0] || out_write[1] || out_write[2] || out_write[3] || out_write[4] || copy;

endmodule
