package mle_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ring flit
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [2:0]  hop;
    logic [5:0]  addr;
    logic [31:0] data;
  } flit_t;

  // ring nodes, west to east
  localparam int FEEDER = 0;
  localparam int COLLECTOR = 5;
  localparam int NODES = 6;
  localparam int TILES = 4;

  function automatic int tile_node(int tile);
    return tile + 1;
  endfunction

  // feeder registers
  localparam logic [5:0] FEEDER_CONTROL = 6'h00;
  localparam logic [5:0] FEEDER_STATUS = 6'h01;
  localparam logic [5:0] FEEDER_RECEIVED = 6'h02;
  localparam logic [5:0] FEEDER_DROPPED = 6'h03;
  localparam logic [5:0] FEEDER_CUT = 6'h04;
  localparam logic [5:0] FEEDER_DISCARDED = 6'h05;

  // tile registers
  localparam logic [5:0] TILE_SETTINGS = 6'h00;
  localparam logic [5:0] TILE_STATUS = 6'h11;
  localparam logic [5:0] TILE_FITS_DONE = 6'h12;
  localparam logic [5:0] TILE_FITS_FLAGGED = 6'h13;

  // header flags that fits_flagged counts, singular and non_finite
  localparam logic [3:0] COUNTED_FLAGS = 4'b0101;

  // collector registers
  localparam logic [5:0] COLLECTOR_SENT = 6'h00;
  localparam logic [5:0] COLLECTOR_STATUS = 6'h01;

  // every node
  localparam logic [5:0] COMMAND = 6'h10;
  localparam logic [5:0] SCRATCH = 6'h3F;
  localparam logic [5:0] UNMAPPED = 6'h20;

  // command and status bits
  localparam logic [31:0] COMMAND_APPLY = 32'h1;
  localparam logic [31:0] COMMAND_REFRESH = 32'h2;
  localparam int FEEDER_IDLE = 0;
  localparam int REFRESH_BUSY = 1;
  localparam int TILE_BUSY = 0;
  localparam int TILE_DONE = 1;
  localparam int TILE_REFUSED = 2;
  localparam int TILE_DEFAULTS = 3;

  // settings in register order
  localparam int SETTINGS = 16;
  localparam logic [31:0] DEFAULT_SETTINGS [SETTINGS] = '{
    32'h3FA66666,  // sigma0 1.3
    32'h3F800000,  // limit_x 1.0
    32'h3F800000,  // limit_y 1.0
    32'h3F000000,  // limit_lnN 0.5
    32'h42800000,  // limit_b 64.0
    32'h3F000000,  // limit_s 0.5
    32'hBF000000,  // lo_x -0.5
    32'hBF000000,  // lo_y -0.5
    32'h3F800000,  // lo_N 1.0
    32'h00000000,  // lo_b 0.0
    32'h3F000000,  // lo_s 0.5
    32'h40F00000,  // hi_x 7.5
    32'h40F00000,  // hi_y 7.5
    32'h49800000,  // hi_N 1048576.0
    32'h45800000,  // hi_b 4096.0
    32'h40400000   // hi_s 3.0
  };

  localparam string SETTING_NAMES [SETTINGS] = '{
    "sigma0", "limit_x", "limit_y", "limit_lnN", "limit_b", "limit_s",
    "lo_x", "lo_y", "lo_N", "lo_b", "lo_s", "hi_x", "hi_y", "hi_N", "hi_b", "hi_s"
  };

  // settings indices and parameter count
  localparam int SIGMA0 = 0;
  localparam int LIMIT = 1;
  localparam int LO = 6;
  localparam int HI = 11;
  localparam int PARAMETERS = 5;
  localparam int PARAM_X = 0;
  localparam int PARAM_Y = 1;
  localparam int PARAM_N = 2;
  localparam int PARAM_B = 3;
  localparam int PARAM_S = 4;

  // window link and result port
  localparam int BEATS = 26;
  localparam int WORDS = 6;
  localparam int BANK_WINDOWS = 18;
  localparam int CREDITS = 4 * BANK_WINDOWS;
  localparam int CREDIT_WAIT = 32;

  // test vector cases
  localparam int SUSTAINED = 0;
  localparam int SHORT = 1;
  localparam int DEGENERATE = 2;
  localparam int APPLIED = 3;
  localparam int CREEP = 4;
  localparam int FAINT = 5;
  localparam int MADE = 6;
  localparam int NON_FINITE = 7;
  localparam int CASES = 8;
  localparam int CASE_WINDOWS = 64;
  localparam string CASE_NAMES [CASES] = '{"sustained", "short", "degenerate", "applied", "creep", "faint", "made",
                                           "non_finite"};

  typedef struct {
    logic [WORDS-1:0][63:0] words;
    logic [WORDS-1:0][63:0] mask;
    int case_id;
    int window;
    longint last_beat;
  } fit_t;

  typedef struct {
    logic        valid;
    logic        first;
    logic [63:0] data;
    logic        use_credit;
    logic        last;
    int          case_id;
    int          window;
  } beat_t;

  typedef struct {
    flit_t expected;
    logic  read;
    logic  may_lose;
    int    tag;
  } ring_expect_t;

  // the flit that leaves ring_out for a flit sent into ring_in
  function automatic flit_t flit_exit(flit_t sent);
    flit_t result = sent;
    if (sent.valid && !sent.ack) begin
      if (sent.hop < 3'(NODES)) begin
        result.ack = 1'b1;
        result.hop = 3'd0;
      end else begin
        result.hop = sent.hop - 3'(NODES);
      end
    end
    return result;
  endfunction

  function automatic flit_t make_flit(int node, logic write, logic [5:0] addr, logic [31:0] data);
    flit_t flit;
    flit.valid = 1'b1;
    flit.write = write;
    flit.ack = 1'b0;
    flit.hop = 3'(node);
    flit.addr = addr;
    flit.data = data;
    return flit;
  endfunction

  function automatic string node_name(int node);
    if (node == FEEDER) return "feeder";
    if (node == COLLECTOR) return "collector";
    return $sformatf("tile %0d", node - 1);
  endfunction

  // solver rounding, to nearest even with results below 2^-126 flushed to zero of their sign
  function automatic logic [31:0] fp32_round(real value);
    logic [63:0] bits = $realtobits(value);
    logic [52:0] mantissa = {1'b1, bits[51:0]};
    logic [24:0] kept = 25'(mantissa >> 29);
    logic [28:0] rest = mantissa[28:0];
    int exponent = int'(bits[62:52]) - 1023;
    if (bits[62:52] == 11'd0) return {bits[63], 31'd0};
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0])) kept++;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent > 127) return {bits[63], 8'hFF, 23'd0};
    if (exponent < -126) return {bits[63], 31'd0};
    return {bits[63], 8'(exponent + 127), kept[22:0]};
  endfunction

  // denormal inputs count as zero
  function automatic real fp32_value(logic [31:0] value);
    if (value[30:23] == 8'd0) return value[31] ? -0.0 : 0.0;
    return $bitstoreal({value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0});
  endfunction

  // a product of two FP32 values is exact in double precision, and a reciprocal rounded first to double and then
  // to FP32 equals the correctly rounded one, because 53 bits are more than twice 24 plus two
  function automatic logic [31:0] fp32_mul(logic [31:0] a, logic [31:0] b);
    return fp32_round(fp32_value(a) * fp32_value(b));
  endfunction

  function automatic logic [31:0] fp32_recip(logic [31:0] a);
    return fp32_round(1.0 / fp32_value(a));
  endfunction

  function automatic logic [31:0] fp32_from_int(longint value, int scale);
    return fp32_round(real'(value) * (2.0 ** scale));
  endfunction

  function automatic logic [31:0] fp32_clamp(logic [31:0] value, logic [31:0] lo, logic [31:0] hi);
    if (fp32_value(value) < fp32_value(lo)) value = lo;
    if (fp32_value(value) > fp32_value(hi)) value = hi;
    return value;
  endfunction

  // xorshift generator, so that every simulator draws the same sequence
  class random_source;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E3779B9;
      if (state == 0) state = 32'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction
  endclass

  // schedule figures
  localparam int PASS_CYCLES = 4 * ((49 + mle_pkg::ENGINES - 1) / mle_pkg::ENGINES);
  localparam int CREDIT_DELAY = 30 * PASS_CYCLES + 25;
  localparam int SLOTS = 12;
  localparam int SLOT_HOLD = 33 * PASS_CYCLES;
  localparam int FIT_INTERVAL = (SLOT_HOLD + SLOTS - 1) / SLOTS;
  // the requirement's limit, 3,300 cycles with two engines and 6,300 with one
  localparam int LATENCY_LIMIT = mle_pkg::ENGINES == 1 ? 6300 : 3300;
  localparam int FIT_TIMEOUT = SLOT_HOLD + 20 * PASS_CYCLES;

  // the burst must start within the reset synchronizer's delay after the 32-cycle wait
  localparam int BURST_SLACK = 8;

  localparam realtime RING_PERIOD = 40.0ns;
  localparam int RING_TIMEOUT = 200;
  // flits in the first two ring cycles after ring_rst_n rises can meet nodes still held by their synchronizers
  localparam int RELEASE_LOSS_LIMIT = 3;
  localparam logic [63:0] MISSING_WORD = 64'h7FF4_DEAD_7FF4_DEAD;

  // the bench keeps its state and procedures as static members of a class, because Verilator inlines a
  // module's tasks at every call and the bench then takes minutes to compile
  class bench;
    static event clock_rise;
    static event clock_fall;
    static event ring_rise;
    static event ring_fall;
    static event drive_resets;
    static logic rst_level = 1'b0;
    static logic ring_rst_level = 1'b0;
    static logic test_mode_level = 1'b0;
    static random_source rng;
    static int errors = 0;

    // compute side state
    static longint cycle = 0;
    static bit monitors_on = 1'b0;
    static bit compute_in_reset = 1'b1;
    static bit results_cut = 1'b0;
    static longint reset_assert_cycle = 0;
    static longint release_cycle = -1;
    static int counter_delay = 0;

    static int credits_available = 0;
    static int burst_state = 0;
    static int burst_length = 0;
    static longint burst_start = -1;
    static longint credit_log [$];

    static fit_t expected_fits [$];
    static fit_t current_fit;
    static int result_word = -1;
    static logic [63:0] held_data = '0;
    static longint word0_cycles [$];
    static int fits_checked = 0;

    static beat_t link_queue [$];
    static fit_t arrivals [$];
    static bit parameters_forced = 1'b0;
    static bit parameters_at_start = 1'b0;
    static logic [PARAMETERS-1:0][31:0] forced_parameters;
    static logic [31:0] start_settings [SETTINGS];
    static longint header_log [$];
    static int windows_since_reset = 0;

    // ring side state
    typedef struct {
      flit_t flit;
      int    tag;
      logic  may_lose;
    } ring_item_t;

    static longint ring_cycle = 0;
    static bit ring_in_reset = 1'b1;
    static longint ring_reset_cycle = 0;
    static ring_item_t ring_send_queue [$];
    static ring_expect_t ring_expected [$];
    static logic [31:0] ring_reply [int];
    static longint ring_sent_cycle [int];
    static int ring_next_tag = 0;

    typedef struct {
      logic [31:0] expected;
      logic [31:0] mask;
      string       what;
    } read_check_t;

    static read_check_t read_checks [int];

    // vectors
    static logic [64:0] beat_memory [CASES * CASE_WINDOWS * BEATS];
    static logic [63:0] result_memory [CASES * CASE_WINDOWS * WORDS];
    static logic [31:0] applied_settings [SETTINGS];
    static logic [31:0] refused_settings [SETTINGS];
    static logic [31:0] creep_settings [SETTINGS];
    static logic [31:0] non_finite_settings [SETTINGS];
    static logic [31:0] default_settings [SETTINGS];
    static int case_windows [CASES];

    static function void fail(string message);
      errors++;
      $display("ERROR at cycle %0d (ring cycle %0d): %s", cycle, ring_cycle, message);
      if (errors >= 10) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // vector files
    static task load_cases();
      for (int c = 0; c < CASES; c++) begin
        int base = c * CASE_WINDOWS;
        if (c == MADE) continue;

        // short files leave the markers behind, which two-state simulators would otherwise read as zero
        for (int i = 0; i < CASE_WINDOWS * BEATS; i++) beat_memory[base * BEATS + i] = {1'b0, MISSING_WORD};
        for (int i = 0; i < CASE_WINDOWS * WORDS; i++) result_memory[base * WORDS + i] = MISSING_WORD;
        $readmemh($sformatf("tests/cases/%s.win.hex", CASE_NAMES[c]), beat_memory, base * BEATS);
        $readmemh($sformatf("tests/cases/%s.res.hex", CASE_NAMES[c]), result_memory, base * WORDS);

        case_windows[c] = 0;
        while (case_windows[c] < CASE_WINDOWS && beat_memory[(base + case_windows[c]) * BEATS][64] === 1'b1) begin
          case_windows[c]++;
        end
        if (case_windows[c] == 0) fail($sformatf("tests/cases/%s.win.hex holds no window", CASE_NAMES[c]));

        for (int w = 0; w < case_windows[c]; w++) begin
          for (int b = 0; b < BEATS; b++) begin
            logic [64:0] beat = beat_memory[(base + w) * BEATS + b];
            if ($isunknown(beat) || beat[63:0] == MISSING_WORD || beat[64] != (b == 0)) begin
              fail($sformatf("%s.win.hex window %0d beat %0d is malformed", CASE_NAMES[c], w, b));
              return;
            end
          end
          for (int i = 0; i < WORDS; i++) begin
            logic [63:0] word = result_memory[(base + w) * WORDS + i];
            if ($isunknown(word) || word == MISSING_WORD) begin
              fail($sformatf("%s.res.hex window %0d word %0d is missing", CASE_NAMES[c], w, i));
              return;
            end
          end
        end
        if (case_windows[c] < CASE_WINDOWS && result_memory[(base + case_windows[c]) * WORDS] != MISSING_WORD) begin
          fail($sformatf("%s.res.hex holds more fits than %s.win.hex windows", CASE_NAMES[c], CASE_NAMES[c]));
        end
      end

      foreach (applied_settings[i]) applied_settings[i] = MISSING_WORD[31:0];
      foreach (refused_settings[i]) refused_settings[i] = MISSING_WORD[31:0];
      foreach (creep_settings[i]) creep_settings[i] = MISSING_WORD[31:0];
      foreach (non_finite_settings[i]) non_finite_settings[i] = MISSING_WORD[31:0];
      $readmemh("tests/cases/applied.cfg.hex", applied_settings);
      $readmemh("tests/cases/refused.cfg.hex", refused_settings);
      $readmemh("tests/cases/creep.cfg.hex", creep_settings);
      $readmemh("tests/cases/non_finite.cfg.hex", non_finite_settings);
      for (int i = 0; i < SETTINGS; i++) begin
        default_settings[i] = DEFAULT_SETTINGS[i];
        if ($isunknown(applied_settings[i]) || $isunknown(refused_settings[i]) || $isunknown(creep_settings[i])
            || $isunknown(non_finite_settings[i])
            || applied_settings[i] == MISSING_WORD[31:0] || refused_settings[i] == MISSING_WORD[31:0]
            || creep_settings[i] == MISSING_WORD[31:0] || non_finite_settings[i] == MISSING_WORD[31:0]) begin
          fail("settings files are incomplete");
          return;
        end
      end
    endtask

    static function logic [64:0] case_beat(int case_id, int window, int beat);
      return beat_memory[(case_id * CASE_WINDOWS + window) * BEATS + beat];
    endfunction

    static function fit_t case_fit(int case_id, int window);
      fit_t fit;
      for (int i = 0; i < WORDS; i++) fit.words[i] = result_memory[(case_id * CASE_WINDOWS + window) * WORDS + i];
      fit.mask = '1;
      fit.case_id = case_id;
      fit.window = window;
      fit.last_beat = -1;
      return fit;
    endfunction

    // parameters known exactly, while the flags and bounds are not
    static function fit_t pin_parameters(fit_t fit, logic [PARAMETERS-1:0][31:0] parameters);
      logic [64:0] header = case_beat(fit.case_id, fit.window, 0);
      fit.words[0] = header[63:0];
      fit.mask[0] = {60'hFFF_FFFF_FFFF_FFFF, 4'h0};
      for (int p = 0; p < PARAMETERS; p++) begin
        fit.words[p + 1] = {parameters[p], 32'h0};
        fit.mask[p + 1] = {32'hFFFF_FFFF, 32'h0};
      end
      return fit;
    endfunction

    // the start estimate, clamped to the bounds of start_settings
    static function logic [PARAMETERS-1:0][31:0] start_parameters(int case_id, int window);
      logic [PARAMETERS-1:0][31:0] theta;
      logic [15:0] signal [49];
      longint sum = 0;
      longint sum_x = 0;
      longint sum_y = 0;
      longint border_min = 32'hFFFF;
      longint s0;

      for (int b = 1; b < BEATS; b++) begin
        logic [64:0] beat = case_beat(case_id, window, b);
        for (int half = 0; half < 2; half++) begin
          if (2 * (b - 1) + half < 49) signal[2 * (b - 1) + half] = beat[32 * half +: 16];
        end
      end
      for (int i = 0; i < 49; i++) begin
        int r = i / 7;
        int c = i % 7;
        sum += signal[i];
        sum_x += (2 * c + 1) * signal[i];
        sum_y += (2 * r + 1) * signal[i];
        if ((r == 0 || r == 6 || c == 0 || c == 6) && signal[i] < border_min) border_min = signal[i];
      end
      s0 = sum - 49 * border_min;
      sum_x -= 343 * border_min;
      sum_y -= 343 * border_min;

      if (s0 > 0) begin
        logic [31:0] h = fp32_recip(fp32_from_int(s0, 0));
        theta[PARAM_X] = fp32_mul(fp32_mul(fp32_from_int(sum_x, 0), h), 32'h3F00_0000);
        theta[PARAM_Y] = fp32_mul(fp32_mul(fp32_from_int(sum_y, 0), h), 32'h3F00_0000);
        theta[PARAM_N] = fp32_from_int(s0, -4);
      end else begin
        theta[PARAM_X] = 32'h4060_0000;
        theta[PARAM_Y] = 32'h4060_0000;
        theta[PARAM_N] = 32'h0;
      end
      theta[PARAM_B] = fp32_from_int(border_min, -4);
      theta[PARAM_S] = start_settings[SIGMA0];
      for (int p = 0; p < PARAMETERS; p++) theta[p] = fp32_clamp(theta[p], start_settings[LO + p], start_settings[HI + p]);
      return theta;
    endfunction

    static function string fit_name(fit_t fit);
      return $sformatf("%s window %0d", CASE_NAMES[fit.case_id], fit.window);
    endfunction

    // compute side monitor, called on the rising edge with the values that stood in the cycle before
    static function void compute_edge(logic credit, logic valid, logic first, logic [63:0] data);
      if (monitors_on) begin
        monitor_credit(credit);
        monitor_result(valid, first, data);
      end
      if (results_cut) begin
        expected_fits.delete();
        result_word = -1;
        results_cut = 1'b0;
      end
      cycle = cycle + 1;
    endfunction

    static function void monitor_credit(logic win_credit);
      if ($isunknown(win_credit)) begin
        fail("win_credit is unknown");
        return;
      end

      if (win_credit) begin
        if (compute_in_reset && cycle == reset_assert_cycle) begin
          return;
        end else if (compute_in_reset) begin
          fail("credit while rst_n is low");
        end else if (release_cycle < 0 || cycle < release_cycle + CREDIT_WAIT) begin
          fail($sformatf("credit %0d cycles after the release of rst_n, before the sender must be counting",
                         cycle - release_cycle));
        end else begin
          if (burst_state == 0) begin
            burst_state = 1;
            burst_start = cycle;
            burst_length = 1;
            note($sformatf("credit burst starts %0d cycles after the release of rst_n", cycle - release_cycle));
          end else if (burst_state == 1) begin
            burst_length++;
          end else begin
            credit_log.push_back(cycle);
          end
          if (cycle >= release_cycle + counter_delay) credits_available++;
          if (credits_available > CREDITS) fail($sformatf("credit beyond %0d outstanding", CREDITS));
        end
      end else begin
        if (burst_state == 1) begin
          burst_state = 2;
          if (burst_length != CREDITS) fail($sformatf("credit burst of %0d cycles, expected %0d", burst_length, CREDITS));
        end else if (burst_state == 0 && !compute_in_reset && release_cycle >= 0
                     && cycle > release_cycle + CREDIT_WAIT + BURST_SLACK) begin
          burst_state = 2;
          fail($sformatf("no credit within %0d cycles of the release of rst_n", CREDIT_WAIT + BURST_SLACK));
        end
      end
    endfunction

    static function void compare_word(int word, logic [63:0] res_data);
      logic [63:0] mask = current_fit.mask[word];
      if ((res_data & mask) !== (current_fit.words[word] & mask)) begin
        fail($sformatf("%s word %0d: expected %016h (mask %016h), got %016h", fit_name(current_fit), word,
                       current_fit.words[word], mask, res_data));
      end
    endfunction

    static function void monitor_result(logic res_valid, logic res_first, logic [63:0] res_data);
      if ($isunknown(res_valid)) begin
        fail("res_valid is unknown");
        return;
      end

      if (res_valid) begin
        if ($isunknown(res_first)) begin
          fail("res_first is unknown with res_valid");
        end else if (res_first) begin
          if (result_word >= 0) fail($sformatf("res_first at word %0d of %s", result_word, fit_name(current_fit)));
          if (expected_fits.size() == 0) begin
            fail($sformatf("fit %016h on the result port, none expected", res_data));
            result_word = -1;
          end else begin
            current_fit = expected_fits.pop_front();
            word0_cycles.push_back(cycle);
            compare_word(0, res_data);
            result_word = 1;
          end
        end else if (result_word < 0) begin
          fail($sformatf("result word %016h without res_first", res_data));
        end else begin
          compare_word(result_word, res_data);
          result_word++;
          if (result_word == WORDS) begin
            result_word = -1;
            fits_checked++;
          end
        end
        held_data = res_data;
      end else begin
        if (result_word >= 0 && !results_cut) begin
          fail($sformatf("result port stalls after word %0d of %s", result_word - 1, fit_name(current_fit)));
          result_word = -1;
        end

        // between words res_first is low and res_data keeps the last word, or zero after a reset
        if (res_first !== 1'b0) fail("res_first high while res_valid is low");
        if (res_data !== held_data) begin
          fail($sformatf("res_data %016h while res_valid is low, expected the last word %016h", res_data, held_data));
          held_data = res_data;
        end
      end
    endfunction

    // link driver, one beat a cycle from the queue, holding a header until a credit is there
    static function void link_edge(output logic win_valid, output logic win_first, output logic [63:0] win_data);
      win_valid = 1'b0;
      win_first = 1'b0;
      win_data = '0;
      if (link_queue.size() > 0) begin
        beat_t beat;
        beat = link_queue[0];
        if (!(beat.valid && beat.first && beat.use_credit && credits_available == 0)) begin
          void'(link_queue.pop_front());
          win_valid = beat.valid;
          win_first = beat.first;
          win_data = beat.data;
          if (beat.valid && beat.first) begin
            header_log.push_back(cycle);
            if (beat.use_credit) credits_available--;
          end
          if (beat.valid && beat.last) begin
            fit_t fit;
            fit = case_fit(beat.case_id, beat.window);
            if (parameters_forced) fit = pin_parameters(fit, forced_parameters);
            else if (parameters_at_start) fit = pin_parameters(fit, start_parameters(beat.case_id, beat.window));
            fit.last_beat = cycle;
            expected_fits.push_back(fit);
            arrivals.push_back(fit);
            windows_since_reset++;
          end
        end
      end
    endfunction

    static function void queue_beat(logic valid, logic first, logic [63:0] data, logic use_credit = 1'b1);
      beat_t beat;
      beat.valid = valid;
      beat.first = first;
      beat.data = data;
      beat.use_credit = use_credit;
      beat.last = 1'b0;
      beat.case_id = 0;
      beat.window = 0;
      link_queue.push_back(beat);
    endfunction

    static function void queue_idle(int count);
      for (int i = 0; i < count; i++) queue_beat(1'b0, 1'b0, '0);
    endfunction

    // a whole window, or its header and the first pixel beats when cut short
    static function void queue_window(int case_id, int window, int gap_percent = 0, logic use_credit = 1'b1,
                                      logic expect_fit = 1'b1, int pixel_beats = BEATS - 1);
      for (int b = 0; b <= pixel_beats; b++) begin
        beat_t beat;
        logic [64:0] stored = case_beat(case_id, window, b);
        if (b > 0 && gap_percent > 0) begin
          while (rng.below(100) < gap_percent) queue_idle(1);
        end
        beat.valid = 1'b1;
        beat.first = stored[64];
        beat.data = stored[63:0];
        beat.use_credit = use_credit;
        beat.last = expect_fit && b == BEATS - 1;
        beat.case_id = case_id;
        beat.window = window;
        link_queue.push_back(beat);
      end
    endfunction

    static function void queue_case(int case_id, int first, int count, int gap_percent = 0);
      for (int w = first; w < first + count; w++) queue_window(case_id, w % case_windows[case_id], gap_percent);
    endfunction

    static task wait_link_empty(longint limit = 100000);
      longint start = cycle;
      while (link_queue.size() > 0) begin
        @(clock_rise);
        if (cycle - start > limit) begin
          fail("link queue does not drain, credits missing");
          return;
        end
      end
      @(clock_rise);
    endtask

    static task wait_results(longint limit);
      longint start = cycle;
      while (link_queue.size() > 0 || expected_fits.size() > 0 || result_word >= 0) begin
        @(clock_rise);
        if (cycle - start > limit) begin
          fail($sformatf("%0d fits still expected after %0d cycles", expected_fits.size(), limit));
          return;
        end
      end
    endtask

    static task wait_cycles(int count);
      repeat (count) @(clock_rise);
    endtask

    // ring driver and monitor
    static function logic [43:0] ring_drive();
      logic [43:0] ring_in = '0;
      if (ring_send_queue.size() > 0) begin
        ring_item_t item;
        item = ring_send_queue.pop_front();
        ring_in = item.flit;
        ring_sent_cycle[item.tag] = ring_cycle;
        if (!ring_in_reset && item.flit != '0) begin
          ring_expect_t expect_entry;
          expect_entry.expected = flit_exit(item.flit);
          expect_entry.read = item.flit.valid && !item.flit.write && !item.flit.ack && item.flit.hop < 3'(NODES);
          expect_entry.may_lose = item.may_lose;
          expect_entry.tag = item.tag;
          ring_expected.push_back(expect_entry);
        end
      end
      return ring_in;
    endfunction

    static function bit flit_matches(ring_expect_t entry, flit_t seen);
      if (entry.read) return seen[43:32] == entry.expected[43:32] && !$isunknown(seen.data);
      return seen == entry.expected;
    endfunction

    static function void ring_edge(logic [43:0] ring_out);
      if (monitors_on) monitor_ring(ring_out);
      ring_cycle = ring_cycle + 1;
    endfunction

    static function void monitor_ring(logic [43:0] ring_out);
      flit_t seen = ring_out;
      if ($isunknown(ring_out)) begin
        fail($sformatf("ring_out is unknown (%011h)", ring_out));
        return;
      end
      if (ring_in_reset && ring_cycle > ring_reset_cycle) begin
        if (seen != '0) fail($sformatf("flit %011h leaves ring_out during the ring reset", seen));
        return;
      end
      if (seen == '0) return;

      while (ring_expected.size() > 0 && ring_expected[0].may_lose && !flit_matches(ring_expected[0], seen)) begin
        void'(ring_expected.pop_front());
      end
      if (ring_expected.size() == 0) begin
        fail($sformatf("flit %011h leaves ring_out, none expected", seen));
        return;
      end

      begin
        ring_expect_t entry = ring_expected.pop_front();
        if (!flit_matches(entry, seen)) begin
          fail($sformatf("flit leaves ring_out as %011h, expected %011h%s", seen, entry.expected,
                         entry.read ? " with read data" : ""));
        end
        ring_reply[entry.tag] = seen.data;
        foreach (ring_expected[i]) ring_expected[i].may_lose = 1'b0;
        if (read_checks.exists(entry.tag)) begin
          read_check_t check = read_checks[entry.tag];
          if ((seen.data & check.mask) !== (check.expected & check.mask)) begin
            fail($sformatf("%s reads %08h, expected %08h (mask %08h)", check.what, seen.data, check.expected, check.mask));
          end
          read_checks.delete(entry.tag);
        end
      end
    endfunction

    static function int ring_send(flit_t flit, logic may_lose = 1'b0);
      ring_item_t item;
      item.flit = flit;
      item.tag = ring_next_tag;
      item.may_lose = may_lose;
      ring_send_queue.push_back(item);
      ring_next_tag++;
      return item.tag;
    endfunction

    static task ring_post(input flit_t flit, output int tag, input logic may_lose = 1'b0);
      tag = ring_send(flit, may_lose);
    endtask

    static task ring_wait(int tag);
      int waited = 0;
      while (!ring_reply.exists(tag)) begin
        @(ring_rise);
        waited++;
        if (waited > RING_TIMEOUT) begin
          fail($sformatf("ring access %0d gets no reply", tag));
          ring_reply[tag] = 'x;
        end
      end
    endtask

    // every flit sent so far has left ring_out
    static task ring_settle();
      int waited = 0;
      while (ring_send_queue.size() > 0 || ring_expected.size() > 0) begin
        @(ring_rise);
        waited++;
        if (waited > RING_TIMEOUT + ring_send_queue.size()) begin
          fail($sformatf("%0d flits never leave ring_out", ring_expected.size()));
          ring_expected.delete();
        end
      end
    endtask

    static task ring_write(int node, logic [5:0] addr, logic [31:0] data);
      ring_wait(ring_send(make_flit(node, 1'b1, addr, data)));
    endtask

    static task ring_read(int node, logic [5:0] addr, output logic [31:0] data);
      int tag = ring_send(make_flit(node, 1'b0, addr, '0));
      ring_wait(tag);
      data = ring_reply[tag];
    endtask

    // a read whose reply the ring monitor checks on arrival
    static function void ring_check(int node, logic [5:0] addr, logic [31:0] expected, string what,
                                       logic [31:0] mask = '1);
      read_check_t check;
      check.expected = expected;
      check.mask = mask;
      check.what = $sformatf("%s of %s (address %02h)", what, node_name(node), addr);
      read_checks[ring_send(make_flit(node, 1'b0, addr, '0))] = check;
    endfunction

    // node registers
    static function logic [5:0] status_address(int node);
      if (node == FEEDER) return FEEDER_STATUS;
      if (node == COLLECTOR) return COLLECTOR_STATUS;
      return TILE_STATUS;
    endfunction

    static function bit status_busy(int node, logic [31:0] status);
      if (node == FEEDER || node == COLLECTOR) return status[REFRESH_BUSY];
      return status[TILE_BUSY];
    endfunction

    static task wait_not_busy(int node, output logic [31:0] status, input int limit = 400);
      int polls = 0;
      do begin
        ring_read(node, status_address(node), status);
        polls++;
      end while (status_busy(node, status) === 1'b1 && polls < limit);
      if (status_busy(node, status) !== 1'b0) begin
        fail($sformatf("%s stays busy (status %08h) after %0d polls", node_name(node), status, polls));
      end
    endtask

    static task refresh(int nodes [$]);
      int tag;
      logic [31:0] status;
      foreach (nodes[i]) ring_post(make_flit(nodes[i], 1'b1, COMMAND, COMMAND_REFRESH), tag);
      ring_wait(tag);
      foreach (nodes[i]) wait_not_busy(nodes[i], status);
    endtask

    static task refresh_all();
      refresh({FEEDER, 1, 2, 3, 4, COLLECTOR});
    endtask

    static function void check_feeder_counters(int received, int dropped, int cut, int discarded);
      ring_check(FEEDER, FEEDER_RECEIVED, 32'(received), "windows_received");
      ring_check(FEEDER, FEEDER_DROPPED, 32'(dropped), "windows_dropped");
      ring_check(FEEDER, FEEDER_CUT, 32'(cut), "windows_cut");
      ring_check(FEEDER, FEEDER_DISCARDED, 32'(discarded), "beats_discarded");
    endfunction

    static task write_settings(int tile, logic [31:0] values [SETTINGS]);
      int tag;
      for (int i = 0; i < SETTINGS; i++) ring_post(make_flit(tile_node(tile), 1'b1, TILE_SETTINGS + 6'(i), values[i]), tag);
      ring_wait(tag);
    endtask

    static task write_settings_all(logic [31:0] values [SETTINGS]);
      int tag;
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < SETTINGS; i++) ring_post(make_flit(tile_node(t), 1'b1, TILE_SETTINGS + 6'(i), values[i]), tag);
      end
      ring_wait(tag);
    endtask

    static function void check_settings(int tile, logic [31:0] values [SETTINGS], string what);
      for (int i = 0; i < SETTINGS; i++) ring_check(tile_node(tile), TILE_SETTINGS + 6'(i), values[i], what);
    endfunction

    static task set_pause(logic value);
      ring_write(FEEDER, FEEDER_CONTROL, {31'b0, value});
    endtask

    static task wait_feeder_idle(int limit);
      logic [31:0] status;
      int polls = 0;
      do begin
        refresh({FEEDER});
        ring_read(FEEDER, FEEDER_STATUS, status);
        polls++;
      end while (status[FEEDER_IDLE] !== 1'b1 && polls < limit);
      if (status[FEEDER_IDLE] !== 1'b1) fail($sformatf("feeder not idle after %0d refreshes", polls));
    endtask

    static task post_apply_all(output int last_tag);
      for (int t = 0; t < TILES; t++) ring_post(make_flit(tile_node(t), 1'b1, COMMAND, COMMAND_APPLY), last_tag);
    endtask

    // every tile ends its handshake with done or refused as expected, and busy clear
    static task wait_apply_result(logic refused, int limit = 400, string what = "");
      logic [31:0] status;
      for (int t = 0; t < TILES; t++) begin
        wait_not_busy(tile_node(t), status, limit);
        if (status[TILE_DONE] !== !refused || status[TILE_REFUSED] !== refused) begin
          fail($sformatf("tile %0d status %08h after apply%s, expected %s", t, status, what == "" ? "" : {" of ", what},
                         refused ? "refused" : "done"));
        end
      end
    endtask

    // host protocol: pause, wait for idle, apply to every tile, wait for each, resume
    static task host_apply(logic [31:0] values [SETTINGS], logic refused, int idle_limit);
      int tag;
      write_settings_all(values);
      set_pause(1'b1);
      wait_feeder_idle(idle_limit);
      post_apply_all(tag);
      ring_wait(tag);
      wait_apply_result(refused);
      set_pause(1'b0);
    endtask

    // tile status bits from a fresh snapshot
    static task tile_snapshot(int tile, output logic [31:0] status);
      refresh({tile_node(tile)});
      ring_read(tile_node(tile), TILE_STATUS, status);
    endtask

    static task check_defaults_flag(logic expected, string when);
      logic [31:0] status;
      refresh({1, 2, 3, 4});
      for (int t = 0; t < TILES; t++) begin
        ring_read(tile_node(t), TILE_STATUS, status);
        if (status[TILE_DEFAULTS] !== expected || status[TILE_BUSY] !== 1'b0) begin
          fail($sformatf("tile %0d status %08h %s, expected defaults %0d and busy clear", t, status, when, expected));
        end
      end
    endtask

    // resets, asserted and released away from the edges that sample them
    static task compute_reset_assert();
      @(clock_fall);
      rst_level = 1'b0;
      -> drive_resets;
      compute_in_reset = 1'b1;
      reset_assert_cycle = cycle;
      results_cut = 1'b1;
      held_data = '0;
      credits_available = 0;
      burst_state = 0;
      link_queue.delete();
      windows_since_reset = 0;
    endtask

    static task compute_reset_release();
      @(clock_fall);
      rst_level = 1'b1;
      -> drive_resets;
      compute_in_reset = 1'b0;
      release_cycle = cycle;
      burst_state = 0;
    endtask

    static task compute_reset_pulse(int length);
      compute_reset_assert();
      wait_cycles(length);
      compute_reset_release();
    endtask

    // flits still in the ring are lost, so pending checks are settled first unless the run wants flits in flight
    static task ring_reset_assert(logic settle = 1'b1);
      if (settle) ring_settle();
      @(ring_rise);
      #(RING_PERIOD / 4);
      ring_rst_level = 1'b0;
      -> drive_resets;
      ring_in_reset = 1'b1;
      ring_reset_cycle = ring_cycle;
      ring_expected.delete();
    endtask

    static task ring_reset_release();
      @(ring_rise);
      #(RING_PERIOD / 4);
      ring_rst_level = 1'b1;
      -> drive_resets;
      ring_in_reset = 1'b0;
    endtask

    static task wait_ring_cycles(int count);
      repeat (count) @(ring_rise);
    endtask

    // test_mode bypasses the reset synchronizers, so it changes only while rst_n is asserted
    static task set_test_mode(logic value);
      if (!compute_in_reset) fail("test_mode changed outside the compute reset");
      @(clock_fall);
      test_mode_level = value;
      -> drive_resets;
    endtask

    // cycles from the release of rst_n to the first credit
    static task credit_wait(output longint cycles);
      compute_reset_pulse(20);
      while (burst_state != 2) @(clock_rise);
      cycles = burst_start > release_cycle ? burst_start - release_cycle : -1;
    endtask

    // ring cycles lost after the release of ring_rst_n, from a read in every ring cycle
    static task ring_release_loss(output int lost);
      int tags [$];
      int tag;
      ring_reset_assert();
      wait_ring_cycles(2);
      ring_reset_release();
      for (int i = 0; i < 8; i++) begin
        ring_post(make_flit(tile_node(i % TILES), 1'b0, TILE_SETTINGS + 6'(i), '0), tag, i < RELEASE_LOSS_LIMIT);
        tags.push_back(tag);
      end
      ring_wait(tags[tags.size() - 1]);
      lost = tags.size();
      for (int i = tags.size() - 1; i >= 0; i--) begin
        if (ring_reply.exists(tags[i])) lost = i;
      end
      for (int i = lost; i < tags.size(); i++) begin
        if (ring_reply[tags[i]] !== DEFAULT_SETTINGS[i]) begin
          fail($sformatf("setting %0d reads %08h after ring reset, expected %08h", i, ring_reply[tags[i]],
                         DEFAULT_SETTINGS[i]));
        end
      end
    endtask

    // ring cycles after which a clk edge returns to the same place in the ring period
    static task common_ring_cycles(output int ring_cycles, output int clocks);
      realtime start;
      real period;
      ring_cycles = 0;
      clocks = 0;
      @(clock_rise);
      start = $realtime;
      @(clock_rise);
      period = ($realtime - start) / 1ps;
      for (int m = 1; m <= 1000 && ring_cycles == 0; m++) begin
        real ratio = m * (RING_PERIOD / 1ps) / period;
        if (ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6) begin
          ring_cycles = m;
          clocks = int'($floor(ratio + 0.5));
        end
      end
      if (ring_cycles == 0) fail("clk and ring_clk never return to the same phase within 1000 ring cycles");
    endtask

    // rst_n released a number of clk falls after a given ring edge, with a refresh of tile 0 waiting, and the ring
    // cycle after that edge at which tile 0 first reads not busy
    static task refresh_across_release(longint anchor, int falls, output longint end_cycle);
      int tag;
      int tags [$];
      end_cycle = -1;
      ring_post(make_flit(tile_node(0), 1'b1, COMMAND, COMMAND_REFRESH), tag);
      ring_wait(tag);
      if (ring_cycle >= anchor) begin
        fail($sformatf("refresh of tile 0 posted after ring cycle %0d", anchor));
        return;
      end
      while (ring_cycle < anchor) @(ring_rise);
      repeat (falls) @(clock_fall);
      compute_reset_release();
      for (int i = 0; i < 24; i++) begin
        ring_post(make_flit(tile_node(0), 1'b0, TILE_STATUS, '0), tag);
        tags.push_back(tag);
      end
      ring_wait(tag);
      if (ring_reply[tags[0]][TILE_BUSY] !== 1'b1) fail($sformatf("tile 0 status %08h as rst_n rises", ring_reply[tags[0]]));
      foreach (tags[i]) begin
        if (end_cycle < 0 && ring_reply[tags[i]][TILE_BUSY] === 1'b0) end_cycle = ring_sent_cycle[tags[i]] - anchor;
      end
      if (end_cycle < 0) fail("tile 0 stays busy after the release of rst_n");
    endtask

    static task start_up(int sender_delay = 0);
      rst_level = 1'b0;
      ring_rst_level = 1'b0;
      -> drive_resets;
      counter_delay = sender_delay;
      wait_ring_cycles(2);
      monitors_on = 1'b1;
      wait_ring_cycles(2);
      ring_reset_release();
      compute_reset_release();
      wait_ring_cycles(4);
    endtask

    // runs
    static task run_workload();
      int windows = case_windows[SUSTAINED];
      longint latency_max = 0;
      longint latency_min = 0;
      longint span_max = 0;
      int cycles_per_fit;
      int flagged [TILES];

      queue_case(SUSTAINED, 0, windows);
      wait_results(FIT_TIMEOUT * (windows / SLOTS + 2));

      // latency, pairing the i-th returned credit with the i-th window
      if (credit_log.size() != windows || word0_cycles.size() != windows) begin
        fail($sformatf("%0d returned credits and %0d fits for %0d windows", credit_log.size(), word0_cycles.size(),
                       windows));
        return;
      end
      for (int i = 0; i < windows; i++) begin
        longint dispatch = credit_log[i] - CREDIT_DELAY;
        longint latency = word0_cycles[i] - dispatch;
        if (dispatch <= arrivals[i].last_beat) begin
          fail($sformatf("window %0d: dispatch inferred at cycle %0d, not after its last beat at %0d", i, dispatch,
                         arrivals[i].last_beat));
        end
        if (i == 0 || latency > latency_max) latency_max = latency;
        if (i == 0 || latency < latency_min) latency_min = latency;
      end

      // throughput over whole rotations of the twelve slots once every slot is taken
      if (windows <= 2 * SLOTS) begin
        fail("workload too short for a throughput figure");
        return;
      end
      for (int i = SLOTS; i + SLOTS < windows; i++) begin
        longint span = word0_cycles[i + SLOTS] - word0_cycles[i];
        if (span > span_max) span_max = span;
      end
      cycles_per_fit = int'((span_max + SLOTS - 1) / SLOTS);

      note($sformatf("latency %0d to %0d cycles, largest span of %0d fits %0d cycles", latency_min, latency_max, SLOTS,
                     span_max));
      $display("FIGURE cycles_per_fit %0d", cycles_per_fit);
      $display("FIGURE fit_latency_cycles %0d", latency_max);
      $display("FIGURE fit_latency_spread_cycles %0d", latency_max - latency_min);

      if (cycles_per_fit > FIT_INTERVAL) fail($sformatf("%0d cycles per fit, more than %0d", cycles_per_fit, FIT_INTERVAL));
      if (latency_max > LATENCY_LIMIT) fail($sformatf("fit latency %0d, more than %0d", latency_max, LATENCY_LIMIT));
      if (latency_max != latency_min) fail($sformatf("fit latency varies by %0d cycles", latency_max - latency_min));

      // counters
      foreach (flagged[t]) flagged[t] = 0;
      for (int i = 0; i < windows; i++) begin
        if ((arrivals[i].words[0][3:0] & COUNTED_FLAGS) != 4'b0) flagged[i % TILES]++;
      end
      refresh_all();
      check_feeder_counters(windows, 0, 0, 0);
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_FITS_DONE, 32'(windows / TILES), "fits_done");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(flagged[t]), "fits_flagged");
      end
      ring_check(COLLECTOR, COLLECTOR_SENT, 32'(windows), "results_sent");
    endtask

    static task run_degenerate();
      int windows = case_windows[DEGENERATE] + case_windows[FAINT];

      queue_case(DEGENERATE, 0, case_windows[DEGENERATE], 30);

      // faint spots whose Fisher matrix rounds to a pivot just below zero, which is singular
      queue_case(FAINT, 0, case_windows[FAINT], 30);
      wait_results(FIT_TIMEOUT * (windows / SLOTS + 2));

      refresh({1, 2, 3, 4});
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits_sent(t)), "fits_done");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(fits_sent(t, 1'b1)), "fits_flagged");
      end
    endtask

    // the photon count held at the largest finite value, where some fits are flagged non_finite, which
    // fits_flagged counts, and the others saturated and clamped, which it leaves out
    static task run_non_finite();
      int windows = case_windows[NON_FINITE];

      host_apply(non_finite_settings, 1'b0, 400);
      check_defaults_flag(1'b0, "after the non-finite set");
      for (int t = 0; t < TILES; t++) check_settings(t, non_finite_settings, "non-finite set");
      queue_case(NON_FINITE, 0, windows, 30);
      wait_results(FIT_TIMEOUT * (windows / SLOTS + 2));

      refresh({1, 2, 3, 4});
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits_sent(t)), "fits_done");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(fits_sent(t, 1'b1)), "fits_flagged");
      end
    endtask

    static task run_ring();
      int tags [$];
      int tag;
      logic [31:0] scratch [NODES];
      logic [31:0] expected_reads [$];
      logic [31:0] pattern [TILES][SETTINGS];
      flit_t flit;

      // read-only registers and reset values
      ring_check(FEEDER, FEEDER_STATUS, 32'h0, "status after reset", 32'h2);
      check_feeder_counters(0, 0, 0, 0);
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_STATUS, 32'h0, "status after reset");
        ring_check(tile_node(t), TILE_FITS_DONE, 32'h0, "fits_done after reset");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'h0, "fits_flagged after reset");
        check_settings(t, default_settings, "defaults after reset");
      end
      ring_check(COLLECTOR, COLLECTOR_SENT, 32'h0, "results_sent after reset");
      ring_check(COLLECTOR, COLLECTOR_STATUS, 32'h0, "status after reset");
      ring_check(FEEDER, FEEDER_CONTROL, 32'h0, "control after reset", 32'h1);
      for (int n = 0; n < NODES; n++) ring_check(n, SCRATCH, 32'h0, "scratch after reset");

      // scratch, distinct per node, written and read back to back
      for (int n = 0; n < NODES; n++) begin
        scratch[n] = rng.next() ^ (32'(n) << 28);
        ring_post(make_flit(n, 1'b1, SCRATCH, scratch[n]), tag);
      end
      for (int n = 0; n < NODES; n++) begin
        ring_post(make_flit(n, 1'b0, SCRATCH, '0), tag);
        tags.push_back(tag);
      end
      for (int n = 0; n < NODES; n++) begin
        ring_wait(tags[n]);
        if (ring_reply[tags[n]] !== scratch[n]) begin
          fail($sformatf("scratch of %s reads %08h, expected %08h", node_name(n), ring_reply[tags[n]], scratch[n]));
        end
      end

      // every tile setting
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < SETTINGS; i++) pattern[t][i] = rng.next();
        write_settings(t, pattern[t]);
      end
      for (int t = 0; t < TILES; t++) check_settings(t, pattern[t], "written pattern");

      // pause bit
      set_pause(1'b1);
      ring_check(FEEDER, FEEDER_CONTROL, 32'h1, "control with pause", 32'h1);
      set_pause(1'b0);
      ring_check(FEEDER, FEEDER_CONTROL, 32'h0, "control after pause", 32'h1);

      // a write followed in the next ring cycle by a read of the same register
      tags.delete();
      for (int n = NODES - 1; n >= 0; n--) begin
        scratch[n] = ~scratch[n] ^ 32'(n);
        ring_post(make_flit(n, 1'b1, SCRATCH, scratch[n]), tag);
        ring_post(make_flit(n, 1'b0, SCRATCH, '0), tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) begin
        ring_wait(tags[i]);
        if (ring_reply[tags[i]] !== scratch[NODES - 1 - i]) begin
          fail($sformatf("scratch of %s reads %08h right after its write, expected %08h", node_name(NODES - 1 - i),
                         ring_reply[tags[i]], scratch[NODES - 1 - i]));
        end
      end

      // unmapped address on every node
      for (int n = 0; n < NODES; n++) begin
        ring_write(n, UNMAPPED, 32'hFFFF_FFFF);
        ring_check(n, UNMAPPED, 32'h0, "unmapped address");
      end

      // flits that no node performs
      flit = '0;
      flit.write = 1'b1;
      flit.addr = 6'h15;
      flit.data = 32'hDEAD_BEEF;
      ring_post(flit, tag);
      ring_wait(tag);
      flit = make_flit(3, 1'b0, SCRATCH, 32'h1234_5678);
      flit.ack = 1'b1;
      ring_post(flit, tag);
      ring_wait(tag);
      ring_post(make_flit(6, 1'b0, SCRATCH, 32'h0BAD_F00D), tag);
      ring_wait(tag);
      ring_post(make_flit(7, 1'b1, SCRATCH, 32'h0BAD_CAFE), tag);
      ring_wait(tag);
      for (int n = 0; n < NODES; n++) ring_check(n, SCRATCH, scratch[n], "scratch after flits past the last node");

      // snapshots on an idle block
      refresh_all();
      ring_check(FEEDER, FEEDER_STATUS, 32'h5, "status after refresh");
      check_feeder_counters(0, 0, 0, 0);
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_FITS_DONE, 32'h0, "fits_done after refresh");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'h0, "fits_flagged after refresh");
      end
      ring_check(COLLECTOR, COLLECTOR_SENT, 32'h0, "results_sent after refresh");
      ring_check(COLLECTOR, COLLECTOR_STATUS, 32'h0, "status after refresh");

      // a long back-to-back stream mixing every node
      tags.delete();
      expected_reads.delete();
      for (int i = 0; i < 48; i++) begin
        int node = rng.below(NODES);
        if (rng.below(2) == 1) begin
          scratch[node] = rng.next();
          ring_post(make_flit(node, 1'b1, SCRATCH, scratch[node]), tag);
        end else begin
          ring_post(make_flit(node, 1'b0, SCRATCH, '0), tag);
          expected_reads.push_back(scratch[node]);
          tags.push_back(tag);
        end
      end
      foreach (tags[i]) begin
        ring_wait(tags[i]);
        if (ring_reply[tags[i]] !== expected_reads[i]) begin
          fail($sformatf("scratch read %0d in a stream gives %08h, expected %08h", i, ring_reply[tags[i]],
                         expected_reads[i]));
        end
      end
    endtask

    static task run_link_errors();
      longint cut_headers [$];
      longint first_release;
      int fill;
      int received;

      // beats before any header
      while (burst_state != 2) @(clock_rise);
      for (int i = 0; i < 3; i++) queue_beat(1'b1, 1'b0, {rng.next(), rng.next()});
      queue_window(SHORT, 0);
      // beats after the 25th pixel beat
      queue_beat(1'b1, 1'b0, {rng.next(), rng.next()});
      queue_beat(1'b1, 1'b0, {rng.next(), rng.next()});
      queue_idle(3);
      wait_link_empty();

      // a window cut short after ten pixel beats, then one cut at its header
      queue_window(SHORT, 1, 0, 1'b1, 1'b0, 10);
      queue_window(SHORT, 2);
      wait_link_empty();
      cut_headers.push_back(header_log[header_log.size() - 1]);
      queue_idle(2);
      queue_window(SHORT, 3, 0, 1'b1, 1'b0, 0);
      queue_window(SHORT, 4);
      queue_beat(1'b1, 1'b0, {rng.next(), rng.next()});
      wait_link_empty();
      cut_headers.push_back(header_log[header_log.size() - 1]);
      wait_cycles(4);

      foreach (cut_headers[i]) begin
        int found = 0;
        foreach (credit_log[j]) if (credit_log[j] == cut_headers[i] + 3) found++;
        if (found != 1) begin
          fail($sformatf("no credit three cycles after the cutting header at cycle %0d, returned credits at %p",
                         cut_headers[i], credit_log));
        end
      end
      if (credit_log.size() != 2) fail($sformatf("%0d credits returned after two cut windows", credit_log.size()));

      refresh({FEEDER});
      check_feeder_counters(3, 0, 2, 6);

      // fill every bank, then a window without a credit
      fill = credits_available;
      first_release = arrivals[0].last_beat + CREDIT_DELAY;
      for (int i = 0; i < fill; i++) begin
        int case_id = i % 2 == 0 ? SHORT : DEGENERATE;
        queue_window(case_id, (i / 2) % case_windows[case_id]);
      end
      wait_link_empty();
      if (credits_available != 0 || cycle + 30 >= first_release) begin
        fail($sformatf("banks not full before the first release (%0d credits at cycle %0d)", credits_available, cycle));
      end
      queue_window(SHORT, 5, 0, 1'b0, 1'b0);
      wait_link_empty();
      note($sformatf("window without a credit sent, last header at cycle %0d", header_log[header_log.size() - 1]));

      // traffic afterwards
      queue_window(SHORT, 6);
      queue_window(SHORT, 7, 20);
      received = 3 + fill + 2;
      wait_results(FIT_TIMEOUT * (received / SLOTS + 2));
      wait_cycles(PASS_CYCLES);
      if (credits_available != CREDITS) begin
        fail($sformatf("%0d credits after the traffic drained, expected %0d", credits_available, CREDITS));
      end

      refresh({FEEDER, COLLECTOR});
      check_feeder_counters(received, 1, 2, 6);
      ring_check(COLLECTOR, COLLECTOR_SENT, 32'(received), "results_sent");
    endtask

    // fits that reached a tile, or those counted as flagged, in a run without a compute reset or a dropped window
    static function int fits_sent(int tile, bit flagged_only = 1'b0);
      int count = 0;
      foreach (arrivals[i]) begin
        if (i % TILES == tile && (!flagged_only || (arrivals[i].words[0][3:0] & COUNTED_FLAGS) != 4'b0)) count++;
      end
      return count;
    endfunction

    // status reads at successive ring cycles, in which busy clears once and nothing changes after that
    static function void check_status_trace(int tile, int first, int last, string what);
      logic [31:0] final_status = ring_reply[last];
      bit cleared = 1'b0;
      int done_reads = 0;
      string trace = "";
      for (int i = first; i <= last; i++) trace = {trace, $sformatf(" %0h", ring_reply[i][2:0])};
      if (ring_reply[first][TILE_BUSY] !== 1'b1) begin
        fail($sformatf("tile %0d not busy %s (status%s)", tile, what, trace));
        return;
      end
      if (final_status[2:0] !== 3'b010) begin
        fail($sformatf("tile %0d status%s %s, expected busy to clear with done", tile, trace, what));
        return;
      end
      for (int i = first; i <= last; i++) begin
        if (cleared && ring_reply[i][2:0] !== final_status[2:0]) begin
          fail($sformatf("tile %0d status%s %s changes after the handshake ends", tile, trace, what));
          return;
        end
        if (ring_reply[i][TILE_BUSY] === 1'b0) cleared = 1'b1;
        if (ring_reply[i][2:0] === 3'b011) done_reads++;
      end

      // busy waits for the acknowledge to fall through two synchronizer stages after the result is taken
      if (done_reads < 2) fail($sformatf("tile %0d status%s %s clears busy within a ring cycle of done", tile, trace, what));
    endfunction

    static task run_apply();
      int tag;
      int fill;
      int windows = case_windows[APPLIED];
      int status_tags [TILES];
      logic [31:0] values [SETTINGS];
      int fits_before [TILES];
      int flagged_before [TILES];

      // traffic on the defaults while the applied set is written
      queue_case(SHORT, 0, case_windows[SHORT], 10);
      write_settings_all(applied_settings);
      set_pause(1'b1);
      wait_feeder_idle(400);

      // windows that wait in the banks while the set is applied
      queue_case(APPLIED, 0, windows);
      wait_link_empty();
      post_apply_all(tag);
      ring_wait(tag);
      wait_apply_result(1'b0);
      set_pause(1'b0);
      check_defaults_flag(1'b0, "after a successful apply");
      for (int t = 0; t < TILES; t++) check_settings(t, applied_settings, "applied set");
      wait_results(FIT_TIMEOUT * 3);

      // full banks, then apply and resume in consecutive ring cycles
      set_pause(1'b1);
      fill = credits_available;
      queue_case(APPLIED, 0, fill);
      wait_link_empty();
      if (credits_available != 0) fail($sformatf("banks not full, %0d credits left", credits_available));
      post_apply_all(tag);
      ring_post(make_flit(FEEDER, 1'b1, FEEDER_CONTROL, 32'h0), tag);
      ring_wait(tag);
      wait_results(FIT_TIMEOUT * (fill / SLOTS + 2));
      wait_apply_result(1'b0);

      // a set that apply refuses leaves the applied one in force
      host_apply(refused_settings, 1'b1, 400);
      for (int t = 0; t < TILES; t++) check_settings(t, refused_settings, "refused set as written");
      queue_case(APPLIED, 0, windows, 10);
      wait_results(FIT_TIMEOUT * 2);
      check_defaults_flag(1'b0, "after a refused apply");

      // on an idle block, a second apply while busy is dropped and the first ends once
      write_settings_all(default_settings);
      values = default_settings;
      values[SIGMA0] = applied_settings[SIGMA0];
      for (int t = 0; t < TILES; t++) begin
        ring_post(make_flit(tile_node(t), 1'b1, COMMAND, COMMAND_APPLY), tag);
        ring_post(make_flit(tile_node(t), 1'b1, TILE_SETTINGS + 6'(SIGMA0), values[SIGMA0]), tag);
        ring_post(make_flit(tile_node(t), 1'b1, COMMAND, COMMAND_APPLY), tag);
        ring_post(make_flit(tile_node(t), 1'b0, TILE_STATUS, '0), status_tags[t]);
        for (int i = 0; i < 15; i++) ring_post(make_flit(tile_node(t), 1'b0, TILE_STATUS, '0), tag);
      end
      ring_wait(tag);
      for (int t = 0; t < TILES; t++) begin
        check_status_trace(t, status_tags[t], status_tags[t] + 15, "after a second apply");
        check_settings(t, values, "set written while busy");
        fits_before[t] = fits_sent(t);
        flagged_before[t] = fits_sent(t, 1'b1);
        ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits_before[t]), "fits_done from an apply");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(flagged_before[t]), "fits_flagged from an apply");
      end
      fit_per_tile('0, 0);

      // a refresh and a second apply while every apply waits for a fit in flight are dropped too
      write_settings_all(applied_settings);
      values = applied_settings;
      values[SIGMA0] = default_settings[SIGMA0];
      queue_case(SHORT, TILES, TILES);
      wait_link_empty();
      wait_cycles(4 * PASS_CYCLES);
      post_apply_all(tag);
      for (int t = 0; t < TILES; t++) begin
        ring_post(make_flit(tile_node(t), 1'b1, TILE_SETTINGS + 6'(SIGMA0), values[SIGMA0]), tag);
      end
      for (int t = 0; t < TILES; t++) begin
        ring_post(make_flit(tile_node(t), 1'b1, COMMAND, COMMAND_REFRESH), tag);
        ring_post(make_flit(tile_node(t), 1'b1, COMMAND, COMMAND_APPLY), tag);
      end

      // the snapshot in the ring registers is one fit behind, so a refresh that was taken would show
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_STATUS, 32'h1, "status while an apply waits for a fit", 32'h1);
        ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits_before[t]), "fits_done while an apply waits for a fit");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(flagged_before[t]),
                   "fits_flagged while an apply waits for a fit");
      end
      wait_results(FIT_TIMEOUT * 2);
      wait_apply_result(1'b0, 400, "held while a fit was in flight");
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits_sent(t)), "fits_done from an apply after a fit");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(fits_sent(t, 1'b1)), "fits_flagged from an apply after a fit");
      end
      refresh({1, 2, 3, 4});
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits_sent(t)), "fits_done after a refresh");
        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(fits_sent(t, 1'b1)), "fits_flagged after a refresh");
        check_settings(t, values, "set written while busy");
      end
      fit_per_tile('1, TILES);
    endtask

    // a variant of the creep set, applied on an idle block, after which its changes are undone in the ring registers
    static task apply_variant(logic [31:0] values [SETTINGS], logic refused);
      int tag;
      int changed [$];
      string what = "";

      for (int i = 0; i < SETTINGS; i++) begin
        if (values[i] !== creep_settings[i]) begin
          changed.push_back(i);
          what = {what, what == "" ? "" : ", ", $sformatf("%s %08h", SETTING_NAMES[i], values[i])};
        end
      end
      foreach (changed[k]) begin
        for (int t = 0; t < TILES; t++) begin
          ring_post(make_flit(tile_node(t), 1'b1, TILE_SETTINGS + 6'(changed[k]), values[changed[k]]), tag);
        end
      end
      post_apply_all(tag);
      ring_wait(tag);
      wait_apply_result(refused, 400, what);

      foreach (changed[k]) begin
        for (int t = 0; t < TILES; t++) begin
          ring_post(make_flit(tile_node(t), 1'b1, TILE_SETTINGS + 6'(changed[k]), creep_settings[changed[k]]), tag);
        end
      end
      ring_wait(tag);
    endtask

    // bench-made windows, whose start sums go negative or fill their width
    static function void made_window(int window, logic [15:0] signal [49]);
      int base = (MADE * CASE_WINDOWS + window) * BEATS;
      logic [31:0] pixels [50];
      for (int i = 0; i < 49; i++) pixels[i] = {rng.next()[15:0], signal[i]};
      pixels[49] = '0;
      beat_memory[base] = {1'b1, 24'hAD0000 + 24'(window), 12'(window), 12'(rng.below(4096)), 12'(rng.below(4096)),
                           4'h0};
      for (int b = 1; b < BEATS; b++) beat_memory[base + b] = {1'b0, pixels[2 * b - 1], pixels[2 * b - 2]};
      case_windows[MADE] = window + 1;
    endfunction

    static function void make_windows();
      logic [15:0] signal [49];

      // a bright border pixel above darker rows gives a negative row sum, and its transpose a negative column sum
      foreach (signal[i]) signal[i] = 16'd1000;
      signal[0 * 7 + 3] = 16'd6000;
      signal[4 * 7 + 3] = 16'd600;
      signal[5 * 7 + 3] = 16'd600;
      made_window(0, signal);
      foreach (signal[i]) signal[i] = 16'd1000;
      signal[3 * 7 + 0] = 16'd6000;
      signal[3 * 7 + 4] = 16'd600;
      signal[3 * 7 + 5] = 16'd600;
      made_window(1, signal);
      foreach (signal[i]) signal[i] = 16'd1000;
      signal[0] = 16'd9000;
      signal[4 * 7 + 4] = 16'd400;
      signal[4 * 7 + 5] = 16'd400;
      signal[5 * 7 + 4] = 16'd400;
      signal[5 * 7 + 5] = 16'd400;
      made_window(2, signal);

      // full scale with a dark corner, a dark interior and a flat window
      foreach (signal[i]) signal[i] = 16'hFFFF;
      signal[48] = 16'd0;
      made_window(3, signal);
      foreach (signal[i]) signal[i] = i / 7 % 6 == 0 || i % 7 % 6 == 0 ? 16'd500 : 16'd100;
      made_window(4, signal);
      foreach (signal[i]) signal[i] = 16'd777;
      made_window(5, signal);

      // random signals of several widths
      for (int w = 6; w < 12; w++) begin
        logic [15:0] mask = w < 9 ? 16'hFFFF : w == 9 ? 16'h0FFF : w == 10 ? 16'h00FF : 16'h3FFF;
        foreach (signal[i]) signal[i] = rng.next()[15:0] & mask;
        made_window(w, signal);
      end
    endfunction

    static task refuse_one(int index, logic [31:0] value);
      logic [31:0] values [SETTINGS];
      values = creep_settings;
      values[index] = value;
      apply_variant(values, 1'b1);
    endtask

    static task run_creep();
      int windows = case_windows[CREEP];
      int fits [TILES];
      logic [31:0] values [SETTINGS];

      // every step clamped, so the start estimate shows in the results
      host_apply(creep_settings, 1'b0, 400);
      check_defaults_flag(1'b0, "after the creep set");
      for (int t = 0; t < TILES; t++) check_settings(t, creep_settings, "creep set");
      queue_case(CREEP, 0, windows, 10);
      wait_results(FIT_TIMEOUT * 2);

      // sets on the edge of the rules, the first because a denormal counts as zero of its sign
      values = creep_settings;
      values[LIMIT + PARAM_S] = 32'h807F_FFFF;
      apply_variant(values, 1'b0);

      values = creep_settings;
      values[HI + PARAM_B] = 32'h8000_0000;
      apply_variant(values, 1'b0);

      values = creep_settings;
      values[LO + PARAM_S] = 32'h3E99_999A;
      values[SIGMA0] = 32'h3E99_999A;
      apply_variant(values, 1'b0);

      values = creep_settings;
      values[SIGMA0] = creep_settings[HI + PARAM_S];
      apply_variant(values, 1'b0);

      // limits of -0.0 hold every parameter at its start estimate, here inside the widest x and y bounds
      values = creep_settings;
      for (int p = 0; p < PARAMETERS; p++) values[LIMIT + p] = 32'h8000_0000;
      values[LO + PARAM_X] = 32'hC100_0000;
      values[LO + PARAM_Y] = 32'hC100_0000;
      values[HI + PARAM_X] = 32'h40FF_FFFF;
      values[HI + PARAM_Y] = 32'h40FF_FFFF;
      apply_variant(values, 1'b0);
      start_settings = values;
      make_windows();
      parameters_at_start = 1'b1;
      queue_case(CREEP, 0, windows);
      queue_case(MADE, 0, case_windows[MADE]);
      wait_results(FIT_TIMEOUT * 3);
      parameters_at_start = 1'b0;

      // every lo equal to its hi pins the parameters of a fit
      forced_parameters[PARAM_X] = 32'h4050_0000;
      forced_parameters[PARAM_Y] = 32'hBF00_0000;
      forced_parameters[PARAM_N] = 32'h447A_0000;
      forced_parameters[PARAM_B] = 32'h4120_0000;
      forced_parameters[PARAM_S] = creep_settings[SIGMA0];
      values = creep_settings;
      for (int p = 0; p < PARAMETERS; p++) begin
        values[LO + p] = forced_parameters[p];
        values[HI + p] = forced_parameters[p];
      end
      apply_variant(values, 1'b0);
      parameters_forced = 1'b1;
      queue_case(CREEP, 0, TILES, 10);
      wait_results(FIT_TIMEOUT * 2);
      parameters_forced = 1'b0;

      // one refused set for each rule, from the creep set in force
      host_apply(creep_settings, 1'b0, 400);

      // lo above hi, by one unit in the last place where the sign allows
      refuse_one(LO + PARAM_X, 32'h40F0_0001);
      refuse_one(HI + PARAM_Y, 32'hBF00_0001);
      refuse_one(LO + PARAM_N, 32'h4980_0001);
      refuse_one(HI + PARAM_B, 32'h8080_0000);

      // lo_s below 0.3 and sigma0 outside its bounds
      refuse_one(LO + PARAM_S, 32'h3E99_9999);
      refuse_one(SIGMA0, 32'h3EFF_FFFF);
      refuse_one(SIGMA0, 32'h4040_0001);

      // x and y bounds outside [-8, 8)
      refuse_one(HI + PARAM_X, 32'h4100_0000);
      refuse_one(LO + PARAM_X, 32'hC100_0001);
      refuse_one(HI + PARAM_Y, 32'h447A_0000);
      refuse_one(LO + PARAM_Y, 32'hC974_2400);

      // infinities and NaNs where no other rule applies
      refuse_one(LIMIT + PARAM_Y, 32'h7FC0_0000);
      refuse_one(LIMIT + PARAM_S, 32'h7F80_0001);
      refuse_one(LIMIT + PARAM_B, 32'h7F80_0000);
      refuse_one(HI + PARAM_N, 32'h7F80_0000);
      refuse_one(LO + PARAM_B, 32'hFF80_0000);
      refuse_one(HI + PARAM_S, 32'h7F80_0000);

      // negative limits last, because a copied limit_x of -0.01 would move every x
      refuse_one(LIMIT + PARAM_Y, 32'hBF80_0000);
      refuse_one(LIMIT + PARAM_N, 32'h8080_0000);
      refuse_one(LIMIT + PARAM_B, 32'hC280_0000);
      refuse_one(LIMIT + PARAM_S, 32'hFF7F_FFFF);
      refuse_one(LIMIT + PARAM_X, 32'hBC23_D70A);

      // the creep set is still in force
      queue_case(CREEP, 0, windows, 10);
      wait_results(FIT_TIMEOUT * 2);
      check_defaults_flag(1'b0, "after the refused sets");
      foreach (fits[t]) fits[t] = 0;
      foreach (arrivals[i]) fits[i % TILES]++;
      for (int t = 0; t < TILES; t++) ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits[t]), "fits_done");
    endtask

    // four windows, one a tile, each from the case of the set in force on its tile
    static task fit_per_tile(logic [TILES-1:0] applied, int first);
      int next_tile;
      wait_link_empty();
      next_tile = windows_since_reset % TILES;
      for (int i = 0; i < TILES; i++) begin
        int t = (next_tile + i) % TILES;
        queue_window(applied[t] ? APPLIED : SHORT, (first + i) % case_windows[SHORT]);
      end
      wait_results(FIT_TIMEOUT * 2);
    endtask

    // the set in force on each tile, told by the defaults flag of a fresh snapshot
    static task applied_mask(output logic [TILES-1:0] applied);
      logic [31:0] status;
      refresh({1, 2, 3, 4});
      for (int t = 0; t < TILES; t++) begin
        ring_read(tile_node(t), TILE_STATUS, status);
        applied[t] = !status[TILE_DEFAULTS];
      end
    endtask

    static task run_apply_reset();
      int tag;
      int apply_tag;
      logic [31:0] status;
      logic [TILES-1:0] applied;
      logic [TILES-1:0] seen [$];
      bit novel;
      int sweep = 10;

      write_settings_all(applied_settings);

      // handshake timing of tile 3 on an idle block, status read at every ring cycle
      ring_post(make_flit(tile_node(3), 1'b1, COMMAND, COMMAND_APPLY), apply_tag);
      for (int i = 0; i < 12; i++) ring_post(make_flit(tile_node(3), 1'b0, TILE_STATUS, '0), tag);
      ring_wait(tag);
      begin
        string trace = "";
        for (int i = apply_tag + 1; i <= tag; i++) trace = {trace, $sformatf(" %0h", ring_reply[i][2:0])};
        note($sformatf("tile 3 status (refused, done, busy) at successive ring cycles after apply:%s", trace));
      end
      wait_not_busy(tile_node(3), status);
      if (status[TILE_DONE] !== 1'b1) fail($sformatf("tile 3 status %08h after apply", status));
      compute_reset_pulse(40);
      wait_cycles(200);

      // compute reset while every apply waits for a fit in flight
      queue_case(SHORT, 0, TILES);
      wait_link_empty();
      wait_cycles(4 * PASS_CYCLES);
      post_apply_all(tag);
      ring_wait(tag);
      for (int t = 0; t < TILES; t++) begin
        ring_read(tile_node(t), TILE_STATUS, status);
        if (status[TILE_BUSY] !== 1'b1) begin
          fail($sformatf("tile %0d status %08h while its apply waits for a fit", t, status));
        end
      end
      compute_reset_pulse(100);
      for (int t = 0; t < TILES; t++) wait_not_busy(tile_node(t), status);
      check_defaults_flag(1'b1, "after rst_n with an apply pending");
      for (int t = 0; t < TILES; t++) check_settings(t, applied_settings, "kept through rst_n");
      fit_per_tile('0, 0);

      // compute reset at each ring cycle of the handshake
      for (int d = 0; d < sweep; d++) begin
        ring_settle();
        post_apply_all(apply_tag);
        while (!ring_sent_cycle.exists(apply_tag)) @(ring_rise);
        while (ring_cycle < ring_sent_cycle[apply_tag] + d) @(ring_rise);
        compute_reset_pulse(100);
        for (int t = 0; t < TILES; t++) wait_not_busy(tile_node(t), status);
        check_defaults_flag(1'b1, $sformatf("after rst_n %0d ring cycles into the handshake", d));
        fit_per_tile('0, d);
      end

      // ring reset while every apply waits for a fit in flight
      queue_case(SHORT, 0, TILES);
      wait_link_empty();
      wait_cycles(4 * PASS_CYCLES);
      post_apply_all(tag);
      ring_wait(tag);
      ring_reset_assert(1'b0);
      wait_ring_cycles(3);
      ring_reset_release();
      wait_ring_cycles(4);
      check_ring_reset_state();
      wait_results(FIT_TIMEOUT * 2);
      applied_mask(applied);
      note($sformatf("ring reset with the apply pending leaves tiles %b on the applied set", applied));
      fit_per_tile(applied, 2);

      // ring reset at each ring cycle of the handshake, from the defaults in force
      for (int d = 0; d < sweep; d++) begin
        compute_reset_pulse(40);
        write_settings_all(applied_settings);
        ring_settle();
        post_apply_all(apply_tag);
        while (!ring_sent_cycle.exists(apply_tag)) @(ring_rise);
        while (ring_cycle < ring_sent_cycle[apply_tag] + d) @(ring_rise);
        ring_reset_assert(1'b0);
        wait_ring_cycles(2);
        ring_reset_release();
        wait_ring_cycles(4);
        check_ring_reset_state();
        applied_mask(applied);
        novel = 1'b1;
        foreach (seen[i]) if (seen[i] == applied) novel = 1'b0;
        note($sformatf("ring reset %0d ring cycles into the handshake leaves tiles %b on the applied set", d, applied));
        if (novel) begin
          seen.push_back(applied);
          fit_per_tile(applied, d);
        end
      end

      // a clean apply afterwards
      host_apply(applied_settings, 1'b0, 400);
      fit_per_tile('1, 0);
    endtask

    // ring registers after ring_rst_n alone
    static task check_ring_reset_state();
      for (int t = 0; t < TILES; t++) begin
        ring_check(tile_node(t), TILE_STATUS, 32'h0, "status after ring reset");
        ring_check(tile_node(t), TILE_FITS_DONE, 32'h0, "fits_done after ring reset");
        ring_check(tile_node(t), SCRATCH, 32'h0, "scratch after ring reset");
      end
      check_settings(0, default_settings, "defaults after ring reset");
      check_settings(3, default_settings, "defaults after ring reset");
      ring_check(FEEDER, FEEDER_CONTROL, 32'h0, "control after ring reset", 32'h1);
      ring_check(FEEDER, FEEDER_RECEIVED, 32'h0, "windows_received after ring reset");
      ring_check(COLLECTOR, COLLECTOR_SENT, 32'h0, "results_sent after ring reset");
    endtask

    static task run_compute_reset();
      int tag;
      int sent_before = 12;
      int sent_after = 8;
      longint first_header;

      queue_case(SUSTAINED, 0, sent_before);
      ring_write(tile_node(1), TILE_SETTINGS + 6'd9, 32'h4120_0000);
      ring_write(FEEDER, SCRATCH, 32'h5A5A_0001);
      wait_link_empty();
      refresh({FEEDER});
      check_feeder_counters(sent_before, 0, 0, 0);

      // cut the second fit at its third word
      while (!(fits_checked == 1 && result_word == 3)) begin
        @(clock_rise);
        if (cycle > 4 * FIT_TIMEOUT) begin
          fail("second fit never reaches its third word");
          return;
        end
      end
      compute_reset_assert();
      note("rst_n asserted during the second fit's result words");

      // beats on the link and ring accesses during the reset
      queue_window(SUSTAINED, sent_before, 0, 1'b0, 1'b0, 6);
      ring_check(FEEDER, FEEDER_RECEIVED, 32'(sent_before), "windows_received snapshot during rst_n");
      ring_check(tile_node(1), TILE_SETTINGS + 6'd9, 32'h4120_0000, "setting during rst_n");
      ring_write(FEEDER, SCRATCH, 32'h5A5A_0002);
      ring_check(FEEDER, SCRATCH, 32'h5A5A_0002, "scratch during rst_n");
      wait_link_empty();
      wait_cycles(40);
      if (fits_checked != 1) fail($sformatf("%0d fits complete after the cut, expected 1", fits_checked));

      // a ring access right after the release, and windows in the first allowed cycle
      compute_reset_release();
      ring_post(make_flit(FEEDER, 1'b0, SCRATCH, '0), tag);
      queue_case(SUSTAINED, 20, sent_after);
      ring_wait(tag);
      if (ring_reply[tag] !== 32'h5A5A_0002) fail($sformatf("scratch reads %08h right after rst_n", ring_reply[tag]));
      wait_link_empty();
      first_header = -1;
      foreach (header_log[i]) if (first_header < 0 && header_log[i] > release_cycle) first_header = header_log[i];
      if (first_header != burst_start + 1) begin
        fail($sformatf("first header at cycle %0d, the first credit at %0d", first_header, burst_start));
      end
      wait_results(FIT_TIMEOUT * 2);
      if (fits_checked != 1 + sent_after) fail($sformatf("%0d fits after the reset, expected %0d", fits_checked - 1, sent_after));

      refresh({FEEDER});
      check_feeder_counters(sent_after, 0, 0, 0);
      check_defaults_flag(1'b1, "after rst_n");
      ring_check(tile_node(1), TILE_SETTINGS + 6'd9, 32'h4120_0000, "setting after rst_n");
    endtask

    static task run_ring_reset();
      int tag;
      int tags [$];
      int first_kept;
      int windows = case_windows[APPLIED];

      host_apply(applied_settings, 1'b0, 400);
      ring_write(tile_node(2), SCRATCH, 32'hC0DE_0002);
      queue_case(APPLIED, 0, windows);
      wait_link_empty();
      wait_cycles(6 * PASS_CYCLES);

      // flits in flight and during the reset are lost
      ring_settle();
      ring_post(make_flit(tile_node(3), 1'b0, SCRATCH, '0), tag);
      ring_post(make_flit(COLLECTOR, 1'b1, SCRATCH, 32'h1), tag);
      wait_ring_cycles(2);
      ring_reset_assert(1'b0);
      ring_post(make_flit(FEEDER, 1'b1, FEEDER_CONTROL, 32'h1), tag);
      wait_ring_cycles(4);

      // a read in every ring cycle from the first after the release
      ring_reset_release();
      for (int i = 0; i < 8; i++) begin
        ring_post(make_flit(tile_node(i % TILES), 1'b0, TILE_SETTINGS + 6'(i), '0), tag, i < RELEASE_LOSS_LIMIT);
        tags.push_back(tag);
      end
      ring_wait(tags[tags.size() - 1]);
      first_kept = -1;
      foreach (tags[i]) begin
        if (first_kept < 0 && ring_reply.exists(tags[i])) first_kept = i;
      end
      note($sformatf("ring accepts flits from the ring cycle %0d after the release of ring_rst_n", first_kept + 1));
      for (int i = first_kept; i < tags.size(); i++) begin
        if (ring_reply[tags[i]] !== DEFAULT_SETTINGS[i]) begin
          fail($sformatf("setting %0d reads %08h after ring reset, expected %08h", i, ring_reply[tags[i]],
                         DEFAULT_SETTINGS[i]));
        end
      end
      check_ring_reset_state();
      ring_check(tile_node(2), SCRATCH, 32'h0, "scratch after ring reset");

      // fits continue on the applied set
      queue_case(APPLIED, 0, TILES);
      wait_results(FIT_TIMEOUT * 3);
      check_defaults_flag(1'b0, "after ring reset");
    endtask

    static task run_bank_burst();
      queue_case(SUSTAINED, 0, 4);
      wait_link_empty();
      wait_cycles(2 * PASS_CYCLES + rng.below(PASS_CYCLES));
      queue_case(SUSTAINED, 4, 20);
      wait_link_empty();
      wait_cycles(SLOT_HOLD / 2);
      queue_case(SHORT, 0, case_windows[SHORT]);
      wait_results(FIT_TIMEOUT * 4);
      refresh({FEEDER});
      check_feeder_counters(24 + case_windows[SHORT], 0, 0, 0);
    endtask

    // windows with gaps and pauses while the ring reads, writes and refreshes every node
    static task run_traffic();
      int windows = case_windows[SUSTAINED];
      longint settle_margin = 40;
      logic [31:0] scratch [NODES];

      for (int w = 0; w < windows; w++) begin
        queue_window(SUSTAINED, w, 15);
        if (rng.below(4) == 0) queue_idle(rng.below(4 * PASS_CYCLES));
      end
      foreach (scratch[n]) scratch[n] = '0;

      while (link_queue.size() > 0 || expected_fits.size() > 0 || result_word >= 0) begin
        int choice = rng.below(4);
        if (choice == 0) begin
          int node = rng.below(NODES);
          scratch[node] = rng.next();
          void'(ring_send(make_flit(node, 1'b1, SCRATCH, scratch[node])));
          ring_check(node, SCRATCH, scratch[node], "scratch under traffic");
        end else if (choice == 1) begin
          int tile = rng.below(TILES);
          int index = rng.below(SETTINGS);
          ring_check(tile_node(tile), TILE_SETTINGS + 6'(index), default_settings[index], "setting under traffic");
        end else if (choice == 2) begin
          set_pause(1'b1);
          wait_cycles(rng.below(8 * PASS_CYCLES));
          set_pause(1'b0);
        end else begin
          longint posted = cycle;
          logic [31:0] received;
          logic [31:0] sent;
          int received_low = 0;
          int received_high = 0;
          int sent_low = 0;
          int sent_high = 0;
          refresh({FEEDER, COLLECTOR});
          ring_read(FEEDER, FEEDER_RECEIVED, received);
          ring_read(COLLECTOR, COLLECTOR_SENT, sent);
          foreach (arrivals[i]) begin
            if (arrivals[i].last_beat < posted - settle_margin) received_low++;
            if (arrivals[i].last_beat < cycle) received_high++;
          end
          foreach (word0_cycles[i]) begin
            if (word0_cycles[i] + WORDS < posted - settle_margin) sent_low++;
            if (word0_cycles[i] < cycle) sent_high++;
          end
          if (received < received_low || received > received_high) begin
            fail($sformatf("windows_received snapshot %0d outside %0d to %0d", received, received_low, received_high));
          end
          if (sent < sent_low || sent > sent_high) begin
            fail($sformatf("results_sent snapshot %0d outside %0d to %0d", sent, sent_low, sent_high));
          end
        end
        wait_ring_cycles(rng.below(20));
      end
      ring_settle();

      refresh({FEEDER, COLLECTOR});
      check_feeder_counters(windows, 0, 0, 0);
      ring_check(COLLECTOR, COLLECTOR_SENT, 32'(windows), "results_sent");
    endtask

    static task run_credit_release();
      int windows = case_windows[SHORT];
      longint functional_wait;
      longint test_wait;
      longint final_wait;
      int functional_loss;
      int test_loss;
      int ring_cycles;
      int clocks;
      longint functional_end;
      longint test_end;

      if (credits_available != 0) fail("credits counted before the sender's counter runs");
      while (burst_state != 2) @(clock_rise);
      if (credits_available != CREDITS) fail($sformatf("sender counted %0d of the %0d credits", credits_available, CREDITS));

      // releases in functional mode and in test mode, where two synchronizer stages drop out of each domain
      credit_wait(functional_wait);
      ring_release_loss(functional_loss);
      compute_reset_assert();
      set_test_mode(1'b1);
      credit_wait(test_wait);
      ring_release_loss(test_loss);
      note($sformatf("first credit %0d cycles after rst_n, %0d in test mode", functional_wait, test_wait));
      note($sformatf("%0d ring cycles lost after ring_rst_n, %0d in test mode", functional_loss, test_loss));
      if (functional_wait - test_wait != 2) begin
        fail($sformatf("test mode moves the first credit by %0d cycles, expected 2", functional_wait - test_wait));
      end
      if (functional_loss - test_loss != 2) begin
        fail($sformatf("test mode moves the first kept flit by %0d ring cycles, expected 2", functional_loss - test_loss));
      end

      // the tiles' compute synchronizers show at the pins only through the handshake, so a release in test mode two
      // cycles after one in functional mode, at the same phase of ring_clk, must end a pending refresh in the same
      // ring cycle, at offsets over a whole ring period
      common_ring_cycles(ring_cycles, clocks);
      note($sformatf("clocks return to the same phase after %0d ring cycles, %0d clk cycles", ring_cycles, clocks));
      for (int offset = 0; offset * ring_cycles <= clocks; offset++) begin
        longint anchor;
        compute_reset_assert();
        set_test_mode(1'b0);
        anchor = ring_cycle + 16;
        refresh_across_release(anchor, offset, functional_end);
        compute_reset_assert();
        set_test_mode(1'b1);
        refresh_across_release(anchor + ring_cycles, offset + 2, test_end);
        note($sformatf("rst_n released at fall %0d after a ring edge, refresh ends at ring cycle %0d, in test mode %0d",
                       offset + 1, functional_end, test_end));
        if (test_end != functional_end) begin
          fail($sformatf("refresh across the release of rst_n ends at ring cycle %0d in test mode, %0d in functional mode",
                         test_end, functional_end));
        end
      end

      // back in functional mode, both domains are reset before any traffic
      compute_reset_assert();
      ring_reset_assert();
      set_test_mode(1'b0);
      wait_ring_cycles(2);
      ring_reset_release();
      compute_reset_release();
      while (burst_state != 2) @(clock_rise);
      final_wait = burst_start - release_cycle;
      if (final_wait != functional_wait) begin
        fail($sformatf("first credit %0d cycles after rst_n once test_mode is low again, expected %0d", final_wait,
                       functional_wait));
      end
      if (credits_available != CREDITS) fail($sformatf("sender counted %0d of the %0d credits", credits_available, CREDITS));
      queue_case(SHORT, 0, windows);
      wait_results(FIT_TIMEOUT * 2);
      wait_cycles(PASS_CYCLES);
      if (credits_available != CREDITS) fail($sformatf("%0d credits after the traffic, expected %0d", credits_available,
                                                       CREDITS));
    endtask

    static task run(string test_name, int seed);
      rng = new(seed);
      load_cases();
      start_up(test_name == "credit_release" ? CREDIT_WAIT : 0);

      case (test_name)
        "workload": run_workload();
        "degenerate": run_degenerate();
        "ring": run_ring();
        "link_errors": run_link_errors();
        "apply": run_apply();
        "creep": run_creep();
        "non_finite": run_non_finite();
        "apply_reset": run_apply_reset();
        "compute_reset": run_compute_reset();
        "ring_reset": run_ring_reset();
        "bank_burst": run_bank_burst();
        "credit_release": run_credit_release();
        "traffic": run_traffic();
        default: fail($sformatf("unknown run %s", test_name));
      endcase

      // nothing may follow the last fit
      ring_settle();
      wait_cycles(2 * PASS_CYCLES);
      if (expected_fits.size() != 0 || result_word >= 0) fail("fits outstanding at the end of the run");
    endtask
  endclass

endpackage
