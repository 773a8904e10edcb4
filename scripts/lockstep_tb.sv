`timescale 1ns/100fs

// PAIR
// The final RTL against the low-power RTL unless LOCKSTEP_FAST is defined, which takes the low-power
// ECO's RTL against the 90 MHz grade's. The probes of the clock gates read the low-power side of the
// pair, which in the fast pair is the released reference, so that changes in the fast units cannot
// break them.
`ifdef LOCKSTEP_FAST
`define REFERENCE_ENGINE lpeco_cpa_engine
`define CANDIDATE_ENGINE fast_cpa_engine
`define REFERENCE_NAME "low-power ECO"
`define CANDIDATE_NAME "fast"
`define GATED u_reference
`else
`define REFERENCE_ENGINE final_cpa_engine
`define CANDIDATE_ENGINE lp_cpa_engine
`define REFERENCE_NAME "final"
`define CANDIDATE_NAME "low-power"
`define GATED u_candidate
`endif

module lockstep_tb #(
  parameter longint CORE_PERIOD = 64'd133330, // 100 fs steps, a whole number of picoseconds
  parameter int HOST_PERIOD_LOW = 12000,      // ps, range of the random host period
  parameter int HOST_PERIOD_HIGH = 40000
);

  // Every delay here counts in 100 fs. Core events fall on whole picoseconds, host events half a
  // picosecond after one and reset events 0.3 ps after one, so that no two of them ever share a time
  // step and the order in which the simulator runs the loops cannot matter.
  timeunit 100fs;
  timeprecision 100fs;

  // TIMING
  localparam longint CORE_HALF = CORE_PERIOD / 20 * 10;
  localparam int CORE_PERIOD_PS = int'(CORE_PERIOD / 10);
  localparam longint SAMPLE_LEAD = 10;
  localparam longint HOST_EDGE = 5;
  localparam longint RESET_EDGE = 3;

  // LIMITS
  localparam int MAX_MISMATCHES = 20;
  localparam longint HANG_HOST_CYCLES = 4000;

  // REGISTERS
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] RECORD_LENGTH = 8'h0C;
  localparam logic [7:0] RUN_LENGTH = 8'h10;
  localparam logic [7:0] GRID_STEP = 8'h14;
  localparam logic [7:0] PERIOD_NOM = 8'h18;
  localparam logic [7:0] CARRIER_INC = 8'h1C;
  localparam logic [7:0] CARRIER_GAIN = 8'h20;
  localparam logic [7:0] RATE_INC = 8'h24;
  localparam logic [7:0] RATE_NCO_GAIN = 8'h28;
  localparam logic [7:0] SCALE = 8'h2C;
  localparam logic [7:0] GRID_GAIN = 8'h30;
  localparam logic [7:0] PHASE_OFFSET = 8'h34;
  localparam logic [7:0] LOCK_LEVEL = 8'h38;
  localparam logic [7:0] SLIP_COUNT = 8'h3C;
  localparam logic [7:0] DROPPED_COUNT = 8'h40;
  localparam logic [7:0] NORM_CONTROL = 8'h44;
  localparam logic [7:0] NORM_WINDOW = 8'h48;
  localparam logic [7:0] NORM_TARGET = 8'h4C;
  localparam logic [7:0] NORM_GAIN = 8'h50;
  localparam logic [7:0] NORM_PEAK = 8'h54;

  localparam logic [31:0] RUN = 32'd1;
  localparam logic [31:0] LOOP_RESET = 32'd2;
  localparam logic [31:0] ONE = 32'h0001_0000;
  localparam logic [31:0] CARRIER_KP = 32'd200;
  localparam logic [31:0] RATE_KP = 32'd20000;
  localparam logic [31:0] GRID_GAIN_CLOSED = (32'd1 << 16) | 32'd16;
  localparam real TURN = 4294967296.0;
  localparam real PI = 3.14159265358979;

  // DUT PORTS
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [11:0] tone_a = '0;
  logic [11:0] tone_b = '0;
  logic [13:0] adc_sample0 = '0;
  logic [13:0] adc_sample1 = '0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rd_ready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;

  logic reference_reg_ack;
  logic [31:0] reference_reg_rdata;
  logic [63:0] reference_rd_data;
  logic reference_rd_valid;
  logic reference_rd_last;
  logic [8:0] reference_scan_out;

  logic candidate_reg_ack;
  logic [31:0] candidate_reg_rdata;
  logic [63:0] candidate_rd_data;
  logic candidate_rd_valid;
  logic candidate_rd_last;
  logic [8:0] candidate_scan_out;

  `REFERENCE_ENGINE u_reference (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reference_reg_ack),
    .reg_rdata   (reference_reg_rdata),
    .tone_a      (tone_a),
    .tone_b      (tone_b),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_data     (reference_rd_data),
    .rd_valid    (reference_rd_valid),
    .rd_last     (reference_rd_last),
    .rd_ready    (rd_ready),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  `CANDIDATE_ENGINE u_candidate (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (candidate_reg_ack),
    .reg_rdata   (candidate_reg_rdata),
    .tone_a      (tone_a),
    .tone_b      (tone_b),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_data     (candidate_rd_data),
    .rd_valid    (candidate_rd_valid),
    .rd_last     (candidate_rd_last),
    .rd_ready    (rd_ready),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (candidate_scan_out)
  );

  // RUN SETTINGS
  longint unsigned seed = 1;
  int cycle_limit = 100000;
  int reset_gap = 25000;
  longint host_period_ps = 20000;
  longint host_offset_ps = 0;

  // RANDOM NUMBERS
  typedef longint unsigned word64_t;

  word64_t random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % word64_t'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [31:0] random_word();
    return 32'(next_random() >> 32);
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = uniform();
    u2 = uniform();
    if (u1 < 1.0e-12)
      u1 = 1.0e-12;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic int clip(real value, int bits);
    int high;
    int rounded;
    high = (1 << (bits - 1)) - 1;
    if (value > real'(high))
      return high;
    if (value < -real'(high) - 1.0)
      return -high - 1;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    return rounded;
  endfunction

  // COMPARISON
  int mismatch_count = 0;
  int core_cycle = 0;
  longint host_cycle = 0;
  int core_compares = 0;
  longint host_compares = 0;

  function automatic void compare_port(string name, logic [63:0] reference, logic [63:0] candidate, string domain);
    if (reference !== candidate) begin
      if (mismatch_count < MAX_MISMATCHES)
        $display("LOCKSTEP MISMATCH %s at %s edge, core cycle %0d, host cycle %0d, t = %0.3f ns: %s 0x%0h, %s 0x%0h, bits 0x%0h",
                 name, domain, core_cycle, host_cycle, $realtime / 10000.0, `REFERENCE_NAME, reference,
                 `CANDIDATE_NAME, candidate,
                 reference ^ candidate);
      mismatch_count++;
    end
  endfunction

  // Identical unknown bits in both count as equal and any other unknown as a mismatch, which is
  // what !== gives in a four-state simulator; in a two-state one no bit is unknown.
  task automatic compare_ports(string domain);
    compare_port("reg_ack", 64'(reference_reg_ack), 64'(candidate_reg_ack), domain);
    compare_port("reg_rdata", 64'(reference_reg_rdata), 64'(candidate_reg_rdata), domain);
    compare_port("rd_data", reference_rd_data, candidate_rd_data, domain);
    compare_port("rd_valid", 64'(reference_rd_valid), 64'(candidate_rd_valid), domain);
    compare_port("rd_last", 64'(reference_rd_last), 64'(candidate_rd_last), domain);
    compare_port("scan_out", 64'(reference_scan_out), 64'(candidate_scan_out), domain);
  endtask

  // SCENE
  // The settings that the host last wrote, which the core inputs follow.
  real carrier_turns = 0.0;
  real rate_turns = 0.0;
  real interferogram_cycles = 1024.0;
  real burst_centre = 100.0;
  real burst_width = 6.0;
  real burst_amplitude = 3000.0;
  real noise_level = 30.0;
  int record_points = 1024;
  logic [31:0] period_value = ONE;
  logic run_value = 1'b0;
  logic [31:0] grid_gain_value = '0;
  logic [31:0] carrier_gain_value = '0;

  // CORE INPUTS
  typedef enum int {ADC_BURSTS, ADC_NOISE, ADC_ZERO, ADC_EXTREME, ADC_SINE, ADC_CONSTANT} adc_mode_t;
  typedef enum int {TONES_LOCKED, TONES_ZERO, TONES_NOISE, TONES_DETUNED, TONES_FULL} tone_mode_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_STALLS, READY_LOW} ready_mode_t;

  adc_mode_t adc_mode = ADC_BURSTS;
  tone_mode_t tone_mode = TONES_LOCKED;
  ready_mode_t ready_mode = READY_HIGH;
  int segment_end = 0;
  int ready_percent = 50;
  int stall_end = 0;
  real sine_turns = 0.01;
  real sine_amplitude = 1000.0;
  int constant_value = 0;
  real detune = 0.0;
  real tone_b_amplitude = 8.0;

  task automatic next_segment(int cycle);
    int pick;
    segment_end = cycle + between(200, 6000);

    pick = below(100);
    if (pick < 50) adc_mode = ADC_BURSTS;
    else if (pick < 62) adc_mode = ADC_NOISE;
    else if (pick < 74) adc_mode = ADC_ZERO;
    else if (pick < 82) adc_mode = ADC_EXTREME;
    else if (pick < 92) adc_mode = ADC_SINE;
    else adc_mode = ADC_CONSTANT;
    sine_turns = 0.5 * uniform();
    sine_amplitude = 8191.0 * uniform();
    constant_value = between(-8192, 8191);

    pick = below(100);
    if (pick < 55) tone_mode = TONES_LOCKED;
    else if (pick < 70) tone_mode = TONES_ZERO;
    else if (pick < 78) tone_mode = TONES_NOISE;
    else if (pick < 92) tone_mode = TONES_DETUNED;
    else tone_mode = TONES_FULL;
    detune = (uniform() - 0.5) * 0.002;
    tone_b_amplitude = chance(70) ? 8.0 : real'(between(1, 2047));

    pick = below(100);
    if (pick < 40) ready_mode = READY_HIGH;
    else if (pick < 70) ready_mode = READY_RANDOM;
    else if (pick < 90) ready_mode = READY_STALLS;
    else ready_mode = READY_LOW;
    ready_percent = between(5, 95);
  endtask

  function automatic int adc_value(real t);
    real offset;
    real envelope;
    case (adc_mode)
      ADC_BURSTS: begin
        offset = t - burst_centre;
        offset = offset - interferogram_cycles * $floor(offset / interferogram_cycles + 0.5);
        envelope = burst_amplitude * $exp(-0.5 * (offset / burst_width) * (offset / burst_width));
        return clip(envelope * $cos(2.0 * PI * carrier_turns * t) + noise_level * gaussian(), 14);
      end
      ADC_NOISE: return between(-8192, 8191);
      ADC_ZERO: return 0;
      ADC_EXTREME: return chance(50) ? 8191 : -8192;
      ADC_SINE: return clip(sine_amplitude * $cos(2.0 * PI * sine_turns * t), 14);
      default: return constant_value;
    endcase
  endfunction

  task automatic drive_core(int cycle);
    real t;
    t = real'(cycle);
    if (cycle >= segment_end)
      next_segment(cycle);

    adc_sample0 = 14'(adc_value(t));
    adc_sample1 = 14'(adc_value(t + 0.5));

    case (tone_mode)
      TONES_LOCKED: begin
        tone_a = 12'(clip(1200.0 * $cos(2.0 * PI * carrier_turns * t), 12));
        tone_b = 12'(clip(tone_b_amplitude * $cos(2.0 * PI * rate_turns * t), 12));
      end
      TONES_DETUNED: begin
        tone_a = 12'(clip(1200.0 * $cos(2.0 * PI * (carrier_turns + detune) * t), 12));
        tone_b = 12'(clip(tone_b_amplitude * $cos(2.0 * PI * (rate_turns + detune) * t), 12));
      end
      TONES_NOISE: begin
        tone_a = 12'(between(-2048, 2047));
        tone_b = 12'(between(-2048, 2047));
      end
      TONES_FULL: begin
        tone_a = 12'(clip(2047.0 * $cos(2.0 * PI * carrier_turns * t), 12));
        tone_b = 12'(clip(2047.0 * $cos(2.0 * PI * rate_turns * t), 12));
      end
      default: begin
        tone_a = '0;
        tone_b = '0;
      end
    endcase

    case (ready_mode)
      READY_HIGH: rd_ready = 1'b1;
      READY_RANDOM: rd_ready = chance(ready_percent);
      READY_STALLS: begin
        if (cycle >= stall_end) begin
          rd_ready = !rd_ready;
          stall_end = cycle + (rd_ready ? between(1, 400) : between(1, 3000));
        end
      end
      default: rd_ready = 1'b0;
    endcase

    scan_in = 9'(random_word());
  endtask

  // COVERAGE
  int writes_done = 0;
  int reads_done = 0;
  int transfers_cut = 0;
  int run_writes = 0;
  int stop_writes = 0;
  int loop_resets = 0;
  int period_zero_writes = 0;
  int grid_crossings = 0;
  int carrier_crossings = 0;
  int period_crossings = 0;
  int run_starts = 0;
  int run_stops = 0;
  int normalized_runs = 0;
  int core_resets = 0;
  int host_resets = 0;
  int stall_cycles = 0;
  int stalls = 0;
  int beats = 0;
  int pages = 0;
  int slips = 0;
  int overruns = 0;
  int drops = 0;
  int refusals = 0;
  int norm_saturations = 0;
  int interval_saturations = 0;
  int sum_saturations = 0;
  int gain_changes = 0;
  int run_cycles = 0;

  localparam int GATES = 9;
  string gate_name [GATES] = '{"config", "integral", "filter", "fraction", "coefficient", "horner",
                               "wrap", "forward_a5", "forward_a6"};
  int gate_closed [GATES];
  int gate_opened [GATES];
  bit gate_previous [GATES];

  logic [3:0] zero_previous = 4'b1111;
  bit period_minimum_previous = 1'b1;
  bit run_active_previous = 1'b0;
  bit stalled_previous = 1'b0;
  logic [11:0] gain_previous = 12'd1024;

  function automatic logic [GATES-1:0] gate_enables();
    return {`GATED.u_accumulator.a6_enable,
            `GATED.u_accumulator.a5_enable,
            `GATED.g_normalizer.u_normalizer.wrap_enable,
            `GATED.u_farrow.g_cubic.horner_enable,
            `GATED.u_farrow.g_cubic.coefficient_enable,
            `GATED.u_rate_loop.fraction_enable,
            `GATED.u_rate_loop.filter_enable,
            `GATED.u_carrier_loop.integral_enable,
            `GATED.u_reg_bank.config_enable};
  endfunction

  task automatic sample_coverage();
    logic [3:0] zero_now;
    logic [GATES-1:0] enables;
    bit stalled;
    bit period_minimum;

    if (rst_n !== 1'b1)
      return;

    zero_now = {u_reference.u_reg_bank.grid_kp == '0, u_reference.u_reg_bank.grid_ki == '0,
                u_reference.u_reg_bank.carrier_kp == '0, u_reference.u_reg_bank.carrier_ki == '0};
    grid_crossings += $countones(zero_now[3:2] ^ zero_previous[3:2]);
    carrier_crossings += $countones(zero_now[1:0] ^ zero_previous[1:0]);
    zero_previous = zero_now;
    period_minimum = u_reference.u_reg_bank.period_nom == ONE;
    if (period_minimum != period_minimum_previous)
      period_crossings++;
    period_minimum_previous = period_minimum;

    if (u_reference.run_active && !run_active_previous) begin
      run_starts++;
      if (u_reference.en_active)
        normalized_runs++;
    end
    if (!u_reference.run_active && run_active_previous)
      run_stops++;
    run_active_previous = u_reference.run_active;
    run_cycles += int'(u_reference.run_active);

    stalled = reference_rd_valid && !rd_ready;
    if (stalled) stall_cycles++;
    if (stalled && !stalled_previous) stalls++;
    stalled_previous = stalled;
    if (reference_rd_valid && rd_ready) begin
      beats++;
      if (reference_rd_last) pages++;
    end

    slips += int'(u_reference.slip_ahead_event) + int'(u_reference.slip_back_event);
    overruns += int'(u_reference.overrun_event);
    drops += int'(u_reference.dropped_event);
    refusals += int'(u_reference.norm_refused_event);
    norm_saturations += int'(u_reference.norm_sat_event);
    interval_saturations += int'(u_reference.interval_sat_event);
    sum_saturations += int'(u_reference.sum_sat_event);
    if (u_reference.gain != gain_previous)
      gain_changes++;
    gain_previous = u_reference.gain;

    enables = gate_enables();
    for (int gate = 0; gate < GATES; gate++) begin
      if (!enables[gate]) gate_closed[gate]++;
      if (enables[gate] && !gate_previous[gate]) gate_opened[gate]++;
      gate_previous[gate] = enables[gate];
    end
  endtask

  // HOST OPERATIONS
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          gap;      // host cycles before the request
  } operation_t;

  operation_t operations [$];
  int core_resets_planned = -1;
  longint next_issue = 0;

  task automatic queue_write(logic [7:0] address, logic [31:0] data, int gap = 0);
    operation_t operation;
    operation.write = 1'b1;
    operation.address = address;
    operation.data = data;
    operation.gap = gap;
    operations.push_back(operation);
  endtask

  task automatic queue_read(logic [7:0] address, int gap = 0);
    operation_t operation;
    operation.write = 1'b0;
    operation.address = address;
    operation.data = random_word();
    operation.gap = gap;
    operations.push_back(operation);
  endtask

  function automatic int interferogram_host_cycles(real count);
    real cycles;
    cycles = count * interferogram_cycles * (real'(CORE_PERIOD) / 10000.0) / (real'(host_period_ps) / 1000.0);
    return cycles > 20000.0 ? 20000 : int'(cycles) + 1;
  endfunction

  function automatic logic [31:0] window_word(int start, int length);
    return (32'(length) << 16) | 32'(start);
  endfunction

  function automatic logic [31:0] random_gain();
    case (below(8))
      0: return 32'(between(1, 64));
      1: return 32'(between(1, 64)) << 16;
      2: return (32'(between(1, 64)) << 16) | 32'(between(1, 64));
      3: return GRID_GAIN_CLOSED;
      4: return random_word();
      5: return 32'(between(1, 65535)) | (chance(50) ? 32'h0 : 32'(between(1, 65535)) << 16);
      6: return 32'(between(1024, 65535)) << 16;
      default: return (32'(between(1024, 65535)) << 16) | 32'(between(0, 65535));
    endcase
  endfunction

  // Values from 2^31 up reach the grid filter as negative, which it must lift to one cycle a point.
  function automatic logic [31:0] random_period();
    case (below(9))
      0: return 32'h0;
      1: return ONE;
      2: return 32'(between(1, 32'hFFFF));
      3: return ONE + 32'(between(1, 32'hFFFF));
      4: return 32'(between(2, 4)) * ONE;
      5: return ONE + (ONE >> between(1, 3));
      6: return ONE - 32'h1;
      7: return 32'h8000_0000 | random_word();
      default: return ONE + 32'(between(0, 3 * 32'hFFFF));
    endcase
  endfunction

  task automatic note_period(logic [31:0] value);
    period_value = value < ONE ? ONE : value;
    if (value == '0)
      period_zero_writes++;
  endtask

  function automatic logic [31:0] control_word(bit loop_reset);
    return (loop_reset ? LOOP_RESET : 32'd0) | 32'(run_value);
  endfunction

  // The settings of a run in the order of the interface's run sequence, either with no tones or
  // with both tones on the carrier like the workload, and the bursts placed on the grid.
  task automatic plan_setup();
    int length;
    logic [31:0] step;
    logic [31:0] scale;
    logic [31:0] carrier_step;
    real points_per_cycle;
    bit tones;
    int window_start;
    int window_length;

    case (below(8))
      0: length = 32;
      1: length = between(32, 64);
      2: length = between(64, 160);
      3: length = 640;
      4: length = between(160, 1024);
      5: length = between(0, 2000);
      default: length = between(40, 128);
    endcase
    record_points = length < 32 ? 32 : length > 1024 ? 1024 : length;

    case (below(4))
      0, 1: period_value = ONE;
      2: period_value = ONE + 32'(between(1, 32'hFFFF));
      default: period_value = 32'(between(2, 3)) * ONE + 32'(below(2) * between(0, 32'hFFFF));
    endcase
    points_per_cycle = real'(ONE) / real'(period_value);
    interferogram_cycles = real'(record_points) / points_per_cycle;
    burst_centre = interferogram_cycles * uniform();
    burst_width = real'(between(2, 12));
    burst_amplitude = real'(between(200, 8000));
    noise_level = real'(between(0, 60));

    tones = chance(50);
    scale = tones ? (chance(50) ? 32'h0900 : 32'(between(0, 16'h2000))) : 32'h0;
    carrier_turns = tones ? 0.05 + 0.4 * uniform() : 0.0;
    rate_turns = real'(scale) / 4096.0 * carrier_turns + 1.0 / interferogram_cycles;
    carrier_step = 32'($rtoi(carrier_turns * TURN));
    carrier_gain_value = tones ? (chance(70) ? CARRIER_KP : random_gain()) : (chance(70) ? 32'h0 : random_gain());
    grid_gain_value = chance(50) ? 32'h0 : chance(50) ? GRID_GAIN_CLOSED : random_gain();
    step = 32'($rtoi(TURN / real'(record_points) + 0.5));

    queue_write(CARRIER_INC, carrier_step, between(0, 20));
    queue_write(CARRIER_GAIN, carrier_gain_value);
    queue_write(RATE_INC, 32'($rtoi(rate_turns * TURN)));
    queue_write(RATE_NCO_GAIN, tones ? RATE_KP : (chance(70) ? 32'h0 : 32'(between(1, 65535))));
    queue_write(SCALE, scale);
    queue_write(GRID_GAIN, grid_gain_value);
    queue_write(PHASE_OFFSET, chance(70) ? 32'h0 : chance(70) ? 32'(between(-int'(step / 2), int'(step / 2))) : random_word());
    queue_write(LOCK_LEVEL, chance(70) ? 32'd32 : random_word());
    queue_write(RECORD_LENGTH, 32'(length));
    queue_write(GRID_STEP, chance(90) ? step : random_word());
    queue_write(PERIOD_NOM, period_value);
    queue_write(RUN_LENGTH, 32'(chance(80) ? between(0, 3) : between(0, 20)));

    // normalizer window: mostly one that ends 16 points before L, which a run accepts
    window_start = between(0, record_points / 2);
    window_length = between(1, record_points - 16 - window_start);
    case (below(10))
      0: window_length = 0;
      1: window_start = between(record_points - 16, 1023);
      2: begin
        window_start = 0;
        window_length = record_points - 16;
      end
      default: ;
    endcase
    queue_write(NORM_WINDOW, window_word(window_start, window_length));
    queue_write(NORM_TARGET, chance(90) ? 32'(between(100, 30000)) : random_word());
    queue_write(NORM_CONTROL, 32'(chance(70)));
    run_value = 1'b1;
    queue_write(CONTROL, LOOP_RESET);
    queue_write(CONTROL, RUN);
    run_writes++;
    loop_resets++;
  endtask

  task automatic plan_random_write();
    logic [7:0] address;
    logic [31:0] data;
    address = chance(80) ? 8'(below(22) * 4) : 8'(random_word());
    data = random_word();
    if (address[7:2] == CONTROL[7:2])
      run_value = data[0];
    if (address[7:2] == PERIOD_NOM[7:2])
      note_period(data);
    queue_write(address, data, between(0, 200));
  endtask

  // NORM_PEAK exists only in the fast pair, whose reads take it as often as the other two.
  function automatic logic [7:0] watched_register();
`ifdef LOCKSTEP_FAST
    case (below(3))
      0: return STATUS;
      1: return NORM_GAIN;
      default: return NORM_PEAK;
    endcase
`else
    return chance(50) ? STATUS : NORM_GAIN;
`endif
  endfunction

  task automatic plan_next();
    int pick;
    int gap;

    // A core reset loses every setting, so the next plan sets up again.
    if (core_resets != core_resets_planned) begin
      core_resets_planned = core_resets;
      run_value = 1'b0;
      grid_gain_value = '0;
      carrier_gain_value = '0;
      period_value = ONE;
      queue_write(CONTROL, 32'd0, between(0, 40));
      plan_setup();
      return;
    end

    gap = chance(60) ? between(0, 100) : between(0, interferogram_host_cycles(2.5));
    pick = below(100);
    if (pick < 8) begin
      plan_setup();
    end else if (pick < 22) begin
      // grid gains to or from zero, field by field
      if (grid_gain_value != '0 && chance(65))
        grid_gain_value = chance(70) ? 32'h0 : (chance(50) ? grid_gain_value & 32'hFFFF : grid_gain_value & 32'hFFFF_0000);
      else
        grid_gain_value = random_gain();
      queue_write(GRID_GAIN, grid_gain_value, gap);
    end else if (pick < 32) begin
      if (carrier_gain_value != '0 && chance(65))
        carrier_gain_value = chance(70) ? 32'h0 : (chance(50) ? carrier_gain_value & 32'hFFFF : carrier_gain_value & 32'hFFFF_0000);
      else
        carrier_gain_value = chance(50) ? CARRIER_KP : random_gain();
      queue_write(CARRIER_GAIN, carrier_gain_value, gap);
    end else if (pick < 42) begin
      // PERIOD_NOM reaches the filter at a loop reset or a change of L
      note_period(random_period());
      queue_write(PERIOD_NOM, period_value, gap);
      if (chance(50)) begin
        queue_write(CONTROL, control_word(1'b1));
        loop_resets++;
      end else if (chance(50)) begin
        record_points = between(32, 256);
        queue_write(RECORD_LENGTH, 32'(record_points));
      end
      interferogram_cycles = real'(record_points) * real'(period_value) / real'(ONE);
    end else if (pick < 52) begin
      case (below(4))
        0: begin
          run_value = 1'b0;
          stop_writes++;
        end
        1: loop_resets++;
        default: begin
          run_value = 1'b1;
          run_writes++;
        end
      endcase
      queue_write(CONTROL, control_word(pick < 44), gap);
    end else if (pick < 60) begin
      case (below(4))
        0: queue_write(NORM_CONTROL, 32'(chance(50)), gap);
        1: queue_write(NORM_TARGET, chance(80) ? 32'(between(0, 30000)) : random_word(), gap);
        default: queue_write(NORM_WINDOW, chance(70) ? window_word(between(0, record_points / 2), between(0, record_points / 2 - 16))
                                                     : random_word(), gap);
      endcase
      if (chance(30))
        queue_write(NORM_CONTROL, 32'(chance(50)), between(0, interferogram_host_cycles(0.5)));
    end else if (pick < 66) begin
      record_points = chance(80) ? between(32, 200) : between(0, 1100);
      queue_write(RECORD_LENGTH, 32'(record_points), gap);
      record_points = record_points < 32 ? 32 : record_points > 1024 ? 1024 : record_points;
      if (chance(70))
        queue_write(GRID_STEP, 32'($rtoi(TURN / real'(record_points) + 0.5)));
      if (chance(40))
        queue_write(RUN_LENGTH, 32'(between(0, 4)));
      interferogram_cycles = real'(record_points) * real'(period_value) / real'(ONE);
    end else if (pick < 72) begin
      // phase steps beyond one and a half points slip the grid until the offset returns
      queue_write(PHASE_OFFSET, chance(80) ? 32'(between(-4, 4)) * (32'($rtoi(TURN / real'(record_points))) >> 1)
                                           : random_word(), gap);
      if (chance(80))
        queue_write(PHASE_OFFSET, 32'h0, between(0, 300));
    end else if (pick < 76) begin
      case (below(4))
        0: queue_write(CARRIER_INC, random_word(), gap);
        1: queue_write(RATE_INC, random_word(), gap);
        2: queue_write(RATE_NCO_GAIN, chance(50) ? 32'h0 : random_word(), gap);
        default: queue_write(SCALE, random_word(), gap);
      endcase
    end else if (pick < 80) begin
      case (below(3))
        0: queue_write(STATUS, random_word(), gap);
        1: queue_write(SLIP_COUNT, random_word(), gap);
        default: queue_write(DROPPED_COUNT, random_word(), gap);
      endcase
    end else if (pick < 86) begin
      plan_random_write();
    end else begin
      for (int count = between(1, 4); count > 0; count--)
        queue_read(chance(60) ? watched_register() : 8'(below(24) * 4), count == 1 ? gap : 0);
    end
  endtask

  // HOST DRIVER
  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_RELEASE} host_state_t;
  host_state_t host_state = HOST_IDLE;
  operation_t current;
  longint request_cycle = 0;
  bit host_hung = 1'b0;

  // Outside a transfer the request lines carry noise, which the port must not take.
  task automatic drive_host_noise();
    reg_req = 1'b0;
    reg_we = 1'(random_word());
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic host_step();
    logic ack_seen;
    ack_seen = reference_reg_ack;

    if (host_rst_n !== 1'b1) begin
      if (host_state != HOST_IDLE)
        transfers_cut++;
      host_state = HOST_IDLE;
      drive_host_noise();
      return;
    end

    case (host_state)
      HOST_WAIT_ACK: begin
        if (ack_seen === 1'b1) begin
          drive_host_noise();
          host_state = HOST_WAIT_RELEASE;
        end else if (host_cycle - request_cycle > HANG_HOST_CYCLES) begin
          host_hung = 1'b1;
        end
      end
      HOST_WAIT_RELEASE: begin
        if (ack_seen === 1'b0) begin
          if (current.write)
            writes_done++;
          else
            reads_done++;
          host_state = HOST_IDLE;
          next_issue = host_cycle + 1;
        end else if (host_cycle - request_cycle > HANG_HOST_CYCLES) begin
          host_hung = 1'b1;
        end
      end
      default: begin
        if (core_resets != core_resets_planned) begin
          operations.delete();
          next_issue = host_cycle;
        end
        if (operations.size() == 0 && host_cycle >= next_issue)
          plan_next();
        if (operations.size() != 0 && host_cycle >= next_issue + longint'(operations[0].gap)) begin
          current = operations.pop_front();
          reg_req = 1'b1;
          reg_we = current.write;
          reg_addr = current.address;
          reg_wdata = current.data;
          request_cycle = host_cycle;
          host_state = HOST_WAIT_ACK;
        end else if (chance(20)) begin
          drive_host_noise();
        end
      end
    endcase
  endtask

  // LOOPS
  bit settled = 1'b0;
  bit core_done = 1'b0;

  task automatic core_loop();
    longint now;
    longint rise;
    now = 0;
    for (core_cycle = 0; core_cycle < cycle_limit; core_cycle++) begin
      rise = (longint'(core_cycle) + 1) * CORE_PERIOD;
      #(rise - CORE_HALF - now);
      now = rise - CORE_HALF;
      clk = 1'b0;
      drive_core(core_cycle);

      #(rise - SAMPLE_LEAD - now);
      now = rise - SAMPLE_LEAD;
      compare_ports("clk");
      core_compares++;
      sample_coverage();

      #(rise - now);
      now = rise;
      clk = 1'b1;

      if (mismatch_count >= MAX_MISMATCHES || host_hung)
        return;
    end
    core_done = 1'b1;
  endtask

  task automatic host_loop();
    longint now;
    longint rise;
    longint half;
    now = 0;
    half = (host_period_ps / 2) * 10;
    for (host_cycle = 0; ; host_cycle++) begin
      rise = (host_offset_ps + (host_cycle + 1) * host_period_ps) * 10 + HOST_EDGE;
      #(rise - half - now);
      now = rise - half;
      host_clk = 1'b0;
      host_step();

      #(rise - SAMPLE_LEAD - now);
      now = rise - SAMPLE_LEAD;
      compare_ports("host_clk");
      host_compares++;

      #(rise - now);
      now = rise;
      host_clk = 1'b1;
    end
  endtask

  // Resets fall at random times in either clock's cycle. A host reset is held for more than one host
  // cycle, which the interface asks for. Both resets start high and fall at time 0, so that every
  // register with a reset is cleared by an edge, whatever value the simulator gave it first.
  task automatic reset_loop();
    longint gap;
    longint length;
    int kind;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(longint'(6) * CORE_PERIOD + longint'(6) * host_period_ps * 10 + RESET_EDGE);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    forever begin
      gap = longint'(between(reset_gap / 4, 2 * reset_gap)) * CORE_PERIOD + longint'(below(CORE_PERIOD_PS)) * 10;
      #(gap);
      kind = below(10);
      if (kind < 5) begin
        core_resets++;
        rst_n = 1'b0;
        length = longint'(between(1, 40)) * CORE_PERIOD + longint'(below(CORE_PERIOD_PS)) * 10;
      end else if (kind < 9) begin
        host_resets++;
        host_rst_n = 1'b0;
        length = host_period_ps * 10 * longint'(between(2, 20)) + longint'(below(int'(host_period_ps))) * 10;
      end else begin
        core_resets++;
        host_resets++;
        rst_n = 1'b0;
        #(longint'(below(int'(host_period_ps * 3))) * 10);
        host_rst_n = 1'b0;
        length = host_period_ps * 10 * longint'(between(2, 10));
      end
      #(length);
      if (chance(50)) begin
        rst_n = 1'b1;
        #(longint'(below(int'(host_period_ps * 3))) * 10);
        host_rst_n = 1'b1;
      end else begin
        host_rst_n = 1'b1;
        #(longint'(below(int'(host_period_ps * 3))) * 10);
        rst_n = 1'b1;
      end
    end
  endtask

  // REPORT
  task automatic report();
    string gates;
    bit passed;
    gates = "";
    for (int gate = 0; gate < GATES; gate++)
      gates = {gates, $sformatf(" %s=%0d/%0d", gate_name[gate], gate_closed[gate], gate_opened[gate])};
    passed = core_done && !host_hung && mismatch_count == 0;

    $display("LOCKSTEP SEED seed=%0d cycles=%0d host_cycles=%0d compared=%0d host_compared=%0d mismatches=%0d completed=%0d",
             seed, core_cycle, host_cycle, core_compares, host_compares, mismatch_count, core_done && !host_hung);
    $display("LOCKSTEP STIMULUS seed=%0d writes=%0d reads=%0d cut=%0d run_writes=%0d stop_writes=%0d loop_resets=%0d period_zero_writes=%0d grid_gain_crossings=%0d carrier_gain_crossings=%0d period_crossings=%0d core_resets=%0d host_resets=%0d stalls=%0d stall_cycles=%0d",
             seed, writes_done, reads_done, transfers_cut, run_writes, stop_writes, loop_resets, period_zero_writes,
             grid_crossings, carrier_crossings, period_crossings, core_resets, host_resets, stalls, stall_cycles);
    $display("LOCKSTEP ACTIVITY seed=%0d run_cycles=%0d run_starts=%0d run_stops=%0d normalized_runs=%0d gain_changes=%0d beats=%0d pages=%0d slips=%0d overruns=%0d drops=%0d refusals=%0d norm_sat=%0d interval_sat=%0d sum_sat=%0d",
             seed, run_cycles, run_starts, run_stops, normalized_runs, gain_changes, beats, pages, slips, overruns, drops, refusals,
             norm_saturations, interval_saturations, sum_saturations);
    $display("LOCKSTEP GATES seed=%0d%s", seed, gates);
    if (host_hung)
      $display("LOCKSTEP HANG a host transfer got no acknowledge in %0d host cycles, host cycle %0d", HANG_HOST_CYCLES, host_cycle);
    if (passed) begin
      $display("LOCKSTEP RESULT PASS seed=%0d", seed);
    end else begin
      $display("LOCKSTEP RESULT FAIL seed=%0d", seed);
      $fatal(1, "lockstep seed %0d failed", seed);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("reset_gap=%d", reset_gap));
    random_state ^= seed * 64'hD1B5_4A32_D192_ED03;
    for (int count = 0; count < 8; count++)
      void'(next_random());

    case (below(4))
      0: host_period_ps = 20000;
      1: host_period_ps = 19999;
      default: host_period_ps = longint'(between(HOST_PERIOD_LOW, HOST_PERIOD_HIGH));
    endcase
    void'($value$plusargs("host_period_ps=%d", host_period_ps));
    host_offset_ps = longint'(below(int'(host_period_ps)));
    foreach (gate_previous[gate]) gate_previous[gate] = 1'b1;

    $display("lockstep seed %0d: %0d core cycles, host period %0d ps at %0d ps, reset gap %0d cycles",
             seed, cycle_limit, host_period_ps, host_offset_ps, reset_gap);
    settled = 1'b1;
    core_loop();
    report();
    $finish;
  end

  initial begin
    wait (settled);
    host_loop();
  end

  initial begin
    wait (settled);
    reset_loop();
  end

endmodule
