// ------------------------------------------------------------------
// inv.sv - regularized least-squares inversion engine
// ------------------------------------------------------------------
module inv #(
  parameter int INV_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         refresh_start,
  input  logic [2:0]   cal_log2n,
  input  logic [3:0]   cal_shift,
  input  logic [15:0]  cal_lambda,
  input  logic [639:0] pst_rd_data,
  output logic         inv_rd_en,
  output logic [7:0]   inv_rd_addr,
  output logic         coef_wr_en,
  output logic [1:0]   coef_wr_row,
  output logic [7:0]   coef_wr_addr,
  output logic [111:0] coef_wr_data,
  output logic         coef_wr_last,
  output logic         coef_sat,
  output logic         refresh_busy
);

  localparam int LANES       = (INV_LANES == 2) ? 2 : 1;
  localparam int GRAM_GROUPS = 10 / LANES;

  localparam logic [1:0] KIND_GRAM  = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_ELIM  = 2'd2;

  localparam logic [4:0] FRAC_G = 5'd19;
  localparam logic [4:0] FRAC_L = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    NORMALIZE,
    RUN,
    FINISH
  } state_t;

  state_t     state;
  logic [7:0] subband;
  logic [4:0] count;
  logic       run_end;
  logic       format_start;
  logic       format_reading;
  logic [4:0] format_index;
  logic       sat_run;
  logic       fetch_next;
  logic [3:0] normalize_count;
  logic [4:0] normalize_index;

  logic [47:0] entries [32];
  logic [31:0] pending;

  logic [4:0]  read_f_index [LANES];
  logic [4:0]  read_v_index [LANES];
  logic [47:0] read_f       [LANES];
  logic [47:0] read_v       [LANES];

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  assign format_start = (state == RUN) && run_end;
  assign fetch_next   = format_start && subband != 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      subband      <= 8'd0;
      count        <= 5'd0;
      refresh_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          count <= 5'd0;
          if (refresh_start) begin
            state        <= FETCH;
            subband      <= 8'd0;
            refresh_busy <= 1'b1;
          end
        end
        FETCH: begin
          count <= count + 5'd1;
          if (count == 5'd17) begin
            state <= NORMALIZE;
            count <= 5'd0;
          end
        end
        NORMALIZE: begin
          count <= count + 5'd1;
          if (count == 5'd17) begin
            state <= RUN;
            count <= 5'd0;
          end
        end
        RUN: begin
          if (fetch_next) begin
            state   <= FETCH;
            subband <= subband + 8'd1;
          end else if (format_start) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (coef_wr_last) begin
            state        <= IDLE;
            refresh_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Pilot word reads, one entry per read
  // ------------------------------------------------------------------

  // The word of the sub-band is read once for each of its 16 entries, so
  // that only the selected 40 bits are registered.
  logic        arrive;
  logic [3:0]  arrive_count;
  logic        load_valid;
  logic [4:0]  load_index;
  logic [1:0]  load_index_high;
  logic [1:0]  load_index_low;
  logic [39:0] load_sample;
  logic [3:0]  select;

  assign inv_rd_addr = subband;
  assign select      = {arrive_count[1:0], arrive_count[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_rd_en  <= 1'b0;
      arrive     <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      inv_rd_en  <= (state == IDLE && refresh_start) || fetch_next || (state == FETCH && count < 5'd15);
      arrive     <= inv_rd_en;
      load_valid <= arrive || (state == NORMALIZE && count != 5'd0 && count <= 5'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (inv_rd_en) begin
      arrive_count <= (state == FETCH) ? count[3:0] : 4'd0;
    end
  end

  // Raw sums first, then read back through the value port and normalized.
  always_ff @(posedge clk) begin
    if (arrive) begin
      load_sample     <= pst_rd_data[40*select +: 40];
      load_index_high <= arrive_count[3:2];
      load_index_low  <= arrive_count[1:0];
    end else if (state == NORMALIZE) begin
      load_sample     <= {read_v[0][43:24], read_v[0][19:0]};
      load_index_high <= normalize_index[4:3];
      load_index_low  <= normalize_index[1:0];
    end
  end

  // Every load goes to an odd-numbered column (bit 2 set), so that bit is not stored: synthesis would fold a
  // register that always loads 1, and the register would then have no partner in the final netlist.
  assign load_index = {load_index_high, 1'b1, load_index_low};

  // ------------------------------------------------------------------
  // Exponent and normalization
  // ------------------------------------------------------------------

  logic [19:0]       magnitude;
  logic signed [5:0] exponent;
  logic signed [5:0] exponent_q;
  logic signed [5:0] load_exponent;

  // One's complement magnitudes share the bit length of the true maximum closely
  // enough and need no adders.
  always_ff @(posedge clk) begin
    if (state != FETCH) begin
      magnitude <= 20'd0;
    end else if (load_valid) begin
      magnitude <= magnitude | (load_sample[39:20] ^ {20{load_sample[39]}})
                             | (load_sample[19:0] ^ {20{load_sample[19]}});
    end
  end

  always_comb begin
    exponent = -6'sd17;
    for (int b = 0; b < 20; b++) begin
      if (magnitude[b]) begin
        exponent = 6'(b + 1 - 17);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE && count == 5'd0) begin
      exponent_q <= exponent;
    end
  end

  assign normalize_count = 4'(count - 5'd1);
  assign normalize_index = {normalize_count[3:2], 1'b1, normalize_count[1:0]};
  assign load_exponent   = (state == NORMALIZE) ? exponent_q : 6'sd0;

  logic signed [23:0] load_re;
  logic signed [23:0] load_im;
  logic signed [23:0] norm_re;
  logic signed [23:0] norm_im;
  logic [47:0]        load_data;
  logic               load_en;

  assign load_re   = 24'(signed'(load_sample[39:20]));
  assign load_im   = 24'(signed'(load_sample[19:0]));
  assign norm_re   = load_exponent[5] ? (load_re <<< (-load_exponent)) : (load_re >>> load_exponent);
  assign norm_im   = load_exponent[5] ? (load_im <<< (-load_exponent)) : (load_im >>> load_exponent);
  assign load_data = {norm_re, (state == NORMALIZE) ? 24'sd0 - norm_im : norm_im};
  assign load_en   = load_valid;

  // ------------------------------------------------------------------
  // Lambda and format shift of the sub-band
  // ------------------------------------------------------------------

  logic signed [6:0]  level;
  logic signed [7:0]  lambda_shift;
  logic        [37:0] lambda_left;
  logic        [15:0] lambda_right;
  logic        [21:0] lambda_value;
  logic        [21:0] lambda_gram;
  logic signed [6:0]  shift_work;

  always_ff @(posedge clk) begin
    level <= 7'(cal_log2n) - 7'(cal_shift) - 7'(exponent_q);
  end

  assign lambda_shift = 8'(level) + 8'(level) + 8'sd2;
  assign lambda_left  = 38'(cal_lambda) << lambda_shift[4:0];
  assign lambda_right = cal_lambda >> (-lambda_shift);

  always_comb begin
    if (lambda_shift[7]) begin
      lambda_value = (lambda_shift < -8'sd16) ? 22'd0 : 22'(lambda_right);
    end else if (lambda_shift > 8'sd21 || lambda_left[37:22] != 16'd0) begin
      lambda_value = (cal_lambda == 16'd0) ? 22'd0 : 22'h3FFFFF;
    end else begin
      lambda_value = lambda_left[21:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      lambda_gram <= lambda_value;
      shift_work  <= level - 7'sd7;
    end
  end

  // ------------------------------------------------------------------
  // Register file of [G | A^H], one clock gate per entry
  // ------------------------------------------------------------------


  logic        write_en     [LANES];
  logic [4:0]  write_index  [LANES];
  logic [47:0] write_data   [LANES];
  logic        pivot_write  [LANES];
  logic        lane_sat     [LANES];
  logic        lane_busy    [LANES];

  logic        bus_en       [LANES];
  logic [4:0]  bus_index    [LANES];
  logic [47:0] bus_data     [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign read_f[l] = entries[read_f_index[l]];
    assign read_v[l] = entries[read_v_index[l]];
  end

  // Loads use the write bus of lane 0, which is idle then.
  assign bus_en[0]    = load_en || write_en[0];
  assign bus_index[0] = load_en ? load_index : write_index[0];
  assign bus_data[0]  = load_en ? load_data : write_data[0];

  for (genvar l = 1; l < LANES; l++) begin : g_bus
    assign bus_en[l]    = write_en[l];
    assign bus_index[l] = write_index[l];
    assign bus_data[l]  = write_data[l];
  end

  for (genvar n = 0; n < 32; n++) begin : g_entry
    logic        hit;
    logic [47:0] data;
    logic        entry_clk;
    logic [47:0] entry_q;

    always_comb begin
      hit  = 1'b0;
      data = bus_data[0];
      for (int l = 0; l < LANES; l++) begin
        if (bus_en[l] && bus_index[l] == 5'(n)) begin
          hit  = 1'b1;
          data = bus_data[l];
        end
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= data;
    end

    assign entries[n] = entry_q;
  end

  // ------------------------------------------------------------------
  // Pivot reciprocal
  // ------------------------------------------------------------------

  logic        pivot_start;
  logic [23:0] pivot_value;
  logic [22:0] recip;
  logic [4:0]  recip_zeros;
  logic        recip_bad;
  logic [2:0]  recip_count;

  always_comb begin
    pivot_start = 1'b0;
    pivot_value = 24'd0;
    for (int l = 0; l < LANES; l++) begin
      if (pivot_write[l]) begin
        pivot_start = 1'b1;
        pivot_value = write_data[l][47:24];
      end
    end
  end

  inv_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (state != RUN),
    .start      (pivot_start),
    .pivot      (pivot_value),
    .recip      (recip),
    .zeros      (recip_zeros),
    .bad        (recip_bad),
    .done_count (recip_count)
  );

  // ------------------------------------------------------------------
  // Operation sequencer
  // ------------------------------------------------------------------

  logic       gram_phase;
  logic       issue_done;
  logic [3:0] group;
  logic [1:0] term;
  logic [1:0] step;
  logic [2:0] block [LANES + 1];
  logic [2:0] col   [LANES + 1];
  logic [2:0] block_q;
  logic [2:0] col_q;
  logic [2:0] last_col;
  logic       issue;
  logic       lane_ready [LANES];
  logic       lane_free  [LANES];

  assign last_col = 3'd6 - 3'(step);
  assign block[0] = block_q;
  assign col[0]   = col_q;

  for (genvar l = 0; l < LANES; l++) begin : g_next
    assign block[l + 1] = (col[l] == last_col) ? block[l] + 3'd1 : block[l];
    assign col[l + 1]   = (col[l] == last_col) ? 3'd0 : col[l] + 3'd1;
  end

  always_comb begin
    issue = (state == RUN) && !issue_done;
    for (int l = 0; l < LANES; l++) begin
      issue = issue && lane_ready[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      gram_phase <= 1'b1;
      issue_done <= 1'b0;
      group      <= 4'd0;
      term       <= 2'd0;
      step       <= 2'd0;
      block_q    <= 3'd0;
      col_q      <= 3'd0;
    end else if (issue) begin
      if (gram_phase) begin
        term <= term + 2'd1;
        if (term == 2'd3) begin
          group <= group + 4'd1;
          if (group == 4'(GRAM_GROUPS - 1)) begin
            gram_phase <= 1'b0;
          end
        end
      end else if (block[LANES] == 3'd4) begin
        block_q <= 3'd0;
        col_q   <= 3'd0;
        step    <= step + 2'd1;
        if (step == 2'd3) begin
          issue_done <= 1'b1;
        end
      end else begin
        block_q <= block[LANES];
        col_q   <= col[LANES];
      end
    end
  end

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  logic [4:0] dest_index   [LANES];
  logic [4:0] mirror_issue [LANES];
  logic       diag_issue   [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0]  entry;
    logic [1:0]  p;
    logic [1:0]  q;
    logic [1:0]  row;
    logic [2:0]  column;
    logic [1:0]  kind;
    logic [4:0]  shift;
    logic [4:0]  dest;
    logic [4:0]  f_index;
    logic [4:0]  v_index;
    logic        pivot;
    logic        hazard;
    logic [47:0] factor;
    logic        accum_read;
    logic [4:0]  accum_index;

    assign entry = 4'(group * LANES + l);

    always_comb begin
      case (entry)
        4'd0:    {p, q} = {2'd0, 2'd0};
        4'd1:    {p, q} = {2'd0, 2'd1};
        4'd2:    {p, q} = {2'd0, 2'd2};
        4'd3:    {p, q} = {2'd0, 2'd3};
        4'd4:    {p, q} = {2'd1, 2'd1};
        4'd5:    {p, q} = {2'd1, 2'd2};
        4'd6:    {p, q} = {2'd1, 2'd3};
        4'd7:    {p, q} = {2'd2, 2'd2};
        4'd8:    {p, q} = {2'd2, 2'd3};
        default: {p, q} = {2'd3, 2'd3};
      endcase
    end

    assign row    = (block[l] == 3'd0) ? step : step + block[l][1:0];
    assign column = 3'(step) + 3'd1 + col[l];

    always_comb begin
      if (gram_phase) begin
        kind    = KIND_GRAM;
        dest    = {p, 1'b0, q};
        f_index = {p, 1'b1, term};
        v_index = {q, 1'b1, term};
        shift   = 5'd0;
        pivot   = (entry == 4'd0) && (term == 2'd3);
      end else begin
        kind    = (block[l] == 3'd0) ? KIND_SCALE : KIND_ELIM;
        dest    = {row, column};
        f_index = {row, 1'b0, step};
        v_index = {step, column};
        pivot   = (block[l] == 3'd1) && (col[l] == 3'd0) && (step != 2'd3);
        if (block[l] == 3'd0) begin
          shift = (column[2] ? 5'd26 : 5'd29) - recip_zeros;
        end else if (3'(step) + block[l] <= 3'd3 && column[2]) begin
          shift = FRAC_G;
        end else begin
          shift = FRAC_L;
        end
      end
    end

    // elimination operands wait for writes in flight
    always_comb begin
      hazard = 1'b0;
      if (!gram_phase) begin
        hazard = pending[v_index] || pending[dest];
        if (kind == KIND_ELIM) begin
          hazard = hazard || pending[f_index];
        end
        if (kind == KIND_SCALE && recip_count <= 3'(step)) begin
          hazard = 1'b1;
        end
        for (int k = 0; k < l; k++) begin
          if (f_index == dest_index[k] || v_index == dest_index[k] || dest == dest_index[k]) begin
            hazard = 1'b1;
          end
        end
      end
    end

    assign dest_index[l]   = dest;
    assign mirror_issue[l] = {q, 1'b0, p};
    assign diag_issue[l]   = (p == q);
    assign lane_ready[l]   = !hazard && lane_free[l];
    assign read_f_index[l] = (l == 0 && format_reading) ? format_index : accum_read ? accum_index : f_index;
    assign read_v_index[l] = (l == 0 && state == NORMALIZE) ? normalize_index : v_index;
    assign factor          = (kind == KIND_SCALE) ? {1'b0, recip, 24'd0} : read_f[l];

    inv_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue        (issue),
      .kind         (kind),
      .conj         (gram_phase),
      .shift        (shift),
      .dest         (dest),
      .mirror       (mirror_issue[l]),
      .first        (term == 2'd0),
      .last         (term == 2'd3),
      .diag         (p == q),
      .pivot        (pivot),
      .factor       (factor),
      .value        (read_v[l]),
      .lambda_gram  (lambda_gram),
      .ready        (lane_free[l]),
      .accum_read   (accum_read),
      .accum_index  (accum_index),
      .accum        (read_f[l]),
      .write_en     (write_en[l]),
      .write_index  (write_index[l]),
      .write_data   (write_data[l]),
      .pivot_write  (pivot_write[l]),
      .saturated    (lane_sat[l]),
      .busy         (lane_busy[l])
    );
  end

  // ------------------------------------------------------------------
  // Writes in flight and end of run
  // ------------------------------------------------------------------

  logic [31:0] pending_set;
  logic [31:0] pending_clear;
  logic        lanes_busy;
  logic        lanes_sat;

  always_comb begin
    pending_set   = 32'd0;
    pending_clear = 32'd0;
    lanes_busy    = 1'b0;
    lanes_sat     = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (issue && (!gram_phase || term == 2'd3)) begin
        pending_set[dest_index[l]] = 1'b1;
      end
      if (issue && gram_phase && term == 2'd3 && !diag_issue[l]) begin
        pending_set[mirror_issue[l]] = 1'b1;
      end
      if (write_en[l]) begin
        pending_clear[write_index[l]] = 1'b1;
      end
      lanes_busy = lanes_busy || lane_busy[l];
      lanes_sat  = lanes_sat || lane_sat[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      pending <= 32'd0;
      sat_run <= 1'b0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
      sat_run <= sat_run || lanes_sat;
    end
  end

  assign run_end = issue_done && !lanes_busy;

  // ------------------------------------------------------------------
  // Format and coefficient writes
  // ------------------------------------------------------------------

  inv_format u_format (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (format_start),
    .subband      (subband),
    .shift        (shift_work),
    .sat_in       (sat_run || recip_bad),
    .reading      (format_reading),
    .read_index   (format_index),
    .read_data    (read_f[0]),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_row  (coef_wr_row),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data),
    .coef_wr_last (coef_wr_last),
    .coef_sat     (coef_sat)
  );

endmodule
