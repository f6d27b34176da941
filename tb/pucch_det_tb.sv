`timescale 1ns / 1ps

module pucch_det_tb;

  // CASE FILE LIMITS
  localparam int COMMAND_WORDS = 16384;
  localparam int LOAD_WORDS = 1024;
  localparam int RECORD_WORDS = 4096;
  localparam int PATTERN_WORDS = 64;
  localparam int BANK_SLOTS = 1024;
  localparam int RB_SLOTS = 2048;

  // COMMAND CODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h04;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h05;
  localparam logic [7:0] OP_WAIT_DESC = 8'h06;
  localparam logic [7:0] OP_WAIT_LOADS = 8'h07;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h08;
  localparam logic [7:0] OP_EGRESS = 8'h09;
  localparam logic [7:0] OP_STREAM = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_APB_RESET = 8'h0C;
  localparam logic [7:0] OP_ACCESS_RESET = 8'h0D;
  localparam logic [7:0] OP_MARK = 8'h0E;
  localparam logic [7:0] OP_RATE_START = 8'h0F;
  localparam logic [7:0] OP_RATE_STOP = 8'h10;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h11;
  localparam logic [7:0] OP_EXPECT_WAITING = 8'h12;

  localparam int ERR_EXPECTED = 1;
  localparam int RETRY = 2;
  localparam int ERR_ANY = 4;

  localparam int LOAD_STRICT = 1;
  localparam int LOAD_DRAIN = 2;
  localparam int LOAD_VALID = 4;
  localparam int LOAD_RECORD0 = 8;
  localparam int LOAD_RECORD1 = 16;
  localparam int LOAD_GAPS = 32;

  localparam int EGRESS_HIGH = 0;
  localparam int EGRESS_LOW = 1;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD0 = 12'h104;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int WAIT_LIMIT = 400000;

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic ing_valid;
  logic ing_ready;
  logic [191:0] ing_data;
  logic desc_valid;
  logic desc_ready;
  logic [63:0] desc_data;
  logic eg_valid;
  logic eg_ready;
  logic [287:0] eg_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pucch_det dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE MEMORIES
  logic [159:0] command_mem [COMMAND_WORDS];
  logic [383:0] load_mem [LOAD_WORDS];
  logic [319:0] record_mem [RECORD_WORDS];
  logic [383:0] pattern_mem [PATTERN_WORDS];
  logic [95:0] phi_mem [30];
  logic [31:0] sincos_mem [24];

  string test_name;
  string case_base;
  int seed_value;
  int lanes;
  real period_ns;
  int load_total;
  int record_total;
  longint watchdog_cycles;

  // RUN STATE
  int errors = 0;
  int cmd_done = 0;
  longint cycle = 0;
  bit started = 0;
  bit finished = 0;
  logic [31:0] bench_state = 32'h1;
  bit bound_trace = 1'b0;

  // BENCH RANDOM NUMBERS
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int bench_random(input int range);
    bench_state = xorshift(bench_state);
    return int'(bench_state % 32'(range));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // CLOCKS
  int clk_low_ps;
  int clk_high_ps;
  int pclk_offset_ps;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 2;
    bound_trace = $test$plusargs("trace_bound");
    bench_state = 32'h9E37_79B9 ^ 32'(seed_value * 7919);
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0 + 0.5) - clk_high_ps;
    pclk_offset_ps = 137 + (seed_value * 811) % 3700;
    fork
      forever begin
        #(clk_low_ps * 1ps) clk = 1'b1;
        #(clk_high_ps * 1ps) clk = 1'b0;
      end
      begin
        #(pclk_offset_ps * 1ps);
        forever #2.0 pclk = ~pclk;
      end
    join
  end

  task automatic set_clock_period(input real nanoseconds);
    @(negedge clk);
    clk_high_ps = int'(nanoseconds * 500.0);
    clk_low_ps = int'(nanoseconds * 1000.0 + 0.5) - clk_high_ps;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (started && !finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // STIMULUS GENERATOR
  function automatic logic signed [63:0] draw_value(input logic [31:0] state, input int bits);
    if (bits == 0) return 0;
    return 64'(state & ((32'h1 << bits) - 1)) - (64'sh1 <<< (bits - 1));
  endfunction

  function automatic logic [15:0] sat16(input logic signed [63:0] value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // One entry of a recipe: the generator state after it in bits 415:384, and 12 subcarriers
  // with I in the low half of each word. The state goes in and out by value, because a
  // nested inout argument lost its updates in the simulator (Verilator 5.046).
  function automatic logic [415:0] make_entry(input logic [95:0] recipe, input int group, input logic [31:0] seed);
    logic [383:0] samples;
    logic [31:0] state;
    logic signed [63:0] gain_re [4];
    logic signed [63:0] gain_im [4];
    logic signed [63:0] acc_re;
    logic signed [63:0] acc_im;
    logic signed [63:0] cos_value;
    logic signed [63:0] sin_value;
    logic signed [63:0] noise_re;
    logic signed [63:0] noise_im;
    int shift [4];
    int bits [4];
    int leak [4];
    bit active [4];
    int component_shift;
    int component_scale;
    int index;
    int mode;
    int noise_bits;
    mode = int'(recipe[1:0]);
    noise_bits = int'(recipe[6:2]);
    samples = '0;
    state = seed;
    if (mode == 1) begin
      for (int n = 0; n < 12; n++) samples[32 * n +: 32] = recipe[95:64];
      return {state, samples};
    end
    if (mode == 2) return {state, pattern_mem[recipe[95:64]]};
    for (int u = 0; u < 4; u++) begin
      active[u] = recipe[8 + 12 * u];
      shift[u] = int'(recipe[9 + 12 * u +: 4]);
      bits[u] = int'(recipe[13 + 12 * u +: 5]);
      leak[u] = int'(recipe[18 + 12 * u +: 2]);
      gain_re[u] = 0;
      gain_im[u] = 0;
      if (active[u]) begin
        state = xorshift(state);
        gain_re[u] = draw_value(state, bits[u]);
        state = xorshift(state);
        gain_im[u] = draw_value(state, bits[u]);
      end
    end
    for (int n = 0; n < 12; n++) begin
      acc_re = 0;
      acc_im = 0;
      for (int u = 0; u < 4; u++) begin
        if (!active[u]) continue;
        for (int part = 0; part < 3; part++) begin
          component_shift = shift[u];
          component_scale = 0;
          if (part == 1) begin
            if (leak[u] == 0) continue;
            component_shift = (shift[u] + 11) % 12;
            component_scale = (leak[u] == 2) ? 1 : 2;
          end
          if (part == 2) begin
            if (leak[u] != 3) continue;
            component_shift = (shift[u] + 1) % 12;
            component_scale = 2;
          end
          index = (int'(phi_mem[group][8 * n +: 8]) + 2 * component_shift * n) % 24;
          cos_value = 64'(signed'(sincos_mem[index][15:0]));
          sin_value = 64'(signed'(sincos_mem[index][31:16]));
          acc_re += (gain_re[u] * cos_value - gain_im[u] * sin_value) >>> (15 + component_scale);
          acc_im += (gain_re[u] * sin_value + gain_im[u] * cos_value) >>> (15 + component_scale);
        end
      end
      state = xorshift(state);
      noise_re = draw_value(state, noise_bits);
      state = xorshift(state);
      noise_im = draw_value(state, noise_bits);
      samples[32 * n +: 32] = {sat16(acc_im + noise_im), sat16(acc_re + noise_re)};
    end
    return {state, samples};
  endfunction

  // LOAD FIELDS
  function automatic logic [63:0] load_desc(input int index);
    return load_mem[index][63:0];
  endfunction

  function automatic int load_flags(input int index);
    return int'(load_mem[index][191:176]);
  endfunction

  function automatic int load_rbs(input int index);
    return load_mem[index][23] ? 2 : 1;
  endfunction

  // PORT DRIVERS
  logic stream_desc_valid = 1'b0;
  logic [63:0] stream_desc_data = '0;
  logic stream_ing_valid = 1'b0;
  logic [191:0] stream_ing_data = '0;
  logic probe = 1'b0;
  logic egress_ready = 1'b0;
  logic test_mode = 1'b0;

  assign desc_valid = probe | stream_desc_valid;
  assign desc_data = probe ? 64'h0000_0000_0000_0000 : stream_desc_data;
  assign ing_valid = probe | stream_ing_valid;
  assign ing_data = probe ? {6{32'h0001_0001}} : stream_ing_data;
  assign eg_ready = probe | egress_ready;
  assign scan_en = 1'b0;
  assign scan_mode = test_mode;
  assign scan_in = 8'h00;

  // EGRESS READY
  int egress_mode = EGRESS_HIGH;
  int egress_probability = 128;

  always @(posedge clk) begin
    case (egress_mode)
      EGRESS_HIGH: egress_ready <= 1'b1;
      EGRESS_LOW: egress_ready <= 1'b0;
      default: egress_ready <= (bench_random(256) < egress_probability);
    endcase
  end

  // UPSTREAM MODEL
  // A core reset drops the load in progress, and the stream restarts with a descriptor.
  typedef enum int {STREAM_IDLE, STREAM_GAP, STREAM_DESC, STREAM_BEATS} stream_state_t;
  stream_state_t stream_state = STREAM_IDLE;
  int stream_load = 0;
  int stream_beat = 0;
  int stream_beats = 0;
  int stream_gap = 0;
  int stream_gap_probability = 0;
  int stream_desc_gap = 0;
  int stream_reset_request = 0;
  int stream_reset_done = 0;
  int stream_skip_to = 0;
  int loads_done = 0;
  int descs_accepted = 0;
  longint stream_last_present = -1;
  logic [31:0] stream_state_word = '0;
  logic [31:0] stream_checksum = '0;
  logic [383:0] stream_samples = '0;
  int stream_flags = 0;

  task automatic stream_next_beat();
    logic [95:0] recipe;
    int entry;
    int group;
    entry = stream_beat / 2;
    if (stream_beat % 2 == 0) begin
      recipe = load_mem[stream_load][192 + 96 * (entry / 64) +: 96];
      group = int'(load_mem[stream_load][28:24]) % 30;
      {stream_state_word, stream_samples} = make_entry(recipe, group, stream_state_word);
      for (int n = 0; n < 12; n++) stream_checksum = stream_checksum * 31 + stream_samples[32 * n +: 32];
    end
    stream_ing_data <= stream_samples[192 * (stream_beat % 2) +: 192];
  endtask

  function automatic string mark_name(input int mark);
    case (mark)
      0: return "full_start_ns";
      1: return "full_end_ns";
      2: return "partial_start_ns";
      3: return "partial_end_ns";
      4: return "idle_start_ns";
      default: return "idle_end_ns";
    endcase
  endfunction

  always @(posedge clk) begin
    if (stream_reset_request != stream_reset_done) begin
      stream_reset_done <= stream_reset_request;
      stream_state <= STREAM_IDLE;
      stream_desc_valid <= 1'b0;
      stream_ing_valid <= 1'b0;
      stream_load <= stream_skip_to;
      loads_done <= stream_skip_to;
      descs_accepted <= stream_skip_to;
    end else if (started) begin
      case (stream_state)
        STREAM_IDLE: begin
          if (stream_load < load_total && cmd_done >= int'(load_mem[stream_load][143:128])) begin
            stream_flags <= load_flags(stream_load);
            stream_gap <= int'(load_mem[stream_load][159:144])
                          + ((stream_desc_gap > 0) ? bench_random(stream_desc_gap + 1) : 0);
            stream_state <= STREAM_GAP;
          end
        end
        STREAM_GAP: begin
          if (stream_gap > 0) begin
            stream_gap <= stream_gap - 1;
          end else if (load_mem[stream_load][175:160] == 0 || stream_last_present < 0
                       || cycle + 1 >= stream_last_present + longint'(load_mem[stream_load][175:160])) begin
            if (load_mem[stream_load][175:160] != 0 && stream_last_present >= 0
                && cycle + 1 > stream_last_present + longint'(load_mem[stream_load][175:160])
                && (stream_flags & LOAD_STRICT) != 0)
              fail($sformatf("load %0d presented late for its period", stream_load));
            stream_desc_valid <= 1'b1;
            stream_desc_data <= load_desc(stream_load);
            stream_last_present <= cycle + 1;
            if (stream_flags[11:8] != 0)
              $display("FIGURE %s %0d", mark_name(stream_flags[11:8] - 1), longint'($realtime));
            stream_state <= STREAM_DESC;
          end
        end
        STREAM_DESC: begin
          if (stream_desc_valid && desc_ready) begin
            stream_desc_valid <= 1'b0;
            descs_accepted <= stream_load + 1;
            stream_beat = 0;
            stream_beats <= 128 * load_rbs(stream_load);
            stream_state_word = load_mem[stream_load][95:64];
            stream_checksum = '0;
            stream_next_beat();
            stream_ing_valid <= ((stream_flags & LOAD_GAPS) == 0) || (bench_random(256) >= stream_gap_probability);
            stream_state <= STREAM_BEATS;
          end else if ((stream_flags & LOAD_STRICT) != 0) begin
            fail($sformatf("load %0d: descriptor back-pressure at full load", stream_load));
          end
        end
        STREAM_BEATS: begin
          if (stream_ing_valid && ing_ready) begin
            stream_beat = stream_beat + 1;
            if (stream_beat == stream_beats) begin
              stream_ing_valid <= 1'b0;
              if (stream_checksum != load_mem[stream_load][127:96])
                fail($sformatf("load %0d: stimulus checksum %h, model %h", stream_load, stream_checksum,
                               load_mem[stream_load][127:96]));
              loads_done <= stream_load + 1;
              stream_load <= stream_load + 1;
              stream_state <= STREAM_IDLE;
            end else begin
              stream_next_beat();
              stream_ing_valid <= ((stream_flags & LOAD_GAPS) == 0) || (bench_random(256) >= stream_gap_probability);
            end
          end else begin
            if (stream_ing_valid && (stream_flags & LOAD_STRICT) != 0)
              fail($sformatf("load %0d: ingress back-pressure at beat %0d", stream_load, stream_beat));
            if (!stream_ing_valid)
              stream_ing_valid <= ((stream_flags & LOAD_GAPS) == 0) || (bench_random(256) >= stream_gap_probability);
          end
        end
        default: stream_state <= STREAM_IDLE;
      endcase
    end
  end

  // MONITOR AND EGRESS-BOUND CHECK
  // Two copies of the plan's lane schedule run side by side. Model 0 takes every timing that
  // the specification leaves open at its earliest, model 1 at its latest: the end of a drain
  // and the commit after it (up to 3 cycles), and the release of an egress slot (up to 3
  // cycles after the record leaves). The bound is asserted for an RB when both give the same
  // read cycle for its last entry.
  int record_index = 0;
  int record_skip_to = 0;
  int epoch_record_base = 0;
  bit record_seen_valid = 1'b0;
  bit in_reset = 1'b1;
  int reset_edges = 0;
  bit released_once = 1'b0;
  longint phase_base = NEVER;
  longint last_egress_low = 0;
  logic last_eg_valid = 1'b0;
  logic last_eg_ready = 1'b0;
  logic [287:0] last_eg_data = '0;
  longint release_edge = 0;
  int monitor_load = -1;
  int monitor_beats = 0;
  int monitor_beats_expected = 0;
  bit load_in_progress = 1'b0;

  int bank_count = 0;
  int bank_load [BANK_SLOTS];
  longint bank_last_beat [BANK_SLOTS];
  int bank_first_rb [BANK_SLOTS];
  int rb_count = 0;
  int records_assigned = 0;
  int rb_record [RB_SLOTS];
  int record_rb [RB_SLOTS];
  longint record_valid_cycle [RB_SLOTS];
  longint record_taken_cycle [RB_SLOTS];
  longint rb_last_read [2][RB_SLOTS];

  int model_head [2];
  int model_rbs [2];
  longint model_next [2];
  bit model_busy [2];
  longint model_start [2];
  int model_slip [2];
  longint model_rb1_due [2];
  int model_rb0 [2];

  int bound_checked = 0;
  int bound_untimed = 0;
  longint bound_worst = 0;

  function automatic longint entry_offset(input int entry);
    return longint'(12 * (entry / lanes) + (12 / lanes) * (entry % lanes));
  endfunction

  function automatic int phase_of(input longint c);
    if (c < phase_base) return -1;
    return int'((c - phase_base) % 12);
  endfunction

  function automatic longint release_cycle(input int m, input int rb);
    int r;
    r = rb_record[rb];
    if (r >= 0) begin
      if (record_taken_cycle[r] < 0) return NEVER;
      return record_taken_cycle[r] + (m == 1 ? 3 : 0);
    end
    if (rb_last_read[m][rb] < 0) return NEVER;
    return rb_last_read[m][rb] + (m == 1 ? 68 : 2);
  endfunction

  function automatic int slots_used(input int m, input longint c);
    int used;
    used = 0;
    for (int rb = (model_rbs[m] > 4 ? model_rbs[m] - 4 : 0); rb < model_rbs[m]; rb++)
      if (release_cycle(m, rb) > c) used++;
    return used;
  endfunction

  function automatic bit drained(input int m, input longint c);
    int r;
    for (int rb = (model_rbs[m] > 4 ? model_rbs[m] - 4 : 0); rb < model_rbs[m]; rb++) begin
      r = rb_record[rb];
      if (r >= 0) begin
        if (m == 0 && (record_valid_cycle[r] < 0 || record_valid_cycle[r] > c - 1)) return 1'b0;
        if (m == 1 && (record_taken_cycle[r] < 0 || record_taken_cycle[r] + 7 > c)) return 1'b0;
      end else begin
        if (rb_last_read[m][rb] < 0) return 1'b0;
        if (m == 0 && rb_last_read[m][rb] + 3 > c) return 1'b0;
        if (m == 1 && rb_last_read[m][rb] + 73 > c) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void model_step(input int m, input longint c);
    int bank;
    int flags;
    int first_rb;
    if (model_busy[m] && c == model_rb1_due[m]) begin
      if (slots_used(m, c) < 2) begin
        rb_last_read[m][model_rb0[m] + 1] = model_start[m] + entry_offset(127) + model_slip[m];
        model_rbs[m]++;
        model_next[m] = rb_last_read[m][model_rb0[m] + 1] + 2;
        model_busy[m] = 1'b0;
        model_head[m]++;
      end else begin
        model_slip[m] += 12;
        model_rb1_due[m] += 12;
      end
    end
    if (model_busy[m] || model_head[m] >= bank_count) return;
    bank = model_head[m];
    if (c < bank_last_beat[bank] + 2 || c < model_next[m]) return;
    flags = load_flags(bank_load[bank]);
    if ((flags & LOAD_DRAIN) != 0 && (!drained(m, c) || (m == 1 && c < bank_last_beat[bank] + 5))) return;
    if ((flags & LOAD_VALID) == 0) begin
      model_next[m] = c + (m == 1 ? 3 : 1);
      model_head[m]++;
      return;
    end
    if (phase_of(c) != 0 || slots_used(m, c) >= 2) return;
    first_rb = bank_first_rb[bank];
    if (bound_trace && m == 0)
      $display("bound: bank %0d (load %0d) last beat %0d, starts %0d at phase %0d", bank, bank_load[bank],
               bank_last_beat[bank], c, phase_of(c));
    model_start[m] = c;
    model_slip[m] = 0;
    rb_last_read[m][first_rb] = c + entry_offset(63);
    model_rbs[m]++;
    if (load_rbs(bank_load[bank]) == 2) begin
      model_busy[m] = 1'b1;
      model_rb0[m] = first_rb;
      model_rb1_due[m] = c + entry_offset(64);
    end else begin
      model_next[m] = rb_last_read[m][first_rb] + 2;
      model_head[m]++;
    end
  endfunction

  task automatic clear_epoch();
    bank_count = 0;
    rb_count = 0;
    records_assigned = 0;
    for (int m = 0; m < 2; m++) begin
      model_head[m] = 0;
      model_rbs[m] = 0;
      model_next[m] = 0;
      model_busy[m] = 1'b0;
      model_start[m] = 0;
      model_slip[m] = 0;
      model_rb1_due[m] = NEVER;
      model_rb0[m] = 0;
    end
    for (int i = 0; i < RB_SLOTS; i++) begin
      rb_record[i] = -1;
      record_rb[i] = -1;
      record_valid_cycle[i] = -1;
      record_taken_cycle[i] = -1;
      rb_last_read[0][i] = -1;
      rb_last_read[1][i] = -1;
    end
    monitor_load = -1;
    load_in_progress = 1'b0;
    record_seen_valid = 1'b0;
  endtask

  task automatic bank_filled(input int load, input longint last_beat);
    int flags;
    flags = load_flags(load);
    bank_load[bank_count] = load;
    bank_last_beat[bank_count] = last_beat;
    bank_first_rb[bank_count] = rb_count;
    bank_count++;
    if ((flags & LOAD_VALID) != 0) begin
      for (int position = 0; position < load_rbs(load); position++) begin
        if ((flags & (position == 0 ? LOAD_RECORD0 : LOAD_RECORD1)) != 0) begin
          rb_record[rb_count] = records_assigned;
          record_rb[records_assigned] = rb_count;
          records_assigned++;
        end
        rb_count++;
      end
    end
  endtask

  task automatic record_first_valid(input int epoch_record, input longint c);
    int rb;
    longint latency;
    record_valid_cycle[epoch_record] = c;
    rb = record_rb[epoch_record];
    if (rb < 0) begin
      fail($sformatf("record %0d arrived before its load was filled", record_index));
      return;
    end
    if (rb_last_read[0][rb] >= 0 && rb_last_read[0][rb] == rb_last_read[1][rb]
        && last_egress_low < rb_last_read[0][rb] - 64) begin
      latency = c - rb_last_read[0][rb];
      bound_checked++;
      if (bound_trace)
        $display("bound: record %0d rb %0d last entry read %0d, valid %0d, latency %0d", record_index, rb,
                 rb_last_read[0][rb], c, latency);
      if (latency > bound_worst) bound_worst = latency;
      if (latency > 64 || latency < 0)
        fail($sformatf("record %0d valid %0d cycles after its RB's last entry was read (cycle %0d)",
                       record_index, latency, rb_last_read[0][rb]));
    end else begin
      bound_untimed++;
    end
  endtask

  initial clear_epoch();

  always @(posedge clk) begin
    longint c;
    logic [287:0] expected;
    c = cycle;
    if (!rst_n) begin
      // The units reset from a registered copy, so the outputs fall by the second edge.
      if (started && reset_edges >= 2 && (ing_ready !== 1'b0 || desc_ready !== 1'b0 || eg_valid !== 1'b0))
        fail("ing_ready, desc_ready or eg_valid high while the core is in reset");
      reset_edges++;
      if (!in_reset) begin
        record_index = record_skip_to;
        epoch_record_base = record_skip_to;
        clear_epoch();
      end
      in_reset = 1'b1;
      phase_base = NEVER;
    end else begin
      reset_edges = 0;
      if (in_reset) begin
        phase_base = c + 3;
        release_edge = c + 1;
        released_once = 1'b1;
      end
      in_reset = 1'b0;
    end

    if (!in_reset && started) begin
      if (c > release_edge + 2) begin
        if ($isunknown({ing_ready, desc_ready, eg_valid}))
          fail("clk-domain control output unknown after reset");
        if (last_eg_valid && !last_eg_ready && (!eg_valid || eg_data != last_eg_data))
          fail("eg_data or eg_valid changed while the record waited for eg_ready");
      end

      if (!eg_ready) last_egress_low = c;

      // descriptor and beats
      if (desc_valid && desc_ready) begin
        if (load_in_progress) fail("descriptor accepted in the middle of a load");
        if (probe) fail("descriptor accepted while the block waits for ENABLE after a reset");
        monitor_load = stream_load;
        monitor_beats = 0;
        monitor_beats_expected = 128 * load_rbs(stream_load);
        load_in_progress = 1'b1;
      end else if (ing_ready && !load_in_progress) begin
        fail("ing_ready high with no load in progress");
      end
      if (ing_valid && ing_ready && load_in_progress && !(desc_valid && desc_ready)) begin
        monitor_beats++;
        if (monitor_beats == monitor_beats_expected) begin
          load_in_progress = 1'b0;
          bank_filled(monitor_load, c);
        end
      end

      // records
      if (eg_valid && !record_seen_valid) begin
        record_seen_valid = 1'b1;
        if (record_index >= record_total) fail("record beyond the expected records");
        else record_first_valid(record_index - epoch_record_base, c);
      end
      if (eg_valid && eg_ready) begin
        if (record_index < record_total) begin
          expected = record_mem[record_index][287:0];
          if (eg_data !== expected)
            fail($sformatf("record %0d (load %0d): got %h, expected %h", record_index,
                           record_mem[record_index][303:288], eg_data, expected));
          record_taken_cycle[record_index - epoch_record_base] = c;
        end
        record_index++;
        record_seen_valid = 1'b0;
      end

      for (int m = 0; m < 2; m++) model_step(m, c);
    end
    last_eg_valid <= eg_valid & rst_n;
    last_eg_ready <= eg_ready;
    last_eg_data <= eg_data;
  end

  always @(posedge pclk) begin
    if (started && released_once && presetn && !in_reset && $isunknown({apb_pready, apb_pslverr}))
      fail("APB control output unknown after reset");
  end

  // APB MASTER
  bit apb_abort = 1'b0;
  event apb_setup;

  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    ->apb_setup;
    @(posedge pclk);
    if (apb_abort) begin
      aborted = 1'b1;
      return;
    end
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_abort) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    apb_idle();
    if ((error || write) && read_data !== 32'h0)
      fail($sformatf("apb_prdata %h is not zero for a write or a failed access to %h", read_data, address));
  endtask

  task automatic apb_checked(input bit write, input int flags, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input logic [31:0] mask,
                             input logic [31:0] alternate1, input logic [31:0] alternate2);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit match;
    int tries;
    int alternates;
    tries = 0;
    forever begin
      apb_access(write, address, data, read_data, error, aborted);
      if (!(error && (flags & RETRY) != 0 && (flags & ERR_EXPECTED) == 0) || tries >= 24) break;
      tries++;
      repeat (2) @(posedge pclk);
    end
    if ((flags & ERR_ANY) != 0) return;
    if (error != ((flags & ERR_EXPECTED) != 0)) begin
      fail($sformatf("%s %h: pslverr %0d, expected %0d", write ? "write" : "read", address, error,
                     (flags & ERR_EXPECTED) != 0));
      return;
    end
    if (write || error) return;
    alternates = (flags >> 4) & 3;
    match = ((read_data ^ expected) & mask) == 0;
    if (alternates >= 1 && ((read_data ^ alternate1) & mask) == 0) match = 1'b1;
    if (alternates >= 2 && ((read_data ^ alternate2) & mask) == 0) match = 1'b1;
    if (!match)
      fail($sformatf("read %h: got %h, expected %h (mask %h%s)", address, read_data, expected, mask,
                     alternates ? $sformatf(", or %h, %h", alternate1, alternate2) : ""));
  endtask

  // RESET DRIVERS
  longint clk_edges = 0;
  longint pclk_edges = 0;
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  task automatic hold_reset(input longint clk_cycles, input longint pclk_cycles, input real nanoseconds);
    longint clk_start;
    longint pclk_start;
    real time_start;
    clk_start = clk_edges;
    pclk_start = pclk_edges;
    time_start = $realtime;
    while (clk_edges - clk_start < clk_cycles || pclk_edges - pclk_start < pclk_cycles
           || $realtime - time_start < nanoseconds)
      #0.1;
  endtask

  task automatic assert_core_reset(input int load_after, input int record_after);
    @(negedge clk);
    #((bench_random(300) + 20) * 1ps);
    record_skip_to = record_after;
    stream_skip_to = load_after;
    stream_reset_request++;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #((bench_random(300) + 20) * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    @(negedge pclk);
    #((bench_random(1500) + 100) * 1ps);
    presetn = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic release_apb_reset();
    @(negedge pclk);
    #((bench_random(1500) + 100) * 1ps);
    presetn = 1'b1;
    apb_abort = 1'b0;
  endtask

  task automatic check_apb_quiet(input int pclk_cycles);
    repeat (3) @(posedge pclk);
    for (int i = 3; i < pclk_cycles; i++) begin
      @(posedge pclk);
      if (presetn) break;
      if (apb_pready !== 1'b0) fail("apb_pready high during an APB reset");
    end
  endtask

  // Drives every port in the first cycle after the core reset ends, while firmware has not
  // set ENABLE yet, and checks that nothing is taken or sent.
  task automatic probe_after_reset();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    fork
      begin
        @(posedge clk);
        probe <= 1'b1;
        repeat (64) begin
          @(posedge clk);
          if (desc_ready !== 1'b0) fail("desc_ready high after a core reset before ENABLE");
          if (ing_ready !== 1'b0) fail("ing_ready high after a core reset with no load");
          if (eg_valid !== 1'b0) fail("eg_valid high after a core reset");
        end
        probe <= 1'b0;
      end
      begin
        apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, aborted);
        if (!error && read_data != 32'h5055_4330)
          fail($sformatf("first access after a core reset read ID %h", read_data));
      end
    join
    @(negedge clk);
  endtask

  task automatic core_reset_op(input int flags, input longint clk_cycles, input int load_after, input int record_after);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    assert_core_reset(load_after, record_after);
    if ((flags & 2) != 0) begin
      repeat (6) @(posedge pclk);
      apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, aborted);
      if (!error) fail("read of ID while the core is in reset did not fail");
      apb_access(1'b1, ADDR_THRESHOLD0, 32'h1234, read_data, error, aborted);
      if (!error) fail("write while the core is in reset did not fail");
      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error, aborted);
      if (!error) fail("read of STATUS while the core is in reset did not fail");
    end
    hold_reset(clk_cycles > 16 ? clk_cycles : 16, 8, 32.0);
    release_core_reset();
    if ((flags & 1) != 0) probe_after_reset();
  endtask

  // An access starts in the first pclk cycle after the APB reset ends and must complete.
  task automatic first_access_after_apb_reset();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, aborted);
    if (error || read_data != 32'h5055_4330)
      fail($sformatf("first access after an APB reset: pslverr %0d, ID %h", error, read_data));
  endtask

  task automatic apb_reset_op(input longint clk_cycles);
    assert_apb_reset();
    fork
      check_apb_quiet(8);
      hold_reset(clk_cycles > 4 ? clk_cycles : 4, 4, 0.0);
    join
    release_apb_reset();
    first_access_after_apb_reset();
  endtask

  task automatic access_reset_op(input int flags, input logic [11:0] address, input logic [31:0] data,
                                 input int offset, input int kind, input int load_after, input int record_after);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit apb_first;
    fork
      apb_access(flags[0], address, data, read_data, error, aborted);
      begin
        @(apb_setup);
        #((offset * 4000 + 300 + bench_random(3400)) * 1ps);
        apb_first = bench_random(2) != 0;
        if ((kind & RESET_APB) != 0 && apb_first) begin
          presetn = 1'b0;
          apb_abort = 1'b1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #((bench_random(3000) + 100) * 1ps);
        end
        if ((kind & RESET_CORE) != 0) begin
          record_skip_to = record_after;
          stream_skip_to = load_after;
          stream_reset_request++;
          rst_n = 1'b0;
        end
        if ((kind & RESET_APB) != 0 && !apb_first) begin
          #((bench_random(3000) + 100) * 1ps);
          presetn = 1'b0;
          apb_abort = 1'b1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        if ((kind & RESET_CORE) != 0) hold_reset(16, 8, 32.0);
        else hold_reset(4, 4, 0.0);
        if (kind == (RESET_CORE | RESET_APB) && bench_random(2) != 0) begin
          release_apb_reset();
          release_core_reset();
        end else begin
          if ((kind & RESET_CORE) != 0) release_core_reset();
          if ((kind & RESET_APB) != 0) release_apb_reset();
        end
      end
    join
    apb_idle();
    if (kind == RESET_APB) first_access_after_apb_reset();
    else repeat (2) @(posedge pclk);
  endtask

  // SLOW CORE CLOCK
  // With clk slower than pclk, the request of back-to-back accesses can fall and rise again
  // within one clk period, unseen by the core half. The bridge must wait for the old
  // acknowledge to fall before it raises a new request, or the access hangs. The period steps
  // through values that are no multiple of pclk's, so the short request pulse meets many phases.
  localparam real SLOW_FIRST_NS = 9.7;
  localparam real SLOW_STEP_NS = 2.1;
  localparam int SLOW_ROUNDS = 16;

  task automatic slow_clock_accesses();
    logic [31:0] pattern;
    set_clock_period(SLOW_FIRST_NS);
    hold_reset(20, 8, 40.0);
    release_apb_reset();
    release_core_reset();
    repeat (8) @(posedge clk);

    pattern = 32'h2545_F491;
    for (int round = 0; round < SLOW_ROUNDS; round++) begin
      set_clock_period(SLOW_FIRST_NS + SLOW_STEP_NS * round);
      pattern = xorshift(pattern);
      apb_checked(1'b0, 0, ADDR_ID, 32'h0, 32'h5055_4330, 32'hFFFF_FFFF, 32'h0, 32'h0);
      apb_checked(1'b1, 0, ADDR_THRESHOLD0, {16'h0, pattern[15:0]}, 32'h0, 32'h0, 32'h0, 32'h0);
      apb_checked(1'b0, 0, ADDR_THRESHOLD0, 32'h0, {16'h0, pattern[15:0]}, 32'hFFFF_FFFF, 32'h0, 32'h0);
      apb_checked(1'b0, 0, ADDR_STATUS, 32'h0, 32'h100, 32'h103, 32'h0, 32'h0);
      if (round == SLOW_ROUNDS / 2) apb_reset_op(4);
    end

    set_clock_period(period_ns);
  endtask

  // TEST MODE RESETS
  // In test mode the reset pins bypass their synchronizers, so the core leaves reset at once
  // and the first access after the release must complete.
  task automatic test_mode_resets();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge pclk);
    apb_checked(1'b0, 0, ADDR_ID, 32'h0, 32'h5055_4330, 32'hFFFF_FFFF, 32'h0, 32'h0);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, aborted);
    if (!error) fail("read of ID in test mode with rst_n low did not fail");
    hold_reset(16, 8, 32.0);
    @(negedge clk);
    rst_n = 1'b1;
    apb_checked(1'b0, 0, ADDR_ID, 32'h0, 32'h5055_4330, 32'hFFFF_FFFF, 32'h0, 32'h0);
    apb_reset_op(4);

    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // COMMAND SEQUENCER
  real rate_start_ns;
  int rate_start_records;

  task automatic run_command(input logic [159:0] word);
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    int waited;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    op = word[159:152];
    flags = word[151:144];
    a = word[143:128];
    b = word[127:96];
    c = word[95:64];
    d = word[63:32];
    e = word[31:0];
    waited = 0;
    case (op)
      OP_WRITE: apb_checked(1'b1, int'(flags), a[11:0], b, 32'h0, 32'h0, 32'h0, 32'h0);
      OP_READ: apb_checked(1'b0, int'(flags), a[11:0], 32'h0, b, c, d, e);
      OP_WAIT_CYCLES: repeat (int'(b)) @(negedge clk);
      OP_WAIT_RECORDS: begin
        while (record_index < int'(b)) begin
          @(negedge clk);
          if (++waited > WAIT_LIMIT) begin
            fail($sformatf("waited too long for record %0d (at %0d)", b, record_index));
            break;
          end
        end
        repeat (int'(c)) @(negedge clk);
      end
      OP_WAIT_DESC, OP_WAIT_LOADS, OP_WAIT_BEATS: begin
        forever begin
          @(negedge clk);
          if (op == OP_WAIT_DESC && descs_accepted > int'(b)) break;
          if (op == OP_WAIT_LOADS && loads_done > int'(b)) break;
          if (op == OP_WAIT_BEATS && (loads_done > int'(b)
              || (stream_load == int'(b) && stream_state == STREAM_BEATS && stream_beat >= int'(c)))) break;
          if (++waited > WAIT_LIMIT) begin
            fail($sformatf("waited too long for load %0d (opcode %0h)", b, op));
            break;
          end
        end
      end
      OP_WAIT_IDLE: begin
        while (loads_done < int'(b) || record_index < int'(c)) begin
          @(negedge clk);
          if (++waited > WAIT_LIMIT) begin
            fail($sformatf("waited too long for idle: loads %0d of %0d, records %0d of %0d", loads_done, b,
                           record_index, c));
            break;
          end
        end
        for (int poll = 0; poll < 200; poll++) begin
          apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error, aborted);
          if (!error && read_data[8]) break;
          if (poll == 199) fail("STATUS.IDLE never set");
          repeat (20) @(negedge clk);
        end
        @(negedge clk);
      end
      OP_EGRESS: begin
        @(negedge clk);
        egress_mode = int'(a);
        egress_probability = int'(b);
      end
      OP_STREAM: begin
        @(negedge clk);
        stream_gap_probability = int'(a);
        stream_desc_gap = int'(b);
      end
      OP_CORE_RESET: core_reset_op(int'(flags), longint'(b), int'(c), int'(d));
      OP_APB_RESET: apb_reset_op(longint'(b));
      OP_ACCESS_RESET: access_reset_op(int'(flags), a[11:0], b, int'(c), int'(d), int'(e[15:0]), int'(e[31:16]));
      OP_MARK: begin
        @(negedge clk);
        $display("FIGURE %s %0d", mark_name(int'(a)), longint'($realtime));
      end
      OP_RATE_START: begin
        rate_start_ns = $realtime;
        rate_start_records = record_index;
      end
      OP_RATE_STOP: begin
        if (record_index <= rate_start_records || $realtime <= rate_start_ns)
          fail("throughput window is empty");
        else
          $display("FIGURE throughput_mps %0.1f",
                   real'(record_index - rate_start_records) * 64.0 * 1000.0 / ($realtime - rate_start_ns));
      end
      OP_EXPECT_WAITING: begin
        @(negedge clk);
        if (descs_accepted > int'(b)) fail($sformatf("descriptor of load %0d accepted too early", b));
        if (!(stream_load == int'(b) && stream_state == STREAM_DESC && stream_desc_valid))
          fail($sformatf("load %0d is not waiting at the descriptor port", b));
      end
      default: fail($sformatf("unknown command %0h", op));
    endcase
    @(negedge clk);
  endtask

  // MAIN
  initial begin
    int handle;
    string candidate;
    logic [159:0] word;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_idle();
    for (int i = 0; i < COMMAND_WORDS; i++) command_mem[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    case_base = {"tests/cases/", test_name};
    candidate = $sformatf("tests/cases/%s_%0d", test_name, seed_value);
    handle = $fopen({candidate, ".cmd"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      case_base = candidate;
    end
    handle = $fopen({case_base, ".cmd"}, "r");
    if (handle == 0) begin
      $display("ERROR: no case files %s.*", case_base);
      $display("BENCH FAIL");
      $finish;
      wait (0);
    end
    $fclose(handle);
    $readmemh({case_base, ".cmd"}, command_mem);
    $readmemh({case_base, ".load"}, load_mem);
    $readmemh({case_base, ".rec"}, record_mem);
    $readmemh({case_base, ".smp"}, pattern_mem);
    $readmemh("tests/cases/phi.mem", phi_mem);
    $readmemh("tests/cases/sincos.mem", sincos_mem);
    word = command_mem[0];
    if (word[159:152] != OP_HEADER) begin
      $display("ERROR: %s.cmd has no header", case_base);
      $display("BENCH FAIL");
      $finish;
      wait (0);
    end
    load_total = int'(word[127:96]);
    record_total = int'(word[95:64]);
    watchdog_cycles = longint'(word[63:32]);
    $display("run %s: %0d loads, %0d records, %0d lanes, clk %0.3f ns, pclk offset %0d ps", case_base, load_total,
             record_total, lanes, period_ns, pclk_offset_ps);

    repeat (3) @(posedge pclk);

    // slow-clock and test-mode checks ahead of the run
    if (test_name == "reset_apb") begin
      slow_clock_accesses();
      test_mode_resets();
      @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
    end

    // power-on reset of both domains
    hold_reset(20, 8, 40.0);
    release_apb_reset();
    release_core_reset();
    started = 1'b1;
    cmd_done = 1;

    for (int index = 1; index < COMMAND_WORDS; index++) begin
      word = command_mem[index];
      if (word[159:152] == OP_END) break;
      run_command(word);
      cmd_done = index + 1;
    end

    // end of run
    repeat (200) @(negedge clk);
    if (record_index != record_total)
      fail($sformatf("%0d records received, %0d expected", record_index, record_total));
    if (loads_done != load_total) fail($sformatf("%0d loads sent, %0d in the case", loads_done, load_total));
    if (record_total > 0 && bound_checked == 0) fail("egress bound never checked");
    finished = 1'b1;
    $display("egress bound: %0d RBs timed, %0d not timed, worst %0d cycles", bound_checked, bound_untimed, bound_worst);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
