// ------------------------------------------------------------------
// inv_format.sv - coefficient format and row writes
// ------------------------------------------------------------------
module inv_format (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   subband,
  input  logic [6:0]   shift,
  input  logic         sat_in,
  output logic         reading,
  output logic [4:0]   read_index,
  input  logic [47:0]  read_data,
  output logic         coef_wr_en,
  output logic [1:0]   coef_wr_row,
  output logic [7:0]   coef_wr_addr,
  output logic [111:0] coef_wr_data,
  output logic         coef_wr_last,
  output logic         coef_sat
);

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  logic [3:0] count;
  logic [1:0] valid;
  logic [3:0] entry_d1;
  logic [3:0] entry_d2;
  logic [7:0] subband_q;
  logic [5:0] right;
  logic       sat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      count   <= 4'd0;
      valid   <= 2'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        count   <= 4'd0;
      end else if (reading) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          reading <= 1'b0;
        end
      end
      valid <= {valid[0], reading};
    end
  end

  // Left shifts beyond 14 saturate every nonzero value, so they are capped there.
  always_ff @(posedge clk) begin
    if (start) begin
      subband_q <= subband;
      right     <= (signed'(shift) > 7'sd14) ? 6'd0 : 6'(7'sd14 - signed'(shift));
    end
    entry_d1 <= count;
    entry_d2 <= entry_d1;
  end

  assign read_index = {count[3:2], 1'b1, count[1:0]};

  // ------------------------------------------------------------------
  // Undo (1 - j) and the common scale
  // ------------------------------------------------------------------

  // Every shift is done as a right shift of t 2^15 by 14 - u, and the
  // last bit is kept for rounding half up.
  logic signed [23:0] x_re;
  logic signed [23:0] x_im;
  logic signed [24:0] t_re;
  logic signed [24:0] t_im;
  logic signed [39:0] y_re;
  logic signed [39:0] y_im;
  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic               fits_re;
  logic               fits_im;
  logic               negative_re;
  logic               negative_im;

  always_ff @(posedge clk) begin
    x_re <= read_data[47:24];
    x_im <= read_data[23:0];
  end

  assign t_re = 25'(x_re) - 25'(x_im);
  assign t_im = 25'(x_re) + 25'(x_im);
  assign y_re = signed'({t_re, 15'd0}) >>> right;
  assign y_im = signed'({t_im, 15'd0}) >>> right;

  always_ff @(posedge clk) begin
    low_re      <= y_re[15:0];
    low_im      <= y_im[15:0];
    fits_re     <= (y_re[39:15] == {25{y_re[15]}});
    fits_im     <= (y_im[39:15] == {25{y_im[15]}});
    negative_re <= y_re[39];
    negative_im <= y_im[39];
  end

  // ------------------------------------------------------------------
  // Round and saturate to 14 bits
  // ------------------------------------------------------------------

  logic signed [16:0] round_re;
  logic signed [16:0] round_im;
  logic [13:0]        coef_re;
  logic [13:0]        coef_im;
  logic               over_re;
  logic               over_im;

  assign round_re = (17'(low_re) + 17'sd1) >>> 1;
  assign round_im = (17'(low_im) + 17'sd1) >>> 1;
  assign over_re  = !fits_re || (round_re[16:13] != {4{round_re[16]}});
  assign over_im  = !fits_im || (round_im[16:13] != {4{round_im[16]}});
  assign coef_re  = over_re ? (negative_re ? 14'h2000 : 14'h1FFF) : round_re[13:0];
  assign coef_im  = over_im ? (negative_im ? 14'h2000 : 14'h1FFF) : round_im[13:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_q <= 1'b0;
    end else if (start) begin
      sat_q <= sat_in;
    end else if (valid[1] && (over_re || over_im)) begin
      sat_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Row assembly, the write data is valid with coef_wr_en only
  // ------------------------------------------------------------------

  logic [3:0] entry_out;

  assign entry_out = entry_d2;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      coef_wr_data <= {coef_re, coef_im, coef_wr_data[111:28]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wr_en   <= 1'b0;
      coef_wr_last <= 1'b0;
      coef_sat     <= 1'b0;
    end else begin
      coef_wr_en   <= valid[1] && entry_out[1:0] == 2'd3;
      coef_wr_last <= valid[1] && entry_out == 4'd15 && subband_q == 8'd255;
      coef_sat     <= valid[1] && entry_out == 4'd15 && (sat_q || over_re || over_im);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[1] && entry_out[1:0] == 2'd3) begin
      coef_wr_row  <= entry_out[3:2];
      coef_wr_addr <= subband_q;
    end
  end

endmodule
