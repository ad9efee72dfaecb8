// ------------------------------------------------------------------
// apply.sv - target framing and complex MAC columns
// ------------------------------------------------------------------
module apply (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tgt_valid,
  input  logic         tgt_first,
  input  logic [31:0]  tgt_data,
  output logic         tgt_ready,
  output logic         ifft_valid,
  output logic         ifft_first,
  output logic [31:0]  ifft_data,
  input  logic         ifft_ready,
  output logic         coef_rd_en,
  output logic [7:0]   coef_rd_addr,
  output logic         coef_frame_start,
  input  logic [111:0] coef_row0,
  input  logic [111:0] coef_row1,
  input  logic [111:0] coef_row2,
  input  logic [111:0] coef_row3,
  input  logic         coef_row_zero,
  output logic         tgt_frame_err
);

  typedef struct packed {
    logic       valid;
    logic [1:0] stream;
    logic       aligned;
    logic       frame_bin;
    logic       coef_load;
  } broadcast_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic frame_bin;
    logic zero;
  } control_t;

  typedef struct packed {
    logic valid;
    logic last;
    logic frame_bin;
    logic zero;
  } product_t;

  // ---------------------------------------------------------------
  // Input register and ready
  // ---------------------------------------------------------------
  logic        accept;
  logic        ready_q;
  logic [1:0]  accept_phase_q;
  logic [1:0]  phase_after;
  logic        backlog;
  logic        in_valid_q;
  logic        in_first_q;
  logic [31:0] in_data_q;

  assign tgt_ready = ready_q & rst_n;
  assign accept    = tgt_valid & tgt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
      in_first_q <= accept & tgt_first;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data_q <= tgt_data;
    end
  end

  // The ready register may change only when no bin is partly accepted,
  // which depends on the sample taken at the same edge. A tgt_first
  // sample is stream 0 whatever the count said.
  always_comb begin
    phase_after = accept_phase_q;
    if (accept) begin
      phase_after = tgt_first ? 2'd1 : accept_phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_phase_q <= '0;
      ready_q        <= 1'b0;
    end else begin
      accept_phase_q <= phase_after;
      if (phase_after == 2'd0) begin
        ready_q <= ~backlog;
      end
    end
  end

  // ---------------------------------------------------------------
  // Framing and coefficient read
  // ---------------------------------------------------------------
  logic        aligned_q;
  logic [13:0] position_q;
  logic        subband_start_q;
  logic        frame_start_q;
  logic        frame_bin_q;
  logic        aligned_now;
  logic [13:0] position;
  logic [13:0] position_next;
  logic        frame_err_q;

  // The position also counts while unaligned, so samples before the first
  // tgt_first form bins of four from reset and each gives a zero output.
  assign aligned_now   = aligned_q | in_first_q;
  assign position      = in_first_q ? '0 : position_q;
  assign position_next = position + 1'b1;

  assign coef_rd_en       = in_valid_q & aligned_now & (in_first_q | subband_start_q);
  assign coef_frame_start = in_valid_q & aligned_now & (in_first_q | frame_start_q);
  assign coef_rd_addr     = position[13:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q       <= 1'b0;
      position_q      <= '0;
      subband_start_q <= 1'b1;
      frame_start_q   <= 1'b1;
      frame_bin_q     <= 1'b1;
      frame_err_q     <= 1'b0;
    end else begin
      frame_err_q <= in_valid_q & aligned_q & (in_first_q ^ frame_start_q);
      if (in_valid_q) begin
        aligned_q       <= aligned_now;
        position_q      <= position_next;
        subband_start_q <= (position_next[5:0] == '0);
        frame_start_q   <= (position_next == '0);
        frame_bin_q     <= (position_next[13:2] == '0);
      end
    end
  end

  assign tgt_frame_err = frame_err_q;

  // ---------------------------------------------------------------
  // Broadcast stages 1 and 2
  // ---------------------------------------------------------------
  broadcast_t  broadcast1_d;
  broadcast_t  broadcast1_q;
  broadcast_t  broadcast2_q;
  logic [31:0] sample1_q;
  logic [31:0] sample2_q;

  always_comb begin
    broadcast1_d.valid     = in_valid_q;
    broadcast1_d.stream    = position[1:0];
    broadcast1_d.aligned   = aligned_now;
    broadcast1_d.frame_bin = aligned_now & (in_first_q | frame_bin_q);
    broadcast1_d.coef_load = coef_rd_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast1_q <= '0;
      broadcast2_q <= '0;
    end else begin
      broadcast1_q <= broadcast1_d;
      broadcast2_q <= broadcast1_q;
    end
  end

  always_ff @(posedge clk) begin
    sample1_q <= in_data_q;
    sample2_q <= sample1_q;
  end

  // ---------------------------------------------------------------
  // Control pipeline beside the columns
  // ---------------------------------------------------------------
  control_t   control3_d;
  control_t   control3_q;
  control_t   multiply1_q;
  control_t   multiply2_q;
  product_t   multiply3_d;
  product_t   multiply3_q;
  logic       subband_zero_q;
  logic       subband_zero;
  logic       accumulate_valid_q;
  logic       accumulate_frame_bin_q;
  logic       accumulate_zero_q;

  // The operand registers and this flag take the new row at the same
  // edge as the first sample of the sub-band reaches stage 3.
  assign subband_zero = broadcast2_q.coef_load ? coef_row_zero : subband_zero_q;

  always_ff @(posedge clk) begin
    if (broadcast2_q.coef_load) begin
      subband_zero_q <= coef_row_zero;
    end
  end

  always_comb begin
    control3_d.valid     = broadcast2_q.valid;
    control3_d.first     = broadcast2_q.stream == 2'd0;
    control3_d.last      = broadcast2_q.stream == 2'd3;
    control3_d.frame_bin = broadcast2_q.frame_bin;
    control3_d.zero      = ~broadcast2_q.aligned | subband_zero;
  end

  // The columns take the first-stream flag at stage 2 and register it
  // locally, so stage 3 no longer carries it.
  always_comb begin
    multiply3_d.valid     = multiply2_q.valid;
    multiply3_d.last      = multiply2_q.last;
    multiply3_d.frame_bin = multiply2_q.frame_bin;
    multiply3_d.zero      = multiply2_q.zero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control3_q             <= '0;
      multiply1_q            <= '0;
      multiply2_q            <= '0;
      multiply3_q            <= '0;
      accumulate_valid_q     <= 1'b0;
      accumulate_frame_bin_q <= 1'b0;
      accumulate_zero_q      <= 1'b0;
    end else begin
      control3_q             <= control3_d;
      multiply1_q            <= control3_q;
      multiply2_q            <= multiply1_q;
      multiply3_q            <= multiply3_d;
      accumulate_valid_q     <= multiply3_q.valid & multiply3_q.last;
      accumulate_frame_bin_q <= multiply3_q.frame_bin;
      accumulate_zero_q      <= multiply3_q.zero;
    end
  end

  // ---------------------------------------------------------------
  // MAC columns
  // ---------------------------------------------------------------
  logic [111:0] coef_rows [4];
  logic [31:0]  results [4];
  logic         result_load;

  assign coef_rows[0] = coef_row0;
  assign coef_rows[1] = coef_row1;
  assign coef_rows[2] = coef_row2;
  assign coef_rows[3] = coef_row3;
  assign result_load  = accumulate_valid_q;

  for (genvar column = 0; column < 4; column++) begin : g_column
    apply_column u_column (
      .clk            (clk),
      .scan_en        (scan_en),
      .coef_load      (broadcast2_q.coef_load),
      .coef_row       (coef_rows[column]),
      .sample         (sample2_q),
      .stream         (broadcast2_q.stream),
      .multiply_valid (multiply2_q.valid),
      .multiply_first (multiply2_q.first),
      .result_load    (result_load),
      .result_zero    (accumulate_zero_q),
      .result         (results[column])
    );
  end

  // ---------------------------------------------------------------
  // Serializer
  // ---------------------------------------------------------------
  logic        result_valid_q;
  logic        result_first_q;
  logic [1:0]  serial_index_q;
  logic        serial_busy_q;
  logic [1:0]  serial_select;
  logic        serial_valid_q;
  logic        serial_first_q;
  logic [31:0] serial_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_first_q <= 1'b0;
    end else begin
      result_valid_q <= result_load;
      result_first_q <= result_load & accumulate_frame_bin_q;
    end
  end

  assign serial_select = result_valid_q ? 2'd0 : serial_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_index_q <= '0;
      serial_busy_q  <= 1'b0;
      serial_valid_q <= 1'b0;
      serial_first_q <= 1'b0;
    end else begin
      serial_valid_q <= result_valid_q | serial_busy_q;
      serial_first_q <= result_first_q;
      if (result_valid_q) begin
        serial_index_q <= 2'd1;
        serial_busy_q  <= 1'b1;
      end else if (serial_busy_q) begin
        serial_index_q <= serial_index_q + 2'd1;
        serial_busy_q  <= serial_index_q != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    serial_data_q <= results[serial_select];
  end

  // ---------------------------------------------------------------
  // Output FIFO and IFFT port
  // ---------------------------------------------------------------
  apply_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (serial_valid_q),
    .in_first   (serial_first_q),
    .in_data    (serial_data_q),
    .ifft_ready (ifft_ready),
    .ifft_valid (ifft_valid),
    .ifft_first (ifft_first),
    .ifft_data  (ifft_data),
    .backlog    (backlog)
  );

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  serial_spacing_check: assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid_q && serial_busy_q));

endmodule
