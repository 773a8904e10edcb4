`timescale 1ns/1ps

module cpa_engine_tb;

  // SIZES
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_OPS = 4096;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_PAGES = 1024;
  localparam int MAX_REFERENCE = 1024;
  localparam int MAX_ERRORS = 20;

  // TIMING
  localparam longint HOST_RESET_EDGES = 4;
  localparam longint HOST_PERIOD_MIN_PS = 10000;
  localparam longint HOST_PERIOD_MAX_PS = 40000;
  localparam int CORE_MARGIN = 2000;             // core cycles after the case for late ops
  localparam int BYPASS_RESET_START = 2;          // core cycles after scan_mode rises
  localparam int BYPASS_RESET_END = 4;
  localparam int BYPASS_MODE_END = 8;

  // PROPERTY FLAGS
  localparam int CHECK_EVEN_PHASE = 0;
  localparam int CHECK_CENTRE = 1;
  localparam int CHECK_FIRST_CHANGE = 2;
  localparam int CHECK_READ_FIELD = 3;
  localparam int CHECK_SCAN_BYPASS = 4;
  localparam int CHECK_PAGE_PEAK = 5;

  // REGISTERS
  localparam logic [7:0] ADDR_RECORD_LENGTH = 8'h0C;
  localparam int RESET_RECORD_LENGTH = 1024;

  // DUT
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [11:0] tone_a = '0;
  logic [11:0] tone_b = '0;
  logic [13:0] adc_sample0 = '0;
  logic [13:0] adc_sample1 = '0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] rd_data;
  logic rd_valid;
  logic rd_last;
  logic rd_ready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cpa_engine dut (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tone_a      (tone_a),
    .tone_b      (tone_b),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_last     (rd_last),
    .rd_ready    (rd_ready),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE FILES
  logic [55:0] core_words [0:MAX_CYCLES-1];
  logic [107:0] op_words [0:MAX_OPS-1];
  logic [63:0] window_words [0:MAX_WINDOWS-1];
  logic [67:0] expect_words [0:MAX_BEATS-1];
  logic [67:0] reference_words [0:MAX_REFERENCE-1];
  logic [31:0] meta_words [0:7];
  logic [31:0] check_words [0:15];
  logic [99:0] peak_words [0:MAX_PAGES-1];

  string case_name = "";
  string case_dir = "";
  real period_ns = 13.333;
  longint period_ps = 13333;
  longint host_half_ps = 0;                       // host period in half picoseconds
  longint host_offset_ps = 0;

  int cycle_count = 0;
  int op_count = 0;
  int window_count = 0;
  int expect_count = 0;
  int reference_count = 0;
  int peak_count = 0;
  bit length_allowed [0:1024];

  // RESULTS
  int error_count = 0;
  int beat_count = 0;
  int reads_checked = 0;
  int page_count = 0;
  int beat_in_page = 0;
  int page_first_cycle [0:MAX_PAGES-1];

  // HOST PLAYER STATE
  typedef enum int {OP_IDLE, OP_WAIT_ACK, OP_WAIT_RELEASE} op_state_t;
  op_state_t op_state = OP_IDLE;
  int op_index = 0;
  longint op_completed_edge = -1;
  logic [31:0] op_result = '0;
  bit host_armed = 1'b0;

  // CORE STATE
  bit core_armed = 1'b0;
  bit beat_held = 1'b0;
  logic [64:0] held_beat = '0;
  logic [55:0] core_word = '0;

  // PROPERTY STATE
  real phase_previous = 0.0;
  longint centre_best = 0;
  int centre_index = 0;
  int change_index = -1;
  int even_pages = 0;
  int centre_pages = 0;
  int field_reads = 0;
  bit change_seen_page = 1'b0;
  longint page_peak = 0;
  int peak_index = 0;

  // HELD READ DATA
  logic [31:0] rdata_previous = '0;
  logic ack_previous = 1'b0;
  bit host_reset_since_sample = 1'b1;

  // SCAN MODE RESET
  typedef enum int {BYPASS_IDLE, BYPASS_WRITE, BYPASS_SCAN, BYPASS_READ, BYPASS_DONE} bypass_state_t;
  bypass_state_t bypass_state = BYPASS_IDLE;
  int bypass_cycle = 0;
  int bypass_first_op = -1;
  bit bypass_reset = 1'b0;

  function automatic void report_error(string message);
    if (error_count < MAX_ERRORS)
      $display("ERROR %s", message);
    error_count++;
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit check_flag(int flag);
    return check_words[0][flag];
  endfunction

  function automatic int clamp_length(logic [15:0] value);
    if (value < 32)
      return 32;
    if (value > 1024)
      return 1024;
    return int'(value);
  endfunction

  // CASE LOADING
  task automatic load_case();
    if (!$value$plusargs("case=%s", case_name)) begin
      report_error("no +case=NAME given");
      return;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    case_dir = {"tests/cases/", case_name, "/"};

    foreach (core_words[i]) core_words[i] = '1;
    foreach (op_words[i]) op_words[i] = '1;
    foreach (window_words[i]) window_words[i] = '1;
    foreach (expect_words[i]) expect_words[i] = '1;
    foreach (reference_words[i]) reference_words[i] = '1;
    foreach (meta_words[i]) meta_words[i] = '1;
    foreach (check_words[i]) check_words[i] = '1;

    if (!file_exists({case_dir, "meta.hex"}) || !file_exists({case_dir, "core.hex"}) ||
        !file_exists({case_dir, "ops.hex"}) || !file_exists({case_dir, "host_reset.hex"}) ||
        !file_exists({case_dir, "expect.hex"}) || !file_exists({case_dir, "check.hex"})) begin
      report_error($sformatf("case folder %s is incomplete", case_dir));
      return;
    end
    $readmemh({case_dir, "meta.hex"}, meta_words);
    $readmemh({case_dir, "core.hex"}, core_words);
    $readmemh({case_dir, "ops.hex"}, op_words);
    $readmemh({case_dir, "host_reset.hex"}, window_words);
    $readmemh({case_dir, "expect.hex"}, expect_words);
    $readmemh({case_dir, "check.hex"}, check_words);

    // meta and check words
    for (int i = 6; i < 8; i++)
      if (meta_words[i] !== '0)
        report_error($sformatf("meta.hex line %0d is not zero", i));
    host_half_ps = longint'(meta_words[4]);
    host_offset_ps = longint'(meta_words[5]);
    if ($isunknown({meta_words[4], meta_words[5]}) || host_half_ps < 2 * HOST_PERIOD_MIN_PS ||
        host_half_ps > 2 * HOST_PERIOD_MAX_PS || host_offset_ps >= host_half_ps / 2)
      report_error($sformatf("meta.hex gives a host clock of %0d half ps at %0d ps", meta_words[4], meta_words[5]));
    for (int i = check_flag(CHECK_SCAN_BYPASS) ? 15 : 12; i < 16; i++)
      if (check_words[i] !== '0)
        report_error($sformatf("check.hex line %0d is not zero", i));
    if (check_flag(CHECK_SCAN_BYPASS) && check_words[12] > 32'hFF)
      report_error($sformatf("check.hex gives address 0x%08h for the scan mode reset", check_words[12]));
    cycle_count = int'(meta_words[0]);
    if (cycle_count <= 4 || cycle_count > MAX_CYCLES)
      report_error($sformatf("meta.hex gives %0d core cycles", cycle_count));

    // ops
    op_count = -1;
    for (int i = 0; i < MAX_OPS; i++) begin
      if (op_words[i][107:104] == 4'd0) begin
        op_count = i;
        break;
      end
      if (op_words[i][107:104] > 4'd3) begin
        report_error($sformatf("ops.hex line %0d has kind %0d", i, op_words[i][107:104]));
        break;
      end
    end
    if (op_count < 0)
      report_error("ops.hex has no end line");

    // host reset windows
    window_count = -1;
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      if (window_words[i] === '0) begin
        window_count = i;
        break;
      end
      if (window_words[i][63:32] >= window_words[i][31:0]) begin
        report_error($sformatf("host_reset.hex line %0d is not a window", i));
        break;
      end
    end
    if (window_count < 0)
      report_error("host_reset.hex has no end line");

    // expected beats
    expect_count = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (expect_words[i] === '0) begin
        expect_count = i;
        break;
      end
      if (expect_words[i][67:65] !== 3'b001) begin
        report_error($sformatf("expect.hex line %0d is not a beat", i));
        break;
      end
    end
    if (expect_count < 0)
      report_error("expect.hex has no end line");

    // reference page
    if (check_flag(CHECK_FIRST_CHANGE)) begin
      if (!file_exists({case_dir, "reference.hex"})) begin
        report_error("reference.hex is missing");
      end else begin
        $readmemh({case_dir, "reference.hex"}, reference_words);
        reference_count = -1;
        for (int i = 0; i < MAX_REFERENCE; i++) begin
          if (reference_words[i] === '0) begin
            reference_count = i;
            break;
          end
          if (reference_words[i][67:65] !== 3'b001) begin
            report_error($sformatf("reference.hex line %0d is not a beat", i));
            break;
          end
        end
        if (reference_count <= 0)
          report_error("reference.hex has no beats or no end line");
      end
    end

    // page peaks
    if (check_flag(CHECK_PAGE_PEAK)) begin
      foreach (peak_words[i]) peak_words[i] = '1;
      if (!file_exists({case_dir, "peak.hex"})) begin
        report_error("peak.hex is missing");
      end else begin
        $readmemh({case_dir, "peak.hex"}, peak_words);
        peak_count = -1;
        for (int i = 0; i < MAX_PAGES; i++) begin
          if (peak_words[i] === '0) begin
            peak_count = i;
            break;
          end
          if (peak_words[i][99:96] !== 4'h1 || peak_words[i][63:32] > peak_words[i][31:0] ||
              (i > 0 && peak_words[i][95:64] <= peak_words[i-1][95:64])) begin
            report_error($sformatf("peak.hex line %0d is not a page range", i));
            break;
          end
        end
        if (peak_count <= 0)
          report_error("peak.hex has no pages or no end line");
      end
    end

    // record lengths the host can set
    foreach (length_allowed[i]) length_allowed[i] = 1'b0;
    length_allowed[RESET_RECORD_LENGTH] = 1'b1;
    for (int i = 0; i < op_count; i++)
      if (op_words[i][107:104] == 4'd1 && op_words[i][71:64] == ADDR_RECORD_LENGTH)
        length_allowed[clamp_length(op_words[i][47:32])] = 1'b1;

    foreach (page_first_cycle[i]) page_first_cycle[i] = -1;

    $display("case %s: %0d core cycles, %0d ops, %0d host resets, %0d beats, clock %0d ps, host clock %0.1f ps at %0d ps",
             case_name, cycle_count, op_count, window_count, expect_count, period_ps,
             real'(host_half_ps) / 2.0, host_offset_ps);
  endtask

  // HOST SIDE
  function automatic bit host_reset_low(longint edge_index);
    if (edge_index < HOST_RESET_EDGES)
      return 1'b1;
    for (int i = 0; i < window_count; i++)
      if (edge_index >= longint'(window_words[i][63:32]) && edge_index < longint'(window_words[i][31:0]))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drive_idle();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic finish_op(bit interrupted);
    logic [3:0] kind;
    logic [7:0] address;
    logic [31:0] expected;
    kind = op_words[op_index][107:104];
    address = op_words[op_index][71:64];
    expected = op_words[op_index][31:0];
    if (!interrupted) begin
      if (kind == 4'd2) begin
        reads_checked++;
        if (op_result !== expected && bypass_first_op >= 0 && op_index >= bypass_first_op)
          report_error($sformatf("read %0d at 0x%02h around the reset in scan mode gave 0x%08h, expected 0x%08h",
                                 op_index, address, op_result, expected));
        else if (op_result !== expected)
          report_error($sformatf("read %0d at 0x%02h gave 0x%08h, expected 0x%08h",
                                 op_index, address, op_result, expected));
        if (check_flag(CHECK_READ_FIELD) && op_index >= int'(check_words[8]) &&
            address == check_words[9][7:0]) begin
          field_reads++;
          if ((op_result & check_words[10]) !== check_words[11])
            report_error($sformatf("read %0d at 0x%02h gave 0x%08h, field 0x%08h must be 0x%08h",
                                   op_index, address, op_result, check_words[10], check_words[11]));
        end
      end else if (kind == 4'd1 && op_result !== '0) begin
        report_error($sformatf("write %0d at 0x%02h returned 0x%08h instead of zero",
                               op_index, address, op_result));
      end
    end
    op_index++;
    op_state = OP_IDLE;
  endtask

  task automatic host_falling_edge(longint edge_index);
    logic ack_seen;
    logic [31:0] rdata_seen;
    bit reset_low;
    bit reset_fell;

    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
    reset_low = host_reset_low(edge_index);
    reset_fell = reset_low && host_rst_n === 1'b1;

    host_clk = 1'b0;
    host_rst_n = !reset_low;
    if (!reset_low)
      host_armed = 1'b1;
    else
      host_reset_since_sample = 1'b1;

    // interrupted op
    if (reset_fell && op_state != OP_IDLE) begin
      drive_idle();
      finish_op(1'b1);
      op_completed_edge = edge_index;
      return;
    end

    case (op_state)
      OP_WAIT_ACK:
        if (ack_seen === 1'b1) begin
          op_result = rdata_seen;
          drive_idle();
          op_state = OP_WAIT_RELEASE;
        end
      OP_WAIT_RELEASE:
        if (ack_seen === 1'b0) begin
          finish_op(1'b0);
          op_completed_edge = edge_index;
        end
      default:
        if (op_index < op_count && op_completed_edge < edge_index && !reset_low &&
            edge_index >= longint'(op_words[op_index][103:72])) begin
          reg_addr = op_words[op_index][71:64];
          reg_we = op_words[op_index][107:104] == 4'd1;
          reg_wdata = reg_we ? op_words[op_index][63:32] : '0;
          reg_req = 1'b1;
          op_state = OP_WAIT_ACK;
        end
    endcase
  endtask

  task automatic check_unknown(string where);
    if (core_armed && $isunknown({rd_valid, rd_last}))
      report_error($sformatf("rd_valid or rd_last unknown at the %s edge, t = %0t", where, $time));
    if (host_armed && $isunknown(reg_ack))
      report_error($sformatf("reg_ack unknown at the %s edge, t = %0t", where, $time));
  endtask

  // reg_rdata may change only at the edge at which reg_ack rises, or in a host reset.
  task automatic check_read_data();
    if (host_armed && !host_reset_since_sample && reg_rdata !== rdata_previous &&
        !(ack_previous === 1'b0 && reg_ack === 1'b1))
      report_error($sformatf("reg_rdata changed from 0x%08h to 0x%08h with reg_ack %b, t = %0t",
                             rdata_previous, reg_rdata, reg_ack, $time));
    rdata_previous = reg_rdata;
    ack_previous = reg_ack;
    host_reset_since_sample = 1'b0;
  endtask

  // A period of an odd number of half picoseconds alternates between its two neighbours, so that
  // the host clock can stay locked to 1.5 core periods.
  function automatic longint host_rise_ps(longint edge_index);
    return host_offset_ps + ((edge_index + 1) * host_half_ps) / 2;
  endfunction

  task automatic host_loop();
    longint now_ps;
    longint edge_time;
    now_ps = 0;
    for (longint edge_index = 0; ; edge_index++) begin
      edge_time = host_rise_ps(edge_index) - host_half_ps / 4;
      #((edge_time - now_ps) / 1000.0);
      now_ps = edge_time;
      host_falling_edge(edge_index);

      edge_time = host_rise_ps(edge_index) - 1;
      #((edge_time - now_ps) / 1000.0);
      now_ps = edge_time;
      check_unknown("host");
      check_read_data();

      edge_time = edge_time + 1;
      #((edge_time - now_ps) / 1000.0);
      now_ps = edge_time;
      host_clk = 1'b1;
    end
  endtask

  // READOUT PROPERTIES
  function automatic real beat_phase(logic [63:0] data);
    real in_phase;
    real quadrature;
    in_phase = real'($signed(data[31:0]));
    quadrature = real'($signed(data[63:32]));
    return $atan2(quadrature, in_phase) / (2.0 * 3.14159265358979);
  endfunction

  function automatic real wrap_turns(real value);
    real wrapped;
    wrapped = value - $floor(value + 0.5);
    return wrapped;
  endfunction

  function automatic longint beat_magnitude(logic [63:0] data);
    longint in_phase;
    longint quadrature;
    in_phase = longint'($signed(data[31:0]));
    quadrature = longint'($signed(data[63:32]));
    if (in_phase < 0) in_phase = -in_phase;
    if (quadrature < 0) quadrature = -quadrature;
    return in_phase + quadrature;
  endfunction

  task automatic page_properties(logic [63:0] data, logic last);
    real phase;
    real deviation;
    real expected_advance;
    real tolerance;
    longint magnitude;

    // even phase advance
    if (check_flag(CHECK_EVEN_PHASE) && page_count < 32 && check_words[1][page_count]) begin
      phase = beat_phase(data);
      expected_advance = real'(check_words[2]) / 4294967296.0;
      tolerance = real'(check_words[3]) / 4294967296.0;
      if (beat_in_page > 0) begin
        deviation = wrap_turns(phase - phase_previous - expected_advance);
        if (deviation > tolerance || deviation < -tolerance)
          report_error($sformatf("page %0d point %0d advances %.5f turn, expected %.5f within %.5f",
                                 page_count, beat_in_page, wrap_turns(phase - phase_previous),
                                 expected_advance, tolerance));
      end
      phase_previous = phase;
      if (last)
        even_pages++;
    end

    // centreburst index
    if (check_flag(CHECK_CENTRE) && page_count < 32 && check_words[4][page_count]) begin
      magnitude = beat_magnitude(data);
      if (beat_in_page == 0 || magnitude > centre_best) begin
        centre_best = magnitude;
        centre_index = beat_in_page;
      end
      if (last) begin
        centre_pages++;
        if (centre_index != int'(check_words[5]))
          report_error($sformatf("page %0d has its centreburst at point %0d, expected %0d",
                                 page_count, centre_index, check_words[5]));
      end
    end

    // largest |I| + |Q| of the page against its range
    if (check_flag(CHECK_PAGE_PEAK)) begin
      magnitude = beat_magnitude(data);
      if (beat_in_page == 0 || magnitude > page_peak)
        page_peak = magnitude;
      if (last && peak_index < peak_count && int'(peak_words[peak_index][95:64]) == page_count) begin
        if (page_peak < longint'(peak_words[peak_index][63:32]) || page_peak > longint'(peak_words[peak_index][31:0]))
          report_error($sformatf("page %0d peaks at %0d, outside %0d to %0d", page_count, page_peak,
                                 peak_words[peak_index][63:32], peak_words[peak_index][31:0]));
        else
          $display("page %0d peaks at %0d, within %0d to %0d", page_count, page_peak,
                   peak_words[peak_index][63:32], peak_words[peak_index][31:0]);
        peak_index++;
      end
    end

    // first point changed by the phase step
    if (check_flag(CHECK_FIRST_CHANGE) && page_count == int'(check_words[6])) begin
      if (beat_in_page >= reference_count) begin
        report_error($sformatf("page %0d is longer than its reference", page_count));
      end else if (change_index < 0 && {last, data} !== reference_words[beat_in_page][64:0]) begin
        change_index = beat_in_page;
      end
      if (last) begin
        change_seen_page = 1'b1;
        if (change_index != int'(check_words[7]))
          report_error($sformatf("the phase step first changes point %0d, expected %0d",
                                 change_index, check_words[7]));
      end
    end
  endtask

  // CORE SIDE
  task automatic take_beat(int cycle);
    logic [64:0] beat;
    beat = {rd_last, rd_data};

    if (beat_count >= expect_count) begin
      report_error($sformatf("extra beat %0d at cycle %0d: last %b Q 0x%08h I 0x%08h",
                             beat_count, cycle, rd_last, rd_data[63:32], rd_data[31:0]));
    end else if (beat !== expect_words[beat_count][64:0]) begin
      report_error($sformatf("beat %0d (page %0d point %0d) at cycle %0d: last %b Q 0x%08h I 0x%08h, expected last %b Q 0x%08h I 0x%08h",
                             beat_count, page_count, beat_in_page, cycle, rd_last, rd_data[63:32],
                             rd_data[31:0], expect_words[beat_count][64],
                             expect_words[beat_count][63:32], expect_words[beat_count][31:0]));
    end
    beat_count++;

    if (beat_in_page == 0 && page_count < MAX_PAGES)
      page_first_cycle[page_count] = cycle;
    page_properties(rd_data, rd_last);
    beat_in_page++;

    if (rd_last === 1'b1) begin
      if (beat_in_page > RESET_RECORD_LENGTH || !length_allowed[beat_in_page])
        report_error($sformatf("page %0d has %0d beats, which no record length gives",
                               page_count, beat_in_page));
      page_count++;
      beat_in_page = 0;
    end else if (beat_in_page > RESET_RECORD_LENGTH) begin
      report_error($sformatf("page %0d runs past %0d beats without rd_last", page_count, RESET_RECORD_LENGTH));
      beat_in_page = 0;
    end
  endtask

  task automatic sample_readout(int cycle);
    check_unknown("clk");

    // back-pressure
    if (beat_held && rst_n === 1'b1 && (rd_valid !== 1'b1 || {rd_last, rd_data} !== held_beat))
      report_error($sformatf("beat %0d changed or was withdrawn before it was taken, cycle %0d",
                             beat_count, cycle));
    beat_held = core_armed && rst_n === 1'b1 && rd_valid === 1'b1 && rd_ready === 1'b0;
    held_beat = {rd_last, rd_data};

    // a core reset loses the beats not yet taken
    if (rst_n !== 1'b1 && beat_in_page != 0)
      beat_in_page = 0;

    if (core_armed && rst_n === 1'b1 && rd_valid === 1'b1 && rd_ready === 1'b1)
      take_beat(cycle);
  endtask

  task automatic apply_core(int cycle);
    if (cycle < cycle_count) begin
      core_word = core_words[cycle];
      if (core_word[55:54] !== 2'b00)
        report_error($sformatf("core.hex has no line %0d", cycle));
    end
    rst_n = core_word[53] && !bypass_reset;
    rd_ready = core_word[52];
    adc_sample1 = core_word[51:38];
    adc_sample0 = core_word[37:24];
    tone_b = core_word[23:12];
    tone_a = core_word[11:0];
    if (rst_n === 1'b1)
      core_armed = 1'b1;
  endtask

  // SCAN MODE RESET
  function automatic bit ops_done();
    return op_index >= op_count && op_state == OP_IDLE;
  endfunction

  task automatic queue_op(logic [3:0] kind, logic [7:0] address, logic [31:0] data, logic [31:0] expected);
    if (op_count + 1 >= MAX_OPS) begin
      report_error("no room for the ops of the scan mode reset");
      return;
    end
    op_words[op_count] = {kind, 32'd0, address, data, expected};
    op_count++;
    op_words[op_count] = '0;
  endtask

  // After the case, a register is written and read back, then rst_n is pulsed with scan_mode high,
  // which must reset the core without its synchronizer. scan_mode stays high until the synchronizer
  // has released, so that lowering it cannot reset the core a second time.
  task automatic scan_bypass_step(int cycle);
    case (bypass_state)
      BYPASS_IDLE:
        if (ops_done() && beat_count >= expect_count && rd_valid === 1'b0) begin
          bypass_first_op = op_count;
          queue_op(4'd1, check_words[12][7:0], check_words[13], '0);
          queue_op(4'd2, check_words[12][7:0], '0, check_words[13]);
          bypass_state = BYPASS_WRITE;
        end
      BYPASS_WRITE:
        if (ops_done()) begin
          $display("scan mode reset at cycle %0d", cycle);
          scan_mode = 1'b1;
          bypass_cycle = 0;
          bypass_state = BYPASS_SCAN;
        end
      BYPASS_SCAN: begin
        bypass_cycle++;
        bypass_reset = bypass_cycle >= BYPASS_RESET_START && bypass_cycle < BYPASS_RESET_END;
        rst_n = core_word[53] && !bypass_reset;
        if (bypass_cycle == BYPASS_MODE_END) begin
          scan_mode = 1'b0;
          queue_op(4'd2, check_words[12][7:0], '0, check_words[14]);
          bypass_state = BYPASS_READ;
        end
      end
      BYPASS_READ:
        if (ops_done())
          bypass_state = BYPASS_DONE;
      default: ;
    endcase
  endtask

  task automatic core_loop();
    longint now_ps;
    longint edge_time;
    now_ps = 0;
    for (int cycle = 0; ; cycle++) begin
      edge_time = longint'(cycle) * period_ps + period_ps - period_ps / 2;
      #((edge_time - now_ps) / 1000.0);
      now_ps = edge_time;
      clk = 1'b0;
      apply_core(cycle);
      if (check_flag(CHECK_SCAN_BYPASS) && cycle >= cycle_count)
        scan_bypass_step(cycle);

      edge_time = longint'(cycle) * period_ps + period_ps - 1;
      #((edge_time - now_ps) / 1000.0);
      now_ps = edge_time;
      sample_readout(cycle);

      edge_time = edge_time + 1;
      #((edge_time - now_ps) / 1000.0);
      now_ps = edge_time;
      clk = 1'b1;

      if (error_count >= MAX_ERRORS)
        break;
      if (cycle + 1 >= cycle_count && ops_done() &&
          (!check_flag(CHECK_SCAN_BYPASS) || bypass_state == BYPASS_DONE))
        break;
      if (cycle + 1 >= cycle_count + CORE_MARGIN) begin
        report_error($sformatf("watchdog: op %0d of %0d not finished %0d cycles after the case",
                               op_index, op_count, CORE_MARGIN));
        break;
      end
    end
  endtask

  // VERDICT
  task automatic final_checks();
    int first_page;
    int pages;
    longint cycles;
    real figure;

    if (beat_count < expect_count)
      report_error($sformatf("%0d of %0d expected beats came", beat_count, expect_count));
    if (beat_held)
      report_error("a beat was still waiting at the end");

    if (check_flag(CHECK_EVEN_PHASE) && even_pages != $countones(check_words[1]))
      report_error($sformatf("%0d of %0d pages were drained for the phase advance check",
                             even_pages, $countones(check_words[1])));
    if (check_flag(CHECK_CENTRE) && centre_pages != $countones(check_words[4]))
      report_error($sformatf("%0d of %0d pages were drained for the centreburst check",
                             centre_pages, $countones(check_words[4])));
    if (check_flag(CHECK_FIRST_CHANGE) && !change_seen_page)
      report_error("the page of the phase step was not drained");
    if (check_flag(CHECK_PAGE_PEAK) && peak_index != peak_count)
      report_error($sformatf("%0d of %0d pages were drained for the peak check", peak_index, peak_count));
    if (check_flag(CHECK_READ_FIELD) && field_reads == 0)
      report_error("no read for the register field check");
    if (check_flag(CHECK_SCAN_BYPASS) && bypass_state != BYPASS_DONE)
      report_error("the reset in scan mode was not checked");

    // throughput
    if (meta_words[1] != 0) begin
      first_page = int'(meta_words[2]);
      pages = int'(meta_words[3]);
      if (pages < 2 || first_page + pages > page_count || first_page + pages > MAX_PAGES) begin
        report_error($sformatf("pages %0d to %0d were not all drained for the throughput figure",
                               first_page, first_page + pages - 1));
      end else begin
        cycles = longint'(page_first_cycle[first_page + pages - 1]) - longint'(page_first_cycle[first_page]);
        figure = real'(pages - 1) * real'(meta_words[1]) * 1000.0 / real'(cycles);
        $display("FIGURE points_per_kcycle %.3f", figure);
        if (figure < 1000.0)
          report_error($sformatf("%0d points took %0d cycles", (pages - 1) * meta_words[1], cycles));
      end
    end

    $display("%0d beats, %0d pages, %0d reads checked, %0d errors",
             beat_count, page_count, reads_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
  endtask

  // Both resets fall at time 0, so that their asynchronous clear acts before the first edge even
  // in a four-state simulation, where a variable's initial value raises no event.
  initial begin
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    load_case();
    if (error_count == 0) begin
      fork
        host_loop();
        core_loop();
      join_any
      final_checks();
    end else begin
      $display("the case could not be loaded");
      $display("BENCH FAIL");
      $error("case not loaded");
    end
    $finish;
  end

endmodule
