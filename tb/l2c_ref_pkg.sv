package l2c_ref_pkg;
  import l2c_pkg::*;

  // SIZES
  localparam int SAMPLE_LIMIT = 1 << 20;          // samples kept, by sample count
  localparam int PASS_SAMPLES = 4096;
  localparam int LEAD = 8 * PREROLL;              // replica samples ahead of a pass
  localparam int REPLICA_LENGTH = PASS_SAMPLES + LEAD;
  localparam int BINS = DOPPLER_BINS * COLUMNS;
  localparam int CARRIER_TO_CODE = 3579139;
  localparam int NOMINAL_CODE_FREQ = 1 << 30;

  // BUFFERED SAMPLES
  // Indexed by sample count after the core reset, as the bench believes the design holds them.
  bit [3:0] samples [SAMPLE_LIMIT];

  // FAILURE REPORTS
  class bench_report;
    static int errors = 0;
    static string test = "";

    static function void fail(string text, longint cycle);
      errors++;
      if (errors <= 30) begin
        $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test, text, cycle, $realtime);
      end
    endfunction

    static function void expect_equal(string what, longint got, longint expected, longint cycle);
      if (got != expected) begin
        fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected), cycle);
      end
    endfunction
  endclass

  // CODE STATE
  typedef struct packed {
    bit [31:0] phase;
    bit        parity;
    bit [26:0] cm;
    bit [13:0] cm_count;
    bit [26:0] cl;
    bit [19:0] cl_count;
  } code_state_t;

  typedef struct packed {
    bit [26:0] cm;
    bit [26:0] cl;
  } code_init_t;

  // SEARCH WINDOW, AS SENT ON AID
  typedef struct packed {
    bit [5:0]    channel;
    bit [1:0]    mode;
    bit [7:0]    ms_minus_1;
    bit [15:0]   w0;
    code_state_t code;
    bit [21:0]   step;
    bit [31:0]   centre;
    bit [31:0]   code_freq;
  } window_t;

  typedef struct packed {
    bit [31:0]   peak;
    bit [7:0]    column;
    bit [7:0]    bin;
    bit [31:0]   sum;
    code_state_t code_end;
  } search_result_t;

  // TRACKING CONTEXT
  typedef struct packed {
    bit [31:0]   carrier_phase;
    bit [31:0]   carrier_freq;
    code_state_t code;
    bit [31:0]   code_freq;
    bit [15:0]   word;
    bit [3:0]    number;   // assignment number
  } track_ctx_t;

  typedef struct packed {
    bit [31:0] f_int;
    bit [15:0] prev_i;
    bit [15:0] prev_q;
    bit [15:0] prev_word;
    bit        valid;
    bit [3:0]  number;
  } loop_state_t;

  // One tracking pass and its loop update, as the measurement record shows them.
  typedef struct packed {
    bit [15:0] early_i, early_q;
    bit [15:0] prompt_i, prompt_q;
    bit [15:0] late_i, late_q;
    bit [15:0] cm_i, cm_q;
    bit [15:0] pll_error;
    bit [15:0] fll_error;
    bit [15:0] dll_error;
    bit [31:0] carrier_freq;
    bit [31:0] code_freq;
  } track_result_t;

  // CODE GENERATOR
  function automatic bit [26:0] code_step(bit [26:0] x);
    return (x >> 1) ^ (x[0] ? CODE_FEEDBACK : 27'd0);
  endfunction

  function automatic code_state_t chip_advance(code_state_t s, code_init_t init);
    if (!s.parity) begin
      if (s.cm_count == 14'(CM_LENGTH - 1)) begin
        s.cm = init.cm;
        s.cm_count = '0;
      end else begin
        s.cm = code_step(s.cm);
        s.cm_count = s.cm_count + 1'b1;
      end
      s.parity = 1'b1;
    end else begin
      if (s.cl_count == 20'(CL_LENGTH - 1)) begin
        s.cl = init.cl;
        s.cl_count = '0;
      end else begin
        s.cl = code_step(s.cl);
        s.cl_count = s.cl_count + 1'b1;
      end
      s.parity = 1'b0;
    end
    return s;
  endfunction

  function automatic code_state_t sample_advance(code_state_t s, bit [31:0] freq, code_init_t init);
    bit [32:0] sum;
    sum = {1'b0, s.phase} + {1'b0, freq};
    s.phase = sum[31:0];
    if (sum[32]) begin
      s = chip_advance(s, init);
    end
    return s;
  endfunction

  function automatic bit current_chip(code_state_t s);
    return s.parity ? s.cl[0] : s.cm[0];
  endfunction

  function automatic code_state_t code_start(code_init_t init);
    code_state_t s;
    s = '0;
    s.cm = init.cm;
    s.cl = init.cl;
    return s;
  endfunction

  function automatic code_state_t advance_samples(code_state_t s, bit [31:0] freq, code_init_t init, int count);
    /* verilator no_inline_task */
    for (int k = 0; k < count; k++) begin
      s = sample_advance(s, freq, init);
    end
    return s;
  endfunction

  // Steps a register from its initial state as many times as the short cycle allows.
  function automatic bit [26:0] code_end_state(bit [26:0] init, int length);
    /* verilator no_inline_task */
    bit [26:0] x;
    x = init;
    for (int k = 0; k < length - 1; k++) begin
      x = code_step(x);
    end
    return x;
  endfunction

  // REPLICA OF ONE PASS
  bit replica_chip [REPLICA_LENGTH];
  bit replica_cl [REPLICA_LENGTH];

  function automatic code_state_t make_replica(code_state_t start, bit [31:0] freq, code_init_t init);
    code_state_t s;
    code_state_t end_state;
    s = start;
    end_state = start;
    for (int m = 0; m < REPLICA_LENGTH; m++) begin
      replica_chip[m] = current_chip(s);
      replica_cl[m] = s.parity;
      s = sample_advance(s, freq, init);
      if (m == PASS_SAMPLES - 1) begin
        end_state = s;
      end
    end
    return end_state;
  endfunction

  // CARRIER WIPE-OFF
  int rotated_i [PASS_SAMPLES];
  int rotated_q [PASS_SAMPLES];

  function automatic int component(bit sign, bit magnitude);
    int value;
    value = magnitude ? 3 : 1;
    return sign ? -value : value;
  endfunction

  function automatic int table_cos(bit [2:0] index);
    case (index)
      3'd0: return 2;
      3'd1: return 1;
      3'd2: return -1;
      3'd3: return -2;
      3'd4: return -2;
      3'd5: return -1;
      3'd6: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int table_sin(bit [2:0] index);
    case (index)
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 2;
      3'd3: return 1;
      3'd4: return -1;
      3'd5: return -2;
      3'd6: return -2;
      default: return -1;
    endcase
  endfunction

  function automatic void rotate_pass(int word, bit [31:0] phase, bit [31:0] freq);
    bit [31:0] p;
    bit [3:0] s;
    int i;
    int q;
    int c;
    int n_sin;
    p = phase;
    for (int n = 0; n < PASS_SAMPLES; n++) begin
      s = samples[64 * word + n];
      i = component(s[3], s[2]);
      q = component(s[1], s[0]);
      c = table_cos(p[31:29]);
      n_sin = table_sin(p[31:29]);
      rotated_i[n] = i * c + q * n_sin;
      rotated_q[n] = q * c - i * n_sin;
      p = p + freq;
    end
  endfunction

  // COLUMN SUMS
  function automatic void column_sum(int delay, bit [1:0] mask, output int sum_i, output int sum_q);
    int m;
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < PASS_SAMPLES; n++) begin
      m = n - delay + LEAD;
      if (mask == MASK_CM && replica_cl[m]) continue;
      if (mask == MASK_CL && !replica_cl[m]) continue;
      if (replica_chip[m]) begin
        sum_i -= rotated_i[n];
        sum_q -= rotated_q[n];
      end else begin
        sum_i += rotated_i[n];
        sum_q += rotated_q[n];
      end
    end
  endfunction

  // SEARCH WINDOW
  bit [31:0] bin_power [BINS];

  // A search sums every column over the same replica, so the replica is cut once into runs of
  // one chip value that the mask lets through, and each run takes its samples from prefix sums.
  int prefix_i [PASS_SAMPLES + 1];
  int prefix_q [PASS_SAMPLES + 1];
  int run_start [REPLICA_LENGTH];
  int run_end [REPLICA_LENGTH];
  bit run_minus [REPLICA_LENGTH];
  int runs;

  function automatic void replica_runs(bit [1:0] mask);
    runs = 0;
    for (int m = 0; m < REPLICA_LENGTH; m++) begin
      if (mask == MASK_CM && replica_cl[m]) continue;
      if (mask == MASK_CL && !replica_cl[m]) continue;
      if (runs > 0 && run_end[runs - 1] == m && run_minus[runs - 1] == replica_chip[m]) begin
        run_end[runs - 1] = m + 1;
      end else begin
        run_start[runs] = m;
        run_end[runs] = m + 1;
        run_minus[runs] = replica_chip[m];
        runs++;
      end
    end
  endfunction

  function automatic void prefix_sums();
    prefix_i[0] = 0;
    prefix_q[0] = 0;
    for (int n = 0; n < PASS_SAMPLES; n++) begin
      prefix_i[n + 1] = prefix_i[n] + rotated_i[n];
      prefix_q[n + 1] = prefix_q[n] + rotated_q[n];
    end
  endfunction

  // Sample n meets replica sample n - delay + LEAD, as in column_sum.
  function automatic void column_sum_runs(int delay, output int sum_i, output int sum_q);
    int first;
    int last;
    sum_i = 0;
    sum_q = 0;
    for (int r = 0; r < runs; r++) begin
      first = run_start[r] + delay - LEAD;
      last = run_end[r] + delay - LEAD;
      if (first < 0) first = 0;
      if (last > PASS_SAMPLES) last = PASS_SAMPLES;
      if (first >= last) continue;
      if (run_minus[r]) begin
        sum_i -= prefix_i[last] - prefix_i[first];
        sum_q -= prefix_q[last] - prefix_q[first];
      end else begin
        sum_i += prefix_i[last] - prefix_i[first];
        sum_q += prefix_q[last] - prefix_q[first];
      end
    end
  endfunction

  // Replica mode 1 searches on CM chips and every other mode on CL chips.
  function automatic bit [1:0] search_mask(bit [1:0] mode);
    return (mode == 2'd1) ? MASK_CM : MASK_CL;
  endfunction

  function automatic bit [31:0] bin_freq(window_t win, int bin);
    int offset;
    offset = (bin - DOPPLER_BINS / 2) * int'(win.step);
    return win.centre + 32'(offset);
  endfunction

  function automatic search_result_t search_model(window_t win, code_init_t init);
    search_result_t result;
    code_state_t code;
    code_state_t code_next;
    bit [63:0] total;
    int sum_i;
    int sum_q;
    int a;
    int b;
    bit [31:0] power;
    int index;

    code = win.code;
    for (int m = 0; m <= int'(win.ms_minus_1); m++) begin
      code_next = make_replica(code, win.code_freq, init);
      replica_runs(search_mask(win.mode));
      for (int d = 0; d < DOPPLER_BINS; d++) begin
        rotate_pass(int'(win.w0) + 64 * m, 32'd0, bin_freq(win, d));
        prefix_sums();
        for (int j = 0; j < COLUMNS; j++) begin
          column_sum_runs(2 * j, sum_i, sum_q);
          a = sum_i >>> 5;
          b = sum_q >>> 5;
          power = 32'(a * a + b * b);
          index = d * COLUMNS + j;
          bin_power[index] = (m == 0) ? power : bin_power[index] + power;
        end
      end
      code = code_next;
    end

    result = '0;
    total = '0;
    for (int k = 0; k < BINS; k++) begin
      total += 64'(bin_power[k]);
      if (k == 0 || bin_power[k] > result.peak) begin
        result.peak = bin_power[k];
        result.column = 8'(k % COLUMNS);
        result.bin = 8'(k / COLUMNS);
      end
    end
    result.sum = 32'(total >> 9);
    result.code_end = code;
    return result;
  endfunction

  // AID RECORD
  function automatic bit [63:0] aid_word(window_t win, int k);
    case (k)
      0: return {win.code.phase, win.w0, win.ms_minus_1, win.mode, win.channel};
      1: return {win.step, win.code.parity, win.code.cm_count, win.code.cm};
      2: return {17'd0, win.code.cl_count, win.code.cl};
      default: return {win.code_freq, win.centre};
    endcase
  endfunction

  function automatic window_t aid_decode(bit [63:0] w0, bit [63:0] w1, bit [63:0] w2, bit [63:0] w3);
    window_t win;
    win.channel = w0[5:0];
    win.mode = w0[7:6];
    win.ms_minus_1 = w0[15:8];
    win.w0 = w0[31:16];
    win.code.phase = w0[63:32];
    win.code.cm = w1[26:0];
    win.code.cm_count = w1[40:27];
    win.code.parity = w1[41];
    win.step = w1[63:42];
    win.code.cl = w2[26:0];
    win.code.cl_count = w2[46:27];
    win.centre = w3[31:0];
    win.code_freq = w3[63:32];
    return win;
  endfunction

  // TRACKING PASS
  function automatic void track_pass(track_ctx_t ctx, code_init_t init, output track_result_t sums,
                                     output track_ctx_t next);
    int sum_i;
    int sum_q;
    next = ctx;
    next.code = make_replica(ctx.code, ctx.code_freq, init);
    rotate_pass(int'(ctx.word), ctx.carrier_phase, ctx.carrier_freq);
    sums = '0;
    column_sum(0, MASK_CL, sum_i, sum_q);
    sums.early_i = 16'(sum_i >>> 1);
    sums.early_q = 16'(sum_q >>> 1);
    column_sum(2, MASK_CL, sum_i, sum_q);
    sums.prompt_i = 16'(sum_i >>> 1);
    sums.prompt_q = 16'(sum_q >>> 1);
    column_sum(4, MASK_CL, sum_i, sum_q);
    sums.late_i = 16'(sum_i >>> 1);
    sums.late_q = 16'(sum_q >>> 1);
    column_sum(2, MASK_CM, sum_i, sum_q);
    sums.cm_i = 16'(sum_i >>> 1);
    sums.cm_q = 16'(sum_q >>> 1);
    next.carrier_phase = ctx.carrier_phase + 32'(PASS_SAMPLES) * ctx.carrier_freq;
    next.word = ctx.word + 16'd64;
  endfunction

  // LOOP ENGINE
  function automatic int turn_step(int i);
    case (i)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic void cordic(int x_in, int y_in, output bit [15:0] angle, output int magnitude);
    /* verilator no_inline_task */
    int x;
    int y;
    int a;
    int x_next;
    x = x_in;
    y = y_in;
    a = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      a = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      x_next = (y >= 0) ? x + (y >>> i) : x - (y >>> i);
      if (y >= 0) begin
        y = y - (x >>> i);
        a = a + turn_step(i);
      end else begin
        y = y + (x >>> i);
        a = a - turn_step(i);
      end
      x = x_next;
    end
    angle = 16'(a);
    magnitude = x;
  endfunction

  function automatic int leading_one(longint value);
    for (int b = 62; b > 0; b--) begin
      if (value[b]) return b;
    end
    return 0;
  endfunction

  // dot and cross take one common left shift that brings the leading one of the larger magnitude
  // to bit 30. A negative power of two is shifted by its magnitude, one place short of a count of
  // sign bits. Pairs at or above 2^30, and the pair (0, 0), are not shifted.
  function automatic void fll_inputs(int prev_i, int prev_q, int prompt_i, int prompt_q, output int x,
                                     output int y);
    longint dot_sum;
    longint cross_sum;
    longint larger;
    int shift;

    dot_sum = longint'(prev_i) * prompt_i + longint'(prev_q) * prompt_q;
    cross_sum = longint'(prev_i) * prompt_q - longint'(prev_q) * prompt_i;
    larger = (dot_sum < 0) ? -dot_sum : dot_sum;
    if (cross_sum > larger) larger = cross_sum;
    if (-cross_sum > larger) larger = -cross_sum;

    shift = 0;
    if (larger != 0 && larger < (64'sd1 <<< 30)) begin
      shift = 30 - leading_one(larger);
    end

    x = int'((dot_sum <<< shift) >>> 15);
    y = int'((cross_sum <<< shift) >>> 15);
  endfunction

  function automatic int signed16(bit [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic void loop_update(loop_state_t state, bit [15:0] gains, bit [15:0] word,
                                      inout track_result_t r, output loop_state_t next);
    /* verilator no_inline_task */
    bit [15:0] angle;
    int magnitude_early;
    int magnitude_late;
    int prev_i;
    int prev_q;
    int prompt_i;
    int prompt_q;
    int fll_x;
    int fll_y;
    int tp;
    int tf;
    longint numerator;
    longint denominator;
    longint e;
    int f_int;
    int carrier;
    longint scaled;
    int code;
    int phase_term;
    int integral_term;
    int frequency_term;
    int delay_term;

    prompt_i = signed16(r.prompt_i);
    prompt_q = signed16(r.prompt_q);
    cordic(prompt_i, prompt_q, angle, magnitude_early);
    tp = signed16(angle);

    tf = 0;
    if (state.valid && state.prev_word == word - 16'd64) begin
      prev_i = signed16(state.prev_i);
      prev_q = signed16(state.prev_q);
      fll_inputs(prev_i, prev_q, prompt_i, prompt_q, fll_x, fll_y);
      cordic(fll_x, fll_y, angle, magnitude_early);
      tf = signed16(angle);
    end

    cordic(signed16(r.early_i), signed16(r.early_q), angle, magnitude_early);
    cordic(signed16(r.late_i), signed16(r.late_q), angle, magnitude_late);
    denominator = longint'(magnitude_early) + longint'(magnitude_late);
    if (denominator == 0) begin
      e = 0;
    end else begin
      numerator = (longint'(magnitude_early) - longint'(magnitude_late)) * 32768;
      e = numerator / denominator;
      if (e > 32767) e = 32767;
      if (e < -32767) e = -32767;
    end

    // Each term is kept in a signed variable, since an unsigned operand in the sum would make the shifts logical.
    phase_term = (tp <<< 4) >>> gains[3:0];
    integral_term = (tp <<< 4) >>> gains[7:4];
    frequency_term = (tf <<< 4) >>> gains[11:8];
    delay_term = (int'(e) <<< 4) >>> gains[15:12];
    f_int = int'(state.f_int) + integral_term + frequency_term;
    carrier = f_int + phase_term;
    scaled = (longint'(carrier) * longint'(CARRIER_TO_CODE)) >>> 32;
    code = NOMINAL_CODE_FREQ + int'(scaled) + delay_term;

    r.pll_error = 16'(tp);
    r.fll_error = 16'(tf);
    r.dll_error = 16'(e);
    r.carrier_freq = 32'(carrier);
    r.code_freq = 32'(code);

    next.f_int = 32'(f_int);
    next.prev_i = r.prompt_i;
    next.prev_q = r.prompt_q;
    next.prev_word = word;
    next.valid = 1'b1;
    next.number = state.number;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // Own generators, so that stimulus does not follow the simulator's seed. Stream 0 makes
  // the signals and code states and stream 1 the handshakes, so that the samples stay the
  // same whatever the timing of a run. Stream 2 makes the orders of reset releases.
  class stimulus_random;
    static bit [63:0] state [3] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03, 64'h2545_F491_4F6C_DD1D};

    static function bit [31:0] next(int stream);
      state[stream] ^= state[stream] << 13;
      state[stream] ^= state[stream] >> 7;
      state[stream] ^= state[stream] << 17;
      return state[stream][63:32];
    endfunction
  endclass

  function automatic bit [31:0] random32();
    return stimulus_random::next(0);
  endfunction

  function automatic bit [31:0] handshake_random();
    return stimulus_random::next(1);
  endfunction

  function automatic bit [31:0] release_random();
    return stimulus_random::next(2);
  endfunction

  function automatic void release_seed(int seed);
    stimulus_random::state[2] ^= {32'(seed), 32'(seed)};
  endfunction

  function automatic real uniform();
    return (real'(random32()) + 0.5) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
  endfunction

  // SIGNAL GENERATOR
  localparam int EMITTERS = 4;

  bit          emitter_on [EMITTERS];
  bit          emitter_cm_minus [EMITTERS];   // CM data symbol -1
  code_state_t emitter_code [EMITTERS];
  code_init_t  emitter_init [EMITTERS];
  bit [31:0]   emitter_code_freq [EMITTERS];
  bit [31:0]   emitter_phase [EMITTERS];
  bit [31:0]   emitter_freq [EMITTERS];
  real         emitter_amplitude [EMITTERS];
  real         noise_sigma = 1.0;
  real         threshold = 1.0;

  function automatic void signal_clear();
    for (int k = 0; k < EMITTERS; k++) begin
      emitter_on[k] = 1'b0;
      emitter_cm_minus[k] = 1'b0;
    end
    noise_sigma = 1.0;
    threshold = 1.0;
  endfunction

  function automatic bit [1:0] quantize(real x);
    return {x < 0.0, (x > threshold) || (x < -threshold)};
  endfunction

  function automatic bit [3:0] next_sample();
    real i;
    real q;
    real chip;
    real angle;
    i = noise_sigma * gaussian();
    q = noise_sigma * gaussian();
    for (int k = 0; k < EMITTERS; k++) begin
      if (emitter_on[k]) begin
        chip = (current_chip(emitter_code[k]) ^ (emitter_cm_minus[k] && !emitter_code[k].parity)) ? -1.0 : 1.0;
        angle = 6.283185307179586 * real'(emitter_phase[k]) / 4294967296.0;
        i += emitter_amplitude[k] * chip * $cos(angle);
        q += emitter_amplitude[k] * chip * $sin(angle);
        emitter_code[k] = sample_advance(emitter_code[k], emitter_code_freq[k], emitter_init[k]);
        emitter_phase[k] = emitter_phase[k] + emitter_freq[k];
      end
    end
    return {quantize(i), quantize(q)};
  endfunction

  // IS-GPS-200 INITIAL STATES
  function automatic code_init_t prn_init(int prn);
    case (prn)
      1: return {27'o742417664, 27'o624145772};
      2: return {27'o756014035, 27'o506610362};
      default: return {27'o002747144, 27'o220360016};
    endcase
  endfunction

endpackage
