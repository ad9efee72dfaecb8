// ------------------------------------------------------------------
// albion_ota_tb.sv - self-checking top-level testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module albion_ota_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int FRAME           = 16384;
  localparam int SUBBAND_SAMPLES = 64;
  localparam int REPEAT          = 4 * FRAME;
  localparam int SETS            = 13;
  localparam int CHAMBERS        = 7;
  localparam int SET_WORDS       = 1025;
  localparam int CHAMBER_WORDS   = 4354;
  localparam int TAGS            = 4096;

  localparam logic [5:0] REG_ID           = 6'h00;
  localparam logic [5:0] REG_CONTROL      = 6'h01;
  localparam logic [5:0] REG_SWAP_MODE    = 6'h02;
  localparam logic [5:0] REG_LAMBDA       = 6'h03;
  localparam logic [5:0] REG_PILOT        = 6'h04;
  localparam logic [5:0] REG_STATUS       = 6'h05;
  localparam logic [5:0] REG_REFRESH_TIME = 6'h06;

  localparam logic [31:0] ID_VALUE     = 32'h414C4F54;
  localparam logic [15:0] LAMBDA_RESET = 16'h0040;

  localparam int PHASE_IDLE      = 0;
  localparam int PHASE_WAITING   = 1;
  localparam int PHASE_MEASURING = 2;
  localparam int PHASE_REFRESH   = 3;

  localparam logic [31:0] ST_TARGET_FRAMING = 32'h100;
  localparam logic [31:0] ST_PILOT_FRAMING  = 32'h200;
  localparam logic [31:0] ST_PILOT_SAT      = 32'h400;
  localparam logic [31:0] ST_COEF_SAT       = 32'h800;
  localparam logic [31:0] ST_REFUSED        = 32'h1000;
  localparam logic [31:0] ST_STICKY         = 32'h1F00;

  // coefficient sets of tests/cases, 0 stands for zero output
  localparam int SET_ZERO     = 0;
  localparam int SET_A        = 1;
  localparam int SET_B        = 2;
  localparam int SET_IDENT    = 3;
  localparam int SET_LEVEL24  = 4;
  localparam int SET_DELAYS   = 5;
  localparam int SET_A_LAMBDA = 6;
  localparam int SET_A_N4     = 7;
  localparam int SET_A_N2     = 8;
  localparam int SET_A_PSAT   = 9;
  localparam int SET_WEAK     = 10;
  localparam int SET_COND     = 11;
  localparam int SET_COND_SH7 = 12;

  localparam int MEAS_IDLE = 0;
  localparam int MEAS_WAIT = 1;
  localparam int MEAS_RUN  = 2;
  localparam int MEAS_DONE = 3;

  // edges from the last pilot sample of a measurement to the start of phase 3
  localparam int REFRESH_DELAY = 8;

  // ------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------

  string test = "workload";
  int    seed = 1;
  real   period_ns = 1.16257;
  real   reg_period_ns = 10.0;
  real   reg_phase_ns = 3.1;
  real   reg_drift_ps = 0.0;
  int    max_errors = 5;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic        clk_main = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_main_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        tgt_valid = 1'b0;
  logic        tgt_ready;
  logic        tgt_first = 1'b0;
  logic [31:0] tgt_data = '0;
  logic        ifft_valid;
  logic        ifft_ready = 1'b0;
  logic        ifft_first;
  logic [31:0] ifft_data;
  logic        plt_valid = 1'b0;
  logic        plt_ready;
  logic        plt_first = 1'b0;
  logic [31:0] plt_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  albion_ota dut (
    .clk_main   (clk_main),
    .rst_main_n (rst_main_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .tgt_valid  (tgt_valid),
    .tgt_ready  (tgt_ready),
    .tgt_first  (tgt_first),
    .tgt_data   (tgt_data),
    .ifft_valid (ifft_valid),
    .ifft_ready (ifft_ready),
    .ifft_first (ifft_first),
    .ifft_data  (ifft_data),
    .plt_valid  (plt_valid),
    .plt_ready  (plt_ready),
    .plt_first  (plt_first),
    .plt_data   (plt_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks and cycle counters
  // ------------------------------------------------------------------

  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    void'($value$plusargs("reg_drift_ps=%f", reg_drift_ps));
    void'($value$plusargs("max_errors=%d", max_errors));
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk_main = 1'b1;
      #(period_ns / 2.0) clk_main = 1'b0;
    end
  end

  // The register clock slides against clk_main by reg_drift_ps every cycle.
  initial begin
    #(reg_phase_ns + 0.001);
    forever begin
      #((reg_period_ns + reg_drift_ps / 1000.0) / 2.0) clk_reg = 1'b1;
      #((reg_period_ns + reg_drift_ps / 1000.0) / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_main) cycle <= cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------

  int errors = 0;

  // Port checks start with the first reset, because the design may power up in any state.
  bit checks_on = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [111:0] coef_flat [SETS * SET_WORDS];
  logic [31:0]  chamber_flat [CHAMBERS * CHAMBER_WORDS];
  logic [111:0] coef_file [SET_WORDS];
  logic [31:0]  chamber_file [CHAMBER_WORDS];
  logic [263:0] apply_vectors [64];

  function automatic string set_name(input int set);
    case (set)
      SET_A:        return "a";
      SET_B:        return "b";
      SET_IDENT:    return "ident";
      SET_LEVEL24:  return "level24";
      SET_DELAYS:   return "delays";
      SET_A_LAMBDA: return "a_lambda";
      SET_A_N4:     return "a_n4";
      SET_A_N2:     return "a_n2";
      SET_A_PSAT:   return "a_psat";
      SET_WEAK:     return "weak";
      SET_COND:     return "cond";
      SET_COND_SH7: return "cond_sh7";
      default:      return "zero";
    endcase
  endfunction

  function automatic string chamber_name(input int chamber);
    case (chamber)
      0:       return "rand0";
      1:       return "rand1";
      2:       return "ident";
      3:       return "level24";
      4:       return "delays";
      5:       return "weak";
      default: return "cond";
    endcase
  endfunction

  function automatic logic [31:0] set_meta(input int set);
    return coef_flat[set * SET_WORDS + 1024][31:0];
  endfunction

  function automatic logic [15:0] meta_lambda(input int set);
    return set_meta(set)[15:0];
  endfunction

  function automatic int meta_shift(input int set);
    return int'(set_meta(set)[19:16]);
  endfunction

  function automatic int meta_log2n(input int set);
    return int'(set_meta(set)[22:20]);
  endfunction

  function automatic int meta_chamber(input int set);
    return int'(set_meta(set)[31:28]);
  endfunction

  function automatic logic [31:0] meta_flags(input int set);
    return (set_meta(set)[24] ? ST_PILOT_SAT : 32'h0) | (set_meta(set)[23] ? ST_COEF_SAT : 32'h0);
  endfunction

  // ------------------------------------------------------------------
  // Apply reference
  // ------------------------------------------------------------------

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] expected_sample(input int set, input int subband, input int row,
                                                  input logic [127:0] t);
    logic [111:0] coefficients;
    longint acc_re;
    longint acc_im;
    longint c_re;
    longint c_im;
    longint t_re;
    longint t_im;
    if (set == SET_ZERO) return 32'h0;
    coefficients = coef_flat[set * SET_WORDS + subband * 4 + row];
    acc_re = 0;
    acc_im = 0;
    for (int j = 0; j < 4; j++) begin
      c_re = longint'($signed(coefficients[28 * j + 14 +: 14]));
      c_im = longint'($signed(coefficients[28 * j +: 14]));
      t_re = longint'($signed(t[32 * j + 16 +: 16]));
      t_im = longint'($signed(t[32 * j +: 16]));
      acc_re += c_re * t_re - c_im * t_im;
      acc_im += c_re * t_im + c_im * t_re;
    end
    return {saturate16((acc_re + 1024) >>> 11), saturate16((acc_im + 1024) >>> 11)};
  endfunction

  // ------------------------------------------------------------------
  // Pilot reference
  // ------------------------------------------------------------------

  function automatic int quadrant(input int b);
    case (b)
      0, 1, 8, 9:    return 1;
      2, 3, 14, 15:  return 2;
      4, 5, 12, 13:  return 3;
      default:       return 4;
    endcase
  endfunction

  function automatic logic [31:0] pilot_sample(input int chamber, input int k, input int b,
                                               input int r, input int p, input int repetition);
    logic [31:0] a;
    logic [31:0] phase;
    longint a_re;
    longint a_im;
    longint p_re;
    longint p_im;
    longint v_re;
    longint v_im;
    longint x_re;
    longint x_im;
    int base;
    base = chamber * CHAMBER_WORDS;
    a = chamber_flat[base + k * 16 + r * 4 + p];
    phase = chamber_flat[base + 4096 + b * 16 + r * 4 + p];
    a_re = longint'($signed(a[31:16]));
    a_im = longint'($signed(a[15:0]));
    p_re = longint'($signed(phase[31:16]));
    p_im = longint'($signed(phase[15:0]));
    v_re = (a_re * p_re - a_im * p_im + 8192) >>> 14;
    v_im = (a_re * p_im + a_im * p_re + 8192) >>> 14;
    case (quadrant(b))
      1: begin x_re = v_re;  x_im = v_im;  end
      2: begin x_re = -v_im; x_im = v_re;  end
      3: begin x_re = -v_re; x_im = -v_im; end
      default: begin x_re = v_im; x_im = -v_re; end
    endcase
    if (chamber_flat[base + 4352][0]) begin
      x_re += longint'((k + b + 2 * r + 3 * p + 5 * repetition) % 7 - 3);
      x_im += longint'((k + 3 * b + r + 2 * p + 3 * repetition) % 5 - 2);
    end
    return {x_re[15:0], x_im[15:0]};
  endfunction

  // ------------------------------------------------------------------
  // Loading and self-check of the references
  // ------------------------------------------------------------------

  task automatic load_cases();
    logic [31:0] checksum;
    logic [31:0] word;
    logic [127:0] t;
    int n;
    for (int set = 0; set < SETS; set++) begin
      for (int i = 0; i < SET_WORDS; i++) coef_flat[set * SET_WORDS + i] = '0;
      if (set != SET_ZERO) begin
        $readmemh({"tests/cases/coef_", set_name(set), ".hex"}, coef_file);
        for (int i = 0; i < SET_WORDS; i++) coef_flat[set * SET_WORDS + i] = coef_file[i];
      end
    end
    for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
      $readmemh({"tests/cases/chamber_", chamber_name(chamber), ".hex"}, chamber_file);
      for (int i = 0; i < CHAMBER_WORDS; i++) chamber_flat[chamber * CHAMBER_WORDS + i] = chamber_file[i];
    end
    $readmemh("tests/cases/apply_check.hex", apply_vectors);

    // pilot formula against the generator
    for (int chamber = 0; chamber < CHAMBERS; chamber++) begin
      checksum = '0;
      n = 0;
      for (int repetition = 0; repetition < 2; repetition++) begin
        for (int p = 0; p < 4; p++) begin
          for (int position = 0; position < FRAME; position++) begin
            word = pilot_sample(chamber, position / 64, (position / 4) % 16, position % 4, p, repetition);
            checksum = checksum + word * (2 * n + 1);
            n++;
          end
        end
      end
      if (checksum !== chamber_flat[chamber * CHAMBER_WORDS + 4353]) begin
        fail($sformatf("pilot formula of chamber %s: checksum %h, file %h", chamber_name(chamber),
                       checksum, chamber_flat[chamber * CHAMBER_WORDS + 4353]));
      end
    end

    // apply arithmetic against the generator
    for (int v = 0; v < 64; v++) begin
      t = apply_vectors[v][255:128];
      t = {t[31:0], t[63:32], t[95:64], t[127:96]};
      for (int i = 0; i < 4; i++) begin
        word = expected_sample(SET_A, int'(apply_vectors[v][263:256]), i, t);
        if (word !== apply_vectors[v][127 - 32 * i -: 32]) begin
          fail($sformatf("apply reference vector %0d row %0d: %h, file %h", v, i, word,
                         apply_vectors[v][127 - 32 * i -: 32]));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] test_rng = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    return xorshift(test_rng) % limit;
  endfunction

  // ------------------------------------------------------------------
  // Bank expectation, set by the test sequences
  // ------------------------------------------------------------------

  // Frames started while ref_may is set may use either set; ref_must
  // demands the new one. The output checker decides from the data.
  int ref_cur  = SET_ZERO;
  int ref_next = SET_ZERO;
  bit ref_may  = 1'b0;
  bit ref_must = 1'b0;

  typedef struct packed {
    logic [7:0] old_set;
    logic [7:0] new_set;
    logic       may;
    logic       must;
    logic [63:0] start_cycle;
  } tag_t;

  tag_t frame_tags [TAGS];

  // ------------------------------------------------------------------
  // Target source and input reference
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [31:0]  frame;
    logic [7:0]   subband;
    logic         first;
    logic         zero;
    logic [127:0] t;
    logic [255:0] accepted;
  } bin_t;

  bin_t expected_bins [$];

  bit   tgt_enable = 1'b0;
  int   tgt_gap_permille = 0;
  bit   tgt_gap_in_bin = 1'b0;
  bit   tgt_inject_first = 1'b0;
  bit   tgt_drop_first = 1'b0;
  bit   tgt_first_always = 1'b0;
  bit   tgt_withdraw = 1'b0;
  int   tgt_position = 0;
  logic [31:0] tgt_rng = 32'h0BAD_F00D;

  bit     aligned = 1'b0;
  int     position = 0;
  int     bin_fill = 0;
  bin_t   bin_build;
  int     frame_count = 0;
  bit     exp_tgt_flag = 1'b0;
  longint accepted_targets = 0;

  function automatic logic [31:0] target_word(inout logic [31:0] state);
    logic [31:0] word;
    logic [3:0] scale;
    word = xorshift(state);
    scale = xorshift(state)[3:0];
    if (scale < 8) begin
      word = {16'($signed(word[31:16]) >>> scale), 16'($signed(word[15:0]) >>> scale)};
    end
    return word;
  endfunction

  task automatic reference_accept(input logic [31:0] word, input logic first);
    if (first) begin
      if (aligned && position != 0) exp_tgt_flag = 1'b1;
      bin_fill = 0;
      aligned = 1'b1;
      position = 0;
    end else if (aligned && position == 0) begin
      exp_tgt_flag = 1'b1;
    end

    if (aligned && position == 0) begin
      frame_count++;
      frame_tags[frame_count % TAGS] = '{old_set: 8'(ref_cur), new_set: 8'(ref_next), may: ref_may,
                                          must: ref_must, start_cycle: 64'(cycle)};
    end

    if (bin_fill == 0) begin
      bin_build = '0;
      bin_build.frame = aligned ? 32'(frame_count) : 32'hFFFF_FFFF;
      bin_build.subband = 8'(position / SUBBAND_SAMPLES);
      bin_build.first = aligned && position == 0;
      bin_build.zero = !aligned;
    end
    bin_build.t[32 * bin_fill +: 32] = word;
    bin_build.accepted[64 * bin_fill +: 64] = 64'(cycle);
    bin_fill++;
    if (aligned) position = (position + 1) % FRAME;
    if (bin_fill == 4) begin
      expected_bins.push_back(bin_build);
      bin_fill = 0;
    end
  endtask

  task automatic reference_main_reset();
    aligned = 1'b0;
    position = 0;
    bin_fill = 0;
    exp_tgt_flag = 1'b0;
  endtask

  always @(posedge clk_main) begin
    bit offer;
    logic first;
    if (checks_on && bin_fill != 0 && tgt_ready !== 1'b1 && main_run_edges > 4) begin
      fail($sformatf("tgt_ready low with %0d samples of a bin accepted", bin_fill));
    end
    if (tgt_valid && tgt_ready) begin
      accepted_targets++;
      reference_accept(tgt_data, tgt_first);
      tgt_valid <= 1'b0;
    end
    if (tgt_withdraw) begin
      tgt_valid <= 1'b0;
      tgt_withdraw = 1'b0;
    end else if (!(tgt_valid && !tgt_ready)) begin
      // a stopped source still finishes its bin
      offer = tgt_enable || (tgt_position % 4 != 0 && !tgt_first_always);
      if (offer && tgt_gap_permille > 0 && (tgt_gap_in_bin || tgt_position % 4 == 0)) begin
        offer = (xorshift(tgt_rng) % 1000) >= tgt_gap_permille;
      end
      if (offer) begin
        if (tgt_inject_first) begin
          tgt_position = 0;
          tgt_inject_first = 1'b0;
        end
        first = tgt_position == 0 || tgt_first_always;
        if (tgt_position == 0 && tgt_drop_first) begin
          first = 1'b0;
          tgt_drop_first = 1'b0;
        end
        tgt_valid <= 1'b1;
        tgt_first <= first;
        tgt_data <= target_word(tgt_rng);
        tgt_position = tgt_first_always ? 1 : (tgt_position + 1) % FRAME;
      end
    end
  end

  // ------------------------------------------------------------------
  // IFFT sink and output checker
  // ------------------------------------------------------------------

  int     ifft_mode = 0;          // 0 ready, 1 random, 2 bursts, 3 low until ready_from
  longint ready_from = 0;
  longint hold_due = -1;
  longint hold_end = -1;
  int     ifft_ready_permille = 500;
  logic [31:0] sink_rng = 32'h5EED_1234;
  int     burst_left = 0;
  bit     burst_level = 1'b1;
  longint last_ready_low = -1000;
  longint outputs_seen = 0;
  int     out_stream = 0;
  int     out_frame = -1;
  bit     cand_old = 1'b0;
  bit     cand_new = 1'b0;
  tag_t   out_tag;
  int     swaps_seen = 0;
  int     swap_to_set = SET_ZERO;
  longint latency = -1;
  longint latency_bins = 0;
  int     flush_edges = 0;
  logic   held_valid = 1'b0;
  logic   held_first = 1'b0;
  logic [31:0] held_data = '0;
  int     main_reset_edges = 0;
  int     main_run_edges = 0;
  longint nonzero_outputs = 0;
  longint zero_outputs = 0;

  task automatic check_output(input logic [31:0] data, input logic first);
    bin_t bin;
    logic [31:0] want_old;
    logic [31:0] want_new;
    logic [31:0] want;
    bit prev_old;
    bit prev_new;
    bit latency_ok;
    longint seen_latency;

    if (expected_bins.size() == 0) begin
      fail($sformatf("output %h with no sample outstanding", data));
      return;
    end
    bin = expected_bins[0];

    if (bin.zero) begin
      want = 32'h0;
      if (data !== want) fail($sformatf("unaligned bin gave %h, want 0", data));
    end else begin
      if (int'(bin.frame) != out_frame) begin
        out_frame = int'(bin.frame);
        out_tag = frame_tags[out_frame % TAGS];
        cand_old = !out_tag.may || (!out_tag.must && !(swap_to_set == int'(out_tag.new_set)
                                                       && swaps_seen > 0 && out_tag.old_set != out_tag.new_set));
        cand_new = out_tag.may;
        if (out_tag.old_set == out_tag.new_set) cand_new = 1'b0;
        if (!cand_old && !cand_new) cand_old = 1'b1;
      end
      want_old = expected_sample(int'(out_tag.old_set), int'(bin.subband), out_stream, bin.t);
      want_new = expected_sample(int'(out_tag.new_set), int'(bin.subband), out_stream, bin.t);
      prev_old = cand_old;
      prev_new = cand_new;
      if (cand_old && data !== want_old) cand_old = 1'b0;
      if (cand_new && data !== want_new) cand_new = 1'b0;
      if (!cand_old && !cand_new) begin
        fail($sformatf("frame %0d sub-band %0d stream %0d: seen %h, want%s%s", out_frame, bin.subband,
                       out_stream, data,
                       prev_old ? $sformatf(" %h (set %s)", want_old, set_name(int'(out_tag.old_set))) : "",
                       prev_new ? $sformatf(" %h (set %s)", want_new, set_name(int'(out_tag.new_set))) : ""));
        cand_old = prev_old;
        cand_new = prev_new;
      end else if (cand_new && !cand_old && swap_to_set != int'(out_tag.new_set)) begin
        swaps_seen++;
        swap_to_set = int'(out_tag.new_set);
        $display("note: swap to set %s seen in frame %0d started at cycle %0d", set_name(swap_to_set),
                 out_frame, out_tag.start_cycle);
      end
      if (data != 0) nonzero_outputs++;
      else if (want_old != 0 && want_new != 0) zero_outputs++;
    end

    if (first !== (bin.first && out_stream == 0)) begin
      fail($sformatf("ifft_first %b on stream %0d of sub-band %0d bin start %b", first, out_stream,
                     bin.subband, bin.first));
    end

    // latency of bins accepted back to back with ifft_ready high
    latency_ok = bin.accepted[64 * 3 +: 64] == bin.accepted[63:0] + 3
                 && last_ready_low < longint'(bin.accepted[63:0]) - 32;
    if (latency_ok) begin
      seen_latency = cycle - longint'(bin.accepted[64 * out_stream +: 64]);
      if (latency < 0) latency = seen_latency;
      else if (seen_latency != latency) begin
        fail($sformatf("latency %0d, earlier %0d", seen_latency, latency));
      end
      if (out_stream == 3) latency_bins++;
    end

    out_stream++;
    if (out_stream == 4) begin
      out_stream = 0;
      void'(expected_bins.pop_front());
    end
  endtask

  always @(posedge clk_main) begin
    if (!rst_main_n) main_reset_edges++;
    else main_reset_edges = 0;
    if (rst_main_n) main_run_edges++;
    else main_run_edges = 0;

    // ready and valid pins while the main reset is asserted
    if (checks_on && !rst_main_n && tgt_ready === 1'b1) fail("tgt_ready high during main reset");
    if (checks_on && !rst_main_n && plt_ready === 1'b1) fail("plt_ready high during main reset");
    if (checks_on && main_reset_edges > 1 && ifft_valid !== 1'b0) fail("ifft_valid not low during main reset");
    if (checks_on && main_run_edges > 8 && plt_ready !== 1'b1) fail("plt_ready low out of reset");
    if (checks_on && main_run_edges > 8 && cycle - last_ready_low > 64 && tgt_ready !== 1'b1) begin
      fail("tgt_ready low with no backlog");
    end

    // valid/ready source must hold its sample
    if (checks_on && held_valid && main_run_edges > 1) begin
      if (ifft_valid !== 1'b1 || ifft_data !== held_data || ifft_first !== held_first) begin
        fail($sformatf("ifft sample %h not held while ifft_ready low", held_data));
      end
    end
    held_valid = ifft_valid === 1'b1 && !ifft_ready && rst_main_n;
    held_data = ifft_data;
    held_first = ifft_first;

    if (checks_on && main_reset_edges <= 1 && ifft_valid === 1'b1 && ifft_ready) begin
      outputs_seen++;
      check_output(ifft_data, ifft_first);
    end
    if (main_reset_edges == 1) begin
      expected_bins.delete();
      out_stream = 0;
      out_frame = -1;
    end

    // a bin that falls due while ifft_ready is low is offered all the same
    if (checks_on && hold_due >= 0 && cycle >= hold_due && cycle <= hold_end && ifft_valid !== 1'b1) begin
      fail($sformatf("ifft_valid low %0d cycles after a held bin was due", cycle - hold_due));
    end

    if (!ifft_ready) last_ready_low = cycle;
    case (ifft_mode)
      0: ifft_ready <= 1'b1;
      1: ifft_ready <= (xorshift(sink_rng) % 1000) < ifft_ready_permille;
      3: ifft_ready <= cycle + 1 >= ready_from;
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? 1 + int'(xorshift(sink_rng) % 400) : 1 + int'(xorshift(sink_rng) % 40);
        end
        burst_left--;
        ifft_ready <= burst_level || (xorshift(sink_rng) % 1000) < 100;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Pilot source and measurement tracking
  // ------------------------------------------------------------------

  bit     plt_enable = 1'b0;
  int     plt_gap_permille = 0;
  bit     plt_inject_first = 1'b0;
  bit     plt_drop_first = 1'b0;
  bit     plt_restart = 1'b0;
  int     plt_chamber = 0;
  int     plt_position = 0;
  int     plt_probe = 0;
  int     plt_repetition = 0;
  logic [31:0] plt_rng = 32'hC0FF_EE11;

  int     meas_state = MEAS_IDLE;
  longint meas_count = 0;
  longint meas_total = REPEAT;
  longint meas_last_cycle = 0;
  bit     exp_plt_flag = 1'b0;

  always @(posedge clk_main) begin
    bit offer;
    logic first;
    if (plt_valid && plt_ready) begin
      first = plt_first;
      if (first && meas_state == MEAS_WAIT) begin
        meas_state = MEAS_RUN;
        meas_count = 0;
      end else if (first && meas_state == MEAS_RUN && meas_count % REPEAT != 0) begin
        exp_plt_flag = 1'b1;
        meas_count = 0;
      end
      if (meas_state == MEAS_RUN) begin
        meas_count++;
        if (meas_count == meas_total) begin
          meas_state = MEAS_DONE;
          meas_last_cycle = cycle;
        end
      end
      plt_valid <= 1'b0;
    end
    if (!(plt_valid && !plt_ready)) begin
      offer = plt_enable;
      if (offer && plt_gap_permille > 0) offer = (xorshift(plt_rng) % 1000) >= plt_gap_permille;
      if (offer) begin
        first = 1'b0;
        if (plt_inject_first) begin
          plt_position = 0;
          plt_probe = 0;
          plt_repetition = 0;
          plt_inject_first = 1'b0;
          first = 1'b1;
        end else if (plt_position == 0 && plt_probe == 0) begin
          first = !plt_drop_first;
          plt_drop_first = 1'b0;
          if (plt_restart) plt_repetition = 0;
          plt_restart = 1'b0;
        end
        plt_valid <= 1'b1;
        plt_first <= first;
        plt_data <= pilot_sample(plt_chamber, plt_position / 64, (plt_position / 4) % 16,
                                 plt_position % 4, plt_probe, plt_repetition);
        plt_position++;
        if (plt_position == FRAME) begin
          plt_position = 0;
          plt_probe = (plt_probe + 1) % 4;
          if (plt_probe == 0) plt_repetition++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Register master
  // ------------------------------------------------------------------

  longint req_cycle = 0;
  longint ack_cycle = 0;
  longint ack_reg_cycle = 0;
  bit     reg_aborted = 1'b0;
  longint main_assert_reg_cycle = -100;
  int     reset_pulses = 0;

  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge clk_reg) begin
    if (checks_on && !rst_reg_n && reg_ack === 1'b1) fail("reg_ack high during register reset");
    if (checks_on && ack_before && reg_ack === 1'b1 && reg_rdata !== rdata_before) begin
      fail("reg_rdata changed while reg_ack high");
    end
    ack_before = reg_ack === 1'b1;
    rdata_before = reg_rdata;
  end

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    int pulses;
    reg_aborted = 1'b0;
    pulses = reset_pulses;
    @(posedge clk_reg);
    while (!rst_reg_n) @(posedge clk_reg);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    req_cycle = cycle;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        reg_aborted = 1'b1;
        rdata = 'x;
        while (!rst_reg_n) @(posedge clk_reg);
        return;
      end
      if (wait_cycles == 2000) fail($sformatf("no reg_ack for address %h", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    ack_cycle = cycle;
    ack_reg_cycle = reg_cycle;
    // reg_ack is sampled one edge after it changes, so six edges read as seven
    if (wait_cycles > 7 && pulses == reset_pulses && rst_main_n) begin
      fail($sformatf("reg_ack rose %0d clk_reg cycles after reg_req", wait_cycles));
    end
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
      if (!rst_reg_n) break;
      if (wait_cycles == 2000) fail("reg_ack stuck high");
    end while (reg_ack !== 1'b0);
    if (wait_cycles > 7 && pulses == reset_pulses && rst_main_n) begin
      fail($sformatf("reg_ack fell %0d clk_reg cycles after reg_req", wait_cycles));
    end
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    while (reg_aborted) reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
    while (reg_aborted) reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: register %h reads %h, want %h under mask %h", what, address, data, want, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Status polling and calibration
  // ------------------------------------------------------------------

  logic [31:0] status = '0;
  longint last_refresh_poll = 0;
  longint first_idle_ack = 0;
  longint refresh_time = 0;
  longint refresh_time_max = 0;
  int     exp_active = 0;
  int     calibration_set = SET_ZERO;
  bit     swap_auto = 1'b1;

  task automatic poll_status();
    reg_read_word(REG_STATUS, status);
    if (ref_may && status[5]) ref_must = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_main);
  endtask

  task automatic wait_pilot_frame(input int probe);
    int guard;
    guard = 0;
    while (!(plt_probe == probe && plt_position > 200 && plt_position < FRAME - 3000)) begin
      @(posedge clk_main);
      guard++;
      if (guard > 8 * REPEAT) begin
        fail("pilot source stalled");
        return;
      end
    end
  endtask

  task automatic configure(input int set);
    reg_write_word(REG_LAMBDA, {16'h0, meta_lambda(set)});
    reg_write_word(REG_PILOT, {20'h0, 4'(meta_shift(set)), 5'h0, 3'(meta_log2n(set))});
  endtask

  // Start a calibration of set; the caller chooses the pilot frame.
  task automatic start_calibration(input int set, input int probe_frame);
    plt_chamber = meta_chamber(set);
    wait_pilot_frame(probe_frame);
    meas_total = longint'(REPEAT) << meta_log2n(set);
    plt_restart = 1'b1;
    meas_state = MEAS_WAIT;
    calibration_set = set;
    ref_next = set;
    if (swap_auto) ref_may = 1'b1;
    reg_write_word(REG_CONTROL, 32'h1);
  endtask

  // Poll until the refresh ends, then check REFRESH_TIME against the ports.
  task automatic finish_calibration();
    logic [31:0] data;
    int guard;
    guard = 0;
    do begin
      poll_status();
      if (status[1:0] == 2'(PHASE_REFRESH) || meas_state != MEAS_DONE) last_refresh_poll = req_cycle;
      guard++;
      if (guard > 60000) begin
        fail("calibration does not end");
        return;
      end
    end while (status[1:0] != 2'(PHASE_IDLE));
    first_idle_ack = ack_cycle;
    reg_read_word(REG_REFRESH_TIME, data);
    refresh_time = longint'(data);
    if (refresh_time > refresh_time_max) refresh_time_max = refresh_time;
    if (meas_state != MEAS_DONE) fail("calibration ended before the pilot frames were sent");
    if (meas_last_cycle + refresh_time > first_idle_ack || meas_last_cycle + refresh_time + 96 < last_refresh_poll) begin
      fail($sformatf("REFRESH_TIME %0d against ports: last pilot %0d, refresh seen until %0d, idle by %0d",
                     refresh_time, meas_last_cycle, last_refresh_poll, first_idle_ack));
    end
    if (status[3 + (1 - exp_active)] !== 1'b1) fail($sformatf("shadow bank not valid after refresh, status %h", status));
    meas_state = MEAS_IDLE;
    $display("note: set %s refreshed in %0d cycles, pilot frames ended at cycle %0d", set_name(calibration_set),
             refresh_time, meas_last_cycle);
  endtask

  // Wait for the output checker to see the swap to ref_next.
  task automatic wait_swap();
    int guard;
    guard = 0;
    while (!(swap_to_set == ref_next && swaps_seen > 0 && swap_to_set != ref_cur)) begin
      @(posedge clk_main);
      guard++;
      if (guard > 4 * FRAME + 2000) begin
        fail($sformatf("no swap to set %s", set_name(ref_next)));
        return;
      end
    end
    ref_cur = ref_next;
    ref_may = 1'b0;
    ref_must = 1'b0;
    exp_active = 1 - exp_active;
    expect_reg(REG_STATUS, 32'h0000_0024, {26'h0, 1'b0, 2'b0, 1'(exp_active), 2'b0}, "bank after swap");
  endtask

  task automatic calibrate(input int set, input int probe_frame);
    configure(set);
    start_calibration(set, probe_frame);
    finish_calibration();
  endtask

  // Mark the next pilot sample as the start of frame 0, so the measurement begins at once
  // rather than at the source's next frame of probe 0.
  task automatic start_calibration_now(input int set);
    configure(set);
    start_calibration(set, plt_position < FRAME - 4000 ? plt_probe : (plt_probe + 1) % 4);
    plt_restart = 1'b0;
    plt_inject_first = 1'b1;
    while (meas_state != MEAS_RUN) @(posedge clk_main);
  endtask

  task automatic calibrate_now(input int set);
    start_calibration_now(set);
    finish_calibration();
  endtask

  task automatic expect_status(input logic [7:0] want, input string what);
    poll_status();
    if ({2'b00, status[5:0]} !== want) fail($sformatf("%s: STATUS[5:0] reads %h, want %h", what, status[5:0], want));
  endtask

  // Check the sticky flags, clear the others and then all of them.
  task automatic check_sticky(input logic [31:0] want, input logic [31:0] care, input string what);
    expect_reg(REG_STATUS, care, want, what);
    reg_write_word(REG_STATUS, ~want);
    expect_reg(REG_STATUS, care, want, {what, ", after clearing the others"});
    reg_write_word(REG_STATUS, ST_STICKY);
    expect_reg(REG_STATUS, ST_STICKY, 32'h0, {what, ", after clearing"});
    exp_tgt_flag = 1'b0;
    exp_plt_flag = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  real min_reset_ns;

  task automatic on_main_reset();
    reference_main_reset();
    ref_cur = SET_ZERO;
    ref_next = SET_ZERO;
    ref_may = 1'b0;
    ref_must = 1'b0;
    swap_to_set = SET_ZERO;
    swaps_seen = 0;
    exp_active = 0;
    swap_auto = 1'b1;
    meas_state = MEAS_IDLE;
    main_assert_reg_cycle = reg_cycle;
    // the source restarts a whole number of bins before a frame start
    tgt_withdraw = 1'b1;
    tgt_position = (FRAME - 4 * int'(random_below(16))) % FRAME;
    tgt_inject_first = 1'b0;
    tgt_drop_first = 1'b0;
  endtask

  task automatic pulse_resets(input bit main, input bit register, input real length_ns, input real offset_ns);
    @(posedge clk_main);
    #(offset_ns);
    reset_pulses++;
    if (main) begin
      rst_main_n = 1'b0;
      on_main_reset();
    end
    if (register) rst_reg_n = 1'b0;
    #(length_ns);
    if (main) rst_main_n = 1'b1;
    if (register) rst_reg_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Common checks
  // ------------------------------------------------------------------

  task automatic check_register_map();
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    expect_reg(REG_SWAP_MODE, 32'hFFFF_FFFF, 32'h1, "SWAP_MODE reset");
    expect_reg(REG_LAMBDA, 32'hFFFF_FFFF, {16'h0, LAMBDA_RESET}, "LAMBDA reset");
    expect_reg(REG_PILOT, 32'hFFFF_FFFF, 32'h0, "PILOT reset");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset");
    expect_reg(REG_REFRESH_TIME, 32'hFFFF_FFFF, 32'h0, "REFRESH_TIME reset");
    expect_reg(6'h07, 32'hFFFF_FFFF, 32'h0, "unused 07");
    expect_reg(6'h3F, 32'hFFFF_FFFF, 32'h0, "unused 3F");
    reg_write_word(6'h07, 32'hFFFF_FFFF);
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_REFRESH_TIME, 32'h1234);
    expect_reg(6'h07, 32'hFFFF_FFFF, 32'h0, "unused 07 after write");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
    expect_reg(REG_REFRESH_TIME, 32'hFFFF_FFFF, 32'h0, "REFRESH_TIME after write");
    reg_write_word(REG_PILOT, 32'hFFFF_FFFF);
    expect_reg(REG_PILOT, 32'hFFFF_FFFF, 32'h0000_0F07, "PILOT fields");
    reg_write_word(REG_LAMBDA, 32'hFFFF_ABCD);
    expect_reg(REG_LAMBDA, 32'hFFFF_FFFF, 32'h0000_ABCD, "LAMBDA field");
    reg_write_word(REG_SWAP_MODE, 32'hFFFF_FFFE);
    expect_reg(REG_SWAP_MODE, 32'hFFFF_FFFF, 32'h0, "SWAP_MODE field");
    reg_write_word(REG_SWAP_MODE, 32'h1);
    reg_write_word(REG_PILOT, 32'h0);
    reg_write_word(REG_LAMBDA, {16'h0, LAMBDA_RESET});
  endtask

  task automatic start_traffic();
    tgt_enable = 1'b1;
    plt_enable = 1'b1;
  endtask

  // Stop the target source, let the outputs drain, and check the count.
  task automatic drain();
    int guard;
    tgt_enable = 1'b0;
    ifft_mode = 0;
    guard = 0;
    while ((tgt_valid || expected_bins.size() != 0) && guard < 20000) begin
      @(posedge clk_main);
      guard++;
    end
    wait_cycles(64);
    if (expected_bins.size() != 0 || out_stream != 0) begin
      fail($sformatf("%0d bins never came out", expected_bins.size()));
    end
    if (bin_fill != 0) fail("target source stopped inside a bin");
  endtask

  task automatic run_frames(input int count);
    longint start;
    start = accepted_targets;
    while (accepted_targets < start + longint'(count) * FRAME) @(posedge clk_main);
  endtask

  task automatic bring_up();
    #0.3;
    rst_main_n = 1'b0;
    rst_reg_n = 1'b0;
    checks_on = 1'b1;
    load_cases();
    min_reset_ns = 35.0 * period_ns > 4.0 * reg_period_ns ? 35.0 * period_ns : 4.0 * reg_period_ns;
    min_reset_ns = min_reset_ns + 0.01;
    test_rng = 32'h1234_5678 ^ 32'(seed * 7919);
    tgt_rng = tgt_rng ^ 32'(seed * 104729);
    sink_rng = sink_rng ^ 32'(seed * 1299709);
    plt_rng = plt_rng ^ 32'(seed * 15485863);
    #(min_reset_ns * 2.0);
    rst_main_n = 1'b1;
    rst_reg_n = 1'b1;
    tgt_position = 0;
    wait_cycles(8);
  endtask

  task automatic finish_run();
    if (nonzero_outputs == 0) fail("no nonzero probe sample was checked");
    $display("note: %0d samples accepted, %0d probe samples checked, %0d bins timed, latency %0d",
             accepted_targets, outputs_seen, latency_bins, latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test);
    $finish;
  endtask

  // Single bins with ifft_ready low from before they are due until ready_from. Each must be
  // valid at the constant latency and go out at the first edges with ifft_ready high.
  task automatic check_held_bins();
    int     extra [5] = '{0, 1, 2, 9, -6};
    bin_t   bin;
    longint due;
    if (latency < 0) begin
      fail("held bins need the constant latency first");
      return;
    end
    drain();
    ready_from = longint'(1) << 60;
    ifft_mode = 3;
    wait_cycles(4);

    for (int n = 0; n < 5; n++) begin
      tgt_enable = 1'b1;
      while (tgt_position % 4 == 0) @(posedge clk_main);
      tgt_enable = 1'b0;
      while (expected_bins.size() == 0) @(posedge clk_main);
      bin = expected_bins[0];
      if (bin.accepted[64 * 3 +: 64] != bin.accepted[63:0] + 3) fail("held bin not accepted back to back");

      due = longint'(bin.accepted[63:0]) + latency;
      ready_from = due + longint'(extra[n]);
      if (ready_from < cycle + 2) ready_from = cycle + 2;
      hold_end = (ready_from > due ? ready_from : due) + 3;
      hold_due = due;
      while (cycle < hold_end + 4) @(posedge clk_main);
      if (expected_bins.size() != 0) fail($sformatf("held bin %0d not sent by cycle %0d", n, hold_end));

      hold_due = -1;
      ready_from = longint'(1) << 60;
      wait_cycles(4);
    end
    ifft_mode = 0;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  longint stall_cycles = 0;
  bit     stall_window = 1'b0;

  always @(posedge clk_main) begin
    if (stall_window && tgt_valid && ifft_ready && (!tgt_ready || ifft_valid !== 1'b1)) stall_cycles++;
  end

  // Full load on both links: two calibrations, two swaps, figures.
  task automatic run_workload();
    longint window_start;
    start_traffic();
    run_frames(1);
    calibrate(SET_A, 3);
    wait_swap();
    run_frames(1);

    window_start = cycle;
    stall_window = 1'b1;
    calibrate(SET_B, 3);
    wait_swap();
    run_frames(2);
    stall_window = 1'b0;
    $display("note: stall window %0d cycles", cycle - window_start);
    drain();
    if (latency_bins < 4 * FRAME / 4) fail("too few bins timed");
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE refresh_cycles %0d", refresh_time_max);
    $display("FIGURE stall_cycles %0d", stall_cycles);
  endtask

  // Random ifft_ready, then bursts of stalls; order, count and latency.
  task automatic run_stall();
    start_traffic();
    ifft_mode = 1;
    ifft_ready_permille = 600;
    calibrate(SET_A, 3);
    wait_swap();
    run_frames(1);
    ifft_mode = 2;
    run_frames(2);
    ifft_mode = 1;
    ifft_ready_permille = 200;
    run_frames(1);
    ifft_mode = 0;
    run_frames(1);
    check_held_bins();
    drain();
    if (latency_bins < 1000) fail("latency not back to constant after stalls");
  endtask

  // Gaps on both links, also inside bins, with a pilot count of two.
  task automatic run_gaps();
    start_traffic();
    tgt_gap_permille = 150;
    tgt_gap_in_bin = 1'b1;
    plt_gap_permille = 100;
    ifft_mode = 2;
    calibrate(SET_A_N2, 3);
    wait_swap();
    run_frames(1);
    tgt_gap_in_bin = 1'b0;
    tgt_gap_permille = 300;
    run_frames(1);
    drain();
  endtask

  // Target and pilot framing, unaligned samples, register map.
  task automatic run_framing();
    check_register_map();

    // unaligned samples after reset give zeros, and the first frame cuts a bin short
    tgt_position = FRAME - 42;
    start_traffic();
    run_frames(1);
    check_sticky(32'h0, ST_STICKY, "clean start");

    // early, repeated and late pilot frame marks during a measurement
    configure(SET_A_N2);
    start_calibration(SET_A_N2, 3);
    while (meas_state != MEAS_RUN || meas_count < 5000) @(posedge clk_main);
    plt_inject_first = 1'b1;
    while (plt_inject_first) @(posedge clk_main);
    wait_cycles(2);
    plt_inject_first = 1'b1;
    while (plt_inject_first) @(posedge clk_main);
    while (!(plt_probe == 3 && plt_repetition == 0)) @(posedge clk_main);
    plt_drop_first = 1'b1;
    while (!(plt_probe == 0 && plt_repetition == 1 && plt_position >= 3)) @(posedge clk_main);
    plt_inject_first = 1'b1;
    finish_calibration();
    if (!exp_plt_flag) fail("pilot framing case not reached");
    check_sticky(ST_PILOT_FRAMING, ST_STICKY, "pilot framing");

    // first frame after the swap, checked from its first bin
    wait_swap();

    // early tgt_first cutting a bin, at a bin edge, repeated, and late
    wait_cycles(3000 + int'(random_below(64)));
    tgt_inject_first = 1'b1;
    run_frames(1);
    wait_cycles(5001);
    tgt_inject_first = 1'b1;
    wait_cycles(1);
    tgt_inject_first = 1'b1;
    run_frames(1);
    tgt_drop_first = 1'b1;
    run_frames(1);
    wait_cycles(100);
    while (tgt_position % 4 != 0) @(posedge clk_main);
    tgt_inject_first = 1'b1;
    run_frames(1);
    if (!exp_tgt_flag) fail("target framing case not reached");
    drain();
    check_sticky(ST_TARGET_FRAMING, ST_STICKY, "target framing");

    // a pilot frame mark at the expected position is no error
    start_traffic();
    configure(SET_A);
    start_calibration(SET_A, 3);
    finish_calibration();
    check_sticky(32'h0, ST_STICKY, "expected pilot frame marks");
    wait_swap();
    run_frames(1);
    drain();
  endtask

  // Manual swap during a refresh, frame starts in every cycle near the last write, and frame starts
  // around the start of a refresh with a swap pending.
  task automatic run_swap();
    longint center;
    start_traffic();
    calibrate(SET_A, 3);
    wait_swap();

    // manual mode: a finished refresh waits for a request
    reg_write_word(REG_SWAP_MODE, 32'h0);
    swap_auto = 1'b0;
    calibrate(SET_B, 3);
    run_frames(2);
    expect_reg(REG_STATUS, 32'h0000_003F, {26'h0, 1'b0, 2'b11, 1'(exp_active), 2'b00}, "refreshed, no request");

    // a second refresh over the fresh shadow bank, with a request in the middle
    configure(SET_IDENT);
    start_calibration(SET_IDENT, 3);
    while (meas_state != MEAS_DONE) @(posedge clk_main);
    wait_cycles(20000);
    expect_reg(REG_STATUS, 32'h0000_0023, 32'h0000_0003, "refresh running");
    ref_may = 1'b1;
    reg_write_word(REG_CONTROL, 32'h2);

    // Every target sample starts a frame around the expected end of the refresh.
    // Those frames give no output, so the swap is seen in STATUS.
    center = meas_last_cycle + refresh_time;
    while (cycle < center - 600) @(posedge clk_main);
    tgt_first_always = 1'b1;
    while (cycle < center + 600) poll_status();
    tgt_first_always = 1'b0;
    tgt_inject_first = 1'b1;
    if (status[2] == 1'(exp_active)) fail($sformatf("no swap in the frame-start window, status %h", status));
    finish_calibration();
    if (meas_last_cycle + refresh_time < center - 500 || meas_last_cycle + refresh_time > center + 400) begin
      fail($sformatf("last shadow write near cycle %0d, outside the frame-start window around %0d",
                     meas_last_cycle + refresh_time, center));
    end
    wait_swap();

    // no swap back in the frames that follow
    run_frames(3);
    expect_reg(REG_STATUS, 32'h0000_0020, 32'h0, "no swap pending");

    // a fresh result in manual mode is swapped in once SWAP_MODE is set
    calibrate(SET_B, 3);
    run_frames(1);
    expect_reg(REG_STATUS, 32'h0000_0020, 32'h0, "fresh, manual, no request");
    ref_may = 1'b1;
    reg_write_word(REG_SWAP_MODE, 32'h1);
    swap_auto = 1'b1;
    wait_swap();
    run_frames(2);
    expect_status(8'h1C, "automatic mode, bank 1 swapped in");

    swap_at_refresh_start_cases();
    drain();
  endtask

  // Calibration starts and parameter writes in every phase.
  task automatic run_phases();
    logic [31:0] data;
    start_traffic();
    configure(SET_A);
    start_calibration(SET_A, 3);

    // waiting for plt_first
    expect_reg(REG_STATUS, 32'h3, PHASE_WAITING, "phase waiting");
    reg_write_word(REG_CONTROL, 32'h1);
    reg_write_word(REG_LAMBDA, {16'h0, meta_lambda(SET_A_LAMBDA)});
    check_sticky(ST_REFUSED, ST_STICKY, "start while waiting");

    // measuring
    while (meas_state != MEAS_RUN || meas_count < 20000) @(posedge clk_main);
    expect_reg(REG_STATUS, 32'h3, PHASE_MEASURING, "phase measuring");
    reg_write_word(REG_CONTROL, 32'h1);
    reg_write_word(REG_PILOT, 32'h0000_0307);
    check_sticky(ST_REFUSED, ST_STICKY, "start while measuring");

    // refresh
    while (meas_state != MEAS_DONE) @(posedge clk_main);
    wait_cycles(3000);
    expect_reg(REG_STATUS, 32'h3, PHASE_REFRESH, "phase refresh");
    reg_write_word(REG_CONTROL, 32'h1);
    reg_write_word(REG_LAMBDA, {16'h0, meta_lambda(SET_A_LAMBDA)});
    check_sticky(ST_REFUSED, ST_STICKY, "start while refreshing");

    // swap pending: no frame starts until the start has been refused
    tgt_enable = 1'b0;
    finish_calibration();
    expect_reg(REG_STATUS, 32'h23, 32'h20, "swap pending");
    reg_write_word(REG_CONTROL, 32'h1);
    check_sticky(ST_REFUSED, ST_STICKY, "start while a swap is pending");
    expect_reg(REG_STATUS, 32'h23, 32'h20, "swap still pending");
    reg_write_word(REG_SWAP_MODE, 32'h0);
    expect_reg(REG_STATUS, 32'h23, 32'h00, "pending swap withdrawn by SWAP_MODE");
    reg_write_word(REG_SWAP_MODE, 32'h1);
    expect_reg(REG_STATUS, 32'h23, 32'h20, "swap pending again");
    tgt_enable = 1'b1;
    wait_swap();
    run_frames(1);

    // the parameters written during the calibration apply to the next one
    reg_write_word(REG_PILOT, 32'h0);
    start_calibration(SET_A_LAMBDA, 3);
    finish_calibration();
    wait_swap();
    run_frames(1);
    reg_read_word(REG_LAMBDA, data);
    if (data[15:0] !== meta_lambda(SET_A_LAMBDA)) fail("LAMBDA changed by the calibration");
    drain();
  endtask

  // A frame start released offset edges after the last pilot sample of a manual calibration, with
  // the swap request written while measuring. Offsets up to REFRESH_DELAY must swap, and the refresh
  // must then clear and write the other bank. The STATUS[5:0] figures are those read with the request
  // pending, during the refresh, at its end, and one frame later.
  task automatic swap_at_refresh_start(input int set, input int offset, input logic [7:0] want_request,
                                       input logic [7:0] want_refresh, input logic [7:0] want_done,
                                       input logic [7:0] want_later);
    logic [5:0] seen [4];
    string  outcome;
    longint last_pilot;
    longint release_cycle;
    longint checked;
    longint zeros;
    int     frames;
    int     fresh_set;
    bit     swap;

    swap = offset <= REFRESH_DELAY;
    outcome = swap ? "swapped" : "kept";
    fresh_set = ref_next;
    expect_status(want_request & 8'h1C, "fresh bank, nothing pending");
    start_calibration_now(set);

    // last pilot sample, from the count so far on a link without gaps
    @(negedge clk_main);
    last_pilot = cycle - 1 + meas_total - meas_count;
    release_cycle = last_pilot + offset;

    // Target source held at the last frame start before the request. A frame start after the
    // request would take the swap early.
    while (cycle < release_cycle - FRAME - 2000) @(negedge clk_main);
    while (tgt_position != 0) @(negedge clk_main);
    tgt_enable = 1'b0;
    frames = frame_count;

    // swap request while measuring
    reg_write_word(REG_CONTROL, 32'h2);
    expect_status(want_request, "swap request while measuring");
    seen[0] = status[5:0];

    // sample at position 0 accepted at the chosen edge
    while (cycle < release_cycle - 1) @(negedge clk_main);
    ref_next = swap ? fresh_set : set;
    ref_may = swap;
    ref_must = swap;
    tgt_enable = 1'b1;
    while (cycle <= release_cycle) @(negedge clk_main);
    if (frame_count != frames + 1 || longint'(frame_tags[frame_count % TAGS].start_cycle) != release_cycle
        || meas_state != MEAS_DONE || meas_last_cycle != last_pilot) begin
      fail($sformatf("frame start missed pilot + %0d: %0d frames, at %0d, pilot at %0d, want %0d", offset,
                     frame_count - frames, frame_tags[frame_count % TAGS].start_cycle, meas_last_cycle, release_cycle));
      return;
    end
    checked = outputs_seen;
    zeros = zero_outputs;

    // refresh running
    if (swap) wait_swap();
    else wait_cycles(2000);
    expect_status(want_refresh, "refresh after the frame start");
    seen[1] = status[5:0];

    // refresh done
    finish_calibration();
    seen[2] = status[5:0];
    if (seen[2] !== want_done) fail($sformatf("end of refresh: STATUS[5:0] reads %h, want %h", seen[2], want_done));

    // The armed request swaps the new bank in at the next frame start. None may start between the
    // end of the refresh and this point, because the reference would not follow it.
    if (!swap) begin
      if (longint'(frame_tags[frame_count % TAGS].start_cycle) >= meas_last_cycle + refresh_time) begin
        fail("frame start at the end of the refresh, swap not followed");
      end
      ref_may = 1'b1;
      ref_must = 1'b1;
      wait_swap();
    end else begin
      ref_next = set;
      run_frames(1);
    end
    expect_status(want_later, "after the refresh");
    seen[3] = status[5:0];

    if (outputs_seen - checked < 4 * FRAME) fail($sformatf("%0d probe samples checked", outputs_seen - checked));
    if (zero_outputs != zeros) fail($sformatf("%0d zero probe samples from the frame start", zero_outputs - zeros));
    $display("note: frame start at pilot + %0d, bank %s, STATUS %h %h %h %h, %0d probe samples, %0d zero",
             offset, outcome, seen[0], seen[1], seen[2], seen[3], outputs_seen - checked, zero_outputs - zeros);
  endtask

  // Frame starts at the edge where phase 3 begins, and one edge either side, with a swap pending.
  // Starts in automatic mode with bank 1 active and traffic running.
  task automatic swap_at_refresh_start_cases();
    // manual mode, bank 0 refreshed and not swapped in
    reg_write_word(REG_SWAP_MODE, 32'h0);
    swap_auto = 1'b0;
    calibrate_now(SET_A);
    swap_at_refresh_start(SET_IDENT, REFRESH_DELAY, 8'h3E, 8'h0B, 8'h18, 8'h18);

    // the same state again, bank 1 swapped in on request and bank 0 refreshed
    ref_may = 1'b1;
    reg_write_word(REG_CONTROL, 32'h2);
    wait_swap();
    calibrate_now(SET_A);
    swap_at_refresh_start(SET_B, REFRESH_DELAY - 1, 8'h3E, 8'h0B, 8'h18, 8'h18);

    // Bank 0 active and bank 1 fresh. One edge after phase 3 begins nothing is pending, so the frame
    // keeps bank 0 while the refresh clears and writes bank 1. The request stays armed, so the new
    // bank 1 is pending at the end of the refresh and is swapped in at the next frame start.
    swap_at_refresh_start(SET_IDENT, REFRESH_DELAY + 1, 8'h3A, 8'h0B, 8'h38, 8'h1C);
    run_frames(1);
  endtask

  // One reset kind in every cycle of a register transfer, each at minimum length.
  task automatic reset_sweep(input bit main, input bit register);
    logic [31:0] data;
    logic [31:0] value;
    longint span;
    longint ack_reg;
    bit acked;

    // length of one write transfer in clk_main cycles
    reg_write_word(REG_LAMBDA, 32'h0000_1111);
    span = cycle - req_cycle + 4;
    $display("note: reset sweep over %0d cycles of a register write, main %b register %b", span, main, register);

    for (int offset = 0; offset < span; offset += 1) begin
      value = 32'h0000_2000 + 32'(offset);
      acked = 1'b0;
      fork
        begin
          reg_access(1'b1, REG_LAMBDA, value, data);
          if (!reg_aborted) begin
            acked = 1'b1;
            ack_reg = ack_reg_cycle;
          end
        end
        begin
          wait_cycles(offset);
          pulse_resets(main, register, min_reset_ns, 0.37 * period_ns);
        end
      join
      if (reg_aborted) reg_write_word(REG_LAMBDA, value);

      // an access in the first cycle after the reset ends
      reg_read_word(REG_ID, data);
      if (data !== ID_VALUE) fail($sformatf("ID after reset at offset %0d reads %h", offset, data));
      // a main reset clears a write acknowledged before it, and a held one is done after it
      reg_read_word(REG_LAMBDA, data);
      if (!main || (register && !acked) || (acked && ack_reg - main_assert_reg_cycle > 3)) begin
        if (data !== value) fail($sformatf("LAMBDA %h after reset at offset %0d, want %h", data, offset, value));
      end else if (acked && ack_reg < main_assert_reg_cycle) begin
        if (data !== {16'h0, LAMBDA_RESET}) fail($sformatf("LAMBDA %h at offset %0d, want reset value", data, offset));
      end else if (data !== value && data !== {16'h0, LAMBDA_RESET}) begin
        fail($sformatf("LAMBDA %h after main reset at offset %0d", data, offset));
      end
    end
  endtask

  // Main reset alone: traffic, handshakes, zero output after it.
  task automatic run_main_reset();
    start_traffic();
    calibrate(SET_A, 3);
    wait_swap();
    run_frames(1);

    // mid-traffic and mid-calibration, offered transfers in the asserting cycle
    for (int n = 0; n < 6; n++) begin
      if (n == 2) begin
        configure(SET_B);
        start_calibration(SET_B, 3);
        wait_cycles(30000);
      end
      // mid-refresh, with lane writes in flight
      if (n == 4) begin
        configure(SET_B);
        start_calibration(SET_B, 3);
        while (meas_state != MEAS_DONE) @(posedge clk_main);
        expect_reg(REG_STATUS, 32'h3, PHASE_REFRESH, "refresh before main reset");
      end
      wait_cycles(500 + int'(random_below(3000)));
      if (n % 3 == 1) begin
        tgt_inject_first = 1'b1;
        wait_cycles(100);
        expect_reg(REG_STATUS, ST_TARGET_FRAMING, ST_TARGET_FRAMING, "early tgt_first before reset");
      end
      pulse_resets(1'b1, 1'b0, min_reset_ns + real'(n % 2) * real'(random_below(200)) * period_ns,
                   real'(random_below(100)) * period_ns / 100.0);
      expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after main reset");
      expect_reg(REG_SWAP_MODE, 32'hFFFF_FFFF, 32'h1, "SWAP_MODE after main reset");
      run_frames(1);
    end
    reset_sweep(1'b1, 1'b0);
    run_frames(1);

    // recovery: a calibration after the resets
    calibrate(SET_B, 3);
    wait_swap();
    run_frames(1);
    drain();
  endtask

  // Register reset alone leaves traffic and calibration alone.
  task automatic run_reg_reset();
    start_traffic();
    ifft_mode = 2;
    configure(SET_A);
    start_calibration(SET_A, 3);
    for (int n = 0; n < 12; n++) begin
      wait_cycles(5000 + int'(random_below(5000)));
      pulse_resets(1'b0, 1'b1, min_reset_ns + real'(random_below(5)) * reg_period_ns,
                   real'(random_below(100)) * period_ns / 100.0);
      expect_reg(REG_PILOT, 32'hFFFF_FFFF, 32'h0, "PILOT after register reset");
      expect_reg(REG_LAMBDA, 32'hFFFF_FFFF, {16'h0, meta_lambda(SET_A)}, "LAMBDA after register reset");
    end
    finish_calibration();
    wait_swap();
    reset_sweep(1'b0, 1'b1);
    run_frames(1);
    drain();
  endtask

  // Both resets together at minimum length from random states.
  task automatic run_both_resets();
    logic [31:0] data;
    start_traffic();
    calibrate(SET_A, 3);
    wait_swap();
    for (int n = 0; n < 8; n++) begin
      ifft_mode = int'(random_below(3));
      tgt_gap_permille = int'(random_below(3)) * 100;
      tgt_gap_in_bin = random_below(2) == 1;
      if (n == 3) begin
        configure(SET_B);
        start_calibration(SET_B, 3);
      end
      fork
        reg_read_word(REG_STATUS, data);
        begin
          wait_cycles(int'(random_below(4000)));
          pulse_resets(1'b1, 1'b1, min_reset_ns, real'(random_below(100)) * period_ns / 100.0);
        end
      join
      expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after both resets");
      run_frames(1);
    end
    ifft_mode = 0;
    tgt_gap_permille = 0;
    reset_sweep(1'b1, 1'b1);
    calibrate(SET_B, 3);
    wait_swap();
    run_frames(1);
    drain();
  endtask

  // Identity chamber, sub-bands 24 dB apart with two repetitions, saturating coefficients,
  // and a condition number of 8, which gives pivots below 1/16.
  task automatic run_levels();
    start_traffic();
    calibrate(SET_IDENT, 3);
    wait_swap();
    run_frames(1);
    check_sticky(32'h0, ST_STICKY, "identity chamber");
    calibrate(SET_LEVEL24, 3);
    wait_swap();
    run_frames(1);
    calibrate(SET_WEAK, 3);
    wait_swap();
    run_frames(1);
    check_sticky(ST_COEF_SAT, ST_STICKY, "weak chamber");
    calibrate(SET_COND, 3);
    wait_swap();
    run_frames(1);
    check_sticky(meta_flags(SET_COND), ST_STICKY, "condition number 8");
    drain();
  endtask

  // Four distinct probe channels, start inside probe 0's frame; pilot saturation.
  task automatic run_probes();
    start_traffic();
    configure(SET_DELAYS);
    start_calibration(SET_DELAYS, 0);
    finish_calibration();
    wait_swap();
    run_frames(1);
    check_sticky(32'h0, ST_STICKY, "delay chamber");
    calibrate(SET_A_PSAT, 3);
    wait_swap();
    run_frames(1);
    check_sticky(ST_PILOT_SAT, ST_STICKY, "pilot saturation");
    drain();
  endtask

  // Pilot count of four, then one with shift 7, so every pilot sum stays below 2^12.
  task automatic run_counts();
    start_traffic();
    ifft_mode = 1;
    ifft_ready_permille = 900;
    calibrate(SET_A_N4, 3);
    wait_swap();
    run_frames(1);
    calibrate(SET_COND_SH7, 3);
    wait_swap();
    run_frames(1);
    check_sticky(meta_flags(SET_COND_SH7), ST_STICKY, "pilot shift 7");
    drain();
  endtask

  // ------------------------------------------------------------------
  // Sequence and watchdog
  // ------------------------------------------------------------------

  initial begin
    bring_up();
    case (test)
      "workload":    run_workload();
      "stall":       run_stall();
      "gaps":        run_gaps();
      "framing":     run_framing();
      "swap":        run_swap();
      "phases":      run_phases();
      "main_reset":  run_main_reset();
      "reg_reset":   run_reg_reset();
      "both_resets": run_both_resets();
      "levels":      run_levels();
      "probes":      run_probes();
      "counts":      run_counts();
      default:       fail({"unknown test ", test});
    endcase
    finish_run();
  end

  initial begin
    longint limit;
    limit = 3_000_000;
    void'($value$plusargs("max_cycles=%d", limit));
    #1;
    wait (cycle >= limit);
    fail($sformatf("watchdog after %0d cycles", limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
