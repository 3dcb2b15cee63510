// Jitter canceller testbench

`timescale 1ns/1ps

module jitter_canceller_tb;

  localparam int LANES = 8;
  localparam int TAPS = 16;
  localparam int HISTORY_DEPTH = 4096;
  localparam int RIPPLE_DEPTH = 16384;
  localparam int STATE_DEPTH = 1024;
  localparam int READ_SLOTS = 256;
  localparam int IMPULSE_SLOTS = 1024;
  localparam int HISTORY_MASK = HISTORY_DEPTH - 1;
  localparam int RIPPLE_MASK = RIPPLE_DEPTH - 1;
  localparam int STATE_MASK = STATE_DEPTH - 1;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int VALIDATE_MAX = 40;
  localparam int CANDIDATES = 160;

  // Earliest capture after a grant at which the lane may ask for its next bin
  localparam int SWAP_FREE = 4;

  // Reference modes
  localparam int REF_OFF = 0;
  localparam int REF_EXACT = 1;

  // Reference events of unknown edge
  localparam int EV_NONE = 0;
  localparam int EV_SWAP = 1;
  localparam int EV_WRITE = 2;

  // Structural checks of the code stream
  localparam int OBS_NONE = 0;
  localparam int OBS_RAMP = 1;
  localparam int OBS_FLAT = 2;
  localparam int OBS_IMPULSE = 3;
  localparam int OBS_CODE_RAMP = 4;

  // Stimulus modes
  localparam int CODE_BIN = 0;
  localparam int CODE_HOLD = 1;
  localparam int CODE_ALTERNATE = 2;
  localparam int CODE_WALK = 3;
  localparam int CODE_RAMP = 4;

  localparam int VOTE_ZERO = 0;
  localparam int VOTE_RANDOM = 1;
  localparam int VOTE_BIAS = 2;
  localparam int VOTE_PAIRS = 3;
  localparam int VOTE_WINDOW = 4;

  localparam int RIPPLE_ZERO = 0;
  localparam int RIPPLE_RANDOM = 1;
  localparam int RIPPLE_CONST = 2;
  localparam int RIPPLE_RAMP = 3;
  localparam int RIPPLE_IMPULSE = 4;
  localparam int RIPPLE_EDGE = 5;
  localparam int RIPPLE_LARGE = 6;

  // Deferred read checks
  localparam int READ_TAP = 1;
  localparam int READ_LSTAT = 2;
  localparam int READ_SWAPS = 3;

  // Reset selection
  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_RS = 4;
  localparam int RESET_LANES = 8;

  // Shortest lane_rst_n that is sure to act
  localparam real LANE_RESET_MIN_NS = 3.0;

  // Check counters
  localparam int CK_CODE = 0;
  localparam int CK_SWAP = 1;
  localparam int CK_LIVE_WRITE = 2;
  localparam int CK_TAP = 3;
  localparam int CK_REGISTER = 4;
  localparam int CK_HIST = 5;
  localparam int CK_STATUS = 6;
  localparam int CK_LSTAT = 7;
  localparam int CK_SWAPS = 8;
  localparam int CK_SLIP = 9;
  localparam int CK_RAMP = 10;
  localparam int CK_FLAT = 11;
  localparam int CK_LATENCY = 12;
  localparam int CK_FCLK = 13;
  localparam int CK_LAUNCH = 14;
  localparam int CK_RESET = 15;
  localparam int CK_PROTOCOL = 16;
  localparam int CK_PAUSE = 17;
  localparam int CK_OVERWRITE = 18;
  localparam int CK_DRIFT = 19;
  localparam int CK_ALIGN = 20;
  localparam int CK_REPLAY = 21;
  localparam int CK_LANE_RESET = 22;
  localparam int CK_LOST_WRITE = 23;
  localparam int CK_GROUP = 24;
  localparam int CK_BOUNDARY = 25;
  localparam int CK_READBACK = 26;
  localparam int CK_FRESH = 27;
  localparam int CK_ABANDONED = 28;
  localparam int CK_COUNT = 29;

  typedef struct {
    int w [TAPS];
    int wb [TAPS];
    int held;
    int newbin;
    bit swapping;
    int grant;
    int swaps;
  } lane_state_t;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic rs_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic rs_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [LANES-1:0] lane_rst_n = '0;

  // Pins
  logic [111:0] dsp_votes [LANES];
  logic [7:0] dsp_code [LANES];
  wire [7:0] fe_code [LANES];
  wire [LANES-1:0] pi_fclk;
  logic [15:0] rs_data = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [45:0] scan_in = '0;
  wire [45:0] scan_out;

  jitter_canceller dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dsp0_votes(dsp_votes[0]),
    .dsp0_code(dsp_code[0]),
    .lane_clk0(lane_clk[0]),
    .lane_rst_n0(lane_rst_n[0]),
    .fe0_code(fe_code[0]),
    .pi_fclk0(pi_fclk[0]),
    .dsp1_votes(dsp_votes[1]),
    .dsp1_code(dsp_code[1]),
    .lane_clk1(lane_clk[1]),
    .lane_rst_n1(lane_rst_n[1]),
    .fe1_code(fe_code[1]),
    .pi_fclk1(pi_fclk[1]),
    .dsp2_votes(dsp_votes[2]),
    .dsp2_code(dsp_code[2]),
    .lane_clk2(lane_clk[2]),
    .lane_rst_n2(lane_rst_n[2]),
    .fe2_code(fe_code[2]),
    .pi_fclk2(pi_fclk[2]),
    .dsp3_votes(dsp_votes[3]),
    .dsp3_code(dsp_code[3]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n3(lane_rst_n[3]),
    .fe3_code(fe_code[3]),
    .pi_fclk3(pi_fclk[3]),
    .dsp4_votes(dsp_votes[4]),
    .dsp4_code(dsp_code[4]),
    .lane_clk4(lane_clk[4]),
    .lane_rst_n4(lane_rst_n[4]),
    .fe4_code(fe_code[4]),
    .pi_fclk4(pi_fclk[4]),
    .dsp5_votes(dsp_votes[5]),
    .dsp5_code(dsp_code[5]),
    .lane_clk5(lane_clk[5]),
    .lane_rst_n5(lane_rst_n[5]),
    .fe5_code(fe_code[5]),
    .pi_fclk5(pi_fclk[5]),
    .dsp6_votes(dsp_votes[6]),
    .dsp6_code(dsp_code[6]),
    .lane_clk6(lane_clk[6]),
    .lane_rst_n6(lane_rst_n[6]),
    .fe6_code(fe_code[6]),
    .pi_fclk6(pi_fclk[6]),
    .dsp7_votes(dsp_votes[7]),
    .dsp7_code(dsp_code[7]),
    .lane_clk7(lane_clk[7]),
    .lane_rst_n7(lane_rst_n[7]),
    .fe7_code(fe_code[7]),
    .pi_fclk7(pi_fclk[7]),
    .rs_clk(rs_clk),
    .rs_rst_n(rs_rst_n),
    .rs_data(rs_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Loop bounds held in variables, so that the simulator keeps the loops rolled
  int lane_count = LANES;
  int tap_count = TAPS;
  int bin_count = 64;
  int queue_count = READ_SLOTS;
  int vote_count = 56;
  int check_kinds = CK_COUNT;

  // Run control
  string test_name;
  int seed;
  int errors = 0;
  int notes = 0;
  int unchecked_reads = 0;
  int check_count [CK_COUNT];
  string check_name [CK_COUNT];
  real watchdog_ns = 60000.0;

  // Clock periods and phases
  real core_period = 1.0;
  real lane_period [LANES];
  real rs_period = 2.0;
  real ring_period = 10.0;
  real core_rise = 0.0;
  real lane_rise [LANES];
  real lane_fall [LANES];
  real lane_launch_at [LANES] = '{default: -1.0};
  real lane_capture_at [LANES] = '{default: -1.0};

  // Pin indices and stimulus history
  int p_now = 0;
  int p_driven = 0;
  int r_count = 0;
  byte unsigned code_history [LANES][HISTORY_DEPTH];
  byte error_history [LANES][HISTORY_DEPTH];
  byte ripple_history [RIPPLE_DEPTH];
  real ripple_time [RIPPLE_DEPTH];
  byte unsigned code_reference [LANES][HISTORY_DEPTH];

  // Observations
  byte unsigned fe_history [LANES][HISTORY_DEPTH];
  int q_count [LANES];

  // Lane stimulus
  int code_mode [LANES];
  int code_bin [LANES];
  int code_bin2 [LANES];
  int code_value [LANES];
  int walk_bins [LANES][6];
  int walk_size [LANES];
  int walk_left [LANES];
  int walk_min = 30;
  int walk_max = 90;
  int switch_at [LANES];
  int switch_mode [LANES];
  int switch_bin [LANES];
  int vote_mode [LANES];
  int vote_amplitude [LANES];
  int vote_noise [LANES];
  int vote_value [LANES];
  int vote_from [LANES];
  int vote_to [LANES];
  int pair_value [LANES];
  int pair_phase [LANES];
  int adapt_from [LANES];
  int permutation [64][56];
  bit permutations_ready = 0;

  // Ripple stimulus
  int ripple_mode = RIPPLE_RANDOM;
  int ripple_amplitude = 127;
  int ripple_value = 0;
  int ripple_edge = 2;
  int ramp_count = 0;
  int impulse_spacing = 67;
  int impulse_height = 120;
  int impulse_last = -1000;
  real impulse_time [IMPULSE_SLOTS];
  int impulse_count = 0;

  // Lane configuration as written through the ring
  bit cfg_adapt [LANES];
  int cfg_mu [LANES];
  int cfg_hyst [LANES];
  int cfg_deadzone [LANES];
  int cfg_delay [LANES];
  int cfg_align = 0;

  // Reference model
  int ref_mode [LANES];
  int ref_p [LANES];
  int exact_from [LANES];
  int free_p [LANES];
  lane_state_t state [LANES];
  lane_state_t state_history [LANES][STATE_DEPTH];
  int sram [LANES][64][TAPS];
  bit sram_known [LANES][64];
  int ripple_offset [LANES];
  bit ripple_known [LANES];
  int k_change_p = 0;
  int core_release_p = 0;
  int lane_mismatches [LANES];
  int lost_count = 0;
  int pend_kind [LANES];
  int pend_lo [LANES];
  int pend_hi [LANES];
  int pend_a [LANES];
  int pend_b [LANES];
  int candidate_count [LANES];
  int candidate [LANES][CANDIDATES];
  int commit_kind [LANES];
  int commit_at [LANES];
  int commit_a [LANES];
  int commit_b [LANES];
  int swap_wait_max = 64;
  int grant_delay [LANES];
  int grant_delay_votes [LANES];
  int tie_breaks = 0;
  int pend_free [LANES];
  int tap_access_lo [LANES];
  int tap_access_hi [LANES];

  // Observation mapping (q = p + latency)
  int latency [LANES];
  bit latency_known [LANES];
  int latency_from [LANES];
  int blackout_lo [LANES];
  int blackout_hi [LANES];
  int exact_window [LANES];

  // Structural checks
  int obs_mode [LANES];
  real obs_quiet_until [LANES];
  bit obs_have_previous [LANES];
  int obs_previous [LANES];
  int ramp_base [LANES];
  bit ramp_strict = 0;
  int ramp_repeats [LANES];
  int ramp_drops [LANES];
  real ramp_repeat_time [LANES];
  real ramp_drop_time [LANES];
  bit transient_anomaly [LANES];
  int flat_value [LANES];
  int impulse_base [LANES];
  bit impulse_active [LANES];
  int impulse_quiet [LANES];
  int impulse_next [LANES];
  int impulse_missed [LANES];
  real latency_max = 0.0;
  real latency_min = 1.0e9;
  int latency_samples = 0;

  // Lane reset windows
  real lane_reset_assert [LANES];
  real lane_reset_release [LANES];
  bit lane_reset_seen [LANES];
  bit fclk_check_on = 0;
  bit [1:0] group_check_on = '0;

  // Deferred read checks
  bit read_used [READ_SLOTS];
  int read_lane [READ_SLOTS];
  int read_kind [READ_SLOTS];
  int read_bin [READ_SLOTS];
  int read_tap [READ_SLOTS];
  int read_value [READ_SLOTS];
  int read_lo [READ_SLOTS];
  int read_hi [READ_SLOTS];
  int read_pending = 0;
  int read_lane_pending [LANES];
  int read_due [LANES];

  // Ring operations
  localparam int OP_RAW = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_TAP_READ = 4;
  localparam int OP_TAP_WRITE = 5;
  localparam int OP_LSTAT = 6;
  localparam int OP_SWAPS = 7;
  localparam int OP_CSLIP = 8;
  localparam int OP_RSLIP = 9;
  localparam int OP_HIST = 10;
  int ring_op = 0;
  bit ring_op_write = 0;
  logic [15:0] ring_op_address = '0;
  logic [15:0] ring_op_data = '0;
  logic [15:0] ring_op_mask = '0;
  int ring_op_lane = 0;
  int ring_op_bin = 0;
  int ring_op_tap = 0;
  real ring_op_timeout = 4000.0;
  string ring_op_name = "";
  bit ring_op_go = 0;
  bit ring_op_done = 0;
  bit ring_lock = 0;
  bit ring_immediate = 0;
  logic [7:0] ring_status = '0;
  logic [15:0] ring_value = '0;
  bit ring_answered = 0;
  int ring_result = 0;

  // Ring link
  bit ring_busy = 0;
  bit ring_monitor_on = 0;
  bit ring_expect = 0;
  bit ring_done = 0;
  bit ring_tolerant = 0;
  int ring_count = 0;
  int unsolicited = 0;
  logic [7:0] ring_bytes [3];
  real ring_first_time = 0.0;
  int access_p_sent = 0;
  int access_p_end = 0;
  int ring_timeouts = 0;

  // History register model
  int history_p0 = 0;
  bit history_known = 0;

  // Slip counter expectations
  int cslip_expect [LANES];
  bit cslip_known [LANES];
  int rslip_expect = 0;
  bit rslip_known = 0;

  // Random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("[%9.1f ns] check failed: %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    notes++;
    $display("[%9.1f ns] note: %s", $realtime, message);
  endfunction

  function automatic void progress(input string message);
    $display("[%9.1f ns] %s", $realtime, message);
  endfunction

  // Arithmetic of the lane function
  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sat16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int tern(input int sample, input int deadzone);
    if (sample > deadzone) return 1;
    if (sample < -deadzone) return -1;
    return 0;
  endfunction

  function automatic int step_size(input int error, input int mu);
    int magnitude;
    magnitude = (error < 0 ? -error : error) >> mu;
    return error < 0 ? -magnitude : magnitude;
  endfunction

  function automatic bit outside_bin(input int code, input int bin, input int hyst);
    return ((code - 4 * bin + hyst) & 255) >= 4 + 2 * hyst;
  endfunction

  function automatic int ripple_at(input int index);
    if (index < 0 || index >= r_count || index < r_count - RIPPLE_DEPTH + 64) return 0;
    return int'(ripple_history[index & RIPPLE_MASK]);
  endfunction

  // Samples from before the last core reset count as 0 in a tap update
  // The first sample after the reset is known only to a few cycles of core_release_p, so a test that adapts on
  // samples near it holds the ripple at 0 around the reset.
  function automatic int update_sample(input int lane, input int index);
    if (index - ripple_offset[lane] < core_release_p) return 0;
    return ripple_at(index);
  endfunction

  // Whether samples base-15 to base are all stored
  function automatic bit window_held(input int base);
    return base - TAPS + 1 >= 0 && base < r_count && base - TAPS + 1 >= r_count - RIPPLE_DEPTH + 64;
  endfunction

  function automatic int tap_address(input int lane, input int bin, input int tap);
    return 32'h8000 + 1024 * lane + 16 * bin + tap;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // At nominal rates every edge and drive falls on one of four instants of each nanosecond, which keeps the
  // simulation fast. Lanes 0-3 and 4-7 run half a cycle apart, and offset rates move all phases apart.
  initial begin : core_clock
    real edge_time;
    edge_time = 0.5;
    forever begin
      #(edge_time - $realtime);
      core_clk = 1'b1;
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = 1'b0;
      edge_time += core_period / 2.0;
    end
  end

  // Note the time of each lane_clk edge before making it, so that every process that the edge wakes sees it
  for (genvar n = 0; n < LANES; n++) begin : g_lane_clock
    initial begin
      real edge_time;
      lane_period[n] = 1.0;
      edge_time = n < 4 ? 0.3 : 0.8;
      forever begin
        #(edge_time - $realtime);
        lane_launch_at[n] = $realtime;
        lane_clk[n] = 1'b1;
        edge_time += lane_period[n] / 2.0;
        #(edge_time - $realtime);
        lane_capture_at[n] = $realtime;
        lane_clk[n] = 1'b0;
        edge_time += lane_period[n] / 2.0;
      end
    end
  end

  initial begin : rs_clock
    real edge_time;
    edge_time = 0.5;
    forever begin
      #(edge_time - $realtime);
      rs_clk = 1'b1;
      edge_time += rs_period / 2.0;
      #(edge_time - $realtime);
      rs_clk = 1'b0;
      edge_time += rs_period / 2.0;
    end
  end

  initial begin : ring_clock
    real edge_time;
    edge_time = 0.3;
    forever begin
      #(edge_time - $realtime);
      ring_clk = 1'b1;
      edge_time += ring_period / 2.0;
      #(edge_time - $realtime);
      ring_clk = 1'b0;
      edge_time += ring_period / 2.0;
    end
  end

  task automatic set_rates(input real rs_ppm, input real lane_ppm_low, input real lane_ppm_high);
    rs_period = 2.0 / (1.0 + rs_ppm * 1.0e-6);
    for (int l = 0; l < lane_count; l++) begin
      lane_period[l] = 1.0 / (1.0 + (l < 4 ? lane_ppm_low : lane_ppm_high) * 1.0e-6);
    end
  endtask

  //--------------------------------------------------------------------------
  // DSP stimulus and reference stepping, once per core_clk cycle
  //--------------------------------------------------------------------------

  function automatic logic [111:0] encode_votes(input int error);
    logic [111:0] votes;
    logic [63:0] zero_kind;
    int magnitude;
    int extra;
    int ups;
    int downs;
    int order;
    magnitude = error < 0 ? -error : error;
    extra = int'(rnd() % (((56 - magnitude) / 2) + 1));
    ups = (error > 0 ? error : 0) + extra;
    downs = (error < 0 ? -error : 0) + extra;
    order = int'(rnd() % 64);
    zero_kind = {rnd(), rnd()};
    for (int i = 0; i < vote_count; i++) begin
      int position;
      position = permutation[order][i];
      if (i < ups) votes[2*position +: 2] = 2'b01;
      else if (i < ups + downs) votes[2*position +: 2] = 2'b10;
      else votes[2*position +: 2] = zero_kind[i] ? 2'b11 : 2'b00;
    end
    return votes;
  endfunction

  function automatic int bias_tap(input int lane, input int bin);
    return (5 * bin + 3 * lane) % TAPS;
  endfunction

  function automatic int next_code(input int lane, input int p);
    if (switch_at[lane] != NEVER && p >= switch_at[lane]) begin
      code_mode[lane] = switch_mode[lane];
      code_bin[lane] = switch_bin[lane];
      switch_at[lane] = NEVER;
    end
    case (code_mode[lane])
      CODE_HOLD: return code_value[lane];
      CODE_ALTERNATE: return 4 * ((p % 2) != 0 ? code_bin2[lane] : code_bin[lane]) + int'(rnd() % 4);
      CODE_WALK: begin
        walk_left[lane]--;
        if (walk_left[lane] <= 0) begin
          int next;
          next = walk_bins[lane][rnd() % walk_size[lane]];
          if (next == code_bin[lane]) next = walk_bins[lane][(rnd() % walk_size[lane])];
          code_bin[lane] = next;
          walk_left[lane] = rnd_range(walk_min, walk_max);
        end
        return 4 * code_bin[lane] + int'(rnd() % 4);
      end
      CODE_RAMP: return code_value[lane] + p;
      default: return 4 * code_bin[lane] + int'(rnd() % 4);
    endcase
  endfunction

  function automatic int next_error(input int lane, input int p, input int code);
    int error;
    if (p < adapt_from[lane]) return 0;
    case (vote_mode[lane])
      VOTE_RANDOM: error = rnd_range(-vote_amplitude[lane], vote_amplitude[lane]);
      VOTE_BIAS: begin
        int sign;
        sign = tern(ripple_at(p + ripple_offset[lane] - cfg_delay[lane] - bias_tap(lane, code / 4)),
                    cfg_deadzone[lane]);
        error = sign * vote_amplitude[lane] + rnd_range(-vote_noise[lane], vote_noise[lane]);
        if ((code / 4) % 2 != 0) error = -error;
      end
      VOTE_PAIRS: begin
        if (pair_phase[lane] == 0) begin
          pair_value[lane] = 2 * rnd_range(0, vote_amplitude[lane] / 2) + 1;
          error = pair_value[lane];
        end else begin
          error = -pair_value[lane];
        end
        pair_phase[lane] = 1 - pair_phase[lane];
      end
      VOTE_WINDOW: error = (p >= vote_from[lane] && p <= vote_to[lane]) ? vote_value[lane] : 0;
      default: error = 0;
    endcase
    if (error > 56) error = 56;
    if (error < -56) error = -56;
    return error;
  endfunction

  // Keep eight vote patterns for every error and renew one per cycle
  logic [111:0] vote_cache [113][8];

  function automatic logic [111:0] cached_votes(input int error);
    return vote_cache[error + 56][rnd() % 8];
  endfunction

  initial begin : dsp_driver
    wait (permutations_ready);
    for (int e = 0; e < 113; e++) begin
      for (int i = 0; i < 8; i++) vote_cache[e][i] = encode_votes(e - 56);
    end
    for (int l = 0; l < lane_count; l++) begin
      dsp_votes[l] = '0;
      dsp_code[l] = '0;
    end
    forever begin
      @(posedge core_clk);
      p_now++;
      core_rise = $realtime;
      #(core_period * 0.3);
      for (int l = 0; l < lane_count; l++) begin
        int p;
        int code;
        int error;
        p = p_now + 1;
        code = next_code(l, p) & 255;
        error = next_error(l, p, code);
        code_history[l][p & HISTORY_MASK] = 8'(code);
        error_history[l][p & HISTORY_MASK] = 8'(error);
        dsp_code[l] = 8'(code);
        dsp_votes[l] = cached_votes(error);
      end
      if ((p_now & 7) == 0) begin
        int renew;
        renew = int'(rnd() % 113);
        vote_cache[renew][rnd() % 8] = encode_votes(renew - 56);
      end
      p_driven = p_now + 1;
      for (int l = 0; l < lane_count; l++) begin
        reference_process(l);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Ripple stimulus
  //--------------------------------------------------------------------------

  function automatic int next_sample(input int index);
    int value;
    case (ripple_mode)
      RIPPLE_ZERO: value = 0;
      RIPPLE_CONST: value = ripple_value;
      RIPPLE_RAMP: begin
        ramp_count++;
        value = (2 * ramp_count) & 255;
        if (value > 127) value -= 256;
      end
      RIPPLE_IMPULSE: begin
        if (index - impulse_last >= impulse_spacing) begin
          impulse_last = index;
          impulse_time[impulse_count & (IMPULSE_SLOTS - 1)] = $realtime;
          impulse_count++;
          value = impulse_height;
        end else begin
          value = 0;
        end
      end
      RIPPLE_LARGE: begin
        value = rnd_range(48, 127);
        if (rnd() % 2 != 0) value = -value;
      end
      RIPPLE_EDGE: begin
        case (rnd() % 6)
          0: value = ripple_edge;
          1: value = -ripple_edge;
          2: value = ripple_edge + 1;
          3: value = -ripple_edge - 1;
          4: value = 0;
          default: value = rnd_range(-128, 127);
        endcase
      end
      default: begin
        if (ripple_amplitude >= 128) value = rnd_range(-128, 127);
        else value = rnd_range(-ripple_amplitude, ripple_amplitude);
      end
    endcase
    return value;
  endfunction

  initial begin : ripple_driver
    forever begin
      int earlier;
      int later;
      @(posedge rs_clk);
      #(rs_period - 0.7);
      earlier = next_sample(r_count);
      ripple_history[r_count & RIPPLE_MASK] = 8'(earlier);
      ripple_time[r_count & RIPPLE_MASK] = $realtime;
      r_count++;
      later = next_sample(r_count);
      ripple_history[r_count & RIPPLE_MASK] = 8'(later);
      ripple_time[r_count & RIPPLE_MASK] = $realtime;
      r_count++;
      rs_data = {8'(later), 8'(earlier)};
    end
  end

  //--------------------------------------------------------------------------
  // Reference model of the lane function
  //--------------------------------------------------------------------------

  // Edges are numbered by the pin cycle p whose DSP inputs the lane captures there. Window sample k at edge p is
  // ripple sample p + ripple_offset - k, and fe_code sample p + latency carries the code of edge p. Both offsets
  // are fitted once from the code stream.

  function automatic logic [7:0] step_lane(input int lane, inout lane_state_t s, input int p,
                                           input int event_kind, input int event_a, input int event_b,
                                           input bit commit);
    int sum;
    int prediction;
    int grant;
    bit frozen;
    grant = s.grant;
    frozen = s.swapping && p >= grant + 1 && p <= grant + 6;

    // Tap update from the error of four edges before
    if (cfg_adapt[lane] && !frozen && p >= 4) begin
      int stride;
      stride = step_size(int'(error_history[lane][(p - 4) & HISTORY_MASK]), cfg_mu[lane]);
      if (stride != 0) begin
        int base;
        bit held_window;
        base = p - 4 + ripple_offset[lane] - cfg_delay[lane];
        held_window = window_held(base) && base - TAPS + 1 - ripple_offset[lane] >= core_release_p;
        for (int k = 0; k < tap_count; k++) begin
          int sign;
          sign = tern(held_window ? int'(ripple_history[(base - k) & RIPPLE_MASK]) : update_sample(lane, base - k),
                      cfg_deadzone[lane]);
          if (sign != 0) s.w[k] = sat16(s.w[k] + sign * stride);
        end
      end
    end

    // Ring write to the held bin wins over the update
    if (event_kind == EV_WRITE) s.w[event_a] = signed16(16'(event_b));

    // Bin swap timeline from the grant edge
    if (event_kind == EV_SWAP) begin
      s.swapping = 1'b1;
      s.grant = p;
      s.newbin = event_a;
      grant = p;
    end
    if (s.swapping) begin
      if (p == grant + 1) begin
        s.wb = s.w;
        if (commit) begin
          for (int k = 0; k < tap_count; k++) sram[lane][s.held][k] = s.w[k];
        end
      end
      if (p >= grant + 3 && p <= grant + 6) begin
        int word;
        word = p - grant - 3;
        for (int i = 0; i < 4; i++) s.w[4 * word + i] = sram[lane][s.newbin][4 * word + i];
      end
      if (p == grant + 6) begin
        s.swapping = 1'b0;
        s.held = s.newbin;
        s.swaps = (s.swaps + 1) & 16'hffff;
      end
    end

    // Prediction over the window and corrected code
    sum = 0;
    begin
      int base;
      base = p + ripple_offset[lane];
      if (window_held(base)) begin
        for (int k = 0; k < tap_count; k++) sum += s.w[k] * int'(ripple_history[(base - k) & RIPPLE_MASK]);
      end else begin
        for (int k = 0; k < tap_count; k++) sum += s.w[k] * ripple_at(base - k);
      end
    end
    prediction = (sum + 32768) >>> 16;
    if (prediction > 127) prediction = 127;
    if (prediction < -128) prediction = -128;
    return 8'(int'(code_history[lane][p & HISTORY_MASK]) - prediction);
  endfunction

  function automatic bit observation_ready(input int lane, input int p);
    return p + latency[lane] < q_count[lane] - 1;
  endfunction

  function automatic bit observation_valid(input int lane, input int p);
    int q;
    if (!latency_known[lane] || p < latency_from[lane]) return 0;
    q = p + latency[lane];
    if (q >= q_count[lane] - 1 || q < q_count[lane] - HISTORY_DEPTH + 16) return 0;
    if (q >= blackout_lo[lane] && q <= blackout_hi[lane]) return 0;
    return 1;
  endfunction

  function automatic int observed(input int lane, input int p);
    return int'(fe_history[lane][(p + latency[lane]) & HISTORY_MASK]);
  endfunction

  function automatic void go_lost(input int lane, input string reason);
    if (ref_mode[lane] == REF_EXACT && reason != "") begin
      lost_count++;
      note($sformatf("lane %0d reference suspended: %s", lane, reason));
    end
    ref_mode[lane] = REF_OFF;
    pend_kind[lane] = EV_NONE;
    commit_kind[lane] = EV_NONE;
  endfunction

  function automatic void resync(input int lane, input int p_from);
    ref_mode[lane] = REF_EXACT;
    ref_p[lane] = p_from;
    exact_from[lane] = p_from;
    free_p[lane] = p_from;
    pend_kind[lane] = EV_NONE;
    commit_kind[lane] = EV_NONE;
    candidate_count[lane] = 0;
    lane_mismatches[lane] = 0;
    state_history[lane][(p_from - 1) & STATE_MASK] = state[lane];
  endfunction

  function automatic int validate_length(input int lane, input int grant, input int bin);
    for (int t = grant + SWAP_FREE; t <= grant + VALIDATE_MAX; t++) begin
      if (t > p_driven) return t - grant - 1;
      if (outside_bin(int'(code_history[lane][t & HISTORY_MASK]), bin, cfg_hyst[lane])) begin
        return (t - grant + 2 < 6) ? 6 : t - grant + 2;
      end
    end
    return VALIDATE_MAX;
  endfunction

  function automatic void try_candidate(input int lane, input int edge_p);
    lane_state_t s;
    int length;
    bit fits;
    s = state[lane];
    length = (pend_kind[lane] == EV_SWAP) ? validate_length(lane, edge_p, pend_a[lane]) : 16;
    fits = 1;
    for (int t = edge_p; t <= edge_p + length; t++) begin
      logic [7:0] code;
      code = step_lane(lane, s, t, t == edge_p ? pend_kind[lane] : EV_NONE, pend_a[lane], pend_b[lane], 1'b0);
      if (observation_valid(lane, t) && observed(lane, t) != int'(code)) begin
        fits = 0;
        break;
      end
    end
    if (fits && candidate_count[lane] < CANDIDATES) begin
      candidate[lane][candidate_count[lane]] = edge_p;
      candidate_count[lane]++;
    end
  endfunction

  function automatic bit candidates_equivalent(input int lane);
    lane_state_t first;
    int horizon;
    horizon = 0;
    for (int i = 0; i < candidate_count[lane]; i++) begin
      if (candidate[lane][i] + 8 > horizon) horizon = candidate[lane][i] + 8;
    end
    if (horizon > p_now) horizon = p_now;
    for (int i = 0; i < candidate_count[lane]; i++) begin
      lane_state_t s;
      logic [7:0] code;
      s = state_history[lane][(candidate[lane][i] - 1) & STATE_MASK];
      for (int t = candidate[lane][i]; t <= horizon; t++) begin
        code = step_lane(lane, s, t, t == candidate[lane][i] ? pend_kind[lane] : EV_NONE,
                         pend_a[lane], pend_b[lane], 1'b0);
      end
      if (i == 0) first = s;
      else if (s.w != first.w || s.wb != first.wb || s.held != first.held) return 0;
    end
    return 1;
  endfunction

  // Check a live-write candidate over the whole write window, so that an early fit does not hide a later misfit
  function automatic bit write_candidate_holds(input int lane, input int edge_p, input int last_p);
    lane_state_t s;
    logic [7:0] code;
    s = state_history[lane][(edge_p - 1) & STATE_MASK];
    for (int t = edge_p; t <= last_p; t++) begin
      code = step_lane(lane, s, t, t == edge_p ? EV_WRITE : EV_NONE, pend_a[lane], pend_b[lane], 1'b0);
      if (observation_valid(lane, t) && observed(lane, t) != int'(code)) return 0;
    end
    return 1;
  endfunction

  function automatic void resolve(input int lane, input int p_fail);
    string what;
    what = pend_kind[lane] == EV_SWAP ? "bin swap" : "live tap write";
    if (pend_kind[lane] == EV_WRITE && candidate_count[lane] > 0) begin
      int kept;
      int last_p;
      kept = 0;
      last_p = (p_fail >= 0 ? p_fail : pend_hi[lane]) + 8;
      for (int i = 0; i < candidate_count[lane]; i++) begin
        if (write_candidate_holds(lane, candidate[lane][i], last_p > candidate[lane][i] + 16 ? last_p : candidate[lane][i] + 16)) begin
          candidate[lane][kept] = candidate[lane][i];
          kept++;
        end
      end
      candidate_count[lane] = kept;
    end
    if (candidate_count[lane] == 0) begin
      if (p_fail >= 0) begin
        fail($sformatf("lane %0d: the code stream at pin index %0d fits no %s timing in %0d..%0d",
                       lane, p_fail, what, pend_lo[lane], pend_hi[lane]));
        go_lost(lane, "");
      end else if (pend_kind[lane] == EV_WRITE) begin
        fail($sformatf("lane %0d: acknowledged live write of tap %0d = %0d never reached the taps",
                       lane, pend_a[lane], pend_b[lane]));
        check_count[CK_LOST_WRITE]++;
        go_lost(lane, "");
      end else begin
        pend_kind[lane] = EV_NONE;
        free_p[lane] = ref_p[lane];
      end
      return;
    end
    // Learn the grant delay of an idle controller from swaps that fit one edge only
    if (pend_kind[lane] == EV_SWAP && candidate_count[lane] == 1 && pend_lo[lane] - 2 >= pend_free[lane] + 8) begin
      int delay;
      delay = candidate[lane][0] - pend_lo[lane];
      if (delay == grant_delay[lane]) begin
        grant_delay_votes[lane]++;
      end else begin
        grant_delay[lane] = delay;
        grant_delay_votes[lane] = 1;
      end
    end

    // Break a tie with that delay, since an idle controller grants at a fixed edge
    if (pend_kind[lane] == EV_SWAP && candidate_count[lane] > 1 && grant_delay_votes[lane] >= 3 &&
        pend_lo[lane] - 2 >= pend_free[lane] + 8 &&
        (tap_access_hi[lane] + 4 < pend_lo[lane] || tap_access_lo[lane] > candidate[lane][candidate_count[lane] - 1]) &&
        !candidates_equivalent(lane)) begin
      for (int i = 0; i < candidate_count[lane]; i++) begin
        if (candidate[lane][i] - pend_lo[lane] == grant_delay[lane]) begin
          candidate[lane][0] = candidate[lane][i];
          candidate_count[lane] = 1;
          tie_breaks++;
        end
      end
    end
    if (candidate_count[lane] > 1 && !candidates_equivalent(lane)) begin
      if (pend_kind[lane] == EV_SWAP) sram_known[lane][state[lane].held] = 0;
      go_lost(lane, $sformatf("%s timing ambiguous (%0d fits from pin index %0d)", what,
                              candidate_count[lane], candidate[lane][0]));
      return;
    end
    commit_kind[lane] = pend_kind[lane];
    commit_at[lane] = candidate[lane][0];
    commit_a[lane] = pend_a[lane];
    commit_b[lane] = pend_b[lane];
    pend_kind[lane] = EV_NONE;
    ref_p[lane] = commit_at[lane];
    state[lane] = state_history[lane][(commit_at[lane] - 1) & STATE_MASK];
  endfunction

  function automatic void evaluate_reads(input int lane);
    for (int i = 0; i < queue_count; i++) begin
      if (read_used[i] && read_lane[i] == lane && ref_p[lane] > read_hi[i] + 14) begin
        bit fits;
        bit covered;
        fits = 0;
        covered = read_lo[i] - 16 >= exact_from[lane];
        if (read_kind[i] == READ_TAP && sram_known[lane][read_bin[i]] &&
            sram[lane][read_bin[i]][read_tap[i]] == read_value[i]) fits = 1;
        for (int t = read_lo[i] - 16; t <= read_hi[i] && covered && !fits; t++) begin
          lane_state_t s;
          s = state_history[lane][t & STATE_MASK];
          case (read_kind[i])
            READ_TAP: if (s.held == read_bin[i] && s.w[read_tap[i]] == read_value[i]) fits = 1;
            READ_LSTAT: if (s.held == read_value[i] || (s.swapping && s.newbin == read_value[i])) fits = 1;
            default: if (s.swaps == read_value[i] || ((s.swaps - 1) & 16'hffff) == read_value[i]) fits = 1;
          endcase
        end
        if (!covered) begin
          unchecked_reads++;
        end else if (!fits) begin
          case (read_kind[i])
            READ_TAP: fail($sformatf("lane %0d: TAP bin %0d tap %0d read %0d, not a value that the tap held in pin index %0d..%0d",
                                     lane, read_bin[i], read_tap[i], read_value[i], read_lo[i], read_hi[i]));
            READ_LSTAT: fail($sformatf("lane %0d: LSTAT read bin %0d, reference held bin %0d",
                                       lane, read_value[i], state[lane].held));
            default: fail($sformatf("lane %0d: SWAPS read %0d, reference count %0d",
                                    lane, read_value[i], state[lane].swaps));
          endcase
        end else begin
          case (read_kind[i])
            READ_TAP: check_count[CK_TAP]++;
            READ_LSTAT: check_count[CK_LSTAT]++;
            default: check_count[CK_SWAPS]++;
          endcase
        end
        read_used[i] = 0;
        read_pending--;
        read_lane_pending[lane]--;
      end
    end
  endfunction

  // Swap grants and live writes land on edges that the pins do not show. While one is pending, every edge of
  // its window is tried as a candidate against the code stream, and the candidate that fits is committed.
  function automatic void reference_cycle(input int lane, input int p);
    lane_state_t s;
    logic [7:0] code;
    int event_kind;

    // Fork a candidate edge for the pending event
    if (pend_kind[lane] != EV_NONE && p >= pend_lo[lane] && p <= pend_hi[lane]) try_candidate(lane, p);

    // Step with a committed event
    event_kind = EV_NONE;
    if (commit_kind[lane] != EV_NONE && commit_at[lane] == p) begin
      event_kind = commit_kind[lane];
      commit_kind[lane] = EV_NONE;
    end
    s = state[lane];
    code = step_lane(lane, s, p, event_kind, commit_a[lane], commit_b[lane], 1'b1);
    if (event_kind == EV_SWAP) begin
      check_count[CK_SWAP]++;
      free_p[lane] = p + SWAP_FREE;
    end
    if (event_kind == EV_WRITE) check_count[CK_LIVE_WRITE]++;

    // Compare with the front-end code
    if (observation_valid(lane, p)) begin
      if (observed(lane, p) != int'(code)) begin
        if (pend_kind[lane] != EV_NONE) begin
          resolve(lane, p);
          return;
        end
        lane_mismatches[lane]++;
        fail($sformatf("lane %0d: fe_code %0d at pin index %0d, reference %0d (held bin %0d)",
                       lane, observed(lane, p), p, code, s.held));
        if (lane_mismatches[lane] >= 6) go_lost(lane, "too many code mismatches");
      end else begin
        check_count[CK_CODE]++;
        exact_window[lane]++;
      end
    end
    state[lane] = s;
    state_history[lane][p & STATE_MASK] = s;
    code_reference[lane][p & HISTORY_MASK] = code;
    ref_p[lane] = p + 1;

    // Close a pending event whose window has passed
    if (pend_kind[lane] != EV_NONE && pend_hi[lane] != NEVER && p >= pend_hi[lane]) begin
      resolve(lane, -1);
      return;
    end

    // Bin tracker
    if (pend_kind[lane] == EV_NONE && commit_kind[lane] == EV_NONE && !s.swapping && p >= free_p[lane]) begin
      int base;
      base = int'(code_history[lane][p & HISTORY_MASK]);
      if (outside_bin(base, s.held, cfg_hyst[lane])) begin
        pend_kind[lane] = EV_SWAP;
        pend_a[lane] = base / 4;
        pend_b[lane] = 0;
        pend_lo[lane] = p + 2;
        pend_free[lane] = free_p[lane];
        pend_hi[lane] = p + 2 + (p < core_release_p + 1500 ? 700 : swap_wait_max);
        candidate_count[lane] = 0;
        if (!sram_known[lane][base / 4]) go_lost(lane, $sformatf("swap into bin %0d of unknown contents", base / 4));
      end
    end

    if (pend_kind[lane] == EV_NONE && read_lane_pending[lane] > 0 && ref_p[lane] > read_due[lane]) begin
      evaluate_reads(lane);
      read_due[lane] = NEVER;
      for (int i = 0; i < queue_count; i++) begin
        if (read_used[i] && read_lane[i] == lane && read_hi[i] + 14 < read_due[lane]) read_due[lane] = read_hi[i] + 14;
      end
    end
  endfunction

  function automatic void reference_process(input int lane);
    int steps;
    steps = 0;
    while (ref_mode[lane] == REF_EXACT && steps < 96) begin
      int p;
      p = ref_p[lane];
      if (p > p_now - 2) break;
      if (latency_known[lane]) begin
        if (pend_kind[lane] != EV_NONE) begin
          if (!observation_ready(lane, p + VALIDATE_MAX + 2)) break;
        end else if (!observation_ready(lane, p + 1)) begin
          break;
        end
      end else if (pend_kind[lane] != EV_NONE) begin
        break;
      end
      reference_cycle(lane, p);
      steps++;
    end
  endfunction

  function automatic void reference_core_reset();
    for (int l = 0; l < lane_count; l++) begin
      go_lost(l, "");
      state[l] = '{default: 0};
      for (int b = 0; b < bin_count; b++) begin
        sram_known[l][b] = 1;
        for (int k = 0; k < tap_count; k++) sram[l][b][k] = 0;
      end
      cfg_adapt[l] = 1;
      cfg_mu[l] = 4;
      cfg_hyst[l] = 1;
      cfg_deadzone[l] = 2;
      cfg_delay[l] = 64;
      ripple_known[l] = 0;
      latency_known[l] = 0;
      adapt_from[l] = NEVER;
    end
    cfg_align = 0;
    history_known = 0;
    rslip_expect = 0;
    rslip_known = 1;
  endfunction

  //--------------------------------------------------------------------------
  // Front-end observation
  //--------------------------------------------------------------------------

  function automatic void observe_sample(input int lane, input logic [7:0] value);
    int v;
    int delta;
    if (obs_mode[lane] == OBS_NONE || fresh_state[lane] != FRESH_OFF) return;
    if ($realtime < obs_quiet_until[lane]) begin
      if (obs_mode[lane] == OBS_RAMP && obs_have_previous[lane]) begin
        v = (ramp_base[lane] - int'(value)) & 127;
        if (((v - obs_previous[lane]) & 127) != 1 || value == 8'(ramp_base[lane])) transient_anomaly[lane] = 1;
        obs_previous[lane] = v;
      end
      if (value == 0) transient_anomaly[lane] = 1;

      // With cleared taps a reset may only blank the code
      if (obs_mode[lane] == OBS_FLAT && value != 0 && int'(value) != flat_value[lane]) begin
        fail($sformatf("lane %0d: fe_code %0d around a reset, expected 0 or %0d", lane, value, flat_value[lane]));
      end
      return;
    end
    case (obs_mode[lane])
      OBS_RAMP: begin
        v = (ramp_base[lane] - int'(value)) & 127;
        if (value == 0) fail($sformatf("lane %0d: fe_code 0 outside a reset", lane));
        if (obs_have_previous[lane]) begin
          delta = (v - obs_previous[lane]) & 127;
          if (ramp_strict && delta != 1) fail($sformatf("lane %0d: ripple ramp stepped by %0d at nominal rates", lane, delta));
          case (delta)
            1: ;
            0: begin
              ramp_repeats[lane]++;
              ramp_repeat_time[lane] = $realtime;
            end
            2: begin
              ramp_drops[lane]++;
              ramp_drop_time[lane] = $realtime;
            end
            3: begin
              ramp_drops[lane] += 2;
              ramp_drop_time[lane] = $realtime;
            end
            default: fail($sformatf("lane %0d: ripple ramp broken, step %0d at fe_code %0d", lane, delta, value));
          endcase
          check_count[CK_RAMP]++;
        end
        obs_previous[lane] = v;
        obs_have_previous[lane] = 1;
      end
      OBS_FLAT: begin
        if (int'(value) != flat_value[lane]) begin
          fail($sformatf("lane %0d: fe_code %0d, expected %0d with cleared taps", lane, value, flat_value[lane]));
        end
        check_count[CK_FLAT]++;
      end
      OBS_CODE_RAMP: begin
        if (obs_have_previous[lane]) begin
          delta = (int'(value) - obs_previous[lane]) & 255;
          case (delta)
            1: ;
            0: ramp_repeats[lane]++;
            2: ramp_drops[lane]++;
            default: fail($sformatf("lane %0d: code ramp broken, step %0d at fe_code %0d", lane, delta, value));
          endcase
          check_count[CK_RAMP]++;
        end
        obs_previous[lane] = int'(value);
        obs_have_previous[lane] = 1;
      end
      OBS_IMPULSE: begin
        if (!impulse_active[lane]) begin
          if (int'(value) != impulse_base[lane]) begin
            int k;
            real change;
            impulse_active[lane] = 1;
            impulse_quiet[lane] = 0;
            change = lane_rise[lane];
            k = impulse_count - 1;
            while (k >= 0 && k > impulse_count - IMPULSE_SLOTS + 4 && impulse_time[k & (IMPULSE_SLOTS - 1)] >= change) k--;
            if (k >= impulse_next[lane] && change - impulse_time[k & (IMPULSE_SLOTS - 1)] < 60.0) begin
              real cycles;
              cycles = (change - impulse_time[k & (IMPULSE_SLOTS - 1)]) / core_period;
              impulse_missed[lane] += k - impulse_next[lane];
              impulse_next[lane] = k + 1;
              latency_samples++;
              if (cycles > latency_max) latency_max = cycles;
              if (cycles < latency_min) latency_min = cycles;
              check_count[CK_LATENCY]++;
            end
          end
        end else if (int'(value) == impulse_base[lane]) begin
          impulse_quiet[lane]++;
          if (impulse_quiet[lane] >= 6) impulse_active[lane] = 0;
        end else begin
          impulse_quiet[lane] = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // Follow fe_code from a reset to its first code and along the code ramp after it
  localparam int FIRST_OFF = 0;
  localparam int FIRST_BLANK = 1;
  localparam int FIRST_WAIT = 2;
  localparam int FIRST_RAMP = 3;
  localparam int FIRST_DONE = 4;
  localparam int FIRST_LENGTH = 24;
  int first_state [LANES];
  int first_value [LANES];
  int first_count [LANES];

  function automatic void watch_first_code(input int lane, input logic [7:0] value);
    case (first_state[lane])
      FIRST_BLANK: if (value == 0) first_state[lane] = FIRST_WAIT;
      FIRST_WAIT: begin
        if (value != 0) begin
          first_value[lane] = int'(value);
          first_count[lane] = 1;
          first_state[lane] = FIRST_RAMP;
        end
      end
      FIRST_RAMP: begin
        if (int'(value) != ((first_value[lane] + first_count[lane]) & 255)) begin
          fail($sformatf("lane %0d: fe_code %0d as code %0d after a reset, the ramp from the first code %0d gives %0d",
                         lane, value, first_count[lane], first_value[lane],
                         (first_value[lane] + first_count[lane]) & 255));
          first_state[lane] = FIRST_OFF;
        end else begin
          first_count[lane]++;
          if (first_count[lane] == FIRST_LENGTH) begin
            check_count[CK_RESET]++;
            first_state[lane] = FIRST_DONE;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Follow fe_code through a lane or core reset under a ripple ramp or cleared taps: the old stream until the reset
  // acts, then 0 until the first new code, then the stream again. The first new code must sit on the ramp where
  // the uninterrupted stream would be, give or take the one code that a fill of 1 or 2 allows, so a code left in
  // the FIFO from before the reset is caught.
  localparam int FRESH_OFF = 0;
  localparam int FRESH_OLD = 1;
  localparam int FRESH_BLANK = 2;
  localparam int FRESH_NEW = 3;
  localparam int FRESH_LENGTH = 16;
  localparam real FRESH_ACT_NS = 20.0;
  localparam real FRESH_FIRST_NS = 100.0;
  int fresh_state [LANES];
  string fresh_cause [LANES];
  real fresh_start [LANES];
  real fresh_release [LANES];
  bit fresh_have_reference [LANES];
  int fresh_q [LANES];
  int fresh_v [LANES];
  int fresh_first [LANES];
  int fresh_count [LANES];

  function automatic int ramp_index(input int lane, input logic [7:0] value);
    return (ramp_base[lane] - int'(value)) & 127;
  endfunction

  function automatic void arm_fresh_watch(input int lane, input string cause, input real length);
    logic [7:0] last;
    if (fresh_state[lane] == FRESH_OFF || fresh_state[lane] == FRESH_NEW) begin
      fresh_have_reference[lane] = 0;
      if (q_count[lane] > 0) begin
        last = fe_history[lane][(q_count[lane] - 1) & HISTORY_MASK];
        if (last != 0) begin
          fresh_q[lane] = q_count[lane] - 1;
          fresh_v[lane] = ramp_index(lane, last);
          fresh_have_reference[lane] = 1;
        end
      end
    end
    fresh_state[lane] = FRESH_OLD;
    fresh_cause[lane] = cause;
    fresh_start[lane] = $realtime;
    fresh_release[lane] = $realtime + length;
  endfunction

  // Whether a code continues the stream from the previous one
  function automatic bit fresh_step_ok(input int lane, input logic [7:0] value);
    int step;
    if (obs_mode[lane] == OBS_FLAT) return int'(value) == flat_value[lane];
    if (!fresh_have_reference[lane]) return 1;
    step = (ramp_index(lane, value) - fresh_v[lane]) & 127;
    return ramp_strict ? step == 1 : step <= 3;
  endfunction

  function automatic void fresh_failed(input int lane, input string message);
    fail($sformatf("lane %0d after %s: %s", lane, fresh_cause[lane], message));
    fresh_state[lane] = FRESH_OFF;
    obs_have_previous[lane] = 0;
    obs_quiet_until[lane] = $realtime + 40.0;
  endfunction

  function automatic void watch_fresh_codes(input int lane, input logic [7:0] value);
    int q;
    int offset;
    q = q_count[lane] - 1;
    case (fresh_state[lane])
      FRESH_OLD: begin
        if (value == 0) begin
          fresh_state[lane] = FRESH_BLANK;
        end else if ($realtime > fresh_start[lane] + FRESH_ACT_NS) begin
          fresh_failed(lane, $sformatf("fe_code %0d, not 0, %0.1f ns after the reset", value, $realtime - fresh_start[lane]));
        end else if (!fresh_step_ok(lane, value)) begin
          fresh_failed(lane, $sformatf("fe_code %0d breaks the old stream before the reset acts", value));
        end
      end
      FRESH_BLANK: begin
        if (value != 0) begin
          fresh_first[lane] = int'(value);
          if (obs_mode[lane] == OBS_FLAT) begin
            if (int'(value) != flat_value[lane]) begin
              fresh_failed(lane, $sformatf("first code %0d, the stream carries %0d", value, flat_value[lane]));
              return;
            end
          end else if (fresh_have_reference[lane] && ramp_strict) begin
            offset = ((ramp_index(lane, value) - fresh_v[lane] - (q - fresh_q[lane]) + 64) & 127) - 64;
            if (offset < -1) begin
              fresh_failed(lane, $sformatf("first code %0d is %0d codes behind the stream, a code from before the reset",
                                           value, -offset));
              return;
            end else if (offset > 1) begin
              fresh_failed(lane, $sformatf("first code %0d is %0d codes ahead of the stream", value, offset));
              return;
            end
          end
          fresh_state[lane] = FRESH_NEW;
          fresh_count[lane] = 1;
          fresh_have_reference[lane] = 1;
        end else if ($realtime > fresh_release[lane] + FRESH_FIRST_NS) begin
          fresh_failed(lane, $sformatf("no code %0.1f ns after the reset ended", $realtime - fresh_release[lane]));
        end
      end
      FRESH_NEW: begin
        if (value == 0) begin
          fresh_failed(lane, $sformatf("fe_code 0 after the first new code %0d", fresh_first[lane]));
          return;
        end else if (!fresh_step_ok(lane, value)) begin
          fresh_failed(lane, $sformatf("fe_code %0d is off the stream at sample %0d after the first new code %0d", value,
                                       fresh_count[lane], fresh_first[lane]));
          return;
        end
        fresh_count[lane]++;
        if (fresh_count[lane] == FRESH_LENGTH) begin
          check_count[CK_FRESH]++;
          fresh_state[lane] = FRESH_OFF;
          obs_previous[lane] = fresh_v[lane];
          obs_have_previous[lane] = 1;
        end
      end
      default: return;
    endcase
    if (value != 0 && obs_mode[lane] == OBS_RAMP) begin
      fresh_q[lane] = q;
      fresh_v[lane] = ramp_index(lane, value);
      fresh_have_reference[lane] = 1;
    end
  endfunction

  // Lanes 0-3 and lanes 4-7 share their lane_clk waveforms. With equal DSP inputs and taps the lanes of a group
  // must put out equal codes at every edge, through resets and slips alike.
  for (genvar g = 0; g < 2; g++) begin : g_group_watch
    always @(negedge lane_clk[4 * g]) begin
      if (group_check_on[g]) begin
        for (int i = 1; i < 4; i++) begin
          if (fe_code[4 * g + i] !== fe_code[4 * g]) begin
            fail($sformatf("lane %0d fe_code %0d, lane %0d fe_code %0d with equal inputs and clocks", 4 * g + i,
                           fe_code[4 * g + i], 4 * g, fe_code[4 * g]));
          end
        end
        check_count[CK_GROUP]++;
      end
    end
  end

  // pi_fclk is sampled before each lane_clk edge takes effect: high before a rising edge, low before a falling one
  for (genvar n = 0; n < LANES; n++) begin : g_lane_watch
    always @(posedge lane_clk[n]) begin
      lane_rise[n] = $realtime;
      if (fclk_check_on && !($realtime >= lane_reset_assert[n] && $realtime <= lane_reset_release[n] + 8.0)) begin
        if (pi_fclk[n] !== 1'b1) fail($sformatf("lane %0d: pi_fclk low before the lane_clk rising edge", n));
        check_count[CK_FCLK]++;
      end
    end

    always @(negedge lane_clk[n]) begin
      logic [7:0] value;
      real now;
      value = fe_code[n];
      now = $realtime;
      lane_fall[n] = now;
      fe_history[n][q_count[n] & HISTORY_MASK] = value;
      q_count[n] = q_count[n] + 1;
      watch_fresh_codes(n, value);
      observe_sample(n, value);
      watch_first_code(n, value);
      if (fclk_check_on) begin
        if (now >= lane_reset_assert[n] + 4.5 && now <= lane_reset_release[n]) begin
          if (value != 0 || pi_fclk[n] !== 1'b0) begin
            fail($sformatf("lane %0d: fe_code %0d pi_fclk %0d while lane_rst_n is low", n, value, pi_fclk[n]));
          end
          check_count[CK_LANE_RESET]++;
        end
        if (now >= lane_reset_assert[n] && now <= lane_reset_release[n] + 8.0) begin
          if (value == 0 && pi_fclk[n] === 1'b0) lane_reset_seen[n] = 1;
        end else begin
          if (pi_fclk[n] !== 1'b0) fail($sformatf("lane %0d: pi_fclk high before the lane_clk falling edge", n));
          check_count[CK_FCLK]++;
        end
      end
    end
  end

  // Check the edge pair that the multicycle exception on fe_code selects
  // The exception times each code from the lane_clk rising edge that launches it to the pi_fclk rising edge half
  // a period later. Every fe_code change must therefore fall on a lane_clk rising edge and every pi_fclk rise on a
  // falling edge, with fe_code unchanged since its launch. Edge times are compared exactly, which also holds in
  // zero-delay netlists. The check waits until lane_rst_n has been low for its minimum time, because the
  // forwarded clock's toggle flops start in an unknown phase.
  real lane_low_since [LANES] = '{default: 0.0};
  bit lane_reset_acted [LANES] = '{default: 1'b0};
  bit launch_check_on [LANES] = '{default: 1'b0};
  real code_change_at [LANES] = '{default: -1.0};
  real fclk_rise_at [LANES] = '{default: -1.0};

  for (genvar n = 0; n < LANES; n++) begin : g_launch_watch
    always @(lane_rst_n[n]) begin
      if (lane_rst_n[n] !== 1'b1) lane_low_since[n] = $realtime;
      else if ($realtime - lane_low_since[n] > LANE_RESET_MIN_NS - 0.0005) lane_reset_acted[n] = 1;
    end

    always @(posedge lane_clk[n]) begin
      if (lane_reset_acted[n]) launch_check_on[n] = 1;
      if (lane_rst_n[n] !== 1'b1 && $realtime - lane_low_since[n] > LANE_RESET_MIN_NS - 0.0005) lane_reset_acted[n] = 1;
    end

    always @(fe_code[n]) begin
      if (launch_check_on[n]) begin
        if ($realtime != lane_launch_at[n]) begin
          fail($sformatf("lane %0d: fe_code changed to %0d %0.3f ns after the lane_clk rising edge", n, fe_code[n],
                         $realtime - lane_launch_at[n]));
        end else if ($realtime == fclk_rise_at[n]) begin
          fail($sformatf("lane %0d: fe_code changed to %0d as pi_fclk rose", n, fe_code[n]));
        end
        check_count[CK_LAUNCH]++;
      end
      code_change_at[n] = $realtime;
    end

    always @(posedge pi_fclk[n]) begin
      if (launch_check_on[n]) begin
        if ($realtime != lane_capture_at[n]) begin
          fail($sformatf("lane %0d: pi_fclk rose %0.3f ns after the lane_clk falling edge", n, $realtime - lane_capture_at[n]));
        end else if (code_change_at[n] > lane_launch_at[n]) begin
          fail($sformatf("lane %0d: fe_code changed %0.3f ns after its launch edge and %0.3f ns before the pi_fclk rising edge",
                         n, code_change_at[n] - lane_launch_at[n], $realtime - code_change_at[n]));
        end
        check_count[CK_LAUNCH]++;
      end
      fclk_rise_at[n] = $realtime;
    end
  end

  //--------------------------------------------------------------------------
  // Register ring
  //--------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      if (ring_out_valid === 1'b1) begin
        if (!ring_expect || ring_count >= 3) begin
          unsolicited++;
          if (!ring_tolerant) fail($sformatf("response byte 0x%02h with no request outstanding", ring_out_data));
        end else begin
          if (ring_count == 0) ring_first_time = $realtime;
          ring_bytes[ring_count] = ring_out_data;
          ring_count++;
          if (ring_count == 3) ring_done = 1;
        end
      end else if (ring_expect && ring_count > 0 && ring_count < 3) begin
        if (!ring_tolerant) fail("response bytes not on consecutive ring_clk cycles");
        ring_count = 0;
      end
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [15:0] data,
                             output logic [7:0] status, output logic [15:0] value, output bit answered,
                             input real timeout);
    logic [7:0] request [5];
    real limit;
    wait (!ring_busy);
    ring_busy = 1;
    request[0] = write ? 8'h80 : 8'h00;
    request[1] = address[15:8];
    request[2] = address[7:0];
    request[3] = data[15:8];
    request[4] = data[7:0];
    if (ring_immediate) begin
      ring_immediate = 0;
    end else begin
      @(posedge ring_clk);
      #1.0;
    end
    ring_count = 0;
    ring_done = 0;
    ring_expect = 0;
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = request[i];
      if (i == 4) ring_expect = 1;
      @(posedge ring_clk);
      #1.0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'(rnd());
    access_p_sent = p_now;
    limit = $realtime + timeout;
    while (!ring_done && $realtime < limit) @(negedge ring_clk);
    answered = ring_done;
    ring_expect = 0;
    access_p_end = p_now;
    status = ring_bytes[0];
    value = {ring_bytes[1], ring_bytes[2]};
    if (!answered) ring_timeouts++;
    @(posedge ring_clk);
    #1.0;
    ring_busy = 0;
  endtask

  // Queue a TAP, LSTAT or SWAPS read for comparison once the reference has passed it
  function automatic void defer_read(input int lane, input int kind, input int bin, input int tap, input int value);
    for (int i = 0; i < queue_count; i++) begin
      if (!read_used[i]) begin
        read_used[i] = 1;
        read_lane[i] = lane;
        read_kind[i] = kind;
        read_bin[i] = bin;
        read_tap[i] = tap;
        read_value[i] = value;
        read_lo[i] = access_p_sent - 6;
        read_hi[i] = access_p_end + 2;
        read_pending++;
        read_lane_pending[lane]++;
        if (read_lane_pending[lane] == 1 || read_hi[i] + 14 < read_due[lane]) read_due[lane] = read_hi[i] + 14;
        return;
      end
    end
    unchecked_reads++;
  endfunction

  function automatic bit lane_quiet(input int lane);
    if (ref_mode[lane] != REF_EXACT || pend_kind[lane] != EV_NONE || commit_kind[lane] != EV_NONE) return 0;
    if (state[lane].swapping || switch_at[lane] != NEVER) return 0;
    for (int p = ref_p[lane] - 2; p <= p_driven; p++) begin
      if (outside_bin(int'(code_history[lane][p & HISTORY_MASK]), state[lane].held, cfg_hyst[lane])) return 0;
    end
    return code_mode[lane] == CODE_BIN || code_mode[lane] == CODE_HOLD;
  endfunction

  // Ring operations run in one process, so that every access is built once
  task automatic ring_do(input int op, input bit write, input logic [15:0] address, input logic [15:0] data,
                         input logic [15:0] mask, input int lane, input int bin, input int tap, input real timeout,
                         input string name);
    wait (!ring_lock);
    ring_lock = 1;
    ring_op = op;
    ring_op_write = write;
    ring_op_address = address;
    ring_op_data = data;
    ring_op_mask = mask;
    ring_op_lane = lane;
    ring_op_bin = bin;
    ring_op_tap = tap;
    ring_op_timeout = timeout;
    ring_op_name = name;
    ring_op_done = 0;
    ring_op_go = 1;
    wait (ring_op_done);
    ring_lock = 0;
  endtask

  initial begin : ring_server
    forever begin
      bit write;
      bit skip;
      bit live;
      int lane;
      int n;
      logic [15:0] address;
      logic [15:0] data;
      wait (ring_op_go);
      ring_op_go = 0;
      write = ring_op_write;
      address = ring_op_address;
      data = ring_op_data;
      lane = ring_op_lane;
      skip = 0;
      live = 0;
      n = 0;

      // Address of the operation
      case (ring_op)
        OP_TAP_READ: begin
          write = 0;
          address = 16'(tap_address(lane, ring_op_bin, ring_op_tap));
        end
        OP_TAP_WRITE: begin
          write = 1;
          address = 16'(tap_address(lane, ring_op_bin, ring_op_tap));

          // Let the reference settle an earlier event of a lane whose code holds still
          if (ref_mode[lane] == REF_EXACT && (code_mode[lane] == CODE_BIN || code_mode[lane] == CODE_HOLD) &&
              switch_at[lane] == NEVER) begin
            real limit;
            limit = $realtime + 3000.0;
            while (ref_mode[lane] == REF_EXACT && (pend_kind[lane] != EV_NONE || commit_kind[lane] != EV_NONE ||
                   state[lane].swapping) && $realtime < limit) @(posedge core_clk);
          end
          if (ref_mode[lane] == REF_EXACT) begin
            if (lane_quiet(lane) && state[lane].held == ring_op_bin) begin
              live = 1;
            end else if (!lane_quiet(lane) && (state[lane].held == ring_op_bin || pend_a[lane] == ring_op_bin ||
                                               state[lane].newbin == ring_op_bin || code_bin[lane] == ring_op_bin)) begin
              go_lost(lane, $sformatf("ring write to bin %0d while it may be swapping", ring_op_bin));
              sram_known[lane][ring_op_bin] = 0;
            end
          end
          if (live) begin
            pend_kind[lane] = EV_WRITE;
            pend_a[lane] = ring_op_tap;
            pend_b[lane] = int'(data);

            // The core sees no request before its fifth byte, four ring_clk cycles from now at the earliest
            pend_lo[lane] = p_now + int'(4.0 * ring_period / core_period) - 6;
            pend_hi[lane] = NEVER;
            candidate_count[lane] = 0;
          end
        end
        OP_LSTAT: address = 16'(16'h0103 + 16 * lane);
        OP_SWAPS: address = 16'(16'h0104 + 16 * lane);
        OP_CSLIP: address = 16'(16'h0105 + 16 * lane);
        OP_RSLIP: address = 16'h0003;
        OP_HIST: begin
          n = p_now - history_p0 - rnd_range(300, 3000);
          if (!history_known || n + history_p0 < k_change_p + 100 || n < 0) skip = 1;
          address = 16'(16'h4000 + (n & 4095));
        end
        default: ;
      endcase
      if (ring_op != OP_RAW && ring_op != OP_WRITE && ring_op != OP_TAP_WRITE) write = 0;

      // Access
      if (ring_op == OP_TAP_READ || ring_op == OP_TAP_WRITE) begin
        tap_access_lo[lane] = p_now;
        tap_access_hi[lane] = NEVER;
      end
      ring_answered = 0;
      ring_status = 8'hff;
      ring_value = 16'h0000;
      if (!skip) ring_access(write, address, data, ring_status, ring_value, ring_answered, ring_op_timeout);

      if (ring_op == OP_TAP_READ || ring_op == OP_TAP_WRITE) tap_access_hi[lane] = p_now;

      // Status
      if (!skip && ring_op != OP_RAW) begin
        if (!ring_answered) fail($sformatf("access to 0x%04h got no response", address));
        else if (ring_status != 8'h00) fail($sformatf("access to 0x%04h answered status 0x%02h", address, ring_status));
        else if (write && ring_value != 16'h0000) fail($sformatf("write of 0x%04h answered data 0x%04h", address, ring_value));
        else check_count[CK_STATUS]++;
      end

      // Outcome
      case (ring_op)
        OP_EXPECT: begin
          if ((ring_value & ring_op_mask) != (ring_op_data & ring_op_mask)) begin
            fail($sformatf("%s (0x%04h) read 0x%04h, expected 0x%04h", ring_op_name, address,
                           ring_value & ring_op_mask, ring_op_data & ring_op_mask));
          end else begin
            check_count[CK_REGISTER]++;
          end
        end
        OP_TAP_READ: begin
          ring_result = signed16(ring_value);
          if (ref_mode[lane] == REF_EXACT) defer_read(lane, READ_TAP, ring_op_bin, ring_op_tap, ring_result);
        end
        OP_TAP_WRITE: begin
          if (live) begin
            pend_hi[lane] = p_now + 2;
          end else if (ref_mode[lane] == REF_EXACT || sram_known[lane][ring_op_bin]) begin
            sram[lane][ring_op_bin][ring_op_tap] = signed16(data);
          end
        end
        OP_LSTAT: if (ref_mode[lane] == REF_EXACT) defer_read(lane, READ_LSTAT, 0, 0, int'(ring_value[5:0]));
        OP_SWAPS: if (ref_mode[lane] == REF_EXACT) defer_read(lane, READ_SWAPS, 0, 0, int'(ring_value));
        OP_CSLIP: begin
          if (!cslip_known[lane]) begin
            cslip_expect[lane] = ring_value;
            cslip_known[lane] = 1;
            if (ring_value != 0) fail($sformatf("lane %0d: CSLIP 0x%04h after the lane reset at nominal rates", lane, ring_value));
          end else if (ring_value != 16'(cslip_expect[lane])) begin
            fail($sformatf("lane %0d: CSLIP 0x%04h, expected 0x%04h with no slips", lane, ring_value, cslip_expect[lane]));
          end
          check_count[CK_SLIP]++;
        end
        OP_RSLIP: begin
          if (!rslip_known) begin
            rslip_expect = ring_value;
            rslip_known = 1;
          end else if (ring_value != 16'(rslip_expect)) begin
            fail($sformatf("RSLIP 0x%04h, expected 0x%04h with no slips", ring_value, rslip_expect));
          end
          check_count[CK_SLIP]++;
        end
        OP_HIST: begin
          if (!skip) begin
            if (ring_value != 16'(ripple_at(n + history_p0 + ripple_offset[0]))) begin
              fail($sformatf("HIST %0d read 0x%04h, expected sample 0x%04h", n & 4095, ring_value,
                             16'(ripple_at(n + history_p0 + ripple_offset[0]))));
            end else begin
              check_count[CK_HIST]++;
            end
          end
        end
        default: ;
      endcase
      ring_op_done = 1;
    end
  end

  task automatic ring_raw(input bit write, input logic [15:0] address, input logic [15:0] data,
                          output logic [7:0] status, output logic [15:0] value, output bit answered,
                          input real timeout);
    ring_do(OP_RAW, write, address, data, 16'h0000, 0, 0, 0, timeout, "");
    status = ring_status;
    value = ring_value;
    answered = ring_answered;
  endtask

  // Present the first request byte at once, for the ring_clk edge right after a reset ends
  task automatic ring_raw_first(input bit write, input logic [15:0] address, input logic [15:0] data,
                                output logic [7:0] status, output logic [15:0] value, output bit answered,
                                input real timeout);
    wait (!ring_lock);
    ring_immediate = 1;
    ring_raw(write, address, data, status, value, answered, timeout);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [15:0] value);
    ring_do(OP_READ, 1'b0, address, 16'h0000, 16'h0000, 0, 0, 0, 4000.0, "");
    value = ring_value;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [15:0] value);
    ring_do(OP_WRITE, 1'b1, address, value, 16'h0000, 0, 0, 0, 4000.0, "");
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [15:0] mask, input logic [15:0] expected,
                            input string name);
    ring_do(OP_EXPECT, 1'b0, address, expected, mask, 0, 0, 0, 4000.0, name);
  endtask

  task automatic tap_read(input int lane, input int bin, input int tap, output int value);
    ring_do(OP_TAP_READ, 1'b0, 16'h0000, 16'h0000, 16'h0000, lane, bin, tap, 4000.0, "");
    value = ring_result;
  endtask

  // Write a tap and tell the reference where it lands
  task automatic tap_write(input int lane, input int bin, input int tap, input int value);
    ring_do(OP_TAP_WRITE, 1'b1, 16'h0000, 16'(value), 16'h0000, lane, bin, tap, 4000.0, "");
  endtask

  task automatic lstat_read(input int lane);
    ring_do(OP_LSTAT, 1'b0, 16'h0000, 16'h0000, 16'h0000, lane, 0, 0, 4000.0, "");
  endtask

  task automatic swaps_read(input int lane);
    ring_do(OP_SWAPS, 1'b0, 16'h0000, 16'h0000, 16'h0000, lane, 0, 0, 4000.0, "");
  endtask

  task automatic cslip_check(input int lane);
    ring_do(OP_CSLIP, 1'b0, 16'h0000, 16'h0000, 16'h0000, lane, 0, 0, 4000.0, "");
  endtask

  task automatic rslip_check();
    ring_do(OP_RSLIP, 1'b0, 16'h0000, 16'h0000, 16'h0000, 0, 0, 0, 4000.0, "");
  endtask

  task automatic history_check();
    ring_do(OP_HIST, 1'b0, 16'h0000, 16'h0000, 16'h0000, 0, 0, 0, 4000.0, "");
  endtask

  // Send raw request bytes with a valid pattern
  task automatic ring_send_raw(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                               input logic [7:0] b3, input logic [7:0] b4, input logic [4:0] valid);
    logic [7:0] bytes [5];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    bytes[3] = b3;
    bytes[4] = b4;
    @(posedge ring_clk);
    #1.0;
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = valid[i];
      ring_in_data = bytes[i];
      @(posedge ring_clk);
      #1.0;
    end
    ring_in_valid = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Common procedures
  //--------------------------------------------------------------------------

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ready_body();
    logic [15:0] value;
    real limit;
    limit = $realtime + 6000.0;
    value = 0;
    while (value[7:0] != 8'hff && $realtime < limit) begin
      reg_read(16'h0002, value);
    end
    if (value[7:0] != 8'hff) fail($sformatf("READY stayed 0x%02h", value[7:0]));
    else check_count[CK_REGISTER]++;
  endtask

  // Stop the votes of a lane and let the reference pass the last nonzero error
  task automatic quiet_lane_body(input int lane);
    int p_zero;
    real limit;
    vote_mode[lane] = VOTE_ZERO;
    p_zero = p_now + 2;
    limit = $realtime + 3000.0;
    while (ref_mode[lane] == REF_EXACT && ref_p[lane] <= p_zero + 8 && $realtime < limit) @(posedge core_clk);
    while (p_now < p_zero + 8) @(posedge core_clk);
    if (ref_mode[lane] == REF_EXACT && ref_p[lane] <= p_zero + 8) go_lost(lane, "reference stalled");
  endtask

  task automatic settle_lane_body(input int lane);
    real limit;
    limit = $realtime + 4000.0;
    wait_cycles(8);
    while (ref_mode[lane] == REF_EXACT && !lane_quiet(lane) && $realtime < limit) @(posedge core_clk);
  endtask

  // Write LCTRL, DEADZONE and DELAY with the votes stopped, following the DELAY rule
  task automatic configure_lane_body(input int lane, input bit adapt, input int mu, input int hyst, input int deadzone,
                                input int delay);
    int saved_mode;
    saved_mode = vote_mode[lane];
    quiet_lane_body(lane);
    if (delay != cfg_delay[lane]) begin
      reg_write(16'(16'h0100 + 16 * lane), 16'((cfg_hyst[lane] << 4) | (cfg_mu[lane] << 1)));
      reg_write(16'(16'h0102 + 16 * lane), 16'(delay));
    end
    if (deadzone != cfg_deadzone[lane]) reg_write(16'(16'h0101 + 16 * lane), 16'(deadzone));
    if (delay != cfg_delay[lane]) wait_cycles(64);
    reg_write(16'(16'h0100 + 16 * lane), 16'((hyst << 4) | (mu << 1) | (adapt ? 1 : 0)));
    cfg_adapt[lane] = adapt;
    cfg_mu[lane] = mu;
    cfg_hyst[lane] = hyst;
    cfg_deadzone[lane] = deadzone;
    cfg_delay[lane] = delay;
    adapt_from[lane] = p_now + 64;
    if (k_change_p + delay + 96 > adapt_from[lane]) adapt_from[lane] = k_change_p + delay + 96;
    vote_mode[lane] = saved_mode;
  endtask

  // Find the code latency from the pins to fe_code
  task automatic find_latency_body(input logic [LANES-1:0] mask, input bit from_code);
    int p_start;
    p_start = p_now + 4;
    wait_cycles(64 + 180);
    for (int l = 0; l < lane_count; l++) begin
      if (mask[l]) begin
        int hits;
        int best;
        real limit;
        limit = $realtime + 2000.0;
        if (!from_code) begin
          while (ref_mode[l] == REF_EXACT && ref_p[l] <= p_start + 64 && $realtime < limit) @(posedge core_clk);
        end
        hits = 0;
        best = 0;
        for (int candidate_latency = -20; candidate_latency <= 140; candidate_latency++) begin
          bit fits;
          fits = 1;
          for (int p = p_start; p < p_start + 64 && fits; p++) begin
            int q;
            int expected;
            q = p + candidate_latency;
            if (q >= q_count[l] - 1 || q < 0) begin
              fits = 0;
            end else begin
              expected = from_code ? int'(code_history[l][p & HISTORY_MASK]) : int'(code_reference[l][p & HISTORY_MASK]);
              if (int'(fe_history[l][q & HISTORY_MASK]) != expected) fits = 0;
            end
          end
          if (fits) begin
            hits++;
            best = candidate_latency;
          end
        end
        if (hits != 1) begin
          fail($sformatf("lane %0d: no single code latency fits the front-end stream (%0d fit)", l, hits));
          latency_known[l] = 0;
        end else begin
          latency[l] = best;
          latency_known[l] = 1;
          latency_from[l] = p_start;
          blackout_lo[l] = NEVER;
          blackout_hi[l] = -1;
        end
      end
    end
  endtask

  // Find the ripple offset of each lane from its known, constant taps
  task automatic find_ripple_offset_body(input logic [LANES-1:0] mask);
    int p_start;
    p_start = p_now + 4;
    wait_cycles(64 + 180);
    for (int l = 0; l < lane_count; l++) begin
      if (mask[l] && latency_known[l]) begin
        int hits;
        int best;
        hits = 0;
        best = 0;
        for (int offset = -200; offset <= 20; offset++) begin
          bit fits;
          fits = 1;
          for (int p = p_start; p < p_start + 64 && fits; p++) begin
            int sum;
            int prediction;
            sum = 0;
            for (int k = 0; k < tap_count; k++) sum += state[l].w[k] * ripple_at(p + offset - k);
            prediction = (sum + 32768) >>> 16;
            if (prediction > 127) prediction = 127;
            if (prediction < -128) prediction = -128;
            if (int'(fe_history[l][(p + latency[l]) & HISTORY_MASK]) != ((int'(code_history[l][p & HISTORY_MASK]) - prediction) & 255)) fits = 0;
          end
          if (fits) begin
            hits++;
            best = offset;
          end
        end
        if (hits != 1) begin
          fail($sformatf("lane %0d: no single ripple offset fits the front-end stream (%0d fit)", l, hits));
        end else begin
          ripple_offset[l] = best;
          ripple_known[l] = 1;
        end
      end
    end
    for (int l = 0; l < lane_count; l++) begin
      if (mask[l] && ripple_known[l] && latency_known[l]) resync(l, p_start);
    end
  endtask

  // Give every lane a large tap 0 and find its ripple offset
  task automatic calibrate_ripple_body(input logic [LANES-1:0] mask, input int tap_value);
    int saved_mode;
    saved_mode = ripple_mode;
    for (int l = 0; l < lane_count; l++) begin
      if (mask[l]) begin
        vote_mode[l] = VOTE_ZERO;
        adapt_from[l] = NEVER;
      end
    end
    wait_cycles(12);
    for (int l = 0; l < lane_count; l++) if (mask[l]) settle_lane_body(l);
    ripple_mode = RIPPLE_ZERO;
    wait_cycles(240);
    for (int l = 0; l < lane_count; l++) begin
      if (mask[l]) begin
        int held;
        held = state[l].held;
        go_lost(l, "");
        tap_write(l, held, 0, tap_value);
        state[l].w[0] = signed16(16'(tap_value));
      end
    end
    ripple_mode = saved_mode == RIPPLE_ZERO ? RIPPLE_RANDOM : saved_mode;
    wait_cycles(40);
    find_ripple_offset_body(mask);

    // Swap each lane out of its bin and back twice, so that the grant delay is learned from visible loads
    begin
      int home [LANES];
      int saved_code [LANES];
      for (int l = 0; l < lane_count; l++) begin
        home[l] = state[l].held;
        saved_code[l] = code_mode[l];
      end
      for (int round = 0; round < 4; round++) begin
        for (int l = 0; l < lane_count; l++) begin
          if (mask[l] && ref_mode[l] == REF_EXACT) begin
            code_mode[l] = CODE_BIN;
            code_bin[l] = (round % 2) == 0 ? (home[l] + 32) % 64 : home[l];
          end
        end
        wait_cycles(48);
      end
      for (int l = 0; l < lane_count; l++) begin
        code_mode[l] = saved_code[l];
        code_bin[l] = home[l];
      end
    end
    for (int l = 0; l < lane_count; l++) begin
      if (mask[l]) begin
        adapt_from[l] = k_change_p + cfg_delay[l] + 96;
        if (adapt_from[l] < p_now + 8) adapt_from[l] = p_now + 8;
      end
    end
    progress($sformatf("ripple offsets %0d %0d %0d %0d %0d %0d %0d %0d, code latencies %0d %0d %0d %0d %0d %0d %0d %0d",
                       ripple_offset[0], ripple_offset[1], ripple_offset[2], ripple_offset[3],
                       ripple_offset[4], ripple_offset[5], ripple_offset[6], ripple_offset[7],
                       latency[0], latency[1], latency[2], latency[3],
                       latency[4], latency[5], latency[6], latency[7]));
  endtask

  // Find which sample index the history register holds
  task automatic calibrate_history_body();
    logic [15:0] value [3];
    int index;
    int hits;
    int best;
    index = (p_now - core_release_p - 700) & 4095;
    for (int i = 0; i < 3; i++) reg_read(16'(16'h4000 + ((index + i) & 4095)), value[i]);
    hits = 0;
    best = 0;
    for (int p0 = core_release_p - 80; p0 <= core_release_p + 80; p0++) begin
      bit fits;
      int n;
      fits = 1;
      n = index + 4096 * ((p_now - p0 - 700 - index) / 4096);
      while (n + p0 < p_now - 1500) n += 4096;
      while (n + p0 > p_now - 200) n -= 4096;
      for (int i = 0; i < 3; i++) begin
        if (value[i] != 16'(ripple_at(n + i + p0 + ripple_offset[0]))) fits = 0;
      end
      if (fits) begin
        hits++;
        best = p0;
      end
    end
    if (hits != 1) begin
      fail($sformatf("HIST reads fit %0d sample origins", hits));
    end else begin
      history_p0 = best;
      history_known = 1;
      check_count[CK_HIST] += 3;
    end
  endtask




  // Lane procedures run in one process, so that each is built once
  localparam int PROC_WAIT_READY = 0;
  localparam int PROC_QUIET = 1;
  localparam int PROC_SETTLE = 2;
  localparam int PROC_CONFIGURE = 3;
  localparam int PROC_FIND_LATENCY = 4;
  localparam int PROC_FIND_OFFSET = 5;
  localparam int PROC_CALIBRATE = 6;
  localparam int PROC_HISTORY = 7;
  localparam int PROC_RESTART = 8;
  localparam int PROC_RECOVER = 9;
  int proc_op = 0;
  int proc_arg [6];
  bit proc_go = 0;
  bit proc_done = 0;
  bit proc_lock = 0;

  task automatic proc_do(input int op, input int a, input int b, input int c, input int d, input int e, input int f);
    wait (!proc_lock);
    proc_lock = 1;
    proc_op = op;
    proc_arg[0] = a;
    proc_arg[1] = b;
    proc_arg[2] = c;
    proc_arg[3] = d;
    proc_arg[4] = e;
    proc_arg[5] = f;
    proc_done = 0;
    proc_go = 1;
    wait (proc_done);
    proc_lock = 0;
  endtask

  initial begin : procedure_server
    forever begin
      wait (proc_go);
      proc_go = 0;
      case (proc_op)
        PROC_WAIT_READY: wait_ready_body();
        PROC_QUIET: quiet_lane_body(proc_arg[0]);
        PROC_SETTLE: settle_lane_body(proc_arg[0]);
        PROC_CONFIGURE: configure_lane_body(proc_arg[0], proc_arg[1] != 0, proc_arg[2], proc_arg[3], proc_arg[4], proc_arg[5]);
        PROC_FIND_LATENCY: find_latency_body(8'(proc_arg[0]), proc_arg[1] != 0);
        PROC_FIND_OFFSET: find_ripple_offset_body(8'(proc_arg[0]));
        PROC_CALIBRATE: calibrate_ripple_body(8'(proc_arg[0]), proc_arg[1]);
        PROC_HISTORY: calibrate_history_body();
        PROC_RESTART: restart_after_core_reset_body();
        PROC_RECOVER: recover_lanes_body();
        default: ;
      endcase
      proc_done = 1;
    end
  end

  task automatic wait_ready();
    proc_do(PROC_WAIT_READY, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic quiet_lane(input int lane);
    proc_do(PROC_QUIET, lane, 0, 0, 0, 0, 0);
  endtask

  task automatic settle_lane(input int lane);
    proc_do(PROC_SETTLE, lane, 0, 0, 0, 0, 0);
  endtask

  task automatic configure_lane(input int lane, input bit adapt, input int mu, input int hyst, input int deadzone,
                                input int delay);
    proc_do(PROC_CONFIGURE, lane, int'(adapt), mu, hyst, deadzone, delay);
  endtask

  task automatic find_latency(input logic [LANES-1:0] mask, input bit from_code);
    proc_do(PROC_FIND_LATENCY, int'(mask), int'(from_code), 0, 0, 0, 0);
  endtask

  task automatic find_ripple_offset(input logic [LANES-1:0] mask);
    proc_do(PROC_FIND_OFFSET, int'(mask), 0, 0, 0, 0, 0);
  endtask

  task automatic calibrate_ripple(input logic [LANES-1:0] mask, input int tap_value);
    proc_do(PROC_CALIBRATE, int'(mask), tap_value, 0, 0, 0, 0);
  endtask

  task automatic calibrate_history();
    proc_do(PROC_HISTORY, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic restart_after_core_reset();
    proc_do(PROC_RESTART, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic recover_lanes();
    proc_do(PROC_RECOVER, 0, 0, 0, 0, 0, 0);
  endtask

  // Read back the held bin of every suspended lane and restart its reference
  task automatic recover_lanes_body();
    for (int l = 0; l < lane_count; l++) begin
      if (ref_mode[l] != REF_EXACT && latency_known[l] && ripple_known[l]) begin
        int saved_vote;
        int saved_code;
        int held;
        int value;
        logic [15:0] data;
        saved_vote = vote_mode[l];
        saved_code = code_mode[l];
        vote_mode[l] = VOTE_ZERO;
        if (code_mode[l] == CODE_WALK || code_mode[l] == CODE_ALTERNATE) code_mode[l] = CODE_BIN;
        wait_cycles(120);
        reg_read(16'(16'h0103 + 16 * l), data);
        held = data[5:0];
        state[l] = '{default: 0};
        state[l].held = held;
        reg_read(16'(16'h0104 + 16 * l), data);
        state[l].swaps = int'(data);
        for (int k = 0; k < tap_count; k++) begin
          reg_read(16'(tap_address(l, held, k)), data);
          state[l].w[k] = signed16(data);
        end
        sram_known[l][held] = 1;
        resync(l, p_now + 2);
        progress($sformatf("lane %0d reference restarted from a read-back of bin %0d", l, held));
        code_mode[l] = saved_code;
        vote_mode[l] = saved_vote;
        adapt_from[l] = p_now + 8;
      end
    end
  endtask

  // Power-up with every reset, then find the code latencies with cleared taps
  task automatic bring_up(input bit minimum);
    for (int l = 0; l < lane_count; l++) begin
      code_mode[l] = CODE_BIN;
      code_bin[l] = 0;
      vote_mode[l] = VOTE_ZERO;
      adapt_from[l] = NEVER;
      switch_at[l] = NEVER;
      lane_reset_assert[l] = 0.0;
      lane_reset_release[l] = 0.0;
      obs_mode[l] = OBS_NONE;
      ref_mode[l] = REF_OFF;
      blackout_lo[l] = NEVER;
      blackout_hi[l] = -1;
    end
    ripple_mode = RIPPLE_RANDOM;
    ripple_amplitude = 128;
    if (minimum) begin
      progress("all resets at their minimum lengths from power-up");
      fork
        begin
          #3.0;
          lane_rst_n = '1;
        end
        begin
          #6.0;
          rs_rst_n = 1'b1;
        end
        begin
          #30.0;
          ring_rst_n = 1'b1;
        end
        begin
          #40.0;
          core_rst_n = 1'b1;
        end
      join
      for (int l = 0; l < lane_count; l++) lane_reset_release[l] = 3.0;
    end else begin
      progress("resets held for 100 ns from power-up");
      #100.0;
      lane_rst_n = '1;
      for (int l = 0; l < lane_count; l++) lane_reset_release[l] = $realtime;
      #1.7;
      rs_rst_n = 1'b1;
      #2.9;
      ring_rst_n = 1'b1;
      #3.3;
      core_rst_n = 1'b1;
    end
    core_release_p = p_now;
    k_change_p = p_now;
    reference_core_reset();
    repeat (3) @(posedge ring_clk);
    ring_monitor_on = 1;
    wait_cycles(20);
    fclk_check_on = 1;
    wait_ready();
    reg_expect(16'h0000, 16'hffff, 16'h4a43, "ID");
    find_latency('1, 1'b1);
    for (int l = 0; l < lane_count; l++) begin
      if (latency_known[l]) resync(l, latency_from[l]);
    end
    progress($sformatf("bring-up done, code latencies %0d %0d %0d %0d %0d %0d %0d %0d",
                       latency[0], latency[1], latency[2], latency[3],
                       latency[4], latency[5], latency[6], latency[7]));
  endtask

  // Pulse resets together, each for its own length
  task automatic pulse_resets(input int mask, input logic [LANES-1:0] lanes, input real core_length,
                              input real ring_length, input real rs_length, input real lane_length);
    real start;
    start = $realtime;
    if ((mask & RESET_RING) != 0) ring_tolerant = 1;

    // Stop the votes, since the cleared taps adapt again once the bank is ready
    if ((mask & RESET_CORE) != 0) begin
      for (int l = 0; l < lane_count; l++) begin
        vote_mode[l] = VOTE_ZERO;
        adapt_from[l] = NEVER;
      end
    end
    for (int l = 0; l < lane_count; l++) begin
      if ((mask & RESET_LANES) != 0 && lanes[l]) begin
        lane_reset_assert[l] = start;
        lane_reset_release[l] = start + lane_length;
        lane_reset_seen[l] = 0;
        blackout_lo[l] = q_count[l];
        blackout_hi[l] = NEVER;
      end
    end

    // Follow the codes through the reset where the stream is known
    for (int l = 0; l < lane_count; l++) begin
      bit core_hit;
      bit lane_hit;
      core_hit = (mask & RESET_CORE) != 0;
      lane_hit = (mask & RESET_LANES) != 0 && lanes[l];
      if ((core_hit || lane_hit) &&
          (obs_mode[l] == OBS_FLAT || (obs_mode[l] == OBS_RAMP && (mask & (RESET_CORE | RESET_RS)) == 0))) begin
        arm_fresh_watch(l, core_hit ? (lane_hit ? "core_rst_n and lane_rst_n" : "core_rst_n") : "lane_rst_n",
                        core_hit && (!lane_hit || core_length > lane_length) ? core_length : lane_length);
      end
    end
    fork
      if ((mask & RESET_CORE) != 0) begin
        core_rst_n = 1'b0;
        #(core_length);
        core_rst_n = 1'b1;
      end
      if ((mask & RESET_RING) != 0) begin
        ring_rst_n = 1'b0;
        #(ring_length);
        ring_rst_n = 1'b1;
      end
      if ((mask & RESET_RS) != 0) begin
        rs_rst_n = 1'b0;
        #(rs_length);
        rs_rst_n = 1'b1;
      end
      if ((mask & RESET_LANES) != 0) begin
        lane_rst_n = lane_rst_n & ~lanes;
        #(lane_length);
        lane_rst_n = lane_rst_n | lanes;
      end
    join
    if ((mask & RESET_CORE) != 0) begin
      core_release_p = p_now;
      k_change_p = p_now;
    end
    if ((mask & RESET_RS) != 0) k_change_p = p_now;
    if ((mask & RESET_RING) != 0) begin
      fork
        begin
          repeat (4) @(posedge ring_clk);
          ring_tolerant = 0;
        end
      join_none
    end
  endtask

  // Restart the reference after a core reset, with cleared taps
  task automatic restart_after_core_reset_body();
    reference_core_reset();
    for (int l = 0; l < lane_count; l++) begin
      vote_mode[l] = VOTE_ZERO;
      cslip_known[l] = 0;
    end
    wait_cycles(30);
    find_latency_body('1, 1'b1);
    for (int l = 0; l < lane_count; l++) begin
      if (latency_known[l]) resync(l, latency_from[l]);
    end
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Sustained traffic on all lanes, swap pause, latency and throughput
  task automatic test_workload();
    real traffic_ns;
    int exact_start [LANES];
    int q_start [LANES];
    int repeats_start [LANES];
    real throughput;
    int pause_max;
    real latency_nominal;
    real latency_offset;
    logic [15:0] value;

    traffic_ns = 9000.0;
    bring_up(0);
    calibrate_ripple('1, 30000);
    for (int l = 0; l < lane_count; l++) begin
      configure_lane(l, 1'b1, l % 2, 1 + (l % 2), 1 + (l % 4), l == 6 ? 900 : (l == 7 ? 3100 : 64));
    end
    calibrate_history();

    // Traffic on every lane
    progress("workload: eight lanes adapting and walking bins, ring polling");
    for (int l = 0; l < lane_count; l++) begin
      walk_size[l] = 5;
      walk_bins[l][0] = 4 + l;
      walk_bins[l][1] = 13 + l;
      walk_bins[l][2] = 22 + l;
      walk_bins[l][3] = 35 + l;
      walk_bins[l][4] = 50 + l;
      code_bin[l] = walk_bins[l][0];
      walk_left[l] = 300;
      code_mode[l] = CODE_WALK;
      vote_mode[l] = VOTE_BIAS;
      vote_amplitude[l] = 40;
      vote_noise[l] = 14;
    end
    ripple_mode = RIPPLE_RANDOM;
    ripple_amplitude = 128;
    wait_cycles(200);
    for (int l = 0; l < lane_count; l++) begin
      reg_read(16'(16'h0105 + 16 * l), value);
      repeats_start[l] = value[7:0];
      q_start[l] = q_count[l];
      exact_start[l] = exact_window[l];
    end
    begin
      real finish;
      finish = $realtime + traffic_ns;
      while ($realtime < finish) begin
        int l;
        int choice;
        int tap_value;
        l = int'(rnd() % LANES);
        choice = int'(rnd() % 10);
        case (choice)
          0, 1, 2: tap_read(l, code_bin[l], int'(rnd() % TAPS), tap_value);
          3: tap_read(l, walk_bins[l][rnd() % 5], int'(rnd() % TAPS), tap_value);
          4: lstat_read(l);
          5: swaps_read(l);
          6: cslip_check(l);
          7: rslip_check();
          default: history_check();
        endcase
      end
    end

    // Throughput over the traffic window
    throughput = 100.0;
    for (int l = 0; l < lane_count; l++) begin
      int cycles;
      int repeats;
      reg_read(16'(16'h0105 + 16 * l), value);
      repeats = (int'(value[7:0]) - repeats_start[l]) & 255;
      cycles = q_count[l] - q_start[l];
      if (cycles > 0) begin
        real lane_throughput;
        lane_throughput = 100.0 * real'(cycles - repeats) / real'(cycles);
        if (lane_throughput < throughput) throughput = lane_throughput;
      end
      progress($sformatf("lane %0d: %0d lane_clk cycles, %0d repeats, %0d codes checked exactly, %0d swaps",
                         l, cycles, repeats, exact_window[l] - exact_start[l], state[l].swaps));
    end

    // Swap pause from the tap counts of a constant error
    recover_lanes();
    pause_max = 0;
    for (int l = 0; l < lane_count; l++) code_mode[l] = CODE_BIN;
    ripple_mode = RIPPLE_CONST;
    ripple_value = 100;
    wait_cycles(300);
    for (int i = 0; i < 2; i++) begin
      int l;
      int pause;
      l = i * 4;
      measure_swap_pause(l, walk_bins[l][(i + 2) % 5], pause);
      if (pause > pause_max) pause_max = pause;
    end

    // Latency at nominal rates
    progress("workload: ripple latency at nominal rates");
    for (int l = 0; l < lane_count; l++) begin
      configure_lane(l, 1'b0, cfg_mu[l], cfg_hyst[l], cfg_deadzone[l], cfg_delay[l]);
      vote_mode[l] = VOTE_RANDOM;
      vote_amplitude[l] = 56;
      adapt_from[l] = 0;
    end
    ripple_mode = RIPPLE_ZERO;
    wait_cycles(100);
    for (int l = 0; l < lane_count; l++) begin
      settle_lane(l);
      code_mode[l] = CODE_HOLD;
      code_value[l] = 4 * state[l].held + 1;
    end
    wait_cycles(40);
    for (int l = 0; l < lane_count; l++) tap_write(l, state[l].held, 0, 32767);
    wait_cycles(80);
    for (int l = 0; l < lane_count; l++) begin
      impulse_base[l] = code_value[l];
      impulse_active[l] = 0;
      impulse_next[l] = impulse_count;
      obs_mode[l] = OBS_IMPULSE;
    end
    impulse_last = r_count;
    ripple_mode = RIPPLE_IMPULSE;
    #1500.0;
    latency_nominal = latency_max;
    progress($sformatf("workload: nominal latency %0.2f to %0.2f cycles over %0d impulses",
                       latency_min, latency_max, latency_samples));

    // Latency with both FIFOs held at their drop marks
    progress("workload: ripple latency with rs_clk +200 ppm and lane_clk -200 ppm");
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    set_rates(2000.0, -2000.0, -2000.0);
    #3000.0;
    set_rates(200.0, -200.0, -200.0);
    latency_max = 0.0;
    latency_min = 1.0e9;
    latency_samples = 0;
    for (int l = 0; l < lane_count; l++) begin
      impulse_next[l] = impulse_count;
      impulse_missed[l] = 0;
    end
    #6000.0;
    latency_offset = latency_max;
    set_rates(0.0, 0.0, 0.0);
    progress($sformatf("workload: offset-rate latency %0.2f to %0.2f cycles over %0d impulses",
                       latency_min, latency_max, latency_samples));
    for (int l = 0; l < lane_count; l++) begin
      if (impulse_missed[l] > 4) fail($sformatf("lane %0d: %0d impulses never reached fe_code", l, impulse_missed[l]));
    end
    if (latency_samples < 40) fail($sformatf("only %0d latency samples at offset rates", latency_samples));
    if (pause_max != 6) fail($sformatf("swap pause %0d cycles, six frozen edges expected", pause_max));

    $display("FIGURE code_throughput_pct %0.2f", throughput);
    $display("FIGURE ripple_latency_cycles %0.2f", latency_nominal > latency_offset ? latency_nominal : latency_offset);
    $display("FIGURE swap_pause_cycles %0d", pause_max);
  endtask

  // Count the updates that a swap loses under a constant error and ripple
  task automatic measure_swap_pause(input int lane, input int bin_b, output int pause);
    int bin_a;
    int a0;
    int b0;
    int a1;
    int b1;
    int stride;
    int error;
    int p_first;
    int p_last;
    settle_lane(lane);
    bin_a = state[lane].held;
    if (bin_b == bin_a) bin_b = (bin_a + 9) % 64;
    quiet_lane(lane);
    tap_read(lane, bin_a, 0, a0);
    tap_read(lane, bin_b, 0, b0);
    stride = 8;
    error = stride << cfg_mu[lane];
    if (a0 + b0 > 0) error = -error;
    p_first = p_now + 8;
    p_last = p_first + 160;
    vote_value[lane] = error;
    vote_from[lane] = p_first;
    vote_to[lane] = p_last;
    adapt_from[lane] = 0;
    vote_mode[lane] = VOTE_WINDOW;
    switch_mode[lane] = CODE_BIN;
    switch_bin[lane] = bin_b;
    switch_at[lane] = p_first + 30;
    while (p_now < p_last + 40) @(posedge core_clk);
    vote_mode[lane] = VOTE_ZERO;
    settle_lane(lane);
    tap_read(lane, bin_a, 0, a1);
    tap_read(lane, bin_b, 0, b1);
    if (error < 0) stride = -stride;
    if ((a1 - a0) % stride != 0 || (b1 - b0) % stride != 0) begin
      fail($sformatf("lane %0d: tap 0 moved by %0d and %0d, not whole steps of %0d", lane, a1 - a0, b1 - b0, stride));
    end
    pause = (p_last - p_first + 1) - (a1 - a0) / stride - (b1 - b0) / stride;
    check_count[CK_PAUSE]++;
    progress($sformatf("lane %0d: swap from bin %0d to %0d lost %0d of %0d updates", lane, bin_a, bin_b, pause,
                       p_last - p_first + 1));
  endtask

  // Loop latency D at every phase of the history frame, drift, alignment
  task automatic test_delay();
    int old_offset [LANES];
    int order [16];
    bring_up(0);
    calibrate_ripple('1, 30000);
    for (int l = 1; l < 4; l++) begin
      configure_lane(l, 1'b1, l - 1, 1, 3, 64 + 997 * l);
    end
    for (int l = 1; l < lane_count; l++) begin
      code_mode[l] = CODE_BIN;
      code_bin[l] = 3 + l;
      vote_mode[l] = VOTE_RANDOM;
      vote_amplitude[l] = 56;
    end
    wait_cycles(100);

    // Alignment delay shifts window and history together
    progress("delay: ALIGN 0 to 13 moves the ripple offset by 13");
    for (int l = 0; l < lane_count; l++) begin
      old_offset[l] = ripple_offset[l];
      quiet_lane(l);
      vote_mode[l] = VOTE_ZERO;
    end
    for (int l = 0; l < lane_count; l++) settle_lane(l);
    ripple_mode = RIPPLE_ZERO;
    wait_cycles(240);
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    reg_write(16'h0001, 16'd13);
    cfg_align = 13;
    k_change_p = p_now;
    wait_cycles(100);
    ripple_mode = RIPPLE_RANDOM;
    calibrate_ripple('1, 30000);
    for (int l = 0; l < lane_count; l++) begin
      if (ripple_offset[l] != old_offset[l] - 13) begin
        fail($sformatf("lane %0d: ALIGN 13 moved the ripple offset from %0d to %0d", l, old_offset[l], ripple_offset[l]));
      end else begin
        check_count[CK_ALIGN]++;
      end
      adapt_from[l] = p_now + cfg_delay[l] + 96;
    end
    reg_expect(16'h0001, 16'h003f, 16'd13, "ALIGN");
    for (int l = 1; l < lane_count; l++) vote_mode[l] = VOTE_RANDOM;

    // Every D modulo 16 on lane 0
    for (int i = 0; i < 16; i++) order[i] = i;
    for (int i = 15; i > 0; i--) begin
      int j;
      int t;
      j = int'(rnd() % (i + 1));
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 16; i++) begin
      int delay;
      int deadzone;
      int tap_value;
      delay = 64 + order[i];
      deadzone = rnd_range(0, 6);
      configure_lane(0, 1'b1, rnd_range(0, 2), 1, deadzone, delay);
      ripple_edge = deadzone;
      ripple_mode = RIPPLE_EDGE;
      vote_mode[0] = (i % 2) != 0 ? VOTE_BIAS : VOTE_RANDOM;
      vote_amplitude[0] = 56;
      vote_noise[0] = 10;
      while (p_now < adapt_from[0] + 180) @(posedge core_clk);
      quiet_lane(0);
      tap_read(0, state[0].held, (2 * i) % TAPS, tap_value);
      tap_read(0, state[0].held, (2 * i + 1) % TAPS, tap_value);
      progress($sformatf("delay: D = %0d (phase %0d), dead zone %0d, mu %0d checked", delay, delay % 16,
                         deadzone, cfg_mu[0]));
    end

    // Zero-mean alternating error leaves the taps where they were
    progress("delay: symmetric step, mu = 1, constant ripple outside the dead zone");
    ripple_mode = RIPPLE_CONST;
    ripple_value = 60;
    configure_lane(0, 1'b1, 1, 1, 2, 64);
    while (p_now < adapt_from[0] + 40) @(posedge core_clk);
    begin
      int start_value [4];
      int end_value [4];
      for (int i = 0; i < 4; i++) tap_write(0, state[0].held, 4 * i + 1, rnd_range(-6000, 6000));
      wait_cycles(40);
      for (int i = 0; i < 4; i++) tap_read(0, state[0].held, 4 * i + 1, start_value[i]);
      vote_amplitude[0] = 55;
      pair_phase[0] = 0;
      vote_mode[0] = VOTE_PAIRS;
      wait_cycles(400);
      while (pair_phase[0] != 0) @(posedge core_clk);
      quiet_lane(0);
      for (int i = 0; i < 4; i++) begin
        tap_read(0, state[0].held, 4 * i + 1, end_value[i]);
        if (end_value[i] != start_value[i]) fail($sformatf("tap %0d drifted from %0d to %0d under a zero-mean error", 4 * i + 1,
                                                   start_value[i], end_value[i]));
        else check_count[CK_DRIFT]++;
      end
    end
  endtask

  // Bin swaps: fastest changes, A to B to A, with ring accesses around them
  task automatic test_swaps();
    int bin_a [LANES];
    int bin_b [LANES];
    int bin_c [LANES];
    int tap_value;
    bring_up(0);
    calibrate_ripple('1, 12000);
    for (int l = 0; l < lane_count; l++) begin
      bin_a[l] = 10 + l;
      bin_b[l] = 30 + l;
      bin_c[l] = 50 + l;
      configure_lane(l, 1'b1, l == 7 ? 1 : 0, l % 4, 2, 64);
    end
    ripple_mode = RIPPLE_LARGE;

    // Fill bins A and B with distinct taps
    progress("swaps: adapting bins A and B");
    for (int l = 0; l < lane_count; l++) begin
      code_mode[l] = CODE_BIN;
      code_bin[l] = bin_a[l];
      vote_mode[l] = VOTE_BIAS;
      vote_amplitude[l] = 40;
      vote_noise[l] = 8;
    end
    wait_cycles(360);
    for (int l = 0; l < lane_count; l++) code_bin[l] = bin_b[l];
    wait_cycles(360);

    // Fastest bin changes
    progress("swaps: code alternating between bins A and B every cycle");
    for (int l = 0; l < lane_count; l++) begin
      code_bin2[l] = bin_a[l];
      code_mode[l] = CODE_ALTERNATE;
    end
    wait_cycles(600);
    for (int l = 0; l < lane_count; l++) begin
      code_mode[l] = CODE_BIN;
      code_bin[l] = bin_a[l];
    end
    wait_cycles(100);
    for (int l = 0; l < lane_count; l++) begin
      swaps_read(l);
      lstat_read(l);
    end
    recover_lanes();

    // A to B to A with reads of the bin not held
    progress("swaps: A to B to A with reads of both bins");
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < lane_count; l++) code_bin[l] = (round % 2) == 0 ? bin_b[l] : bin_a[l];
      wait_cycles(30);
      for (int l = 0; l < 4; l++) begin
        tap_read(l, bin_a[l], int'(rnd() % TAPS), tap_value);
        tap_read(l, bin_b[l], int'(rnd() % TAPS), tap_value);
      end
    end

    // Overwrites of one word in a bin not held
    progress("swaps: R2 tap written twice and 0 over all ones");
    begin
      int l;
      int word [4];
      l = 3;
      tap_write(l, bin_c[l], 5, 16'h0012);
      tap_write(l, bin_c[l], 5, 16'h0009);
      tap_read(l, bin_c[l], 5, tap_value);
      if (tap_value != 9) fail($sformatf("R2: tap written 0x0012 then 0x0009 read %0d", tap_value));
      else check_count[CK_OVERWRITE]++;
      for (int k = 8; k < 12; k++) tap_write(l, bin_c[l], k, 16'hffff);
      tap_write(l, bin_c[l], 10, 0);
      for (int k = 8; k < 12; k++) begin
        tap_read(l, bin_c[l], k, word[k - 8]);
        if (word[k - 8] != (k == 10 ? 0 : -1)) fail($sformatf("R2: bin %0d tap %0d read %0d", bin_c[l], k, word[k - 8]));
        else check_count[CK_OVERWRITE]++;
      end
      quiet_lane(l);
      settle_lane(l);
      tap_write(l, state[l].held, 7, 16'h0012);
      tap_write(l, state[l].held, 7, 16'h0009);
      tap_read(l, state[l].held, 7, tap_value);
      if (tap_value != 9) fail($sformatf("R2: held tap written 0x0012 then 0x0009 read %0d", tap_value));
      else check_count[CK_OVERWRITE]++;
      vote_mode[l] = VOTE_BIAS;
      adapt_from[l] = p_now + 8;
      code_bin[l] = bin_c[l];
      wait_cycles(60);
      code_bin[l] = bin_a[l];
      wait_cycles(60);
    end

    recover_lanes();

    // Swap requests while a ring access waits, and reads around the swap
    progress("swaps: bin changes swept across ring reads of the same lane");
    for (int delta = -8; delta <= 14; delta++) begin
      int l;
      int target;
      real next_edge;
      real byte_five;
      l = (delta + 8) % 3;
      settle_lane(l);
      target = state[l].held == bin_a[l] ? bin_b[l] : bin_a[l];
      @(posedge ring_clk);
      next_edge = $realtime + ring_period;
      byte_five = next_edge + 5.0 * ring_period;
      switch_mode[l] = CODE_BIN;
      switch_bin[l] = target;
      switch_at[l] = p_now + int'((byte_five - core_rise) / core_period) + delta;
      case ((delta + 8) % 4)
        0: tap_read(l, state[l].held, int'(rnd() % TAPS), tap_value);
        1: tap_read(l, target, int'(rnd() % TAPS), tap_value);
        2: tap_read(l, bin_c[l], int'(rnd() % TAPS), tap_value);
        default: lstat_read(l);
      endcase
      wait_cycles(40);
    end

    // Live writes during adaptation
    progress("swaps: R7 ring writes of the held bin during adaptation");
    for (int i = 0; i < 6; i++) begin
      int l;
      int k;
      int current;
      l = 4 + (i % 2);
      settle_lane(l);
      k = int'(rnd() % TAPS);
      current = state[l].w[k];
      tap_write(l, state[l].held, k, current > 0 ? current - 20000 : current + 20000);
      wait_cycles(60);
      tap_read(l, state[l].held, k, tap_value);
    end

    recover_lanes();

    // Ring writes landing in every cycle around a swap
    progress("swaps: ring writes swept across a swap, votes stopped");
    begin
      int l;
      int image [2][TAPS];
      int which [2];
      bit written [2][TAPS];
      bit image_known [2];
      logic [15:0] value16;
      l = 6;
      quiet_lane(l);
      settle_lane(l);
      which[0] = state[l].held;
      image_known[0] = ref_mode[l] == REF_EXACT;
      which[1] = which[0] == bin_a[l] ? bin_b[l] : bin_a[l];
      for (int k = 0; k < tap_count; k++) begin
        image[0][k] = state[l].w[k];
        image[1][k] = sram[l][which[1]][k];
        written[0][k] = 0;
        written[1][k] = 0;
      end
      image_known[1] = image_known[0] && sram_known[l][which[1]];
      go_lost(l, "");
      for (int delta = -6; delta <= 16; delta++) begin
        int side;
        int k;
        int value;
        int held_now;
        real next_edge;
        real byte_five;
        logic [7:0] status;
        logic [15:0] data;
        bit answered;
        held_now = (delta + 6) % 2;
        side = (delta + 6) % 4 < 2 ? held_now : 1 - held_now;
        k = (delta + 6) % TAPS;
        value = rnd_range(-30000, 30000);
        @(posedge ring_clk);
        next_edge = $realtime + ring_period;
        byte_five = next_edge + 5.0 * ring_period;
        switch_mode[l] = CODE_BIN;
        switch_bin[l] = which[1 - held_now];
        switch_at[l] = p_now + int'((byte_five - core_rise) / core_period) + delta;
        ring_raw(1'b1, 16'(tap_address(l, which[side], k)), 16'(value), status, data, answered, 4000.0);
        if (!answered || status != 0) fail("swept TAP write not acknowledged");
        image[side][k] = value;
        written[side][k] = 1;
        wait_cycles(40);
      end
      code_bin[l] = which[0];
      wait_cycles(60);
      for (int side = 0; side < 2; side++) begin
        for (int k = 0; k < tap_count; k++) begin
          if (written[side][k] || (k % 5 == 0 && image_known[side])) begin
            tap_read(l, which[side], k, tap_value);
            if (tap_value != image[side][k]) begin
              fail($sformatf("lane %0d: bin %0d tap %0d read %0d after a write of %0d around a swap", l,
                             which[side], k, tap_value, image[side][k]));
            end else begin
              check_count[CK_LOST_WRITE]++;
            end
          end
        end
      end
      reg_read(16'(16'h0104 + 16 * l), value16);
      state[l] = '{default: 0};
      state[l].swaps = int'(value16);
      state[l].held = which[0];
      for (int k = 0; k < tap_count; k++) begin
        state[l].w[k] = image[0][k];
        sram[l][which[1]][k] = image[1][k];
      end
      if (image_known[1]) begin
        sram_known[l][which[1]] = 1;
        sram_known[l][which[0]] = 1;
        resync(l, p_now + 2);
      end else begin
        recover_lanes();
      end
    end
    wait_cycles(200);
    for (int l = 0; l < lane_count; l++) swaps_read(l);
    wait_cycles(300);
  endtask

  // Ripple and code FIFO slips in both directions with their counters
  task automatic test_slips();
    logic [15:0] value;
    int rslip_start;
    int cslip_start [LANES];
    int repeat_start [LANES];
    int drop_start [LANES];
    int segment_repeats [LANES];
    int segment_drops [LANES];
    bring_up(0);
    for (int l = 0; l < lane_count; l++) begin
      code_mode[l] = CODE_HOLD;
      code_value[l] = 128;
      ramp_base[l] = 128;
    end
    wait_cycles(400);
    for (int l = 0; l < lane_count; l++) settle_lane(l);
    for (int l = 0; l < lane_count; l++) begin
      go_lost(l, "");
      tap_write(l, 32, 0, 32767);
    end
    ripple_mode = RIPPLE_RAMP;
    wait_cycles(200);
    for (int l = 0; l < lane_count; l++) begin
      go_lost(l, "");
      obs_have_previous[l] = 0;
      obs_mode[l] = OBS_RAMP;
    end
    wait_cycles(20);
    for (int phase = 0; phase < 2; phase++) begin
      real sign;
      sign = phase == 0 ? 1.0 : -1.0;
      reg_read(16'h0003, value);
      rslip_start = value;
      for (int l = 0; l < lane_count; l++) begin
        reg_read(16'(16'h0105 + 16 * l), value);
        cslip_start[l] = value;
        repeat_start[l] = ramp_repeats[l];
        drop_start[l] = ramp_drops[l];
      end
      progress($sformatf("slips: rs_clk %s, lanes 0-3 %s, lanes 4-7 %s", phase == 0 ? "fast" : "slow",
                         phase == 0 ? "fast" : "slow", phase == 0 ? "slow" : "fast"));
      set_rates(sign * 2000.0, sign * 2000.0, -sign * 2000.0);
      #3000.0;
      for (int l = 0; l < lane_count; l++) begin
        segment_repeats[l] = ramp_repeats[l];
        segment_drops[l] = ramp_drops[l];
      end
      set_rates(sign * 200.0, sign * 200.0, -sign * 200.0);
      #6000.0;
      for (int l = 0; l < lane_count; l++) begin
        segment_repeats[l] = ramp_repeats[l] - segment_repeats[l];
        segment_drops[l] = ramp_drops[l] - segment_drops[l];
      end
      set_rates(0.0, 0.0, 0.0);
      #300.0;
      reg_read(16'h0003, value);
      begin
        int ripple_repeats;
        int ripple_drops;
        ripple_repeats = (int'(value[7:0]) - (rslip_start & 255)) & 255;
        ripple_drops = (int'(value[15:8]) - ((rslip_start >> 8) & 255)) & 255;
        if (phase == 0 && (ripple_drops == 0 || ripple_repeats != 0)) fail($sformatf("RSLIP counted %0d repeats %0d drops with rs_clk fast", ripple_repeats, ripple_drops));
        if (phase == 1 && (ripple_repeats == 0 || ripple_drops != 0)) fail($sformatf("RSLIP counted %0d repeats %0d drops with rs_clk slow", ripple_repeats, ripple_drops));
        check_count[CK_SLIP]++;

        // Lane 0 sees the ripple slips apart from its code slips, which go the other way
        if ((phase == 0 ? segment_drops[0] : segment_repeats[0]) == 0) fail("no ripple FIFO slip at 200 ppm");
        for (int l = 0; l < lane_count; l++) begin
          int code_repeats;
          int code_drops;
          int seen_repeats;
          int seen_drops;
          bit lane_fast;
          reg_read(16'(16'h0105 + 16 * l), value);
          code_repeats = (int'(value[7:0]) - (cslip_start[l] & 255)) & 255;
          code_drops = (int'(value[15:8]) - ((cslip_start[l] >> 8) & 255)) & 255;
          seen_repeats = ramp_repeats[l] - repeat_start[l];
          seen_drops = ramp_drops[l] - drop_start[l];
          lane_fast = (l < 4) == (phase == 0);
          if (lane_fast && (code_repeats == 0 || code_drops != 0)) fail($sformatf("lane %0d fast: CSLIP counted %0d repeats %0d drops", l, code_repeats, code_drops));
          if (!lane_fast && (code_drops == 0 || code_repeats != 0)) fail($sformatf("lane %0d slow: CSLIP counted %0d repeats %0d drops", l, code_repeats, code_drops));
          begin
            int missing_repeats;
            int missing_drops;
            missing_repeats = code_repeats + ripple_repeats - seen_repeats;
            missing_drops = code_drops + ripple_drops - seen_drops;
            if (missing_repeats != missing_drops || missing_repeats < 0 || missing_repeats > 2) begin
              fail($sformatf("lane %0d: stream shows %0d repeats %0d drops, counters %0d+%0d repeats %0d+%0d drops",
                             l, seen_repeats, seen_drops, code_repeats, ripple_repeats, code_drops, ripple_drops));
            end else begin
              check_count[CK_SLIP]++;
            end
          end
          begin
            int code_slips;
            if (l < 4) code_slips = phase == 0 ? segment_repeats[l] : segment_drops[l];
            else code_slips = phase == 0 ? segment_drops[l] - segment_drops[0] : segment_repeats[l] - segment_repeats[0];
            if (code_slips <= 0) fail($sformatf("lane %0d: no code FIFO slip at 200 ppm", l));
          end
          progress($sformatf("slips: lane %0d code FIFO %0d repeats %0d drops, ripple FIFO %0d repeats %0d drops",
                             l, code_repeats, code_drops, ripple_repeats, ripple_drops));
        end
      end
    end
  endtask

  // Each reset alone in traffic, and ring protocol rules
  task automatic test_resets();
    logic [15:0] value;
    logic [7:0] status;
    bit answered;
    int tap_value;
    bring_up(0);

    // Reset values
    progress("resets: register reset values");
    reg_expect(16'h0001, 16'h003f, 16'h0000, "ALIGN");
    reg_expect(16'h0003, 16'hffff, 16'h0000, "RSLIP");
    for (int l = 0; l < lane_count; l += 7) begin
      reg_expect(16'(16'h0100 + 16 * l), 16'h003f, 16'h0019, "LCTRL");
      reg_expect(16'(16'h0101 + 16 * l), 16'h007f, 16'h0002, "DEADZONE");
      reg_expect(16'(16'h0102 + 16 * l), 16'h0fff, 16'd64, "DELAY");
      reg_expect(16'(16'h0103 + 16 * l), 16'h003f, 16'h0000, "LSTAT");
      reg_expect(16'(16'h0104 + 16 * l), 16'hffff, 16'h0000, "SWAPS");
      cslip_check(l);
    end

    // Ring protocol rules
    progress("resets: unknown addresses, broken and overlapping requests");
    ring_raw(1'b0, 16'h0004, 16'h0000, status, value, answered, 2000.0);
    if (!answered || status != 8'h02) fail($sformatf("read of 0x0004 answered %0d status 0x%02h", answered, status));
    else check_count[CK_PROTOCOL]++;
    ring_raw(1'b1, 16'h0186, 16'h0001, status, value, answered, 2000.0);
    if (!answered || status != 8'h02) fail($sformatf("write of 0x0186 answered %0d status 0x%02h", answered, status));
    else check_count[CK_PROTOCOL]++;
    ring_raw(1'b0, 16'h5000, 16'h0000, status, value, answered, 2000.0);
    if (!answered || status != 8'h02) fail($sformatf("read of 0x5000 answered %0d status 0x%02h", answered, status));
    else check_count[CK_PROTOCOL]++;
    ring_raw(1'b0, 16'ha000, 16'h0000, status, value, answered, 2000.0);
    if (!answered || status != 8'h02) fail($sformatf("read of 0xa000 answered %0d status 0x%02h", answered, status));
    else check_count[CK_PROTOCOL]++;
    wait (!ring_lock);
    ring_lock = 1;
    ring_send_raw(8'h80, 8'h01, 8'h21, 8'h00, 8'h07, 5'b11011);
    ring_send_raw(8'h80, 8'h01, 8'h31, 8'h00, 8'h07, 5'b01111);
    repeat (40) @(posedge ring_clk);
    ring_lock = 0;
    reg_expect(16'h0121, 16'h007f, 16'h0002, "DEADZONE after broken requests");
    reg_expect(16'h0131, 16'h007f, 16'h0002, "DEADZONE after broken requests");
    begin
      logic [15:0] data;
      fork
        ring_raw(1'b0, 16'h0000, 16'h0000, status, data, answered, 2000.0);
        begin
          wait (ring_expect);
          @(posedge ring_clk);
          #2.0;
          ring_send_raw(8'h80, 8'h01, 8'h41, 8'h00, 8'h33, 5'b11111);
        end
      join
      if (!answered || status != 0 || data != 16'h4a43) fail("read with an overlapping request answered wrongly");
      else check_count[CK_PROTOCOL]++;
      repeat (30) @(posedge ring_clk);
      if (unsolicited != 0) fail("the overlapping request was answered");
      reg_expect(16'h0141, 16'h007f, 16'h0002, "DEADZONE after an overlapping request");
    end

    // Traffic for the rest
    calibrate_ripple('1, 30000);
    for (int l = 0; l < lane_count; l++) begin
      code_mode[l] = CODE_BIN;
      code_bin[l] = 5 + l;
      vote_mode[l] = VOTE_BIAS;
      vote_amplitude[l] = 48;
      vote_noise[l] = 8;
    end
    wait_cycles(400);
    calibrate_history();

    // Each lane reset alone
    progress("resets: each lane_rst_n alone in traffic, CSLIP read in the first ring cycle after it");
    for (int l = 0; l < lane_count; l++) begin
      real length;
      length = l == 0 ? 3.0 : 4.0 + 5.3 * l;
      @(posedge ring_clk);
      #(rnd_range(0, 9000) / 1000.0);
      pulse_resets(RESET_LANES, 8'(1 << l), 0.0, 0.0, 0.0, length);
      ring_raw_first(1'b0, 16'(16'h0105 + 16 * l), 16'h0000, status, value, answered, 2000.0);
      if (!answered || status != 0 || value != 0) fail($sformatf("lane %0d: CSLIP after its reset answered %0d status 0x%02h value 0x%04h", l, answered, status, value));
      else check_count[CK_RESET]++;
      wait_cycles(30);
      if (!lane_reset_seen[l]) fail($sformatf("lane %0d: no cycle with fe_code 0 and pi_fclk low after lane_rst_n", l));
      else check_count[CK_RESET]++;
      find_latency(8'(1 << l), 1'b0);
    end
    for (int l = 0; l < lane_count; l++) lstat_read(l);

    // Ring reset alone with a read pending, a write pending and a request cut
    progress("resets: R6 ring_rst_n alone with a read pending");
    quiet_lane(5);
    quiet_lane(6);
    reg_write(16'h0151, 16'd5);
    cfg_deadzone[5] = 5;
    reg_write(16'h0161, 16'd6);
    cfg_deadzone[6] = 6;
    begin
      real reset_time;
      fork
        ring_raw(1'b0, 16'h0130, 16'h0000, status, value, answered, 600.0);
        begin
          wait (ring_expect);
          @(posedge ring_clk);
          #3.0;
          reset_time = $realtime;
          pulse_resets(RESET_RING, '0, 0.0, 37.0, 0.0, 0.0);
        end
      join
      if (answered && ring_first_time > reset_time + 3.0 * ring_period) fail("read in flight across ring_rst_n was answered after the reset acted");
      else check_count[CK_RESET]++;
    end
    begin
      logic [15:0] data;
      ring_raw_first(1'b0, 16'h0151, 16'h0000, status, data, answered, 1000.0);
      if (!answered) ring_raw(1'b0, 16'h0151, 16'h0000, status, data, answered, 1000.0);
      if (!answered || status != 0 || data[6:0] != 7'd5) begin
        fail($sformatf("first read after ring_rst_n answered %0d status 0x%02h data 0x%04h, DEADZONE 5 expected",
                       answered, status, data));
      end else begin
        check_count[CK_REPLAY]++;
      end
    end
    progress("resets: ring_rst_n alone with a write pending, then a newer write");
    fork
      ring_raw(1'b1, 16'h0161, 16'd9, status, value, answered, 600.0);
      begin
        wait (ring_expect);
        #1.3;
        pulse_resets(RESET_RING, '0, 0.0, 30.0, 0.0, 0.0);
      end
    join
    reg_write(16'h0161, 16'd11);
    cfg_deadzone[6] = 11;
    wait_cycles(400);
    reg_expect(16'h0161, 16'h007f, 16'd11, "DEADZONE after a newer write");
    check_count[CK_REPLAY]++;
    progress("resets: ring_rst_n in the middle of a write request");
    fork
      ring_raw(1'b1, 16'h0151, 16'd33, status, value, answered, 400.0);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        #4.1;
        pulse_resets(RESET_RING, '0, 0.0, 30.0, 0.0, 0.0);
      end
    join
    if (answered) fail("a cut request was answered");
    wait_cycles(300);
    reg_expect(16'h0151, 16'h007f, 16'd5, "DEADZONE after a cut request");
    check_count[CK_REPLAY]++;
    for (int l = 5; l < 7; l++) begin
      configure_lane(l, 1'b1, cfg_mu[l], cfg_hyst[l], l, cfg_delay[l]);
      vote_mode[l] = VOTE_BIAS;
    end
    wait_cycles(300);

    // Ripple reset alone
    progress("resets: rs_rst_n alone in traffic, RSLIP read in the first ring cycle after it");
    for (int l = 0; l < lane_count; l++) quiet_lane(l);
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    @(posedge ring_clk);
    #4.4;
    pulse_resets(RESET_RS, '0, 0.0, 0.0, 23.0, 0.0);
    ring_raw_first(1'b0, 16'h0003, 16'h0000, status, value, answered, 2000.0);
    if (!answered || status != 0) fail("RSLIP read after rs_rst_n not answered");
    else check_count[CK_RESET]++;
    progress($sformatf("resets: RSLIP 0x%04h after rs_rst_n", value));
    rslip_known = 0;
    wait_cycles(100);
    find_ripple_offset('1);
    for (int l = 0; l < lane_count; l++) begin
      adapt_from[l] = p_now + cfg_delay[l] + 96;
      vote_mode[l] = VOTE_BIAS;
    end
    wait_cycles(300);
    rslip_check();
    rslip_check();

    // Core reset alone after completed writes, with an access in flight
    progress("resets: R6 core_rst_n alone after completed writes, TAP read in flight");
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    reg_write(16'h0121, 16'd9);
    tap_write(1, 40, 2, 16'h1234);
    reg_write(16'h0001, 16'd5);
    fork
      ring_raw(1'b0, 16'(tap_address(3, state[3].held, 4)), 16'h0000, status, value, answered, 3000.0);
      begin
        wait (ring_expect);
        #7.7;
        for (int l = 0; l < lane_count; l++) go_lost(l, "");
        pulse_resets(RESET_CORE, '0, 45.0, 0.0, 0.0, 0.0);
      end
    join
    if (!answered || (status != 8'h01 && status != 8'h00)) fail($sformatf("TAP read across core_rst_n answered %0d status 0x%02h", answered, status));
    else check_count[CK_RESET]++;
    restart_after_core_first_access(16'h0121, 16'h007f, 16'd2, "DEADZONE", 0);
    reg_expect(16'h0121, 16'h007f, 16'd2, "DEADZONE after core_rst_n");
    reg_expect(16'h0001, 16'h003f, 16'd0, "ALIGN after core_rst_n");
    reg_expect(16'h0003, 16'hffff, 16'h0000, "RSLIP after core_rst_n");
    reg_expect(16'(tap_address(1, 40, 2)), 16'hffff, 16'h0000, "TAP written before core_rst_n");
    check_count[CK_REPLAY] += 2;
    wait_cycles(600);
    for (int l = 0; l < lane_count; l++) begin
      lstat_read(l);
      swaps_read(l);
    end
    tap_read(2, 5 + 2, 6, tap_value);
    tap_read(4, 13, 6, tap_value);

    // All resets together
    progress("resets: every reset together in traffic");
    calibrate_ripple('1, 30000);
    for (int l = 0; l < lane_count; l++) begin
      vote_mode[l] = VOTE_BIAS;
      code_mode[l] = CODE_BIN;
      code_bin[l] = 20 + l;
    end
    wait_cycles(500);
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    fork
      ring_raw(1'b0, 16'h0000, 16'h0000, status, value, answered, 600.0);
      begin
        wait (ring_expect);
        #2.2;
        pulse_resets(RESET_CORE | RESET_RING | RESET_RS | RESET_LANES, '1, 50.0, 50.0, 50.0, 50.0);
      end
    join
    if (answered && (status != 8'h00 || value != 16'h4a43) && status != 8'h01) fail("read across all resets answered wrongly");
    restart_after_core_first_access(16'h0100, 16'h003f, 16'h0019, "LCTRL", 0);
    wait_cycles(600);
    for (int l = 0; l < lane_count; l++) begin
      lstat_read(l);
      swaps_read(l);
      cslip_check(l);
    end
    rslip_check();
  endtask

  // Access in the first ring cycle after core_rst_n, then restart the reference
  // A nonzero hold_cycles limits the check to answers that start within that many core cycles of the release,
  // for a register that leaves its reset value on its own (READY after the SRAM clear).
  task automatic restart_after_core_first_access(input logic [15:0] address, input logic [15:0] mask,
                                                 input logic [15:0] reset_value, input string name,
                                                 input int hold_cycles);
    logic [7:0] status;
    logic [15:0] value;
    bit answered;
    real release_time;
    bit held;
    release_time = $realtime;
    ring_raw_first(1'b0, address, 16'h0000, status, value, answered, 3000.0);
    if (!answered && ring_tolerant) ring_raw(1'b0, address, 16'h0000, status, value, answered, 3000.0);
    held = hold_cycles == 0 || ring_first_time < release_time + real'(hold_cycles) * core_period;
    if (!answered) fail($sformatf("%s read in the first cycle after core_rst_n got no response", name));
    else if (status == 8'h00 && held && (value & mask) != (reset_value & mask)) fail($sformatf("%s read 0x%04h right after core_rst_n", name, value));
    else if (status != 8'h00 && status != 8'h01) fail($sformatf("%s read after core_rst_n answered status 0x%02h", name, status));
    else check_count[CK_RESET]++;
    restart_after_core_reset();
    wait_ready();
  endtask

  // Read a lane register and compare a field with its expected value
  task automatic expect_field(input logic [15:0] address, input logic [15:0] mask, input int expected,
                              input string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((int'(value) & int'(mask)) != expected) fail($sformatf("%s read %0d, expected %0d", what, int'(value) & int'(mask), expected));
    else check_count[CK_BOUNDARY]++;
  endtask

  // Step shifts, bin boundaries, held-bin read-back, and lanes kept in step through a core reset and slips
  task automatic test_edges();
    int tap_value;
    int held [LANES];
    int swaps [LANES];
    logic [7:0] status;
    logic [15:0] value;
    bit answered;
    bring_up(0);
    calibrate_ripple('1, 30000);

    // Adaptation at the large shifts
    progress("edges: adaptation at mu 3 to 7 with errors of both signs");
    ripple_mode = RIPPLE_RANDOM;
    ripple_amplitude = 128;
    for (int round = 0; round < 2; round++) begin
      int last;
      for (int l = 0; l < 4; l++) configure_lane(l, 1'b1, 3 + (l + 2 * round) % 5, 1, 2, 64);
      last = 0;
      for (int l = 0; l < 4; l++) begin
        vote_mode[l] = VOTE_RANDOM;
        vote_amplitude[l] = 56;
        if (adapt_from[l] > last) last = adapt_from[l];
      end
      while (p_now < last + 400) @(posedge core_clk);
      for (int l = 0; l < 4; l++) quiet_lane(l);
      for (int l = 0; l < 4; l++) begin
        settle_lane(l);
        for (int k = 0; k < 2; k++) tap_read(l, state[l].held, (7 * k + 3 * l + round) % TAPS, tap_value);
      end
      progress($sformatf("edges: mu %0d %0d %0d %0d on lanes 0-3 checked", cfg_mu[0], cfg_mu[1], cfg_mu[2], cfg_mu[3]));
    end
    wait_cycles(100);

    // Codes on both edges of the held bin, each lane at every HYST in turn
    progress("edges: codes on the bin boundaries at every HYST");
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    for (int round = 0; round < 4; round++) begin
      int hyst [4];
      int bin [4];
      for (int l = 0; l < 4; l++) begin
        hyst[l] = (l + round) % 4;
        bin[l] = 12 + 10 * l + 2 * round;
        configure_lane(l, 1'b1, 4, hyst[l], 2, 64);
        code_mode[l] = CODE_HOLD;
        code_value[l] = 4 * bin[l] + 1;
      end
      wait_cycles(40);
      if (round == 0) begin
        for (int l = 0; l < 4; l++) begin
          reg_read(16'(16'h0104 + 16 * l), value);
          swaps[l] = int'(value);
        end
      end else begin
        for (int l = 0; l < 4; l++) swaps[l] = (swaps[l] + 1) & 16'hffff;
      end

      // Stay inside at both edges, then leave upwards by one code
      for (int step = 0; step < 3; step++) begin
        for (int l = 0; l < 4; l++) begin
          case (step)
            0: code_value[l] = 4 * bin[l] + 3 + hyst[l];
            1: code_value[l] = 4 * bin[l] - hyst[l];
            default: code_value[l] = 4 * bin[l] + 4 + hyst[l];
          endcase
        end
        wait_cycles(30);
      end

      // Stay inside the next bin at both edges, then leave downwards by one code
      for (int l = 0; l < 4; l++) code_value[l] = 4 * bin[l] + 4 - hyst[l];
      wait_cycles(30);
      for (int l = 0; l < 4; l++) begin
        expect_field(16'(16'h0103 + 16 * l), 16'h003f, bin[l] + 1,
                     $sformatf("lane %0d HYST %0d: LSTAT after code %0d", l, hyst[l], 4 * bin[l] + 4 + hyst[l]));
      end
      for (int l = 0; l < 4; l++) code_value[l] = 4 * bin[l] + 7 + hyst[l];
      wait_cycles(30);
      for (int l = 0; l < 4; l++) code_value[l] = 4 * bin[l] + 3 - hyst[l];
      wait_cycles(30);
      for (int l = 0; l < 4; l++) begin
        swaps[l] = (swaps[l] + 2) & 16'hffff;
        expect_field(16'(16'h0104 + 16 * l), 16'hffff, swaps[l],
                     $sformatf("lane %0d HYST %0d: SWAPS after a round trip over both boundaries", l, hyst[l]));
        held[l] = bin[l];
      end
    end
    for (int l = 4; l < lane_count; l++) held[l] = code_bin[l];

    // Live taps of every word, read back through the held bin
    progress("edges: held-bin taps of every word written and read back on every lane");
    for (int l = 0; l < lane_count; l++) begin
      int written [4];
      for (int word = 0; word < 4; word++) begin
        written[word] = ((word % 2) != 0 ? -1 : 1) * (1000 + 3000 * word + 100 * l + 17);
        reg_write(16'(tap_address(l, held[l], 4 * word + (l + word) % 4)), 16'(written[word]));
      end
      for (int word = 0; word < 4; word++) begin
        reg_read(16'(tap_address(l, held[l], 4 * word + (l + word) % 4)), value);
        if (signed16(value) != written[word]) begin
          fail($sformatf("lane %0d: held bin %0d tap %0d read %0d after a write of %0d", l, held[l],
                         4 * word + (l + word) % 4, signed16(value), written[word]));
        end else begin
          check_count[CK_READBACK]++;
        end
      end
    end

    // Resets under a code ramp, so that the first code out names its edge
    progress("edges: core_rst_n under a code ramp, first codes and LSTAT while the tap SRAMs clear");
    begin
      int offset;
      int release_p;
      offset = (120 - p_now) & 255;
      for (int l = 0; l < lane_count; l++) begin
        code_value[l] = offset;
        code_mode[l] = CODE_RAMP;
      end
      wait_cycles(60);
      group_check_on = 2'b11;
      @(posedge core_clk);
      #(core_period * 0.25);
      for (int l = 0; l < lane_count; l++) first_state[l] = FIRST_BLANK;
      pulse_resets(RESET_CORE, '0, 40.0, 0.0, 0.0, 0.0);
      release_p = p_now + 1;
      reference_core_reset();

      // The lane asks for a new bin at once but holds bin 0 until a grant, which waits for bank_ready
      // A read whose answer starts within 256 core cycles of the release was sampled during the SRAM clear. How
      // many core cycles an access takes is left open, so a later answer is judged by the READY read after it.
      begin
        real clear_end;
        real lstat_answer;
        real ready_answer;
        logic [7:0] ready_status;
        logic [15:0] ready;
        bit ready_answered;
        clear_end = $realtime + 256.0 * core_period;
        ring_raw_first(1'b0, 16'h0103, 16'h0000, status, value, answered, 2000.0);
        if (answered && status == 8'h01) ring_raw(1'b0, 16'h0103, 16'h0000, status, value, answered, 2000.0);
        lstat_answer = ring_first_time;
        ring_raw(1'b0, 16'h0002, 16'h0000, ready_status, ready, ready_answered, 2000.0);
        ready_answer = ring_first_time;
        if (!answered || status != 8'h00 || !ready_answered || ready_status != 8'h00) begin
          fail($sformatf("LSTAT or READY read after core_rst_n answered status 0x%02h 0x%02h", status, ready_status));
        end else if (ready[0] && ready_answer < clear_end) begin
          fail($sformatf("READY of lane 0 high %0.1f ns after core_rst_n, before its SRAM clear can have ended",
                         ready_answer - (clear_end - 256.0 * core_period)));
        end else if (ready[0] && lstat_answer >= clear_end) begin
          note("LSTAT and READY after core_rst_n both answered after the SRAM clear, LSTAT not checked");
        end else if (value[5:0] != 6'd0) begin
          fail($sformatf("lane 0: LSTAT %0d while bank_ready is low after core_rst_n, bin 0 expected until a grant",
                         value[5:0]));
        end else begin
          check_count[CK_RESET]++;
        end
        progress($sformatf("edges: LSTAT answered %0.1f ns and READY %0.1f ns after core_rst_n",
                           lstat_answer - (clear_end - 256.0 * core_period),
                           ready_answer - (clear_end - 256.0 * core_period)));
      end

      // The lane leaves reset four edges after the synchronizer first sees core_rst_n high, and the code FIFO
      // takes no code of an earlier edge
      for (int l = 0; l < lane_count; l++) begin
        int first_p;
        first_p = release_p - 64 + ((first_value[l] - offset - (release_p - 64)) & 255);
        if (first_state[l] != FIRST_DONE) begin
          fail($sformatf("lane %0d: no clean code ramp after core_rst_n", l));
        end else if (first_p < release_p + 4) begin
          fail($sformatf("lane %0d: first code after core_rst_n is that of edge %0d, the lane leaves reset at edge %0d",
                         l, first_p, release_p + 4));
        end else begin
          check_count[CK_RESET]++;
        end
        progress($sformatf("edges: lane %0d first code after core_rst_n from edge release + %0d", l, first_p - release_p));
      end
      wait_ready();
      wait_cycles(40);

      // Lane reset long enough to cover the crossing reset's round trip
      progress("edges: lane_rst_n of 17 ns under a code ramp");
      offset = (120 - p_now) & 255;
      for (int l = 0; l < lane_count; l++) code_value[l] = offset;
      wait_cycles(40);
      @(posedge lane_clk[0]);
      #0.3;
      for (int l = 0; l < lane_count; l++) first_state[l] = FIRST_BLANK;
      pulse_resets(RESET_LANES, '1, 0.0, 0.0, 0.0, 17.0);
      wait_cycles(80);
      for (int l = 0; l < lane_count; l++) begin
        if (first_state[l] != FIRST_DONE) fail($sformatf("lane %0d: no clean code ramp after lane_rst_n", l));
      end
    end

    // Code ramp through both FIFO slip directions, counters against the stream
    progress("edges: code ramp with lane_clk at +-2%, CSLIP against the slips seen on fe_code");
    for (int l = 0; l < lane_count; l++) begin
      obs_have_previous[l] = 0;
      obs_mode[l] = OBS_CODE_RAMP;
    end
    wait_cycles(20);
    for (int phase = 0; phase < 2; phase++) begin
      int cslip_start [LANES];
      int repeat_start [LANES];
      int drop_start [LANES];
      real sign;
      sign = phase == 0 ? 1.0 : -1.0;
      for (int l = 0; l < lane_count; l++) begin
        reg_read(16'(16'h0105 + 16 * l), value);
        cslip_start[l] = int'(value);
        repeat_start[l] = ramp_repeats[l];
        drop_start[l] = ramp_drops[l];
      end
      progress($sformatf("edges: lanes 0-3 %s, lanes 4-7 %s", phase == 0 ? "fast" : "slow", phase == 0 ? "slow" : "fast"));
      set_rates(0.0, sign * 20000.0, -sign * 20000.0);
      #4000.0;
      set_rates(0.0, 0.0, 0.0);
      #300.0;
      for (int l = 0; l < lane_count; l++) begin
        int code_repeats;
        int code_drops;
        int seen_repeats;
        int seen_drops;
        bit lane_fast;
        reg_read(16'(16'h0105 + 16 * l), value);
        code_repeats = (int'(value[7:0]) - (cslip_start[l] & 255)) & 255;
        code_drops = (int'(value[15:8]) - ((cslip_start[l] >> 8) & 255)) & 255;
        seen_repeats = ramp_repeats[l] - repeat_start[l];
        seen_drops = ramp_drops[l] - drop_start[l];
        lane_fast = (l < 4) == (phase == 0);
        if (code_repeats != seen_repeats || code_drops != seen_drops) begin
          fail($sformatf("lane %0d: CSLIP counted %0d repeats %0d drops, fe_code showed %0d repeats %0d drops",
                         l, code_repeats, code_drops, seen_repeats, seen_drops));
        end else if (lane_fast ? (seen_repeats < 64 || seen_drops != 0) : (seen_drops < 64 || seen_repeats != 0)) begin
          fail($sformatf("lane %0d %s: %0d repeats %0d drops, at least 64 of one kind expected", l,
                         lane_fast ? "fast" : "slow", seen_repeats, seen_drops));
        end else begin
          check_count[CK_SLIP]++;
        end
        progress($sformatf("edges: lane %0d CSLIP %0d repeats %0d drops", l, code_repeats, code_drops));
      end
    end
    group_check_on = 2'b00;
  endtask

  // Core reset released with every lane in a bin other than 0
  task automatic test_bins_reset();
    int tap_value;
    bring_up(0);
    calibrate_ripple('1, 30000);
    for (int round = 0; round < 2; round++) begin
      int home [LANES];
      int away [LANES];
      progress($sformatf("bins_reset: round %0d, lanes adapt and swap in bins other than 0", round));
      for (int l = 0; l < lane_count; l++) begin
        home[l] = 1 + ((l * 7 + round * 23) % 63);
        away[l] = 1 + ((home[l] + 31) % 63);
        code_mode[l] = CODE_BIN;
        code_bin[l] = home[l];
        vote_mode[l] = VOTE_BIAS;
        vote_amplitude[l] = 56;
        vote_noise[l] = 6;
      end
      wait_cycles(300);
      for (int l = 0; l < lane_count; l++) code_bin[l] = away[l];
      wait_cycles(200);
      for (int l = 0; l < lane_count; l++) code_bin[l] = home[l];
      wait_cycles(120 + round * 7);
      for (int l = 0; l < lane_count; l++) begin
        if (l % 2 == round) code_bin[l] = away[l];
      end
      #(rnd_range(0, 20000) / 1000.0);
      for (int l = 0; l < lane_count; l++) go_lost(l, "");
      pulse_resets(RESET_CORE, '0, 40.0, 0.0, 0.0, 0.0);
      for (int l = 0; l < lane_count; l++) code_mode[l] = CODE_BIN;
      restart_after_core_first_access(16'h0002, 16'h00ff, 16'h0000, "READY", 256);
      wait_cycles(400);
      for (int l = 0; l < lane_count; l++) begin
        lstat_read(l);
        swaps_read(l);
      end
      for (int l = 0; l < lane_count; l += 3) begin
        tap_read(l, code_bin[l], int'(rnd() % TAPS), tap_value);
        tap_read(l, code_bin[l] == home[l] ? away[l] : home[l], int'(rnd() % TAPS), tap_value);
      end
      wait_cycles(200);
      if (round == 0) calibrate_ripple('1, 30000);
    end
  endtask

  // Resets at their minimum lengths swept across ring transfers and FIFO phases
  task automatic test_reset_sweep(input bit core_part);
    logic [7:0] status;
    logic [15:0] value;
    bit answered;
    int iterations;
    bring_up(1);
    for (int l = 0; l < lane_count; l++) begin
      code_mode[l] = CODE_HOLD;
      code_value[l] = 128;
      ramp_base[l] = 128;
      flat_value[l] = 128;
    end
    wait_cycles(400);
    for (int l = 0; l < lane_count; l++) settle_lane(l);
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    if (!core_part) begin
      ramp_strict = 1;
      for (int l = 0; l < lane_count; l++) tap_write(l, 32, 0, 32767);
      ripple_mode = RIPPLE_RAMP;
      wait_cycles(100);
    end
    for (int l = 0; l < lane_count; l++) begin
      go_lost(l, "");
      obs_have_previous[l] = 0;
      obs_mode[l] = core_part ? OBS_FLAT : OBS_RAMP;
    end
    wait_cycles(20);

    if (!core_part) begin
      // Lane resets at 3 ns in every phase of lane_clk
      progress("reset_sweep: lane_rst_n for 3 ns across lane_clk phases and CSLIP reads");
      for (int i = 0; i < 16; i++) begin
        int l;
        l = i % LANES;
        @(posedge lane_clk[l]);
        #(0.0625 * i + 0.01);
        pulse_resets(RESET_LANES, 8'(1 << l), 0.0, 0.0, 0.0, 3.0);
        #40.0;
        if (!lane_reset_seen[l]) fail($sformatf("lane %0d: lane_rst_n of 3 ns did not act", l));
        else check_count[CK_RESET]++;
        ring_raw(1'b0, 16'(16'h0105 + 16 * l), 16'h0000, status, value, answered, 2000.0);
        if (!answered || status != 0 || value != 0) fail($sformatf("lane %0d: CSLIP 0x%04h after a 3 ns lane reset", l, value));
        else check_count[CK_SLIP]++;
      end

      // Ripple resets at 6 ns across rs_clk and core_clk phases
      progress("reset_sweep: rs_rst_n for 6 ns across rs_clk phases");
      for (int i = 0; i < 12; i++) begin
        @(posedge rs_clk);
        #(0.17 * i + 0.01);
        for (int l = 0; l < lane_count; l++) begin
          obs_quiet_until[l] = $realtime + 60.0;
          transient_anomaly[l] = 0;
        end
        pulse_resets(RESET_RS, '0, 0.0, 0.0, 6.0, 0.0);
        #70.0;
        for (int l = 0; l < lane_count; l++) begin
          if (!transient_anomaly[l]) fail($sformatf("lane %0d: rs_rst_n of 6 ns left the ripple stream unbroken", l));
          else check_count[CK_RESET]++;
        end
        #30.0;
      end

      // Ring resets at 30 ns across every cycle of an access
      progress("reset_sweep: ring_rst_n for 30 ns across ring accesses");
      iterations = 18;
      for (int i = 0; i < iterations; i++) begin
        sweep_ring_raw(RESET_RING, 3.0 + 7.13 * i, i);
      end
      for (int i = 0; i < 3; i++) first_cycle_access(RESET_RING, i);
      for (int i = 0; i < 2; i++) first_cycle_access(RESET_RS, i);
      for (int i = 0; i < 2; i++) first_cycle_access(RESET_LANES, i);
    end else begin
      // Core resets at 40 ns across every cycle of an access
      progress("reset_sweep: core_rst_n for 40 ns across ring accesses");
      iterations = 16;
      for (int i = 0; i < iterations; i++) begin
        sweep_ring_raw(RESET_CORE, 3.0 + 8.37 * i, i);
      end
      for (int i = 0; i < 12; i++) begin
        sweep_ring_raw(RESET_CORE, 47.0 + 1.5 * i, i + 3);
      end
      progress("reset_sweep: every reset at its minimum length together");
      for (int i = 0; i < 8; i++) begin
        sweep_ring_raw(RESET_CORE | RESET_RING | RESET_RS | RESET_LANES, 5.0 + 13.7 * i, i);
      end
      for (int i = 0; i < 2; i++) first_cycle_access(RESET_CORE, i);
      first_cycle_access(RESET_CORE | RESET_RING | RESET_RS | RESET_LANES, 0);
    end
  endtask

  // One access with a reset at an offset from its first request byte
  task automatic sweep_ring_raw(input int mask, input real offset, input int kind);
    logic [7:0] status;
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] address;
    bit answered;
    bit write;
    real reset_time;
    bit core_hit;
    int lane;
    lane = kind % LANES;
    core_hit = (mask & RESET_CORE) != 0;
    case (kind % 4)
      0: begin
        write = 0;
        address = 16'h0000;
        expected = 16'h4a43;
      end
      1: begin
        write = 1;
        address = 16'(16'h0101 + 16 * lane);
        expected = 16'(3 + kind % 60);
      end
      2: begin
        write = 0;
        address = 16'(tap_address(lane, 32, 0));
        expected = core_hit ? 16'h0000 : 16'h7fff;
      end
      default: begin
        write = 1;
        address = 16'(tap_address(lane, 9, kind % TAPS));
        expected = 16'(1000 + kind);
      end
    endcase
    for (int l = 0; l < lane_count; l++) begin
      if (core_hit || (mask & RESET_RS) != 0 || ((mask & RESET_LANES) != 0)) begin
        obs_quiet_until[l] = $realtime + 2000.0;
      end
    end
    reset_time = 0.0;
    @(posedge ring_clk);
    fork
      ring_raw(write, address, write ? expected : 16'h0000, status, value, answered, 1500.0);
      begin
        #(ring_period + 1.0 + offset);
        reset_time = $realtime;
        pulse_resets(mask, '1, 40.0, 30.0, 6.0, 3.0);
      end
    join
    if (core_hit) begin
      if (!answered && (mask & RESET_RING) == 0) fail($sformatf("access with core_rst_n at +%0.2f ns got no response", offset));
      else if (answered && status != 8'h01 && !(status == 8'h00 && (write ? value == 0 : value == expected))) begin
        fail($sformatf("access with core_rst_n at +%0.2f ns answered status 0x%02h data 0x%04h", offset, status, value));
      end else begin
        check_count[CK_RESET]++;
      end
    end else if ((mask & RESET_RING) != 0) begin
      if (answered && ring_first_time > reset_time + 3.0 * ring_period) begin
        fail($sformatf("access answered %0.1f ns after ring_rst_n", ring_first_time - reset_time));
      end else if (answered && (status != 8'h00 || (!write && value != expected))) begin
        fail($sformatf("access across ring_rst_n answered status 0x%02h data 0x%04h", status, value));
      end else begin
        check_count[CK_RESET]++;
      end
    end
    repeat (3) @(posedge ring_clk);

    // Check the register path and the lanes after the reset
    if (core_hit) begin
      wait_ready();
      wait_cycles(500);
      for (int l = 0; l < lane_count; l++) begin
        obs_quiet_until[l] = $realtime;
        obs_mode[l] = OBS_FLAT;
      end
      reg_expect(16'(16'h0101 + 16 * lane), 16'h007f, 16'h0002, "DEADZONE after core_rst_n");
      reg_expect(16'(tap_address(lane, 9, kind % TAPS)), 16'hffff, 16'h0000, "TAP after core_rst_n");
      check_count[CK_REPLAY] += 2;
    end else begin
      logic [15:0] data;
      reg_read(address, data);
      if (write && data != expected && (mask & RESET_RING) == 0) fail("write across a reset that spares the core was lost");
      if (!write && data != expected) fail($sformatf("read of 0x%04h after the reset gave 0x%04h", address, data));
      check_count[CK_REGISTER]++;
      wait_cycles(100);
    end
  endtask

  // A reset while idle, then an access in the first ring_clk cycle after it
  task automatic first_cycle_access(input int mask, input int round);
    logic [7:0] status;
    logic [15:0] value;
    logic [15:0] address;
    logic [15:0] expected;
    bit answered;
    bit core_hit;
    core_hit = (mask & RESET_CORE) != 0;
    address = round % 2 == 0 ? 16'h0000 : 16'h0102;
    expected = round % 2 == 0 ? 16'h4a43 : 16'd64;
    if ((mask & (RESET_CORE | RESET_RS)) != 0) begin
      for (int l = 0; l < lane_count; l++) obs_quiet_until[l] = $realtime + 3000.0;
    end
    @(posedge ring_clk);
    #(1.3 + 2.1 * round);
    pulse_resets(mask, '1, 40.0, 30.0, 6.0, 3.0);
    ring_raw_first(1'b0, address, 16'h0000, status, value, answered, 2000.0);
    if ((mask & RESET_RING) != 0 && !answered) begin
      ring_raw(1'b0, address, 16'h0000, status, value, answered, 2000.0);
    end
    if (!answered) fail("access in the first cycle after a reset never answered");
    else if (status == 8'h00 && value[11:0] != expected[11:0]) fail($sformatf("first access after a reset read 0x%04h", value));
    else if (status != 8'h00 && !(core_hit && status == 8'h01)) fail($sformatf("first access after a reset answered status 0x%02h", status));
    else check_count[CK_RESET]++;
    if (core_hit) wait_ready();
    wait_cycles(200);
  endtask

  // HIST samples read back after an ALIGN write that raced the core reset release
  localparam int FIT_READS = 23;
  localparam int FIT_STEP = 6;
  localparam int FIT_ALIGN = 63;
  localparam int RACE_WRITES = 16;
  int fit_value [FIT_READS];

  // Count the fits to the ramp delayed by 0 before the change sample and by FIT_ALIGN from it on, with 0 wherever
  // the delayed sample comes before the first one after the reset
  function automatic void fit_align_change(input int change_lo, input int change_hi, output int fits,
                                           output int first_change, output int last_change);
    fits = 0;
    first_change = NEVER;
    last_change = -1;
    for (int start = 0; start < 64; start++) begin
      for (int change = change_lo; change <= change_hi; change++) begin
        int origin;
        bit have_origin;
        bit ok;
        have_origin = 0;
        origin = 0;
        ok = 1;
        for (int j = 0; j < FIT_READS && ok; j++) begin
          int source;
          source = FIT_STEP * j < change ? FIT_STEP * j : FIT_STEP * j - FIT_ALIGN;
          if (source < start) begin
            if (fit_value[j] != 0) ok = 0;
          end else if (!have_origin) begin
            origin = (fit_value[j] - 2 * (source - start)) & 255;
            have_origin = 1;
          end else if (fit_value[j] != ((origin + 2 * (source - start)) & 255)) begin
            ok = 0;
          end
        end
        if (ok) begin
          fits++;
          if (change < first_change) first_change = change;
          if (change > last_change) last_change = change;
        end
      end
    end
  endfunction

  // History cleared by core_rst_n, and ALIGN writes racing the end of core_rst_n
  task automatic test_reset_history();
    int stale_index [3];
    logic [15:0] stale_value [3];
    logic [7:0] status;
    logic [15:0] value;
    bit answered;
    bit stale_seen;
    int fitted;
    int early;
    int done_count;
    bring_up(0);
    for (int l = 0; l < lane_count; l++) go_lost(l, "");

    // Let the history wrap, so that every word holds samples from before the reset
    progress("reset_history: history filled once with random ripple");
    while (p_now < core_release_p + 4400) @(posedge core_clk);
    stale_index[0] = 1500;
    stale_index[1] = 2600;
    stale_index[2] = 3700;
    stale_seen = 0;
    for (int i = 0; i < 3; i++) begin
      reg_read(16'(16'h4000 + stale_index[i]), stale_value[i]);
      if (stale_value[i] != 0) stale_seen = 1;
    end
    if (!stale_seen) note("every HIST sample read before core_rst_n was 0, the cleared history is not told apart");

    // Words not written since the reset read 0
    progress("reset_history: HIST of words not written since core_rst_n");
    pulse_resets(RESET_CORE, '0, 40.0, 0.0, 0.0, 0.0);
    reference_core_reset();
    wait_cycles(60);
    for (int i = 0; i < 3; i++) begin
      reg_read(16'(16'h4000 + stale_index[i]), value);
      if (value != 16'h0000) begin
        fail($sformatf("HIST %0d read 0x%04h after core_rst_n, before its word was written again (0x%04h before the reset)",
                       stale_index[i], value, stale_value[i]));
      end else begin
        check_count[CK_REPLAY]++;
      end
    end

    // ALIGN writes whose request ends while the core side leaves reset
    progress("reset_history: ALIGN 63 written across the end of core_rst_n, HIST after it");
    ripple_mode = RIPPLE_RAMP;
    wait_cycles(100);
    fitted = 0;
    early = 0;
    done_count = 0;
    for (int i = 0; i < RACE_WRITES; i++) begin
      real lead;
      int p_sent;
      int p_answer;
      lead = 62.0 - 3.7 * i;
      @(posedge ring_clk);
      fork
        begin
          #(lead);
          pulse_resets(RESET_CORE, '0, 40.0, 0.0, 0.0, 0.0);
        end
        begin
          #(4.0 * ring_period + 1.0);
          ring_raw(1'b1, 16'h0001, 16'(FIT_ALIGN), status, value, answered, 1500.0);
        end
      join
      p_sent = access_p_sent;
      p_answer = p_now;
      reference_core_reset();

      // Status 0x01 leaves ALIGN at its reset value, 0x00 means the write was done
      if (!answered || (status != 8'h00 && status != 8'h01)) begin
        fail($sformatf("ALIGN write with core_rst_n from %0.1f ns before its fifth byte answered %0d status 0x%02h",
                       10.0 * ring_period - lead, answered, status));
        continue;
      end
      if (status == 8'h00) done_count++;
      reg_read(16'h0001, value);
      if (value[5:0] != (status == 8'h00 ? 6'(FIT_ALIGN) : 6'd0)) begin
        fail($sformatf("ALIGN write answered status 0x%02h, then ALIGN read %0d", status, value[5:0]));
      end else begin
        check_count[CK_REPLAY]++;
      end
      if (status != 8'h00 || fitted >= 2) begin
        wait_cycles(20);
        continue;
      end

      // The window takes the ramp undelayed, then delayed by 63, with 0 for samples from before the reset
      begin
        int fits;
        int first_change;
        int last_change;
        bit extended;
        extended = 1;
        for (int j = 0; j < FIT_READS; j++) begin
          reg_read(16'(16'h4000 + FIT_STEP * j), value);
          if (value[15:8] != {8{value[7]}}) extended = 0;
          fit_value[j] = int'(value[7:0]);
        end
        if (!extended) fail("HIST sample after core_rst_n not sign-extended");
        fit_align_change(p_sent - core_release_p - 12, p_answer - core_release_p + 2, fits, first_change,
                         last_change);
        if (fits == 0) begin
          fail($sformatf("HIST samples 0 to %0d after core_rst_n fit no ALIGN change from 0 to %0d during the write: %p",
                         FIT_STEP * (FIT_READS - 1), FIT_ALIGN, fit_value));
        end else begin
          check_count[CK_ALIGN]++;
          if (last_change < FIT_ALIGN) early++;
        end
        progress($sformatf("reset_history: ALIGN %0d in effect from sample %0d to %0d after core_rst_n (%0d fits)",
                           FIT_ALIGN, first_change, last_change, fits));
        fitted++;
      end
    end
    progress($sformatf("reset_history: %0d of %0d ALIGN writes done, the others answered 0x01", done_count, RACE_WRITES));
    if (early == 0) note("no ALIGN write took effect before the delay line had filled after core_rst_n");
    wait_ready();
  endtask

  // Tap accesses abandoned by ring_rst_n while they wait for the SRAM clear
  localparam int ABANDON_READ = 0;
  localparam int ABANDON_MERGE = 1;
  localparam int ABANDON_LIVE = 2;
  localparam int WAIT_LANE = 5;
  localparam int OTHER_LANE = 2;

  function automatic string abandoned_name(input int kind);
    case (kind)
      ABANDON_READ: return "read of bin 1";
      ABANDON_MERGE: return "write to bin 1";
      default: return "write to held bin 0";
    endcase
  endfunction

  // Core reset, a tap access that waits for bank_ready, ring_rst_n while it waits, then a new access to new_lane's bank
  task automatic ring_reset_over_tap_access(input int kind, input int new_lane, input bit new_write,
                                            input real core_length, input real offset, input int round);
    logic [15:0] marker;
    logic [15:0] marker_address;
    logic [15:0] other_marker;
    logic [15:0] other_address;
    logic [15:0] old_address;
    logic [15:0] old_data;
    logic [15:0] new_address;
    logic [15:0] new_data;
    logic [15:0] value;
    logic [7:0] status;
    bit answered;
    int unsolicited_before;
    string new_name;
    string label;
    marker = 16'(16'h5a00 + round);
    marker_address = 16'(tap_address(WAIT_LANE, 2, 1));
    old_address = 16'(tap_address(WAIT_LANE, kind == ABANDON_LIVE ? 0 : 1, 0));
    old_data = 16'(16'h1100 + round);
    new_address = 16'(tap_address(new_lane, 1, 2));
    new_data = 16'(16'h2200 + round);
    other_marker = 16'(16'hc300 + round);
    other_address = 16'(tap_address(new_lane, 2, 1));
    new_name = new_write ? "write" : "read";
    label = $sformatf("%s abandoned, then a %s in lane %0d, core_rst_n %0.0f ns, ring_rst_n %0.0f ns after the last byte",
                      abandoned_name(kind), new_name, new_lane, core_length, offset);

    // Read a marker through the bank last, so that a stale answer is told apart from a cleared tap
    reg_write(marker_address, marker);
    reg_read(marker_address, value);
    if (value != marker) fail($sformatf("marker tap read 0x%04h, written 0x%04h", value, marker));
    else check_count[CK_REGISTER]++;

    // Leave a second marker in the new access's bank when it is another lane's
    // The register file then answers with this marker if it takes lane WAIT_LANE's done pulse for the new read.
    if (new_lane != WAIT_LANE) begin
      reg_write(other_address, other_marker);
      reg_read(other_address, value);
      if (value != other_marker) begin
        fail($sformatf("lane %0d marker tap read 0x%04h, written 0x%04h", new_lane, value, other_marker));
      end else begin
        check_count[CK_REGISTER]++;
      end
    end

    // Core reset, then the access that waits for bank_ready
    @(posedge ring_clk);
    #2.0;
    pulse_resets(RESET_CORE, '0, core_length, 0.0, 0.0, 0.0);
    reference_core_reset();
    #20.0;
    wait (!ring_lock);
    ring_lock = 1;
    unsolicited_before = unsolicited;
    ring_send_raw(kind == ABANDON_READ ? 8'h00 : 8'h80, old_address[15:8], old_address[7:0], old_data[15:8],
                  old_data[7:0], 5'b11111);

    // Abandon it, then send the new access to tap 2 of bin 1 of new_lane
    // A read carries data bytes too, which must be ignored.
    #(offset - 1.0);
    pulse_resets(RESET_RING, '0, 0.0, 30.0, 0.0, 0.0);
    ring_lock = 0;
    #20.0;
    ring_raw(new_write, new_address, new_data, status, value, answered, 2000.0);
    if (!answered) begin
      fail($sformatf("%s: no response to the new access", label));
    end else if (status != 8'h00 || value != 16'h0000) begin
      fail($sformatf("%s: answered status 0x%02h data 0x%04h, expected 0x00 and 0x0000%s", label, status, value,
                     new_lane != WAIT_LANE && value == other_marker ? ", got the bank's last read before core_rst_n" : ""));
    end else begin
      check_count[CK_ABANDONED]++;
    end
    repeat (5) @(posedge ring_clk);
    if (unsolicited != unsolicited_before) begin
      fail($sformatf("%s: %0d response bytes with no access outstanding", label, unsolicited - unsolicited_before));
    end else begin
      check_count[CK_ABANDONED]++;
    end

    // Read back both targets, since the abandoned access runs to its end before the new one starts
    reg_read(new_address, value);
    if (value != (new_write ? new_data : 16'h0000)) begin
      fail($sformatf("%s: lane %0d tap 2 of bin 1 read 0x%04h, expected 0x%04h", label, new_lane, value,
                     new_write ? new_data : 16'h0000));
    end else begin
      check_count[CK_ABANDONED]++;
    end
    if (kind != ABANDON_READ) begin
      reg_read(old_address, value);
      if (value != old_data) begin
        fail($sformatf("%s: tap 0 of bin %0d read 0x%04h, expected the abandoned write's 0x%04h", label,
                       kind == ABANDON_LIVE ? 0 : 1, value, old_data));
      end else begin
        check_count[CK_ABANDONED]++;
      end
    end
  endtask

  // Ring resets over tap accesses that wait for the SRAM clear after core_rst_n
  // The new access goes to the waiting bank, then to another bank. Both banks leave the clear on one edge, so the
  // waiting bank's done pulse lands while the other bank serves the new access.
  task automatic test_ring_reset_tap();
    int round;
    int new_lane;
    bring_up(0);
    for (int l = 0; l < lane_count; l++) begin
      go_lost(l, "");
      code_mode[l] = CODE_BIN;
      code_bin[l] = 0;
      vote_mode[l] = VOTE_ZERO;
    end
    ripple_mode = RIPPLE_ZERO;
    round = 0;
    for (int pass = 0; pass < 2; pass++) begin
      new_lane = pass == 0 ? WAIT_LANE : OTHER_LANE;
      for (int kind = 0; kind < 3; kind++) begin
        // Sweep ring_rst_n in ring_clk periods, alternating a new read and a new write
        progress($sformatf("ring_reset_tap: %s abandoned, new access in lane %0d, ring_rst_n 20 to 130 ns after its last byte",
                           abandoned_name(kind), new_lane));
        for (int step = 0; step < 12; step++) begin
          ring_reset_over_tap_access(kind, new_lane, step % 2 == 1, 50.0, 20.0 + 10.0 * step, round);
          round++;
        end

        // Step core_rst_n by 1 ns across a ring_clk period, which moves the end of the SRAM clear against the new read
        // one core_clk cycle at a time
        progress($sformatf("ring_reset_tap: %s abandoned, new access in lane %0d, core_rst_n 51 to 59 ns",
                           abandoned_name(kind), new_lane));
        for (int length = 51; length < 60; length++) begin
          ring_reset_over_tap_access(kind, new_lane, 1'b0, real'(length), 60.0, round);
          round++;
        end
      end
    end
  endtask

  // Raise DELAY with ADAPT low and the votes stopped, then adapt again with random votes
  task automatic raise_delay(input int lane, input int delay, input int mu);
    quiet_lane(lane);
    reg_write(16'(16'h0100 + 16 * lane), 16'((cfg_hyst[lane] << 4) | (cfg_mu[lane] << 1)));
    reg_write(16'(16'h0102 + 16 * lane), 16'(delay));
    wait_cycles(80);
    reg_write(16'(16'h0100 + 16 * lane), 16'((cfg_hyst[lane] << 4) | (mu << 1) | 1));
    cfg_mu[lane] = mu;
    cfg_delay[lane] = delay;
    adapt_from[lane] = p_now + 8;
    vote_mode[lane] = VOTE_RANDOM;
    progress($sformatf("delay_raise: lane %0d adapts at D = %0d, MU = %0d, DEADZONE = %0d from cycle %0d after core_rst_n",
                       lane, delay, mu, cfg_deadzone[lane], p_now - core_release_p));
  endtask

  // DELAY raised soon after core_rst_n, while the samples at the new D are still from before the reset
  // Lane 5 goes first, because its samples at D = 1003 exist about 1,010 cycles after the reset.
  task automatic test_delay_raise();
    int raised [2] = '{5, 1};
    int reads;
    int value;
    bring_up(0);
    calibrate_ripple('1, 30000);

    // Fill the whole history with random ripple, so that every word holds samples from before the reset
    progress("delay_raise: history filled with random ripple");
    while (p_now < core_release_p + 4400) @(posedge core_clk);

    // Core reset alone, with the ripple at 0 across it and for 200 ns after it
    progress("delay_raise: core_rst_n alone for 40 ns");
    ripple_mode = RIPPLE_ZERO;
    wait_cycles(60);
    for (int l = 0; l < lane_count; l++) go_lost(l, "");
    pulse_resets(RESET_CORE, '0, 40.0, 0.0, 0.0, 0.0);
    fork
      begin
        #200.0;
        ripple_mode = RIPPLE_RANDOM;
        ripple_amplitude = 128;
      end
    join_none
    fork
      restart_after_core_reset();
      begin
        reg_write(16'h0151, 16'd0);
        cfg_deadzone[5] = 0;
      end
    join

    // Every lane adapts at D = 64 once the bank is ready
    while (p_now < core_release_p + 300) @(posedge core_clk);
    for (int l = 0; l < lane_count; l++) begin
      vote_mode[l] = VOTE_RANDOM;
      vote_amplitude[l] = 56;
      adapt_from[l] = p_now + 2;
    end
    progress("delay_raise: every lane adapts at D = 64 with random votes");
    while (p_now < core_release_p + 400) @(posedge core_clk);

    // Read taps of lane 5 through its first frames at D = 1003
    raise_delay(5, 1003, 0);
    reads = 0;
    while (p_now < core_release_p + 1100) begin
      tap_read(5, 0, reads, value);
      reads++;
    end
    raise_delay(1, 4095, 2);

    // Read every tap of both lanes in turn until well after the samples at D = 4095 exist
    reads = 0;
    while (reads < 2 * TAPS || p_now < core_release_p + 4700) begin
      tap_read(raised[reads % 2], 0, (reads / 2) % TAPS, value);
      reads++;
    end
    progress($sformatf("delay_raise: %0d TAP reads of lanes 5 and 1, the last at cycle %0d after core_rst_n", reads,
                       p_now - core_release_p));
  endtask

  //--------------------------------------------------------------------------
  // Main sequence
  //--------------------------------------------------------------------------

  initial begin : main
    real period;
    check_name[CK_CODE] = "fe_code against the reference, per code";
    check_name[CK_SWAP] = "bin swap timeline fitted and checked";
    check_name[CK_LIVE_WRITE] = "live tap write landed";
    check_name[CK_TAP] = "TAP read against the reference";
    check_name[CK_REGISTER] = "register value";
    check_name[CK_HIST] = "HIST sample";
    check_name[CK_STATUS] = "ring access status";
    check_name[CK_LSTAT] = "LSTAT held bin";
    check_name[CK_SWAPS] = "SWAPS count";
    check_name[CK_SLIP] = "slip counters";
    check_name[CK_RAMP] = "ripple ramp step on fe_code";
    check_name[CK_FLAT] = "fe_code with cleared taps";
    check_name[CK_LATENCY] = "ripple latency sample";
    check_name[CK_FCLK] = "pi_fclk level at lane_clk edges";
    check_name[CK_LAUNCH] = "fe_code launch and pi_fclk capture edges";
    check_name[CK_RESET] = "reset effect or access around a reset";
    check_name[CK_PROTOCOL] = "ring protocol rule";
    check_name[CK_PAUSE] = "swap pause measurement";
    check_name[CK_OVERWRITE] = "R2 overwrite read-back";
    check_name[CK_DRIFT] = "zero-mean drift";
    check_name[CK_ALIGN] = "ALIGN shift of the window";
    check_name[CK_REPLAY] = "no replay or stale data after a reset";
    check_name[CK_LANE_RESET] = "fe_code and pi_fclk during lane reset";
    check_name[CK_LOST_WRITE] = "acknowledged write kept";
    check_name[CK_GROUP] = "fe_code equal across a lane clock group";
    check_name[CK_BOUNDARY] = "held bin at a bin boundary";
    check_name[CK_READBACK] = "held-bin tap read-back";
    check_name[CK_FRESH] = "fe_code blank, then the new stream, per reset";
    check_name[CK_ABANDONED] = "access after an abandoned tap access";
    for (int i = 0; i < check_kinds; i++) check_count[i] = 0;
    for (int i = 0; i < queue_count; i++) read_used[i] = 0;
    for (int l = 0; l < lane_count; l++) begin
      q_count[l] = 0;
      ramp_repeats[l] = 0;
      ramp_drops[l] = 0;
      ramp_repeat_time[l] = 0.0;
      ramp_drop_time[l] = 0.0;
      obs_quiet_until[l] = 0.0;
      lane_reset_assert[l] = -100.0;
      lane_reset_release[l] = 1.0e9;
      cslip_known[l] = 0;
      first_state[l] = FIRST_OFF;
      fresh_state[l] = FRESH_OFF;
      read_lane_pending[l] = 0;
      read_due[l] = NEVER;
      grant_delay[l] = -1;
      grant_delay_votes[l] = 0;
      tap_access_lo[l] = -1;
      tap_access_hi[l] = -1;
      pend_kind[l] = EV_NONE;
      commit_kind[l] = EV_NONE;
      ripple_offset[l] = -20;
      vote_mode[l] = VOTE_ZERO;
      adapt_from[l] = NEVER;
      switch_at[l] = NEVER;
      walk_size[l] = 1;
      walk_bins[l][0] = 0;
      code_mode[l] = CODE_BIN;
      code_bin[l] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d) ^ 64'($urandom());
    if (random_state == 0) random_state = 64'h1234_5678_9abc_def1;
    for (int i = 0; i < bin_count; i++) begin
      for (int j = 0; j < vote_count; j++) permutation[i][j] = j;
      for (int j = 55; j > 0; j--) begin
        int k;
        int t;
        k = int'(rnd() % (j + 1));
        t = permutation[i][j];
        permutation[i][j] = permutation[i][k];
        permutation[i][k] = t;
      end
    end
    permutations_ready = 1;
    progress($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));
    case (test_name)
      "workload", "delay", "swaps", "resets": watchdog_ns = 60000.0;
      "slips": watchdog_ns = 50000.0;
      "bins_reset": watchdog_ns = 40000.0;
      "edges": watchdog_ns = 60000.0;
      "reset_history": watchdog_ns = 40000.0;
      "ring_reset_tap": watchdog_ns = 200000.0;
      "delay_raise": watchdog_ns = 20000.0;
      default: watchdog_ns = 90000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog expired at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "delay": test_delay();
      "swaps": test_swaps();
      "slips": test_slips();
      "resets": test_resets();
      "bins_reset": test_bins_reset();
      "reset_sweep_io": test_reset_sweep(1'b0);
      "reset_sweep_core": test_reset_sweep(1'b1);
      "edges": test_edges();
      "reset_history": test_reset_history();
      "ring_reset_tap": test_ring_reset_tap();
      "delay_raise": test_delay_raise();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(300);
    for (int l = 0; l < lane_count; l++) begin
      if (ref_mode[l] == REF_EXACT && pend_kind[l] != EV_NONE) note($sformatf("lane %0d ends with an open event", l));
    end
    $display("checks run in test %s:", test_name);
    for (int i = 0; i < check_kinds; i++) begin
      if (check_count[i] > 0) $display("  %-44s %0d", check_name[i], check_count[i]);
    end
    $display("  reads left unchecked: %0d, reference suspensions: %0d, swap ties broken by grant delay: %0d, ring time-outs: %0d, notes: %0d",
             unchecked_reads + read_pending, lost_count, tie_breaks, ring_timeouts, notes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks", errors);
    end
    $finish;
  end

endmodule
