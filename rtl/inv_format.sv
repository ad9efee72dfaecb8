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
  logic [2:0] valid;
  logic [3:0] entry_q [3];
  logic [7:0] subband_q;
  logic [6:0] shift_q;
  logic       sat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      count   <= 4'd0;
      valid   <= 3'd0;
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
      valid <= {valid[1:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      subband_q <= subband;
      shift_q   <= shift;
    end
    entry_q[0] <= count;
    entry_q[1] <= entry_q[0];
    entry_q[2] <= entry_q[1];
  end

  assign read_index = {count[3:2], 1'b1, count[1:0]};

  // ------------------------------------------------------------------
  // Undo (1 - j) and the common scale
  // ------------------------------------------------------------------

  logic signed [23:0] x_re;
  logic signed [23:0] x_im;
  logic signed [24:0] t_re;
  logic signed [24:0] t_im;

  always_ff @(posedge clk) begin
    x_re <= read_data[47:24];
    x_im <= read_data[23:0];
    t_re <= 25'(x_re) - 25'(x_im);
    t_im <= 25'(x_re) + 25'(x_im);
  end

  logic signed [6:0]  right;
  logic        [3:0]  left;
  logic signed [39:0] scaled_re;
  logic signed [39:0] scaled_im;
  logic signed [39:0] half;

  // Left shifts beyond 14 saturate every nonzero value, so they are capped there.
  assign right = -shift_q;
  assign left  = (shift_q > 7'sd14) ? 4'd14 : shift_q[3:0];
  assign half  = 40'sd1 <<< (right - 7'sd1);

  always_comb begin
    if (shift_q[6]) begin
      scaled_re = (40'(t_re) + half) >>> right;
      scaled_im = (40'(t_im) + half) >>> right;
    end else begin
      scaled_re = 40'(t_re) <<< left;
      scaled_im = 40'(t_im) <<< left;
    end
  end

  // ------------------------------------------------------------------
  // Saturate to 14 bits
  // ------------------------------------------------------------------

  logic [13:0] coef_re;
  logic [13:0] coef_im;
  logic        over_re;
  logic        over_im;

  assign over_re = (scaled_re[39:13] != {27{scaled_re[39]}});
  assign over_im = (scaled_im[39:13] != {27{scaled_im[39]}});

  always_ff @(posedge clk) begin
    coef_re <= over_re ? (scaled_re[39] ? 14'h2000 : 14'h1FFF) : scaled_re[13:0];
    coef_im <= over_im ? (scaled_im[39] ? 14'h2000 : 14'h1FFF) : scaled_im[13:0];
  end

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
  // Row assembly and write register
  // ------------------------------------------------------------------

  logic [83:0] row_q;
  logic [3:0]  entry_out;

  assign entry_out = entry_q[2];

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      row_q <= {coef_re, coef_im, row_q[83:28]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wr_en   <= 1'b0;
      coef_wr_last <= 1'b0;
      coef_sat     <= 1'b0;
    end else begin
      coef_wr_en   <= valid[2] && entry_out[1:0] == 2'd3;
      coef_wr_last <= valid[2] && entry_out == 4'd15 && subband_q == 8'd255;
      coef_sat     <= valid[2] && entry_out == 4'd15 && sat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2] && entry_out[1:0] == 2'd3) begin
      coef_wr_row  <= entry_out[3:2];
      coef_wr_addr <= subband_q;
      coef_wr_data <= {coef_re, coef_im, row_q};
    end
  end

endmodule
