// Polaris-DAS top-level testbench
`timescale 1ns/1ps

module polaris_das_tb;
  import das_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_COMMIT      = 12'h008;
  localparam logic [11:0] ADDR_INFO        = 12'h00C;
  localparam logic [11:0] ADDR_GAUGE       = 12'h010;
  localparam logic [11:0] ADDR_LASER_DELAY = 12'h014;
  localparam logic [11:0] ADDR_CHANNELS    = 12'h018;
  localparam logic [11:0] ADDR_SHIFT       = 12'h01C;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h020;
  localparam logic [11:0] ADDR_DROPS       = 12'h024;
  localparam logic [11:0] ADDR_PULSES      = 12'h028;
  localparam logic [11:0] ADDR_ALERTS      = 12'h030;
  localparam logic [11:0] ADDR_COEF        = 12'h100;

  localparam int STATUS_PENDING      = 0;
  localparam int STATUS_CLK_RESET    = 1;
  localparam int STATUS_CLK_IN_RESET = 2;
  localparam int STATUS_SNAP_BUSY    = 3;

  localparam real PI = 3.14159265358979;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         adc_valid = 0;
  logic         adc_pulse = 0;
  logic [9:0]   adc_sig_i = 0;
  logic [9:0]   adc_sig_q = 0;
  logic [9:0]   adc_ref_i = 0;
  logic [9:0]   adc_ref_q = 0;
  logic         phase_valid;
  logic         phase_ready = 0;
  logic [31:0]  phase_data;
  logic [11:0]  phase_channel;
  logic         phase_last;
  logic         thru_in_valid = 0;
  logic [127:0] thru_in_data = 0;
  logic         thru_out_valid;
  logic [127:0] thru_out_data;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  polaris_das dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_valid      (adc_valid),
    .adc_pulse      (adc_pulse),
    .adc_sig_i      (adc_sig_i),
    .adc_sig_q      (adc_sig_q),
    .adc_ref_i      (adc_ref_i),
    .adc_ref_q      (adc_ref_q),
    .phase_valid    (phase_valid),
    .phase_ready    (phase_ready),
    .phase_data     (phase_data),
    .phase_channel  (phase_channel),
    .phase_last     (phase_last),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // run options, random numbers, errors

  string  test_name = "workload";
  bit     alerts_on = 0;
  int     seed = 1;
  real    clk_period = 13.333;
  real    pclk_period = 20.0;
  int     errors = 0;
  longint clk_cycle = 0;
  longint pclk_cycle = 0;

  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_unit();
    return real'(rand32()) / 4294967296.0;
  endfunction

  function automatic bit chance(int permille);
    return rand_range(0, 999) < permille;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Read the options before the clocks start.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    alerts_on = $test$plusargs("alerts");
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    repeat (4) void'(rand32());
  end

  // ---------------------------------------------------------------------
  // clocks

  initial begin
    real high;
    #0.001;
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1;
      #(high) clk = 0;
    end
  end

  // Start pclk at a seed-dependent phase to vary the crossings.
  initial begin
    real offset;
    #0.001;
    offset = real'((seed * 7919) % 20000) / 1000.0;
    #(offset);
    forever begin
      #(pclk_period / 2.0) pclk = 1;
      #(pclk_period / 2.0) pclk = 0;
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // ---------------------------------------------------------------------
  // model and register shadow

  das_model    model;
  int          taps = 64;
  das_config_t regs;
  bit          enable_reg;
  int          pending_state;
  longint      last_commit_cycle = -1000;
  bit          clk_reset_seen = 0;
  bit          apb_reset_seen = 0;
  bit          relaxed_wait = 0;
  bit          apb_start_now = 0;

  function automatic das_config_t base_config(int gauge, int laser_delay, int channels, int shift);
    das_config_t cfg;
    cfg.gauge = gauge;
    cfg.laser_delay = laser_delay;
    cfg.channels = channels;
    cfg.shift = shift;
    foreach (cfg.ci[k]) begin
      cfg.ci[k] = 0;
      cfg.cq[k] = 0;
    end
    return cfg;
  endfunction

  function automatic int quantize4(real value);
    int q;
    q = $rtoi($floor(value + 0.5));
    if (q > 7) q = 7;
    if (q < -8) q = -8;
    return q;
  endfunction

  // Conjugate time reverse of a linear chirp
  function automatic void chirp_coefficients(inout das_config_t cfg, input real rate);
    real angle;
    for (int k = 0; k < taps; k++) begin
      angle = PI * rate * real'((taps - 1 - k) * (taps - 1 - k)) / real'(taps);
      cfg.ci[k] = quantize4(7.0 * $cos(angle));
      cfg.cq[k] = quantize4(-7.0 * $sin(angle));
    end
  endfunction

  function automatic void random_coefficients(inout das_config_t cfg);
    for (int k = 0; k < taps; k++) begin
      cfg.ci[k] = rand_range(-8, 7);
      cfg.cq[k] = rand_range(-8, 7);
    end
  endfunction

  // Real symmetric window, so the filter has linear phase
  function automatic void window_coefficients(inout das_config_t cfg);
    for (int k = 0; k < taps; k++) begin
      cfg.ci[k] = quantize4(7.0 * $sin(PI * (real'(k) + 0.5) / real'(taps)));
      cfg.cq[k] = 0;
    end
  endfunction

  function automatic logic [31:0] coef_word(das_config_t cfg, int word);
    logic [31:0] value;
    value = 0;
    for (int i = 0; i < 4; i++) begin
      value[8*i +: 4]     = 4'(cfg.ci[4*word + i]);
      value[8*i + 4 +: 4] = 4'(cfg.cq[4*word + i]);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
    int waits;
    if (apb_start_now) apb_start_now = 0;
    else @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 60) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    if (waits >= 60) fail($sformatf("APB %s 0x%03h: no pready after 60 cycles", write ? "write" : "read", addr));
    else if (waits != 2 && !relaxed_wait)
      fail($sformatf("APB %s 0x%03h: %0d wait states, 2 expected", write ? "write" : "read", addr, waits));
    else if (relaxed_wait && waits != 2)
      note($sformatf("APB access after reset took %0d wait states", waits));
    if ($isunknown(err)) fail($sformatf("APB 0x%03h: pslverr unknown", addr));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // Expect 0 (accepted), 1 (refused) or -1 (either).
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input int expect_err, output logic err);
    logic [31:0] unused;
    apb_transfer(1, addr, data, unused, err);
    if (expect_err >= 0 && err !== expect_err[0])
      fail($sformatf("APB write 0x%03h <= 0x%08h: pslverr %b, expected %0d", addr, data, err, expect_err));
    if (err === 1'b0) shadow_write(addr, data);
  endtask

  task automatic apb_read(input logic [11:0] addr, input int expect_err, output logic [31:0] data, output logic err);
    apb_transfer(0, addr, 0, data, err);
    if (expect_err >= 0 && err !== expect_err[0])
      fail($sformatf("APB read 0x%03h: pslverr %b, expected %0d", addr, err, expect_err));
    if (err === 1'b0 && $isunknown(data)) fail($sformatf("APB read 0x%03h: unknown data %h", addr, data));
  endtask

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    int word;
    case (addr & 12'hFFC)
      ADDR_CTRL:        enable_reg = data[0];
      ADDR_GAUGE:       regs.gauge = int'(data);
      ADDR_LASER_DELAY: regs.laser_delay = int'(data);
      ADDR_CHANNELS:    regs.channels = int'(data);
      ADDR_SHIFT:       regs.shift = int'(data);
      default: begin
        if ((addr & 12'hFFC) >= ADDR_COEF && (addr & 12'hFFC) < ADDR_COEF + 12'(taps)) begin
          word = int'(((addr & 12'hFFC) - ADDR_COEF) >> 2);
          for (int i = 0; i < 4; i++) begin
            regs.ci[4*word + i] = int'(signed'(data[8*i +: 4]));
            regs.cq[4*word + i] = int'(signed'(data[8*i + 4 +: 4]));
          end
        end
      end
    endcase
  endfunction

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic err;
    apb_write(addr, data, 0, err);
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb_read(addr, 0, data, err);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_value(addr, data);
    if (data !== value) fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_value(ADDR_STATUS, status);
  endtask

  // Write the whole set into the pclk registers; no commit may be pending.
  task automatic program_config(das_config_t cfg);
    write_ok(ADDR_GAUGE, 32'(cfg.gauge));
    write_ok(ADDR_LASER_DELAY, 32'(cfg.laser_delay));
    write_ok(ADDR_CHANNELS, 32'(cfg.channels));
    write_ok(ADDR_SHIFT, 32'(cfg.shift));
    for (int m = 0; m < taps / 4; m++) write_ok(ADDR_COEF + 12'(4 * m), coef_word(cfg, m));
  endtask

  task automatic commit_config(input int expect_err);
    logic err;
    apb_write(ADDR_COMMIT, 32'h1, expect_err, err);
    if (err === 1'b0) begin
      model.commit(regs);
      pending_state = 1;
      last_commit_cycle = clk_cycle;
    end
  endtask

  task automatic wait_commit_done(input int max_cycles);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_status(status);
    while (status[STATUS_PENDING] !== 1'b0 && polls < max_cycles / 8) begin
      repeat (8) @(negedge pclk);
      read_status(status);
      polls++;
    end
    if (status[STATUS_PENDING] !== 1'b0) fail("STATUS.PENDING did not fall");
    pending_state = 0;
  endtask

  task automatic set_enable(bit value);
    write_ok(ADDR_CTRL, 32'(value));
    repeat (12) @(negedge clk);
    model.set_enable(value);
  endtask

  task automatic snapshot(output longint drops, output longint pulses);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    write_ok(ADDR_SNAPSHOT, 32'h1);
    polls = 0;
    read_status(status);
    while (status[STATUS_SNAP_BUSY] !== 1'b0 && polls < 50) begin
      read_status(status);
      polls++;
    end
    if (status[STATUS_SNAP_BUSY] !== 1'b0) fail("STATUS.SNAP_BUSY did not fall");
    read_value(ADDR_DROPS, value);
    drops = longint'(value);
    read_value(ADDR_PULSES, value);
    pulses = longint'(value);
  endtask

  // ---------------------------------------------------------------------
  // stimulus scene

  typedef enum int {SCENE_RANDOM, SCENE_CHIRP, SCENE_FIBER} scene_t;

  scene_t scene = SCENE_RANDOM;
  real    sig_amp = 300.0;
  real    sig_noise = 4.0;
  real    ref_amp = 400.0;
  real    ref_noise = 2.0;
  real    rayleigh_amp = 0.0;
  real    chirp_rate = 0.8;
  real    laser_theta = 0.3;
  real    laser_rate = 0.0;
  real    laser_walk = 0.0;
  real    laser_swing = 0.0;
  real    laser_step = 0.0;
  real    fiber_phase [3];
  real    step_turns = 0.0;
  int     step_start = 0;
  int     step_end = 0;
  int     step_pulse_base = 0;

  int     round_trip = 0;
  int     pulse_index = 0;
  longint samples_sent = 0;
  longint samples_accepted = 0;

  function automatic int to_adc(real value);
    int q;
    q = $rtoi($floor(value + 0.5));
    if (q > 511) q = 511;
    if (q < -512) q = -512;
    return q;
  endfunction

  // Static pseudo-random value in [-1, 1) for a round-trip position
  function automatic real static_noise(int position, int salt);
    int unsigned h;
    h = 32'(position) * 32'h9E3779B1 + 32'(salt) * 32'h85EBCA77 + 32'(seed) * 32'hC2B2AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    h *= 32'h297A2D39;
    h ^= h >> 15;
    return real'(h) / 2147483648.0 - 1.0;
  endfunction

  function automatic void reset_laser(real swing, real walk);
    laser_swing = swing;
    laser_walk = walk;
    laser_rate = 0.0;
    laser_step = 0.0;
  endfunction

  // Advance the laser phase by one sample: a slow swing plus a random walk.
  function automatic void advance_laser();
    if (laser_swing != 0.0 || laser_walk != 0.0) begin
      laser_step = 0.999 * laser_step + laser_walk * (rand_unit() - 0.5);
      laser_rate = laser_swing * $sin(2.0 * PI * real'(samples_sent) / 4100.0) + laser_step;
      laser_theta = laser_theta + laser_rate;
    end
  endfunction

  task automatic next_sample(output int sig_i, output int sig_q, output int ref_i, output int ref_q);
    real re;
    real im;
    real phase;
    real amp;
    int  r;
    advance_laser();
    r = round_trip;
    case (scene)
      SCENE_RANDOM: begin
        re = sig_amp * (2.0 * rand_unit() - 1.0);
        im = sig_amp * (2.0 * rand_unit() - 1.0);
      end
      SCENE_CHIRP: begin
        phase = PI * chirp_rate * real'((r % taps) * (r % taps)) / real'(taps) + laser_theta;
        re = sig_amp * $cos(phase) + sig_noise * (2.0 * rand_unit() - 1.0);
        im = sig_amp * $sin(phase) + sig_noise * (2.0 * rand_unit() - 1.0);
      end
      default: begin
        phase = 2.0 * $sin(2.0 * PI * real'(r) / 700.0 + fiber_phase[0])
              + 1.5 * $sin(2.0 * PI * real'(r) / 230.0 + fiber_phase[1]);
        amp = sig_amp * (0.75 + 0.25 * $sin(2.0 * PI * real'(r) / 530.0 + fiber_phase[2]));
        re = amp * $cos(phase) + rayleigh_amp * static_noise(r, 1);
        im = amp * $sin(phase) + rayleigh_amp * static_noise(r, 2);

        // rotate by the laser and by the section's step for this pulse
        phase = laser_theta;
        if (r >= step_start && r < step_end)
          phase = phase + 2.0 * PI * step_turns * real'(pulse_index - step_pulse_base);
        amp = re * $cos(phase) - im * $sin(phase);
        im = re * $sin(phase) + im * $cos(phase) + sig_noise * (2.0 * rand_unit() - 1.0);
        re = amp + sig_noise * (2.0 * rand_unit() - 1.0);
      end
    endcase
    sig_i = to_adc(re);
    sig_q = to_adc(im);
    ref_i = to_adc(ref_amp * $cos(laser_theta) + ref_noise * (2.0 * rand_unit() - 1.0));
    ref_q = to_adc(ref_amp * $sin(laser_theta) + ref_noise * (2.0 * rand_unit() - 1.0));
  endtask

  function automatic void set_scene(scene_t kind);
    scene = kind;
    for (int i = 0; i < 3; i++) fiber_phase[i] = 2.0 * PI * rand_unit();
  endfunction

  // ---------------------------------------------------------------------
  // ADC driver

  bit adc_gap_junk = 1;

  // Drive one valid sample; the model takes it only while the datapath is active.
  task automatic adc_sample(bit pulse);
    @(negedge clk);
    adc_sample_now(pulse);
  endtask

  task automatic adc_sample_now(bit pulse);
    int si;
    int sq;
    int ri;
    int rq;
    if (pulse) begin
      if (clk_cycle - last_commit_cycle < 24)
        fail("bench: adc_pulse within 24 cycles of a COMMIT");
      round_trip = 0;
      pulse_index++;
    end
    next_sample(si, sq, ri, rq);
    adc_valid = 1;
    adc_pulse = pulse;
    adc_sig_i = 10'(si);
    adc_sig_q = 10'(sq);
    adc_ref_i = 10'(ri);
    adc_ref_q = 10'(rq);
    if (model.is_active() && rst_n === 1'b1) begin
      model.sample(si, sq, ri, rq, pulse);
      samples_accepted++;
    end
    round_trip++;
    samples_sent++;
  endtask

  // Drop adc_valid after every edge, so that a sample is taken once unless
  // the driver sends the next one at the following falling edge.
  always @(posedge clk) begin
    #1;
    adc_valid = 0;
    adc_pulse = 0;
  end

  // Idle cycles with junk on the bus; adc_pulse without adc_valid is ignored.
  task automatic adc_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      adc_valid = 0;
      adc_pulse = adc_gap_junk ? chance(100) : 1'b0;
      adc_sig_i = adc_gap_junk ? 10'(rand32()) : 10'd0;
      adc_sig_q = adc_gap_junk ? 10'(rand32()) : 10'd0;
      adc_ref_i = adc_gap_junk ? 10'(rand32()) : 10'd0;
      adc_ref_q = adc_gap_junk ? 10'(rand32()) : 10'd0;
    end
  endtask

  task automatic adc_samples(int count, int gap_permille);
    for (int i = 0; i < count; i++) begin
      if (gap_permille > 0 && chance(gap_permille)) adc_idle(rand_range(1, 4));
      adc_sample(0);
    end
  endtask

  // One pulse of a given number of valid samples
  task automatic adc_pulse_run(int length, int gap_permille);
    if (gap_permille > 0 && chance(gap_permille)) adc_idle(rand_range(1, 4));
    adc_sample(1);
    adc_samples(length - 1, gap_permille);
  endtask

  task automatic pulses(int count, int length, int gap_permille);
    for (int p = 0; p < count; p++) adc_pulse_run(length, gap_permille);
  endtask

  task automatic warm_up();
    adc_samples(300, 0);
  endtask

  // ---------------------------------------------------------------------
  // phase stream: ready patterns

  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_BURSTS} ready_t;
  ready_t ready_mode = READY_HIGH;
  int     ready_permille = 500;
  int     burst_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:   phase_ready <= 1'b1;
      READY_LOW:    phase_ready <= 1'b0;
      READY_TOGGLE: phase_ready <= !phase_ready;
      READY_RANDOM: phase_ready <= chance(ready_permille);
      default: begin
        if (burst_left > 0) begin
          burst_left <= burst_left - 1;
          phase_ready <= 1'b0;
        end else if (chance(8)) begin
          burst_left <= rand_range(1, 120);
          phase_ready <= 1'b0;
        end else begin
          phase_ready <= chance(700);
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------
  // phase stream: checker

  bit        allow_drops = 0;
  longint    missing_results = 0;
  longint    streamed_results = 0;
  int        cur_pos = 0;
  int        cur_streamed = 0;
  bit        record_times = 0;
  longint    transfer_cycle [$];
  int        transfer_pulse [$];
  bit [31:0] stream_phase [longint];

  bit          hold_valid = 0;
  logic [31:0] hold_data;
  logic [11:0] hold_channel;
  logic        hold_last;

  function automatic longint stream_key(int pulse_id, int channel);
    return longint'(pulse_id) * 4096 + channel;
  endfunction

  function automatic void retire_pulse();
    das_pulse p;
    p = model.pulses[0];
    missing_results += p.size() - cur_pos;
    void'(model.pulses.pop_front());
    cur_pos = 0;
    cur_streamed = 0;
  endfunction

  function automatic void take_result(int channel, logic [31:0] data, logic last);
    das_pulse p;
    int       j;
    bit       found;
    forever begin
      if (model.pulses.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected result, channel %0d data 0x%08h last %b",
                       clk_cycle, channel, data, last));
        return;
      end
      p = model.pulses[0];
      if (p.ended && cur_pos >= p.size()) begin
        retire_pulse();
        continue;
      end
      found = 0;
      for (j = cur_pos; j < p.size(); j++) begin
        if (p.channel[j] == channel) begin
          found = 1;
          break;
        end
      end
      if (!found) begin
        if (allow_drops && cur_streamed == 0 && p.ended) begin
          retire_pulse();
          continue;
        end
        fail($sformatf("cycle %0d: pulse %0d streamed channel %0d, expected channel %0d",
                       clk_cycle, p.id, channel, (cur_pos < p.size()) ? p.channel[cur_pos] : -1));
        return;
      end
      if (!allow_drops && j != cur_pos)
        fail($sformatf("cycle %0d: pulse %0d streamed channel %0d, expected channel %0d first",
                       clk_cycle, p.id, channel, p.channel[cur_pos]));
      if (data !== p.phase[j])
        fail($sformatf("cycle %0d: pulse %0d channel %0d phase_data 0x%08h, model 0x%08h",
                       clk_cycle, p.id, channel, data, p.phase[j]));
      missing_results += j - cur_pos;
      cur_pos = j + 1;
      cur_streamed++;
      streamed_results++;
      stream_phase[stream_key(p.id, channel)] = data;
      if (record_times) begin
        transfer_cycle.push_back(clk_cycle);
        transfer_pulse.push_back(p.id);
      end
      if (last === 1'b1) begin
        if (!p.ended)
          fail($sformatf("cycle %0d: pulse %0d channel %0d carries phase_last before the pulse ended",
                         clk_cycle, p.id, channel));
        else begin
          if (!allow_drops && cur_pos != p.size())
            fail($sformatf("cycle %0d: pulse %0d phase_last on channel %0d, model's last is %0d",
                           clk_cycle, p.id, channel, p.channel[p.size() - 1]));
          retire_pulse();
        end
      end else if (cur_pos == p.size()) begin
        if (p.ended)
          fail($sformatf("cycle %0d: pulse %0d last result (channel %0d) without phase_last",
                         clk_cycle, p.id, channel));
        else
          fail($sformatf("cycle %0d: pulse %0d channel %0d released before a later result or the pulse end",
                         clk_cycle, p.id, channel));
      end
      return;
    end
  endfunction

  // Check every transfer and the hold rule.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && clk_reset_seen) begin
      if (hold_valid && (phase_valid !== 1'b1 || phase_data !== hold_data ||
                         phase_channel !== hold_channel || phase_last !== hold_last))
        fail($sformatf("cycle %0d: stalled result changed before its transfer", clk_cycle));
      if (phase_valid === 1'b1 && phase_ready === 1'b1) begin
        if ($isunknown({phase_data, phase_channel, phase_last}))
          fail($sformatf("cycle %0d: unknown bits on a transferred result", clk_cycle));
        take_result(int'(phase_channel), phase_data, phase_last);
      end
      hold_valid = (phase_valid === 1'b1 && phase_ready !== 1'b1);
      hold_data = phase_data;
      hold_channel = phase_channel;
      hold_last = phase_last;
    end else begin
      hold_valid = 0;
    end
  end

  // Count transfers that carry phase_last.
  longint last_transfers = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && phase_valid === 1'b1 && phase_ready === 1'b1 && phase_last === 1'b1)
      last_transfers++;
  end

  // Close every ended pulse once the stream has drained.
  function automatic void check_drained(string where);
    das_pulse p;
    while (model.pulses.size() > 0) begin
      p = model.pulses[0];
      if (!p.ended) break;
      if (cur_streamed > 0)
        fail($sformatf("%s: pulse %0d streamed %0d results but no phase_last", where, p.id, cur_streamed));
      if (!allow_drops && cur_pos < p.size())
        fail($sformatf("%s: pulse %0d missing %0d results from channel %0d", where, p.id,
                       p.size() - cur_pos, p.channel[cur_pos]));
      retire_pulse();
    end
  endfunction

  // Wait with ready high until the stream is empty.
  task automatic drain(string where);
    ready_t saved;
    saved = ready_mode;
    ready_mode = READY_HIGH;
    adc_idle(400);
    check_drained(where);
    ready_mode = saved;
  endtask

  // Compare DROPS and PULSES with the checker's counts.
  task automatic check_counters(string where);
    longint drops;
    longint pulses_seen;
    snapshot(drops, pulses_seen);
    if (drops != missing_results)
      fail($sformatf("%s: DROPS %0d, %0d results missing from the stream", where, drops, missing_results));
    if (pulses_seen != model.pulses_started)
      fail($sformatf("%s: PULSES %0d, model %0d", where, pulses_seen, model.pulses_started));
    note($sformatf("%s: DROPS %0d PULSES %0d streamed %0d", where, drops, pulses_seen, streamed_results));
  endtask

  // ---------------------------------------------------------------------
  // four-state checks on control outputs

  int x_phase_valid = 0;
  int x_phase_last = 0;
  int x_thru_valid = 0;
  int x_pready = 0;
  int x_pslverr = 0;

  always @(negedge clk) begin
    if (clk_reset_seen) begin
      if ($isunknown(phase_valid)) x_phase_valid++;
      if ($isunknown(phase_last)) x_phase_last++;
      if ($isunknown(thru_out_valid)) x_thru_valid++;
      if (rst_n === 1'b0 && phase_valid !== 1'b0)
        fail($sformatf("cycle %0d: phase_valid %b while rst_n is asserted", clk_cycle, phase_valid));
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_seen) begin
      if ($isunknown(apb_pready)) x_pready++;
      if ($isunknown(apb_pslverr)) x_pslverr++;
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail($sformatf("pclk cycle %0d: pready outside an access", pclk_cycle));
    end
  end

  // ---------------------------------------------------------------------
  // through-bus: random traffic and a two-stage reference

  int           thru_permille = 500;
  bit           thru_known = 0;
  bit           rst_history [3];
  bit           stage1_valid = 0;
  bit           stage2_valid = 0;
  logic [127:0] stage1_data = 0;
  logic [127:0] stage2_data = 0;
  bit           stage1_data_ok = 0;
  bit           stage2_data_ok = 0;
  longint       thru_checked = 0;

  always @(negedge clk) begin
    thru_in_valid <= chance(thru_permille);
    thru_in_data <= {rand32(), rand32(), rand32(), rand32()};
  end

  always @(posedge clk) begin
    bit captured;
    if (thru_known) begin
      if (thru_out_valid !== stage2_valid)
        fail($sformatf("cycle %0d: thru_out_valid %b, expected %b", clk_cycle, thru_out_valid, stage2_valid));
      if (stage2_data_ok && thru_out_data !== stage2_data)
        fail($sformatf("cycle %0d: thru_out_data differs from the input two cycles earlier", clk_cycle));
      thru_checked++;
    end
    rst_history[2] = rst_history[1];
    rst_history[1] = rst_history[0];
    rst_history[0] = (rst_n === 1'b1);
    captured = rst_history[0] && rst_history[1] && rst_history[2];
    stage2_valid = captured ? stage1_valid : 1'b0;
    stage2_data = stage1_data;
    stage2_data_ok = captured && stage1_data_ok;
    stage1_valid = captured ? (thru_in_valid === 1'b1) : 1'b0;
    stage1_data = thru_in_data;
    stage1_data_ok = captured;
  end

  // Clear the through-bus reference while rst_n is asserted.
  always @(negedge rst_n) begin
    stage1_valid = 0;
    stage2_valid = 0;
    stage1_data_ok = 0;
    stage2_data_ok = 0;
  end

  // ---------------------------------------------------------------------
  // resets

  // Assert rst_n just after a falling edge, so that every edge sees a settled level.
  task automatic clk_reset_assert();
    @(negedge clk);
    #1;
    rst_n = 0;
    note($sformatf("rst_n asserted at cycle %0d", clk_cycle));
    clk_reset_seen = 1;
    model.reset();
    cur_pos = 0;
    cur_streamed = 0;
    missing_results = 0;
    pending_state = 0;
    hold_valid = 0;
  endtask

  task automatic clk_reset_release();
    @(negedge clk);
    #1;
    rst_n = 1;
  endtask

  task automatic clk_reset(int cycles);
    clk_reset_assert();
    repeat (cycles - 1) @(negedge clk);
    clk_reset_release();
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 0;
    apb_reset_seen = 1;
    repeat (cycles) @(negedge pclk);
    presetn = 1;
  endtask

  // Reset both domains, program a set and enable the datapath.
  task automatic bring_up(das_config_t cfg);
    logic [31:0] info;
    fork
      clk_reset(6);
      apb_reset(4);
    join
    repeat (4) @(negedge pclk);
    thru_known = 1;
    relaxed_wait = 1;
    read_value(ADDR_INFO, info);
    relaxed_wait = 0;
    taps = int'(info[7:0]);
    model.taps = taps;
    note($sformatf("INFO.TAPS = %0d", taps));
    write_ok(ADDR_STATUS, 32'h2);
    write_ok(ADDR_CTRL, 32'h0);
    model.set_enable(0);
    program_config(cfg);
    commit_config(0);
    wait_commit_done(400);
    set_enable(1);
    warm_up();
  endtask

  // Load a new set while the datapath is disabled.
  task automatic load_idle(das_config_t cfg);
    set_enable(0);
    program_config(cfg);
    commit_config(0);
    wait_commit_done(400);
    set_enable(1);
    warm_up();
  endtask

  // Wait for a round-trip time in the pulse that starts next. Call it at the
  // fork that also starts the pulse, before the driver has taken its first sample.
  task automatic wait_in_next_pulse(int at_round_trip);
    int target;
    target = pulse_index + 1;
    wait (pulse_index >= target && round_trip >= at_round_trip);
  endtask

  // Commit a set during the pulse that starts next; the start after it loads the set.
  task automatic commit_in_pulse(das_config_t cfg, int at_round_trip);
    wait_in_next_pulse(at_round_trip);
    program_config(cfg);
    commit_config(0);
  endtask

  // ---------------------------------------------------------------------
  // helpers for the cases

  function automatic das_config_t random_config(int max_channels);
    das_config_t cfg;
    int gauge;
    gauge = rand_range(1, 24);
    cfg = base_config(gauge, rand_range(20, 60), rand_range(ceil_quarter(gauge) + 1, max_channels), rand_range(2, 6));
    if (chance(500)) random_coefficients(cfg);
    else chirp_coefficients(cfg, 0.5 + rand_unit());
    return cfg;
  endfunction

  // Poll STATUS and try a GAUGE write back to back until a phase_last
  // follows the ENABLE clear. A commit may load outside a pulse only once the
  // pipeline ahead of the output queue has emptied, so every transfer that
  // starts before then must find it pending. The write repeats the pending
  // GAUGE, so that a wrongly accepted one changes nothing.
  task automatic expect_pending_while_draining(longint ends_before, int gauge, string where);
    logic [31:0] status;
    logic        err;
    bit          draining;
    int          polls;
    polls = 0;
    draining = 1;
    while (draining && polls < 60) begin
      apb_start_now = 1;
      read_status(status);
      if (status[STATUS_PENDING] !== 1'b1)
        fail($sformatf("%s: cycle %0d: STATUS.PENDING fell before the pulse end reached the stream", where, clk_cycle));
      draining = (last_transfers == ends_before);
      if (draining) begin
        apb_start_now = 1;
        apb_write(ADDR_GAUGE, 32'(gauge), -1, err);
        if (err !== 1'b1)
          fail($sformatf("%s: cycle %0d: GAUGE write accepted before the pulse end reached the stream", where, clk_cycle));
        draining = (last_transfers == ends_before);
      end
      polls++;
    end
    if (draining) fail($sformatf("%s: no phase_last within %0d polls of the ENABLE clear", where, polls));
    else if (polls < 3) fail($sformatf("bench: %s: the pulse end left after %0d polls, too early to judge", where, polls));
    else note($sformatf("%s: pulse end streamed at cycle %0d, after %0d polls", where, clk_cycle, polls));
  endtask

  function automatic void case_start(string name);
    note($sformatf("case %s: start", name));
  endfunction

  function automatic void case_done(string name, int errors_before);
    note($sformatf("case %s: done, %0s", name, (errors == errors_before) ? "pass" : "FAIL"));
  endfunction

  function automatic int signed_diff(bit [31:0] a, bit [31:0] b);
    return int'(signed'(a - b));
  endfunction

  // ---------------------------------------------------------------------
  // workload: back-to-back pulses, ready high, adc_valid always 1

  task automatic test_workload();
    das_config_t cfg;
    int e;
    int first_pulse;
    real total;
    int spans;
    longint first_cycle;
    longint last_cycle;
    longint previous_cycle;
    int count;
    real figure;
    e = errors;
    case_start("workload");
    cfg = base_config(16, 32, 96, 4);
    chirp_coefficients(cfg, 0.8);
    set_scene(SCENE_CHIRP);
    reset_laser(0.004, 0.0004);
    thru_permille = 600;
    adc_gap_junk = 0;
    bring_up(cfg);
    record_times = 1;
    first_pulse = model.next_pulse_id;
    pulses(5, 96 * 32, 0);
    adc_samples(600, 0);
    check_drained("workload");
    record_times = 0;

    // Average the spacing inside each pulse after the first. The last result
    // leaves with its predecessor at the pulse end, so it is left out.
    total = 0.0;
    spans = 0;
    for (int p = first_pulse + 1; p < first_pulse + 5; p++) begin
      count = 0;
      foreach (transfer_pulse[i]) begin
        if (transfer_pulse[i] == p) begin
          if (count == 0) first_cycle = transfer_cycle[i];
          last_cycle = previous_cycle;
          previous_cycle = transfer_cycle[i];
          count++;
        end
      end
      if (count > 2) begin
        total += real'(last_cycle - first_cycle);
        spans += count - 2;
      end
    end
    if (spans == 0) begin
      fail("workload: no results to measure");
      figure = 0.0;
    end else begin
      figure = total / real'(spans);
    end
    if (figure == $floor(figure)) $display("FIGURE cycles_per_channel %0d", $rtoi(figure));
    else $display("FIGURE cycles_per_channel %.2f", figure);
    check_counters("workload");
    case_done("workload", e);
  endtask

  // ---------------------------------------------------------------------
  // backpressure (R1, R4)

  task automatic test_backpressure();
    das_config_t cfg;
    int e;
    longint dropped_before;
    e = errors;
    cfg = base_config(8, 32, 40, 4);
    chirp_coefficients(cfg, 0.8);
    set_scene(SCENE_RANDOM);
    reset_laser(0.0, 0.0);
    bring_up(cfg);

    case_start("ready toggling every cycle");
    ready_mode = READY_TOGGLE;
    pulses(3, 40 * 32, 0);
    drain("toggle");
    case_done("ready toggling every cycle", e);

    e = errors;
    case_start("ready in random patterns");
    ready_mode = READY_RANDOM;
    ready_permille = 150;
    pulses(2, 40 * 32, 20);
    ready_permille = 600;
    pulses(1, 40 * 32, 0);
    ready_mode = READY_BURSTS;
    pulses(3, 40 * 32, 50);
    drain("random ready");
    check_counters("random ready");
    case_done("ready in random patterns", e);

    // ready low for 600 cycles across the end of a pulse
    e = errors;
    case_start("overflow across a pulse end");
    allow_drops = 1;
    ready_mode = READY_HIGH;
    fork
      pulses(2, 40 * 32, 0);
      begin
        wait_in_next_pulse(30 * 32);
        ready_mode = READY_LOW;
        repeat (600) @(negedge clk);
        ready_mode = READY_HIGH;
      end
    join
    drain("overflow");
    check_counters("overflow");
    if (missing_results == 0) note("overflow: no result was dropped, the queue is deeper than 18");
    case_done("overflow across a pulse end", e);

    // Fill the queue, drop a result, then cut the pulse before its next channel.
    e = errors;
    case_start("drop then cut short");
    dropped_before = missing_results;
    cfg = base_config(4, 32, 40, 4);
    chirp_coefficients(cfg, 0.6);
    fork
      commit_in_pulse(cfg, 64);
      adc_pulse_run(40 * 32, 0);
    join
    ready_mode = READY_LOW;
    adc_pulse_run(11 * 32 + 16, 0);
    adc_pulse_run(40 * 32, 0);
    ready_mode = READY_HIGH;
    wait_commit_done(400);
    drain("drop then cut");
    check_counters("drop then cut");
    note($sformatf("drop then cut: %0d results dropped", missing_results - dropped_before));
    allow_drops = 0;
    case_done("drop then cut short", e);

    if (alerts_on) test_alerts();
    else begin
      e = errors;
      case_start("ALERTS address refused");
      refused_access(ADDR_ALERTS, "ALERTS in a revision without it");
      case_done("ALERTS address refused", e);
    end
  endtask

  // ---------------------------------------------------------------------
  // drop alert, in the revisions that have ALERTS (+alerts)

  task automatic refused_access(logic [11:0] addr, string what);
    logic        err;
    logic [31:0] data;
    apb_read(addr, 1, data, err);
    if (err !== 1'b1) fail($sformatf("%s: read of 0x%03h accepted", what, addr));
    apb_write(addr, 32'h1, 1, err);
    if (err !== 1'b1) fail($sformatf("%s: write of 0x%03h accepted", what, addr));
  endtask

  // Fill the queue across a pulse end so that results drop
  task automatic force_drops(string where);
    longint dropped_at;
    dropped_at = missing_results;
    allow_drops = 1;
    ready_mode = READY_HIGH;
    fork
      pulses(2, 40 * 32, 0);
      begin
        wait_in_next_pulse(30 * 32);
        ready_mode = READY_LOW;
        repeat (600) @(negedge clk);
        ready_mode = READY_HIGH;
      end
    join
    drain(where);
    check_counters(where);
    allow_drops = 0;
    if (missing_results == dropped_at) fail($sformatf("bench: %s: no result was dropped", where));
  endtask

  task automatic expect_alerts(logic [31:0] value, string what);
    logic        err;
    logic [31:0] data;
    apb_read(ADDR_ALERTS, 0, data, err);
    if (err !== 1'b0) fail($sformatf("%s: ALERTS read refused", what));
    else if (data !== value) fail($sformatf("%s: ALERTS 0x%08h, expected 0x%08h", what, data, value));
  endtask

  task automatic write_alerts(logic [31:0] value, string what);
    logic err;
    apb_write(ADDR_ALERTS, value, 0, err);
    if (err !== 1'b0) fail($sformatf("%s: ALERTS write refused", what));
  endtask

  // The run's earlier drops set DROPPED; each case then follows the
  // interface's Drop alert rules. The reads come at least 400 clk cycles
  // after the last drop, well past the three pclk cycles of the crossing.
  task automatic test_alerts();
    int e;
    logic [31:0] status;
    e = errors;
    case_start("ALERTS set by drops and cleared by a write of 1");
    if (missing_results == 0) fail("bench: no result dropped before the ALERTS cases");
    expect_alerts(32'h1, "after drops");
    expect_alerts(32'h1, "read again");
    write_alerts(32'h0, "write 0");
    expect_alerts(32'h1, "after a write of 0");
    write_alerts(32'hFFFF_FFFE, "write bits 31:1");
    expect_alerts(32'h1, "after a write of bits 31:1");
    write_alerts(32'hFFFF_FFFF, "write all ones");
    expect_alerts(32'h0, "after a write of 1");
    expect_alerts(32'h0, "read again after the clear");
    case_done("ALERTS set by drops and cleared by a write of 1", e);

    e = errors;
    case_start("ALERTS set again by later drops, cleared by presetn");
    force_drops("drops after a clear");
    expect_alerts(32'h1, "drops after a clear");
    apb_reset(3);
    repeat (4) @(negedge pclk);
    expect_alerts(32'h0, "after presetn");
    expect_read(ADDR_DROPS, 32'h0, "DROPS after presetn");
    expect_read(ADDR_PULSES, 32'h0, "PULSES after presetn");
    force_drops("drops after presetn");
    expect_alerts(32'h1, "drops after presetn");
    case_done("ALERTS set again by later drops, cleared by presetn", e);

    // rst_n neither sets nor clears DROPPED, and ALERTS answers in reset
    e = errors;
    case_start("ALERTS through rst_n");
    clk_reset_assert();
    repeat (8) @(negedge clk);
    read_status(status);
    if (status[STATUS_CLK_IN_RESET] !== 1'b1) fail("STATUS.CLK_IN_RESET not set while rst_n is low");
    expect_alerts(32'h1, "in rst_n, after drops");
    write_alerts(32'h1, "clear in rst_n");
    expect_alerts(32'h0, "in rst_n, after the clear");
    clk_reset_release();
    repeat (20) @(negedge clk);
    expect_alerts(32'h0, "after rst_n with DROPPED clear");
    force_drops_after_reset();
    expect_alerts(32'h1, "drops after rst_n");
    clk_reset(6);
    repeat (20) @(negedge clk);
    expect_alerts(32'h1, "after rst_n with DROPPED set");
    case_done("ALERTS through rst_n", e);
  endtask

  // Bring the clk side back after rst_n with the registers as they stand,
  // then drop results again.
  task automatic force_drops_after_reset();
    write_ok(ADDR_STATUS, 32'h2);
    write_ok(ADDR_CTRL, 32'h0);
    model.set_enable(0);
    commit_config(0);
    wait_commit_done(400);
    set_enable(1);
    warm_up();
    force_drops("drops after rst_n");
  endtask

  // ---------------------------------------------------------------------
  // unwrap (R2)

  task automatic test_unwrap();
    das_config_t cfg;
    int e;
    int first;
    int target;
    int steps;
    bit [31:0] reference;
    bit [31:0] value;
    bit [31:0] previous;
    int diff;
    int expected_step;
    e = errors;
    case_start("constant phase per channel");
    cfg = base_config(16, 32, 24, 3);
    chirp_coefficients(cfg, 0.7);
    set_scene(SCENE_FIBER);
    reset_laser(0.0, 0.0);
    sig_noise = 0.0;
    ref_noise = 0.0;
    rayleigh_amp = 60.0;
    bring_up(cfg);
    first = model.next_pulse_id;
    pulses(5, 24 * 32, 0);
    drain("constant");
    for (int c = 4; c < 24; c++) begin
      reference = stream_phase[stream_key(first + 1, c)];
      for (int p = first + 2; p < first + 5; p++) begin
        value = stream_phase[stream_key(p, c)];
        if (value !== reference)
          fail($sformatf("constant phase: channel %0d pulse %0d P 0x%08h, pulse %0d P 0x%08h",
                         c, p, value, first + 1, reference));
      end
    end
    case_done("constant phase per channel", e);

    // Rotate a section by 0.45 turn a pulse, so its channel crosses +-pi each pulse.
    e = errors;
    case_start("phase stepping through +-pi");
    target = 10;
    steps = 7;
    step_turns = 0.45;
    step_start = 32 * target - taps + 8;
    step_end = step_start + 600;
    step_pulse_base = pulse_index + 1;
    first = model.next_pulse_id;
    pulses(steps, 24 * 32, 0);
    drain("stepping");
    expected_step = $rtoi(0.45 * 65536.0);
    for (int c = target; c <= target; c++) begin
      previous = stream_phase[stream_key(first, c)];
      for (int p = first + 1; p < first + steps; p++) begin
        value = stream_phase[stream_key(p, c)];
        diff = signed_diff(value, previous);
        if (diff < expected_step - 1500 || diff > expected_step + 1500)
          fail($sformatf("stepping: channel %0d pulse %0d moved by %0d, expected about %0d", c, p, diff, expected_step));
        previous = value;
      end
      if (int'(signed'(previous)) <= 65536)
        fail($sformatf("stepping: channel %0d ended at %0d, not beyond 2^16", c, int'(signed'(previous))));
      else
        note($sformatf("stepping: channel %0d unwrapped to %0d", c, int'(signed'(previous))));
    end
    step_turns = 0.0;
    check_counters("unwrap");
    case_done("phase stepping through +-pi", e);

    // Step a section in bank 1 (channels 512 to 1023), whose stored phases
    // must be read back for the channel to leave the first turn.
    e = errors;
    case_start("phase stepping in unwrap bank 1");
    cfg = base_config(16, 32, 544, 3);
    chirp_coefficients(cfg, 0.7);
    load_idle(cfg);
    target = 516;
    steps = 4;
    step_turns = 0.45;
    step_start = 32 * target - taps + 8;
    step_end = step_start + 600;
    step_pulse_base = pulse_index + 1;
    first = model.next_pulse_id;
    pulses(steps, 544 * 32, 0);
    drain("bank 1");
    if (!stream_phase.exists(stream_key(first, target))) begin
      fail($sformatf("bank 1: channel %0d not streamed in pulse %0d", target, first));
    end else begin
      previous = stream_phase[stream_key(first, target)];
      for (int p = first + 1; p < first + steps; p++) begin
        if (!stream_phase.exists(stream_key(p, target))) begin
          fail($sformatf("bank 1: channel %0d not streamed in pulse %0d", target, p));
          break;
        end
        value = stream_phase[stream_key(p, target)];
        diff = signed_diff(value, previous);
        if (diff < expected_step - 1500 || diff > expected_step + 1500)
          fail($sformatf("bank 1: channel %0d pulse %0d moved by %0d, expected about %0d", target, p, diff, expected_step));
        previous = value;
      end

      // Three steps of 0.45 turn take any start out of -32768 .. 32767.
      if (int'(signed'(previous)) <= 32767)
        fail($sformatf("bank 1: channel %0d ended at %0d, inside the first turn", target, int'(signed'(previous))));
      else
        note($sformatf("bank 1: channel %0d unwrapped to %0d", target, int'(signed'(previous))));
    end
    step_turns = 0.0;
    check_counters("unwrap bank 1");
    case_done("phase stepping in unwrap bank 1", e);
  endtask

  // ---------------------------------------------------------------------
  // limits (R4)

  task automatic refused_write(logic [11:0] addr, logic [31:0] value, string what);
    logic        err;
    logic [31:0] old_value;
    logic [31:0] new_value;
    read_value(addr, old_value);
    apb_write(addr, value, 1, err);
    read_value(addr, new_value);
    if (new_value !== old_value) fail($sformatf("%s: refused write changed 0x%03h from 0x%08h to 0x%08h", what, addr, old_value, new_value));
  endtask

  task automatic test_limits();
    das_config_t cfg;
    int e;
    int first;
    logic err;
    logic [31:0] data;
    logic [31:0] status;
    e = errors;
    cfg = base_config(1, 1, 2, 3);
    chirp_coefficients(cfg, 0.8);
    set_scene(SCENE_CHIRP);
    reset_laser(0.002, 0.0002);
    bring_up(cfg);

    case_start("register ranges and refusals");
    refused_write(ADDR_GAUGE, 0, "GAUGE 0");
    refused_write(ADDR_GAUGE, 256, "GAUGE 256");
    refused_write(ADDR_GAUGE, 32'h8000_0001, "GAUGE bit 31");
    refused_write(ADDR_LASER_DELAY, 0, "LASER_DELAY 0");
    refused_write(ADDR_LASER_DELAY, 256, "LASER_DELAY 256");
    refused_write(ADDR_CHANNELS, 0, "CHANNELS 0");
    refused_write(ADDR_CHANNELS, 2561, "CHANNELS 2561");
    refused_write(ADDR_CHANNELS, 4096 + 2, "CHANNELS bit 12");
    refused_write(ADDR_SHIFT, 16, "SHIFT 16");
    refused_write(ADDR_INFO, 32'h55, "INFO");
    refused_write(ADDR_DROPS, 32'h55, "DROPS");
    refused_write(ADDR_PULSES, 32'h55, "PULSES");
    apb_read(ADDR_COMMIT, 1, data, err);
    apb_read(ADDR_SNAPSHOT, 1, data, err);
    apb_read(12'h02C, 1, data, err);
    apb_write(12'h02C, 32'h1, 1, err);
    apb_read(12'h0FC, 1, data, err);
    apb_read(ADDR_COEF + 12'(taps), 1, data, err);
    apb_write(ADDR_COEF + 12'(taps), 32'h1, 1, err);
    apb_read(12'hFFC, 1, data, err);
    expect_read(ADDR_GAUGE | 12'h3, 32'd1, "GAUGE with address bits 1:0 set");
    for (int m = 0; m < taps / 4; m++) expect_read(ADDR_COEF + 12'(4 * m), coef_word(regs, m), "COEF read back");
    expect_read(ADDR_INFO, 32'(taps), "INFO");

    // commits with too few channels are refused
    write_ok(ADDR_GAUGE, 255);
    write_ok(ADDR_CHANNELS, 64);
    commit_config(1);
    read_status(status);
    if (status[STATUS_PENDING] !== 1'b0) fail("refused COMMIT left STATUS.PENDING set");
    write_ok(ADDR_GAUGE, 8);
    write_ok(ADDR_CHANNELS, 2);
    commit_config(1);
    write_ok(ADDR_GAUGE, 255);
    write_ok(ADDR_LASER_DELAY, 255);
    expect_read(ADDR_GAUGE, 255, "GAUGE 255");
    expect_read(ADDR_LASER_DELAY, 255, "LASER_DELAY 255");
    write_ok(ADDR_GAUGE, 1);
    write_ok(ADDR_LASER_DELAY, 1);
    write_ok(ADDR_CHANNELS, 2);
    case_done("register ranges and refusals", e);

    // GAUGE 1, LASER_DELAY 1, CHANNELS 2: one channel a pulse
    e = errors;
    case_start("GAUGE 1 LASER_DELAY 1 CHANNELS 2");
    pulses(6, 2 * 32, 0);
    pulses(4, 2 * 32, 30);
    adc_samples(200, 0);
    drain("gauge 1");
    case_done("GAUGE 1 LASER_DELAY 1 CHANNELS 2", e);

    // GAUGE 255, LASER_DELAY 255, CHANNELS 65: channel 64 alone
    e = errors;
    case_start("GAUGE 255 LASER_DELAY 255 CHANNELS 65");
    cfg = base_config(255, 255, 65, 5);
    random_coefficients(cfg);
    fork
      commit_in_pulse(cfg, 10);
      adc_pulse_run(2 * 32, 0);
    join
    adc_samples(100, 0);
    pulses(3, 65 * 32, 10);
    wait_commit_done(400);
    drain("gauge 255");
    case_done("GAUGE 255 LASER_DELAY 255 CHANNELS 65", e);

    // Zero input drives both CORDICs with (0, 0); SHIFT 0 and 15 at full scale.
    e = errors;
    case_start("zero input and SHIFT 0 and 15");
    cfg = base_config(4, 20, 12, 0);
    random_coefficients(cfg);
    load_idle(cfg);
    sig_amp = 0.0;
    ref_amp = 0.0;
    sig_noise = 0.0;
    ref_noise = 0.0;
    set_scene(SCENE_CHIRP);
    pulses(2, 12 * 32, 0);
    sig_amp = 511.0;
    ref_amp = 511.0;
    set_scene(SCENE_RANDOM);
    pulses(2, 12 * 32, 0);
    cfg.shift = 15;
    load_idle(cfg);
    pulses(2, 12 * 32, 0);
    sig_amp = 300.0;
    ref_amp = 400.0;
    sig_noise = 4.0;
    ref_noise = 2.0;
    adc_samples(50, 0);
    drain("zero and shift");
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h1, "CTRL reserved bits");
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    read_status(status);
    if (status[31:4] !== 0 || status[STATUS_CLK_RESET] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after writing all ones", status));
    case_done("zero input and SHIFT 0 and 15", e);

    // Three pulses of the full 2,560 channels. The first after the enable
    // streams each channel's phase within one turn; the next two unwrap
    // against the word that each channel's bank kept, so every bank is
    // written and read back.
    e = errors;
    case_start("CHANNELS 2560");
    cfg = base_config(4, 40, 2560, 4);
    chirp_coefficients(cfg, 0.9);
    load_idle(cfg);
    set_scene(SCENE_RANDOM);
    first = model.next_pulse_id;
    pulses(3, 2560 * 32, 0);
    adc_samples(100, 0);
    drain("channels 2560");
    check_banks(first, 3, 1, 2560);
    check_counters("limits");
    case_done("CHANNELS 2560", e);
  endtask

  // Every channel streamed in each pulse, and in each unwrap bank of 512
  // channels some results of the last pulse beyond the first turn, without
  // which a bank that reads back a wrong word could pass. The model checks
  // the words themselves.
  task automatic check_banks(int first, int count, int low, int high);
    int streamed;
    int beyond;
    int missing;
    bit [31:0] value;
    for (int bank = low / 512; bank <= (high - 1) / 512; bank++) begin
      streamed = 0;
      beyond = 0;
      missing = 0;
      for (int c = (bank * 512 > low) ? bank * 512 : low; c < bank * 512 + 512 && c < high; c++) begin
        for (int p = first; p < first + count; p++) begin
          if (!stream_phase.exists(stream_key(p, c))) missing++;
          else if (p == first + count - 1) begin
            streamed++;
            value = stream_phase[stream_key(p, c)];
            if (int'(signed'(value)) > 32767 || int'(signed'(value)) < -32768) beyond++;
          end
        end
      end
      note($sformatf("unwrap bank %0d: %0d channels in the last of %0d pulses, %0d beyond the first turn, %0d results missing",
                     bank, streamed, count, beyond, missing));
      if (missing > 0) fail($sformatf("unwrap bank %0d: %0d results missing over %0d pulses", bank, missing, count));
      if (beyond == 0) fail($sformatf("bench: unwrap bank %0d: no result beyond the first turn", bank));
    end
  endtask

  // ---------------------------------------------------------------------
  // reconfig (R3, R5)

  task automatic test_reconfig();
    das_config_t cfg;
    das_config_t next;
    int e;
    logic err;
    logic [31:0] status;
    int first;
    e = errors;
    case_start("GAUGE 255 to 4");
    cfg = base_config(255, 40, 70, 4);
    chirp_coefficients(cfg, 0.8);
    set_scene(SCENE_RANDOM);
    reset_laser(0.0, 0.0);
    bring_up(cfg);
    ready_mode = READY_BURSTS;
    pulses(1, 70 * 32, 0);
    next = base_config(4, 36, 64, 4);
    chirp_coefficients(next, 0.8);
    fork
      commit_in_pulse(next, 200);
      adc_pulse_run(70 * 32, 0);
    join
    first = model.next_pulse_id;
    pulses(3, 64 * 32, 0);
    wait_commit_done(400);
    drain("gauge 255 to 4");
    for (int c = 1; c < 64; c++)
      if (!stream_phase.exists(stream_key(first, c))) fail($sformatf("gauge 4: channel %0d not streamed", c));
    case_done("GAUGE 255 to 4", e);

    // Reload every coefficient in traffic, then try writes while the commit is pending.
    e = errors;
    case_start("full reload with one commit");
    next = base_config(6, 28, 30, 3);
    random_coefficients(next);
    fork
      adc_pulse_run(64 * 32, 0);
      begin
        wait_in_next_pulse(100);
        program_config(next);
        commit_config(0);
        refused_write(ADDR_GAUGE, 9, "GAUGE while pending");
        refused_write(ADDR_LASER_DELAY, 29, "LASER_DELAY while pending");
        refused_write(ADDR_CHANNELS, 31, "CHANNELS while pending");
        refused_write(ADDR_SHIFT, 4, "SHIFT while pending");
        refused_write(ADDR_COEF + 12'h4, 32'h1234_5678, "COEF while pending");
        commit_config(1);
        read_status(status);
        if (status[STATUS_PENDING] !== 1'b1) fail("STATUS.PENDING not set during a pending commit");
      end
    join
    pulses(3, 30 * 32, 0);
    wait_commit_done(400);
    drain("full reload");
    case_done("full reload with one commit", e);

    // A commit with no pulse stays pending until the datapath is disabled.
    e = errors;
    case_start("commit with no pulses, then disable");
    next = base_config(12, 50, 20, 5);
    chirp_coefficients(next, 1.1);
    program_config(next);
    commit_config(0);
    adc_samples(300, 0);
    read_status(status);
    if (status[STATUS_PENDING] !== 1'b1) fail("commit without a pulse start completed while active");
    adc_idle(10);
    set_enable(0);
    wait_commit_done(400);
    set_enable(1);
    warm_up();
    pulses(3, 20 * 32, 0);
    drain("commit then disable");
    case_done("commit with no pulses, then disable", e);

    // Load at a start that follows the last sample of the previous pulse directly.
    e = errors;
    case_start("load at a back-to-back start");
    next = base_config(8, 33, 26, 4);
    chirp_coefficients(next, 0.5);
    ready_mode = READY_HIGH;
    fork
      commit_in_pulse(next, 40);
      adc_pulse_run(20 * 32, 0);
    join
    pulses(2, 26 * 32, 0);
    wait_commit_done(400);
    next = base_config(3, 45, 22, 6);
    random_coefficients(next);
    fork
      commit_in_pulse(next, 40);
      adc_pulse_run(26 * 32, 0);
    join
    pulses(2, 22 * 32, 0);
    wait_commit_done(400);
    drain("back-to-back load");
    case_done("load at a back-to-back start", e);

    // Disable and enable again with no commit; the first pulse is cut short.
    e = errors;
    case_start("re-enable with a short first pulse");
    pulses(6, 22 * 32, 0);
    adc_samples(50, 0);
    drain("before disable");
    set_enable(0);
    adc_samples(100, 0);
    set_enable(1);
    warm_up();
    adc_pulse_run(9 * 32 + 5, 0);
    pulses(3, 22 * 32, 0);
    drain("re-enable");
    check_counters("reconfig");
    case_done("re-enable with a short first pulse", e);

    // A commit waiting for the next pulse start loads once ENABLE is clear
    // and the pipeline has emptied. The ENABLE clear is timed so that the
    // stop reaches the clk domain from about one to fifteen cycles after the
    // pulse's last sample, while the last bins still pass the compressor's
    // adder levels. Each set moves SHIFT far enough that a bin scaled by the
    // new one streams a different phase. The write starts at most three
    // samples before the end, so the stop never cuts the pulse short.
    e = errors;
    case_start("commit loads after the last bins, datapath disabled");
    for (int lead = 3; lead >= -10; lead--) begin
      next = base_config(2 + (lead + 10) % 3, 24, 12, (lead % 2 == 0) ? 13 : 1);
      random_coefficients(next);
      fork
        adc_pulse_run(12 * 32, 0);
        begin
          wait_in_next_pulse(40);
          program_config(next);
          commit_config(0);
          if (round_trip >= 12 * 32 - 3) fail("bench: the commit came too late in the pulse");
          wait (round_trip >= 12 * 32 - (lead > 0 ? lead : 0));
          repeat (lead < 0 ? -lead : 0) @(negedge clk);
          write_ok(ADDR_CTRL, 32'h0);
        end
      join
      adc_idle(12);
      model.set_enable(0);
      wait_commit_done(400);
      adc_idle(100);
      set_enable(1);
      warm_up();
    end
    pulses(2, 12 * 32, 0);
    drain("commit after the last bins");
    check_counters("commit after the last bins");
    case_done("commit loads after the last bins, datapath disabled", e);
  endtask

  // ---------------------------------------------------------------------
  // cut (R4)

  task automatic test_cut();
    das_config_t cfg;
    das_config_t next;
    int e;
    logic [31:0] status;
    longint ends;
    e = errors;
    case_start("cut short after a gap in adc_valid");
    cfg = base_config(8, 32, 30, 4);
    chirp_coefficients(cfg, 0.8);
    set_scene(SCENE_CHIRP);
    reset_laser(0.003, 0.0003);
    bring_up(cfg);
    ready_mode = READY_RANDOM;
    ready_permille = 700;
    adc_pulse_run(12 * 32 + 10, 0);
    adc_idle(500);
    adc_pulse_run(12 * 32, 0);
    adc_pulse_run(12 * 32 - 1, 0);
    adc_pulse_run(2 * 32 + 31, 0);
    adc_pulse_run(2 * 32 + 20, 0);
    adc_idle(300);
    adc_pulse_run(30 * 32, 0);
    adc_samples(40, 0);
    drain("cut after gap");
    case_done("cut short after a gap in adc_valid", e);

    // Clear ENABLE in mid-pulse; the stream closes on the last complete channel.
    e = errors;
    case_start("disable in mid-pulse");
    adc_pulse_run(9 * 32 + 5, 0);
    adc_idle(5);
    set_enable(0);
    adc_idle(400);
    check_drained("disable");
    adc_sample(1);
    adc_samples(100, 0);
    adc_idle(20);
    set_enable(1);
    warm_up();
    adc_idle(200);
    if (model.pulses.size() != 0) fail("disable: results expected after the enable");
    pulses(2, 30 * 32, 20);
    adc_pulse_run(17 * 32, 0);
    adc_idle(5);
    set_enable(0);
    adc_idle(100);
    set_enable(1);
    warm_up();
    pulses(2, 30 * 32, 0);
    drain("disable");
    case_done("disable in mid-pulse", e);

    // Disable right after a channel completes with a commit pending. The
    // channels still in the pipeline must finish on the old set.
    e = errors;
    case_start("disable with a commit pending");
    next = base_config(5, 40, 30, 5);
    random_coefficients(next);
    fork
      commit_in_pulse(next, 60);
      adc_pulse_run(15 * 32, 0);
    join
    set_enable(0);
    wait_commit_done(400);
    adc_idle(300);
    check_drained("disable with commit");
    set_enable(1);
    warm_up();
    pulses(2, 30 * 32, 0);
    drain("disable with commit");
    check_counters("cut");
    case_done("disable with a commit pending", e);

    // Leave a pulse open with no samples until the pipeline is empty, commit,
    // then disable. The pulse end then travels down the pipeline alone.
    e = errors;
    case_start("commit held while the pulse end drains");
    ready_mode = READY_HIGH;
    next = base_config(6, 36, 30, 4);
    chirp_coefficients(next, 0.7);
    adc_pulse_run(12 * 32 + 16, 0);
    adc_idle(300);
    program_config(next);
    commit_config(0);
    ends = last_transfers;
    write_ok(ADDR_CTRL, 32'h0);
    model.set_enable(0);
    expect_pending_while_draining(ends, next.gauge, "lone pulse end");
    wait_commit_done(400);
    adc_idle(100);
    check_drained("lone pulse end");
    set_enable(1);
    warm_up();
    pulses(2, 30 * 32, 0);
    drain("lone pulse end");
    case_done("commit held while the pulse end drains", e);

    // As above, but set ENABLE again while the pulse end is still in the
    // pipeline. The datapath is active before the pipeline has emptied, so
    // the commit must wait for the next pulse start.
    e = errors;
    case_start("enable again while the pulse end drains");
    next = base_config(7, 44, 26, 5);
    random_coefficients(next);
    adc_pulse_run(10 * 32 + 8, 0);
    adc_idle(300);
    program_config(next);
    commit_config(0);
    ends = last_transfers;
    write_ok(ADDR_CTRL, 32'h0);
    model.set_enable(0);

    // The pulse end takes about 55 clk cycles from the ENABLE synchronizer to
    // the stream. Set ENABLE again 28 pclk cycles (42 clk cycles) after
    // clearing it, late in that time, so that the commit must be held through
    // nearly the whole pipeline.
    repeat (23) @(negedge pclk);
    write_ok(ADDR_CTRL, 32'h1);
    if (last_transfers != ends)
      fail("bench: the pulse end reached the stream before ENABLE was set again");
    model.set_enable(1);
    adc_idle(200);
    if (last_transfers == ends) fail("re-enable: no phase_last for the ended pulse");
    read_status(status);
    if (status[STATUS_PENDING] !== 1'b1)
      fail("re-enable: the commit completed with the datapath active and no pulse start");
    refused_write(ADDR_GAUGE, 9, "GAUGE while the commit waits for a start");
    pulses(2, 26 * 32, 0);
    wait_commit_done(400);
    drain("re-enable while draining");
    check_counters("cut, re-enable");
    case_done("enable again while the pulse end drains", e);
  endtask

  // ---------------------------------------------------------------------
  // reset_clk (R6)

  task automatic test_reset_clk();
    das_config_t cfg;
    das_config_t next;
    int e;
    int first;
    logic err;
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    e = errors;
    case_start("rst_n alone with a commit pending");
    cfg = base_config(8, 32, 40, 4);
    chirp_coefficients(cfg, 0.8);
    set_scene(SCENE_RANDOM);
    bring_up(cfg);
    ready_mode = READY_BURSTS;
    pulses(1, 40 * 32, 0);
    next = base_config(5, 30, 30, 5);
    random_coefficients(next);
    fork
      begin
        adc_pulse_run(40 * 32, 0);
      end
      begin
        commit_in_pulse(next, 100);
        wait (round_trip >= 600);
        clk_reset_assert();
        wait (round_trip >= 610);
        polls = 0;
        read_status(status);
        while (status[STATUS_CLK_IN_RESET] !== 1'b1 && polls < 10) begin
          read_status(status);
          polls++;
        end
        if (status[STATUS_CLK_IN_RESET] !== 1'b1) fail("STATUS.CLK_IN_RESET not set during rst_n");
        if (status[STATUS_CLK_RESET] !== 1'b1) fail("STATUS.CLK_RESET not set during rst_n");
        apb_read(ADDR_DROPS, 1, data, err);
        apb_read(ADDR_PULSES, 1, data, err);
        apb_write(ADDR_SNAPSHOT, 1, 1, err);
        apb_write(ADDR_COMMIT, 1, 1, err);
        // The dropped commit is followed by the flush handshake, which can
        // only end after rst_n, so PENDING stays 1 and writes are refused.
        read_status(status);
        if (status[STATUS_PENDING] !== 1'b1)
          fail($sformatf("cycle %0d: STATUS.PENDING fell while rst_n is asserted, before the flush", clk_cycle));
        apb_write(ADDR_GAUGE, 32'(next.gauge), 1, err);
      end
    join
    case_done("rst_n alone with a commit pending", e);

    // An APB access and an ADC sample in the first cycle after rst_n ends
    e = errors;
    case_start("first cycle after rst_n");
    fork
      clk_reset_release();
      begin
        @(posedge rst_n);
        adc_sample_now(1);
        adc_samples(40, 0);
        pulses(2, 30 * 32, 0);
      end
      begin
        @(posedge rst_n);
        apb_start_now = 1;
        read_status(status);
        note($sformatf("first access after rst_n: STATUS 0x%01h", status[3:0]));
        if (status[STATUS_CLK_RESET] !== 1'b1) fail("STATUS.CLK_RESET not sticky after rst_n");
        apb_read(ADDR_DROPS, -1, data, err);
        if (err === 1'b0 && data !== 0) fail($sformatf("DROPS %0d right after rst_n", data));
      end
    join
    polls = 0;
    read_status(status);
    while (status[STATUS_PENDING] !== 1'b0 && polls < 40) begin
      read_status(status);
      polls++;
    end
    if (status[STATUS_PENDING] !== 1'b0) fail("flush after rst_n did not complete");
    check_drained("after rst_n");
    repeat (20) @(negedge pclk);
    check_counters("idle after rst_n");
    write_ok(ADDR_STATUS, 32'h2);
    read_status(status);
    if (status[STATUS_CLK_RESET] !== 1'b0) fail("STATUS.CLK_RESET not cleared by W1C");
    expect_read(ADDR_CTRL, 32'h1, "CTRL after rst_n");
    expect_read(ADDR_GAUGE, 32'(next.gauge), "GAUGE after rst_n");
    commit_config(0);
    wait_commit_done(400);
    warm_up();
    pulses(3, 30 * 32, 0);
    drain("after rst_n commit");
    check_counters("after rst_n commit");
    case_done("first cycle after rst_n", e);

    // rst_n for one clk cycle, shorter than a pclk period
    e = errors;
    case_start("one-cycle rst_n");
    fork
      adc_pulse_run(30 * 32, 0);
      begin
        wait_in_next_pulse(400);
        clk_reset(1);
      end
    join
    polls = 0;
    read_status(status);
    while (status[STATUS_CLK_RESET] !== 1'b1 && polls < 10) begin
      read_status(status);
      polls++;
    end
    if (status[STATUS_CLK_RESET] !== 1'b1) fail("one-cycle rst_n not seen in STATUS.CLK_RESET");
    pulses(2, 30 * 32, 0);
    check_drained("one-cycle rst_n");
    repeat (20) @(negedge pclk);
    check_counters("idle after one-cycle rst_n");
    write_ok(ADDR_STATUS, 32'h2);
    commit_config(0);
    wait_commit_done(400);
    warm_up();
    pulses(2, 30 * 32, 0);
    drain("after one-cycle rst_n");
    check_counters("after one-cycle rst_n");
    case_done("one-cycle rst_n", e);

    // Reset while samples stream, then start a pulse at accepted sample
    // LASER_DELAY - 7, so that bin 0 takes the laser phase of sample 0, the
    // first word that D1 writes after rst_n.
    e = errors;
    case_start("earliest pulse after rst_n");
    next = base_config(4, 255, 8, 4);
    chirp_coefficients(next, 0.8);
    fork
      adc_pulse_run(30 * 32, 0);
      begin
        wait_in_next_pulse(300);
        clk_reset(3);
      end
    join
    polls = 0;
    read_status(status);
    while (status[STATUS_PENDING] !== 1'b0 && polls < 40) begin
      read_status(status);
      polls++;
    end
    if (status[STATUS_PENDING] !== 1'b0) fail("flush after rst_n did not complete");
    check_drained("earliest pulse, reset");
    write_ok(ADDR_STATUS, 32'h2);
    program_config(next);
    commit_config(0);
    wait_commit_done(400);
    first = model.next_pulse_id;
    adc_samples(next.laser_delay - 7, 0);
    adc_pulse_run(next.channels * 32, 0);
    adc_samples(50, 0);
    drain("earliest pulse");
    for (int c = ceil_quarter(next.gauge); c < next.channels; c++)
      if (!stream_phase.exists(stream_key(first, c)))
        fail($sformatf("earliest pulse: channel %0d not streamed", c));
    check_counters("earliest pulse");
    case_done("earliest pulse after rst_n", e);
  endtask

  // ---------------------------------------------------------------------
  // reset_apb (R6)

  task automatic test_reset_apb();
    das_config_t cfg;
    das_config_t next;
    int e;
    logic err;
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    e = errors;
    case_start("presetn alone with a commit pending");
    cfg = base_config(8, 32, 48, 4);
    chirp_coefficients(cfg, 0.8);
    set_scene(SCENE_CHIRP);
    reset_laser(0.002, 0.0002);
    bring_up(cfg);
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    pulses(1, 48 * 32, 0);
    next = base_config(6, 40, 36, 3);
    random_coefficients(next);
    fork
      adc_pulse_run(48 * 32, 0);
      begin
        commit_in_pulse(next, 100);
        wait (round_trip >= 300);
        apb_reset(3);
        model.drop_pending();

        // access in the first cycle after presetn ends
        relaxed_wait = 1;
        apb_start_now = 1;
        read_status(status);
        relaxed_wait = 0;
        if (status[STATUS_PENDING] !== 1'b1) fail("STATUS.PENDING not shown right after presetn");
        apb_write(ADDR_GAUGE, 32'd7, -1, err);
        read_status(status);
        if (err === 1'b0 && status[STATUS_PENDING] === 1'b1)
          fail("configuration write accepted while STATUS.PENDING is 1 after presetn");
        if (err === 1'b1) expect_read(ADDR_GAUGE, 32'(next.gauge), "GAUGE after a refused write");
        polls = 0;
        while (status[STATUS_PENDING] !== 1'b0 && polls < 40) begin
          read_status(status);
          polls++;
        end
        if (status[STATUS_PENDING] !== 1'b0) fail("flush after presetn did not complete");
        pending_state = 0;
        write_ok(ADDR_GAUGE, 32'(next.gauge));
        expect_read(ADDR_CTRL, 32'h1, "CTRL after presetn");
        expect_read(ADDR_CHANNELS, 32'(next.channels), "CHANNELS after presetn");
      end
    join
    pulses(2, 48 * 32, 0);
    drain("presetn with pending commit");
    case_done("presetn alone with a commit pending", e);

    // Load the new set, then reset pclk again in traffic with nothing pending.
    e = errors;
    case_start("presetn after a completed load");
    fork
      adc_pulse_run(48 * 32, 0);
      commit_in_pulse(next, 100);
    join
    fork
      adc_pulse_run(36 * 32, 0);
      begin
        wait_in_next_pulse(1);
        wait_commit_done(400);
        wait (round_trip >= 500);
        apb_reset(2);
        relaxed_wait = 1;
        apb_start_now = 1;
        expect_read(ADDR_GAUGE, 32'(next.gauge), "GAUGE right after presetn");
        relaxed_wait = 0;
        wait_commit_done(400);
      end
    join
    pulses(3, 36 * 32, 0);
    drain("presetn after load");
    check_counters("reset_apb");
    case_done("presetn after a completed load", e);

    // DROPS and PULSES read 0 after presetn until the next snapshot, also
    // when presetn falls while a snapshot is on its way. With test_mode at 1
    // the reset synchronizers are bypassed, so the pclk side leaves reset
    // while the clk side may still answer the old request.
    e = errors;
    case_start("presetn during a snapshot");
    for (int mode = 0; mode < 2; mode++) begin
      for (int delay = 0; delay < 8; delay++) begin
        test_mode = mode[0];
        write_ok(ADDR_SNAPSHOT, 32'h1);
        repeat (delay) @(posedge pclk);
        @(posedge pclk);
        #3;
        presetn = 0;
        apb_reset_seen = 1;
        if (mode == 0) begin
          @(negedge pclk);
          @(negedge pclk);
        end else begin
          #4;
        end
        presetn = 1;
        repeat (4) @(negedge pclk);
        test_mode = 0;
        repeat (4) @(negedge pclk);
        snapshot_settled($sformatf("presetn %0d pclk cycles after SNAPSHOT, test_mode %0d", delay, mode));
        expect_read(ADDR_DROPS, 32'h0, $sformatf("DROPS after presetn %0d cycles into a snapshot, test_mode %0d", delay, mode));
        expect_read(ADDR_PULSES, 32'h0, $sformatf("PULSES after presetn %0d cycles into a snapshot, test_mode %0d", delay, mode));
      end
    end
    check_counters("snapshot after presetn");
    case_done("presetn during a snapshot", e);
  endtask

  // Wait until neither a commit nor a snapshot is in flight
  task automatic snapshot_settled(string where);
    logic [31:0] status;
    int polls;
    polls = 0;
    relaxed_wait = 1;
    read_status(status);
    while ((status[STATUS_PENDING] !== 1'b0 || status[STATUS_SNAP_BUSY] !== 1'b0) && polls < 40) begin
      read_status(status);
      polls++;
    end
    relaxed_wait = 0;
    if (status[STATUS_PENDING] !== 1'b0 || status[STATUS_SNAP_BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08h still busy", where, status));
  endtask

  // ---------------------------------------------------------------------
  // laser_noise

  task automatic test_laser_noise();
    das_config_t cfg;
    int e;
    int first;
    int worst;
    int diff;
    real travel;
    real start_theta;
    e = errors;
    case_start("laser phase noise on a static fiber");
    cfg = base_config(8, 32, 32, 2);
    window_coefficients(cfg);
    set_scene(SCENE_FIBER);
    reset_laser(0.012, 0.0002);
    rayleigh_amp = 0.0;
    sig_noise = 2.0;
    ref_noise = 2.0;
    bring_up(cfg);
    first = model.next_pulse_id;
    start_theta = laser_theta;
    pulses(6, 32 * 32, 0);
    travel = (laser_theta - start_theta) / 6.0;
    drain("laser noise");
    worst = 0;
    for (int c = 2; c < 32; c++) begin
      for (int p = first + 2; p < first + 6; p++) begin
        diff = signed_diff(stream_phase[stream_key(p, c)], stream_phase[stream_key(first + 1, c)]);
        if (diff < 0) diff = -diff;
        if (diff > worst) worst = diff;
        if (diff > 2048)
          fail($sformatf("laser noise: channel %0d pulse %0d moved by %0d", c, p, diff));
      end
    end
    note($sformatf("laser noise: laser moved %.1f rad a pulse on average, worst channel change %0d (2pi = 65536)",
                   travel, worst));
    check_counters("laser_noise");
    case_done("laser phase noise on a static fiber", e);
  endtask

  // ---------------------------------------------------------------------
  // thru: random traffic with through-bus checks and resets

  task automatic test_thru();
    das_config_t cfg;
    int e;
    int action;
    int length;
    int actions [8];
    string action_name [4];
    action_name = '{"commit in traffic", "gaps and a cut pulse", "rst_n in a pulse", "new scene"};
    e = errors;
    case_start("random traffic with through-bus");
    thru_permille = 700;
    cfg = random_config(24);
    set_scene(SCENE_RANDOM);
    reset_laser(0.003, 0.0003);
    bring_up(cfg);
    ready_mode = READY_BURSTS;

    // Take every action twice, in a random order.
    for (int i = 0; i < 8; i++) actions[i] = i % 4;
    for (int i = 7; i > 0; i--) begin
      action = rand_range(0, i);
      length = actions[i];
      actions[i] = actions[action];
      actions[action] = length;
    end
    for (int round = 0; round < 8; round++) begin
      action = actions[round];
      note($sformatf("thru: round %0d: %s", round, action_name[action]));
      case (action)
        0: begin
          cfg = random_config(24);
          length = model.active.channels * 32;
          fork
            commit_in_pulse(cfg, 40);
            adc_pulse_run(length, 30);
          join
          adc_samples(30, 0);
          pulses(2, cfg.channels * 32, 30);
          wait_commit_done(400);
        end
        1: begin
          pulses(2, model.active.channels * 32, 50);
          adc_pulse_run(rand_range(10, model.active.channels * 32), 0);
        end
        2: begin
          length = model.active.channels * 32;
          fork
            adc_pulse_run(length, 0);
            begin
              wait_in_next_pulse(length / 2);
              clk_reset(rand_range(1, 6));
            end
          join
          drain("thru reset");
          repeat (20) @(negedge pclk);
          write_ok(ADDR_STATUS, 32'h2);
          check_counters("thru idle");
          cfg = random_config(24);
          program_config(cfg);
          commit_config(0);
          wait_commit_done(400);
          warm_up();
        end
        default: begin
          set_scene(scene_t'(rand_range(0, 2)));
          pulses(2, model.active.channels * 32, 0);
        end
      endcase
    end
    pulses(1, model.active.channels * 32, 0);
    adc_samples(50, 0);
    drain("thru");
    check_counters("thru");
    note($sformatf("thru: %0d through-bus cycles checked", thru_checked));
    case_done("random traffic with through-bus", e);
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    model = new(64);
    enable_reg = 0;
    pending_state = 0;
    regs = base_config(1, 1, 2, 0);
    #0.01;
    note($sformatf("test %s seed %0d clk %.3f ns pclk %.3f ns", test_name, seed, clk_period, pclk_period));
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "unwrap":       test_unwrap();
      "limits":       test_limits();
      "reconfig":     test_reconfig();
      "cut":          test_cut();
      "reset_clk":    test_reset_clk();
      "reset_apb":    test_reset_apb();
      "laser_noise":  test_laser_noise();
      "thru":         test_thru();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("X on control outputs: phase_valid %0d phase_last %0d thru_out_valid %0d pready %0d pslverr %0d",
                   x_phase_valid, x_phase_last, x_thru_valid, x_pready, x_pslverr));
    if (x_phase_valid + x_phase_last + x_thru_valid + x_pready + x_pslverr > 0)
      fail("unknown value on a control output after reset");
    note($sformatf("%0d samples sent, %0d accepted, %0d results streamed, %0d errors",
                   samples_sent, samples_accepted, streamed_results, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run.
  initial begin
    #(10_000_000.0);
    fail("watchdog: run did not finish in 10 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
