// ------------------------------------------------------------------
// tb_apply.sv - apply engine testbench with coef_store
// ------------------------------------------------------------------
module tb_apply;

  localparam int FRAME   = 16384;
  localparam int LATENCY = 14;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------
  logic         tgt_valid;
  logic         tgt_first;
  logic [31:0]  tgt_data;
  logic         tgt_ready;
  logic         ifft_valid;
  logic         ifft_first;
  logic [31:0]  ifft_data;
  logic         ifft_ready;
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic         coef_frame_start;
  logic [111:0] coef_row [4];
  logic         coef_row_zero;
  logic         tgt_frame_err;
  logic         coef_wr_en;
  logic [1:0]   coef_wr_row;
  logic [7:0]   coef_wr_addr;
  logic [111:0] coef_wr_data;
  logic         coef_wr_last;
  logic         refresh_start;
  logic         active_bank;
  logic [1:0]   bank_valid;
  logic         swap_pending;
  logic         refresh_done;

  apply u_apply (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .tgt_valid        (tgt_valid),
    .tgt_first        (tgt_first),
    .tgt_data         (tgt_data),
    .tgt_ready        (tgt_ready),
    .ifft_valid       (ifft_valid),
    .ifft_first       (ifft_first),
    .ifft_data        (ifft_data),
    .ifft_ready       (ifft_ready),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_addr     (coef_rd_addr),
    .coef_frame_start (coef_frame_start),
    .coef_row0        (coef_row[0]),
    .coef_row1        (coef_row[1]),
    .coef_row2        (coef_row[2]),
    .coef_row3        (coef_row[3]),
    .coef_row_zero    (coef_row_zero),
    .tgt_frame_err    (tgt_frame_err)
  );

  coef_store u_coef_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_addr     (coef_rd_addr),
    .coef_frame_start (coef_frame_start),
    .coef_wr_en       (coef_wr_en),
    .coef_wr_row      (coef_wr_row),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .coef_wr_last     (coef_wr_last),
    .refresh_start    (refresh_start),
    .swap_auto        (1'b1),
    .swap_request     (1'b0),
    .coef_row0        (coef_row[0]),
    .coef_row1        (coef_row[1]),
    .coef_row2        (coef_row[2]),
    .coef_row3        (coef_row[3]),
    .coef_row_zero    (coef_row_zero),
    .active_bank      (active_bank),
    .bank_valid       (bank_valid),
    .swap_pending     (swap_pending),
    .refresh_done     (refresh_done)
  );

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------
  int     seed          = 1;
  int     frames        = 4;
  int     gap_percent   = 0;
  int     stall_percent = 0;
  int     long_stalls   = 0;
  int     framing_edits = 0;
  int     unaligned     = 40;

  // ---------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------
  int signed bank_real [2][256][4][4];
  int signed bank_imag [2][256][4][4];

  typedef struct {
    logic [31:0] data;
    logic        first;
    longint      accepted;
    longint      start;
    int          bin;
  } expected_t;

  expected_t expected [$];

  int          model_position = 0;
  bit          model_aligned  = 0;
  bit          model_active   = 0;
  bit          model_valid [2] = '{0, 0};
  bit          model_fresh    = 0;
  bit          model_running  = 0;
  int          model_subband_bank;
  bit          model_subband_zero;
  logic [31:0] bin_data [4];
  longint      bin_time [4];
  int          bin_count      = 0;
  bit          bin_frame      = 0;
  int          bin_serial     = 0;
  int          expected_errors = 0;
  int          expected_reads  = 0;

  function automatic logic [15:0] round_saturate(longint value);
    longint shifted;
    shifted = (value + 1024) >>> 11;
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return 16'(shifted);
  endfunction

  int saturated_outputs = 0;
  int rounding_ties     = 0;

  function automatic logic [31:0] column_output(int row, bit zero);
    longint sum_real;
    longint sum_imag;
    logic [15:0] out_real;
    logic [15:0] out_imag;
    sum_real = 0;
    sum_imag = 0;
    for (int j = 0; j < 4; j++) begin
      longint c_real;
      longint c_imag;
      longint t_real;
      longint t_imag;
      c_real = bank_real[model_subband_bank][model_position / 64][row][j];
      c_imag = bank_imag[model_subband_bank][model_position / 64][row][j];
      t_real = longint'(signed'(bin_data[j][31:16]));
      t_imag = longint'(signed'(bin_data[j][15:0]));
      sum_real += c_real * t_real - c_imag * t_imag;
      sum_imag += c_real * t_imag + c_imag * t_real;
    end
    if (zero) begin
      return '0;
    end
    if (sum_real[10:0] == 11'h400 || sum_imag[10:0] == 11'h400) begin
      rounding_ties++;
    end
    out_real = round_saturate(sum_real);
    out_imag = round_saturate(sum_imag);
    if (out_real == 16'h7fff || out_real == 16'h8000 || out_imag == 16'h7fff || out_imag == 16'h8000) begin
      saturated_outputs++;
    end
    return {out_real, out_imag};
  endfunction

  // One accepted sample, processed in the cycle after its acceptance like
  // the input register of the engine.
  task automatic model_sample(logic [31:0] data, logic first, longint accepted);
    int position;
    bit aligned_now;
    position    = first ? 0 : model_position;
    aligned_now = model_aligned | first;
    if (model_aligned && (first != (model_position == 0))) begin
      expected_errors++;
    end
    if (first && (model_position % 4) != 0) begin
      bin_count = 0;
    end
    if (aligned_now && position % 64 == 0) begin
      expected_reads++;
      if (position == 0 && model_fresh && !model_running) begin
        model_active = !model_active;
        model_fresh  = 0;
      end
      model_subband_bank = model_active;
      model_subband_zero = !model_valid[model_active];
    end
    model_position = position;
    model_aligned  = aligned_now;
    bin_data[position % 4] = data;
    bin_time[position % 4] = accepted;
    if (position % 4 == 0) begin
      bin_count = 0;
      bin_frame = aligned_now && position < 4;
    end
    bin_count++;
    if (position % 4 == 3 && bin_count == 4) begin
      for (int row = 0; row < 4; row++) begin
        expected_t item;
        item.data     = column_output(row, !aligned_now || model_subband_zero);
        item.first    = bin_frame && row == 0;
        item.accepted = bin_time[row];
        item.start    = bin_time[0];
        item.bin      = bin_serial;
        expected.push_back(item);
      end
      bin_serial++;
    end
    model_position = (position + 1) % FRAME;
  endtask

  // ---------------------------------------------------------------
  // Coefficient refresh, driven like the inversion engine
  // ---------------------------------------------------------------
  task automatic refresh(int style);
    int shadow;
    shadow = !model_active;
    @(negedge clk);
    refresh_start = 1'b1;
    @(negedge clk);
    refresh_start = 1'b0;
    for (int k = 0; k < 256; k++) begin
      int kind;
      kind = (style + k) % 4;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          int signed c_real;
          int signed c_imag;
          case (kind)
            0: begin
              c_real = $signed(14'($urandom));
              c_imag = $signed(14'($urandom));
            end
            1: begin
              c_real = $signed(12'($urandom)) / 4;
              c_imag = $signed(12'($urandom)) / 4;
            end
            2: begin
              c_real = (i == j) ? 2048 : 0;
              c_imag = 0;
            end
            default: begin
              c_real = ($urandom % 2) ? 8191 : -8192;
              c_imag = ($urandom % 2) ? 8191 : -8192;
            end
          endcase
          bank_real[shadow][k][i][j] = c_real;
          bank_imag[shadow][k][i][j] = c_imag;
        end
        coef_wr_en   = 1'b1;
        coef_wr_row  = 2'(i);
        coef_wr_addr = 8'(k);
        coef_wr_last = (k == 255) && (i == 3);
        for (int j = 0; j < 4; j++) begin
          coef_wr_data[28*j +: 28] = {14'(bank_real[shadow][k][i][j]), 14'(bank_imag[shadow][k][i][j])};
        end
        @(negedge clk);
        coef_wr_en   = 1'b0;
        coef_wr_last = 1'b0;
        if ($urandom % 4 == 0) begin
          @(negedge clk);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Target source
  // ---------------------------------------------------------------
  longint cycle         = 0;
  int     stall_left    = 0;
  bit     accepted_now  = 0;
  int     source_index  = 0;
  int     source_limit;
  int     source_pos    = 0;
  bit     source_done   = 0;
  int     last_first    = 0;

  function automatic logic [31:0] random_sample();
    case ($urandom % 8)
      0:       return 32'h7fff_8000;
      1:       return 32'h8000_7fff;
      2:       return {16'($urandom % 64), 16'($urandom % 64)};
      default: return $urandom;
    endcase
  endfunction

  task automatic next_sample();
    tgt_data  = random_sample();
    tgt_first = 1'b0;
    if (source_index < unaligned) begin
      source_pos = 1;
    end else if (source_index == unaligned) begin
      tgt_first  = 1'b1;
      source_pos = 0;
    end else begin
      tgt_first = (source_pos == 0);
      if (framing_edits != 0 && $urandom % framing_edits == 0) begin
        case ($urandom % 3)
          0: begin
            tgt_first  = 1'b1;
            source_pos = 0;
          end
          1: tgt_first = 1'b0;
          default: begin
            tgt_first  = 1'b1;
            source_pos = 0;
            last_first = 2;
          end
        endcase
      end
      if (last_first > 0) begin
        last_first--;
        tgt_first  = 1'b1;
        source_pos = 0;
      end
    end
    source_pos = (source_pos + 1) % FRAME;
    source_index++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (!tgt_valid || accepted_now) begin
        if (source_index >= source_limit) begin
          tgt_valid   = 1'b0;
          source_done = 1;
        end else if (gap_percent != 0 && $urandom % 100 < gap_percent) begin
          tgt_valid = 1'b0;
        end else begin
          tgt_valid = 1'b1;
          next_sample();
        end
      end
      if (stall_left > 0) begin
        stall_left--;
        ifft_ready = 1'b0;
      end else if (long_stalls != 0 && $urandom % 400 == 0) begin
        stall_left = 1 + $urandom % 40;
        ifft_ready = 1'b0;
      end else begin
        ifft_ready = ($urandom % 100) >= stall_percent;
      end
    end
  end

  // ---------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------
  int     errors           = 0;
  int     transfers        = 0;
  int     frame_errors     = 0;
  int     reads            = 0;
  int     firsts           = 0;
  int     reference_count  = 0;
  int     latency_min      = 1000;
  int     latency_max      = 0;
  int     other_max        = 0;
  int     fifo_max         = 0;
  bit     ready_previous   = 0;
  int     port_phase       = 0;
  longint ready_high_since = 0;
  bit          pending_valid = 0;
  logic [31:0] pending_data;
  logic        pending_first;
  longint      pending_time;
  longint      bin_start_time;
  int          bin_gaps;

  // Per bin: whether its four samples came in consecutive cycles with
  // ifft_ready high from the cycle before the first one.
  bit bin_reference [int];
  longint last_accept = 0;
  int     run_length  = 0;

  always @(posedge clk) begin
    cycle++;
    accepted_now = tgt_valid && tgt_ready;

    if (!ifft_ready) begin
      ready_high_since = cycle;
    end

    if (rst_n) begin
      if (refresh_done) begin
        model_valid[!model_active] = 1;
        model_fresh   = 1;
        model_running = 0;
      end
      if (pending_valid) begin
        model_sample(pending_data, pending_first, pending_time);
        pending_valid = 0;
      end
      if (refresh_start) begin
        model_valid[!model_active] = 0;
        model_fresh   = 0;
        model_running = 1;
      end

      if (coef_rd_en) begin
        reads++;
      end
      if (tgt_frame_err) begin
        frame_errors++;
      end

      if (tgt_ready != ready_previous && port_phase != 0) begin
        errors++;
        $display("ERROR cycle %0d: tgt_ready changed inside a bin", cycle);
      end
      ready_previous = tgt_ready;

      if (accepted_now) begin
        pending_valid = 1;
        pending_data  = tgt_data;
        pending_first = tgt_first;
        pending_time  = cycle;
        port_phase    = tgt_first ? 1 : (port_phase + 1) % 4;
        if (tgt_first || port_phase == 1) begin
          bin_start_time = cycle;
          bin_gaps = (ready_high_since < cycle - 1) ? 0 : 1;
        end else if (cycle != last_accept + 1) begin
          bin_gaps = 1;
        end
        if (port_phase == 0) begin
          bin_reference[bin_serial] = (bin_gaps == 0);
        end
        last_accept = cycle;
      end

      if (u_apply.u_output.count > fifo_max) begin
        fifo_max = u_apply.u_output.count;
      end

      if (ifft_valid && ifft_ready) begin
        transfers++;
        if (ifft_first) begin
          firsts++;
        end
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: unexpected output %h", cycle, ifft_data);
        end else begin
          expected_t item;
          int latency;
          item = expected.pop_front();
          latency = int'(cycle - item.accepted);
          if (ifft_data !== item.data || ifft_first !== item.first) begin
            errors++;
            if (errors < 10) begin
              $display("ERROR cycle %0d: bin %0d got %h/%0b expected %h/%0b", cycle, item.bin,
                       ifft_data, ifft_first, item.data, item.first);
            end
          end
          if (reference_bin(item) && ready_high_since < item.start - 1) begin
            reference_count++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end else if (latency > other_max) begin
            other_max = latency;
          end
        end
      end
    end
  end

  function automatic bit reference_bin(expected_t item);
    return bin_reference.exists(item.bin) && bin_reference[item.bin];
  endfunction

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($value$plusargs("long_stalls=%d", long_stalls));
    void'($value$plusargs("framing=%d", framing_edits));
    void'($value$plusargs("unaligned=%d", unaligned));
    void'($urandom(seed));
    source_limit = unaligned + frames * FRAME + 7;

    rst_n         = 1'b0;
    tgt_valid     = 1'b0;
    tgt_first     = 1'b0;
    tgt_data      = '0;
    ifft_ready    = 1'b1;
    coef_wr_en    = 1'b0;
    coef_wr_row   = '0;
    coef_wr_addr  = '0;
    coef_wr_data  = '0;
    coef_wr_last  = 1'b0;
    refresh_start = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // First refresh lands in frame 0, so frame 1 uses bank 1. The second
    // lands in frame 2, so frame 3 switches back to new bank 0 contents.
    repeat (unaligned + 3000) @(negedge clk);
    refresh(0);
    wait (cycle > unaligned + 2 * FRAME + 3000);
    refresh(1);

    wait (source_done);
    repeat (2000) @(negedge clk);
    ifft_ready = 1'b1;
    stall_left = 0;
    repeat (100) @(negedge clk);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d samples never came out", expected.size());
    end
    if (frame_errors != expected_errors) begin
      errors++;
      $display("ERROR: %0d framing flags, expected %0d", frame_errors, expected_errors);
    end
    if (reads != expected_reads) begin
      errors++;
      $display("ERROR: %0d coefficient reads, expected %0d", reads, expected_reads);
    end
    if (reference_count == 0 || latency_min != LATENCY || latency_max != LATENCY) begin
      errors++;
      $display("ERROR: reference latency %0d to %0d over %0d samples", latency_min, latency_max, reference_count);
    end
    $display("transfers %0d  frame starts %0d  framing flags %0d  reads %0d", transfers, firsts, frame_errors, reads);
    $display("latency %0d to %0d over %0d reference samples, worst other %0d", latency_min, latency_max,
             reference_count, other_max);
    $display("saturated outputs %0d  rounding ties %0d  FIFO peak %0d", saturated_outputs, rounding_ties, fifo_max);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
