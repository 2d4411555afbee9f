// Unwrap bank and counter snapshot testbench
`timescale 1ns/1ps

module lowpower_tb;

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
  localparam logic [11:0] ADDR_COEF        = 12'h100;

  localparam int STATUS_PENDING      = 0;
  localparam int STATUS_CLK_RESET    = 1;
  localparam int STATUS_SNAP_BUSY    = 3;

  localparam int GAUGE         = 4;
  localparam int LASER_DELAY   = 8;
  localparam int SHIFT         = 4;
  localparam int FIRST_CHANNEL = (GAUGE + 3) / 4;
  localparam int CHANNELS_MAX  = 2560;
  localparam int BANK_WORDS    = 512;
  localparam int BANKS         = 5;

  // Samples between pulses. The filter window and the laser delay reach at
  // most 255 samples back, so every pulse sees its own stimulus alone.
  localparam int GAP = 512;

  // Reference rotation of each pulse of the unwrap run, in angle units per
  // sample. The second pulse repeats the first. In the third the channel
  // phase moves by 32 times the rate (8 * GAUGE samples between partner
  // bins), which carries P beyond sext16(psi) in part of the channels, so a
  // bank read that returns a stale word is seen too.
  localparam int UNWRAP_PULSES = 3;
  localparam int RATE [UNWRAP_PULSES] = '{0, 0, 'h300};
  localparam real REF_AMPLITUDE = 400.0;
  localparam real TWO_PI = 6.283185307179586;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.217;

  // ports
  logic         clk = 0;
  logic         rst_n = 1;
  logic         adc_valid = 0;
  logic         adc_pulse = 0;
  logic [9:0]   adc_sig_i = 0;
  logic [9:0]   adc_sig_q = 0;
  logic [9:0]   adc_ref_i = 0;
  logic [9:0]   adc_ref_q = 0;
  logic         phase_valid;
  logic         phase_ready = 1;
  logic [31:0]  phase_data;
  logic [11:0]  phase_channel;
  logic         phase_last;
  logic         thru_in_valid = 0;
  logic [127:0] thru_in_data = 0;
  logic         thru_out_valid;
  logic [127:0] thru_out_data;
  logic         pclk = 0;
  logic         presetn = 1;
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
  // options and errors

  string test_name = "unwrap_banks";
  real   clk_period = 13.333;
  int    errors = 0;
  string case_name = "";
  int    case_errors = 0;
  string summary [$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  function automatic void note(string message);
    $display("[%.3f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%.3f ns] FAIL: %s: %s", $realtime, case_name, message);
  endfunction

  function automatic void case_start(string name);
    case_name = name;
    case_errors = errors;
    note($sformatf("case %s: start", name));
  endfunction

  function automatic void case_done();
    string verdict;
    verdict = (errors == case_errors) ? "passed" : "FAILED";
    note($sformatf("case %s: %s", case_name, verdict));
    summary.push_back($sformatf("%s: %s", case_name, verdict));
  endfunction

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

  initial begin
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = 1;
      #(PCLK_PERIOD / 2.0) pclk = 0;
    end
  end

  longint clk_edge = 0;

  always @(posedge clk) clk_edge = clk_edge + 1;

  task automatic wait_clk_edge(longint number);
    while (clk_edge < number) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // ADC bus

  // Each pulse owns the samples from GAP before its start to the next
  // pulse's stretch, counted by r from its start. The signal depends on r
  // alone, and the reference turns at the pulse's rate.
  longint segment_start = 1 << 30;
  int     segment_rate = 0;
  longint pulse_edge = -1;

  function automatic logic [31:0] scramble(longint r);
    logic [31:0] value;
    value = 32'(r) * 32'h9E37_79B1;
    return value ^ (value >> 15);
  endfunction

  always @(negedge clk) begin
    longint r;
    logic [31:0] noise;
    real angle;
    r = clk_edge + 1 - segment_start;
    noise = scramble(r);
    angle = TWO_PI * real'(segment_rate) * real'(r) / 65536.0;
    adc_valid <= 1'b1;
    adc_pulse <= (clk_edge + 1 == pulse_edge);
    adc_sig_i <= noise[25:16];
    adc_sig_q <= noise[9:0];
    adc_ref_i <= 10'($rtoi($floor(REF_AMPLITUDE * $cos(angle) + 0.5)));
    adc_ref_q <= 10'($rtoi($floor(REF_AMPLITUDE * $sin(angle) + 0.5)));
  end

  // Run one whole pulse, then hand its tail to the next pulse's stretch
  int channels = 0;
  int pulses_started = 0;

  task automatic run_pulse(int rate, int next_rate);
    longint start;
    start = segment_start;
    segment_rate = rate;
    pulse_edge = start;
    wait_clk_edge(start + 32 * channels);
    pulses_started++;
    segment_start = start + 32 * channels + GAP;
    segment_rate = next_rate;
    pulse_edge = -1;
  endtask

  // The next pulse starts GAP samples from now.
  task automatic open_segment(int rate);
    segment_start = clk_edge + 1 + GAP;
    segment_rate = rate;
  endtask

  // ---------------------------------------------------------------------
  // phase stream

  // Results of each pulse by channel, taken at the edge that transfers them
  logic [31:0] phase_seen [UNWRAP_PULSES][CHANNELS_MAX];
  bit          channel_seen [UNWRAP_PULSES][CHANNELS_MAX];
  bit          collecting = 0;
  int          stream_pulse = 0;
  int          expected_channel = FIRST_CHANNEL;

  always @(negedge clk) begin
    if (collecting && rst_n === 1'b1 && phase_valid !== 1'b0 && phase_ready) begin
      if (phase_valid !== 1'b1 || $isunknown({phase_channel, phase_last})) begin
        fail($sformatf("unknown stream control: valid %b channel %h last %b", phase_valid, phase_channel, phase_last));
      end else if (stream_pulse >= UNWRAP_PULSES) begin
        fail($sformatf("result for channel %0d after the last pulse", phase_channel));
      end else begin
        if (int'(phase_channel) != expected_channel)
          fail($sformatf("pulse %0d: channel %0d, %0d expected", stream_pulse + 1, phase_channel, expected_channel));
        if (phase_last !== (expected_channel == channels - 1))
          fail($sformatf("pulse %0d: channel %0d with phase_last %b", stream_pulse + 1, phase_channel, phase_last));
        if (int'(phase_channel) < CHANNELS_MAX) begin
          phase_seen[stream_pulse][phase_channel] = phase_data;
          channel_seen[stream_pulse][phase_channel] = 1;
        end
        expected_channel = int'(phase_channel) + 1;
        if (phase_last === 1'b1) begin
          stream_pulse++;
          expected_channel = FIRST_CHANNEL;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
    int waits;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 20) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    if (waits >= 20) fail($sformatf("APB 0x%03h: no pready", addr));
    else if (waits != 2) fail($sformatf("APB 0x%03h: %0d wait states, 2 expected", addr, waits));
    if ($isunknown(err)) fail($sformatf("APB 0x%03h: pslverr unknown", addr));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err);
    logic [31:0] unused;
    logic        err;
    apb_transfer(1, addr, data, unused, err);
    if (err !== expect_err)
      fail($sformatf("write 0x%03h <= 0x%08h: pslverr %b, expected %b", addr, data, err, expect_err));
  endtask

  task automatic apb_read(input logic [11:0] addr, input bit expect_err, output logic [31:0] data);
    logic err;
    apb_transfer(0, addr, 0, data, err);
    if (err !== expect_err)
      fail($sformatf("read 0x%03h: pslverr %b, expected %b", addr, err, expect_err));
    if (err === 1'b0 && $isunknown(data)) fail($sformatf("read 0x%03h: unknown data %h", addr, data));
  endtask

  task automatic wait_status_low(int bit_index, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    apb_read(ADDR_STATUS, 0, status);
    while (status[bit_index] !== 1'b0 && polls < 60) begin
      apb_read(ADDR_STATUS, 0, status);
      polls++;
    end
    if (status[bit_index] !== 1'b0) fail($sformatf("%s: STATUS bit %0d did not fall", what, bit_index));
  endtask

  task automatic commit(string what);
    apb_write(ADDR_COMMIT, 32'h1, 0);
    wait_status_low(STATUS_PENDING, what);
  endtask

  // Take a snapshot and check both copies
  task automatic check_counters(longint pulses, longint drops, string what);
    apb_write(ADDR_SNAPSHOT, 32'h1, 0);
    wait_status_low(STATUS_SNAP_BUSY, what);
    expect_copies(pulses, drops, what);
  endtask

  task automatic expect_copies(longint pulses, longint drops, string what);
    logic [31:0] value;
    apb_read(ADDR_PULSES, 0, value);
    if (value !== 32'(pulses)) fail($sformatf("%s: PULSES %0d, %0d expected", what, value, pulses));
    apb_read(ADDR_DROPS, 0, value);
    if (value !== 32'(drops)) fail($sformatf("%s: DROPS %0d, %0d expected", what, value, drops));
  endtask

  // ---------------------------------------------------------------------
  // bring-up

  // Stop the datapath for the commit, which would otherwise wait for a pulse
  // start.
  task automatic set_channels(int count);
    channels = count;
    note($sformatf("CHANNELS = %0d", channels));
    apb_write(ADDR_CTRL, 32'h0, 0);
    apb_write(ADDR_CHANNELS, channels, 0);
    commit($sformatf("CHANNELS %0d", channels));
    apb_write(ADDR_CTRL, 32'h1, 0);
  endtask

  task automatic bring_up(int count);
    logic [31:0] info;
    int taps;

    // Fall from 1, so that the asynchronous resets act before the first
    // clock edge whatever the start state.
    rst_n = 0;
    presetn = 0;
    fork
      begin
        repeat (6) @(negedge clk);
        #1;
        rst_n = 1;
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1;
      end
    join
    repeat (4) @(negedge pclk);
    wait_status_low(STATUS_PENDING, "bring-up");
    apb_read(ADDR_INFO, 0, info);
    taps = int'(info[7:0]);
    note($sformatf("INFO.TAPS = %0d", taps));
    apb_write(ADDR_STATUS, 32'h1 << STATUS_CLK_RESET, 0);
    apb_write(ADDR_CTRL, 32'h0, 0);
    apb_write(ADDR_GAUGE, GAUGE, 0);
    apb_write(ADDR_LASER_DELAY, LASER_DELAY, 0);
    apb_write(ADDR_SHIFT, SHIFT, 0);
    for (int m = 0; m < taps / 4; m++) apb_write(ADDR_COEF + 12'(4 * m), 32'h1735_5317 + 32'(m), 0);
    set_channels(count);
  endtask

  // ---------------------------------------------------------------------
  // unwrap across the banks

  function automatic int bank_of(int channel);
    return channel / BANK_WORDS;
  endfunction

  function automatic logic [31:0] sext16(logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  // Three pulses at CHANNELS 2,560 with phase_ready high. The first pulse
  // after the enable clears the mark, so it streams sext16(psi). The second,
  // a copy of the first, must stream the same words exactly, and every
  // result of the third must unwrap against the word that its channel
  // streamed in the second.
  task automatic test_unwrap_banks();
    int compared [BANKS];
    int beyond [BANKS];
    int wrong [BANKS];
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] expected;
    int bank;

    case_start("unwrap continuity in U0 to U4");
    collecting = 1;
    open_segment(RATE[0]);
    for (int pulse = 0; pulse < UNWRAP_PULSES; pulse++) begin
      note($sformatf("pulse %0d at rate %0d", pulse + 1, RATE[pulse]));
      run_pulse(RATE[pulse], pulse + 1 < UNWRAP_PULSES ? RATE[pulse + 1] : 0);
    end

    // drain the pipeline and queue
    wait_clk_edge(clk_edge + 2000);
    collecting = 0;
    if (stream_pulse != UNWRAP_PULSES)
      fail($sformatf("%0d pulses ended with phase_last, %0d expected", stream_pulse, UNWRAP_PULSES));
    check_counters(pulses_started, 0, "after the unwrap pulses");

    for (int i = 0; i < BANKS; i++) begin
      compared[i] = 0;
      beyond[i] = 0;
      wrong[i] = 0;
    end
    for (int channel = FIRST_CHANNEL; channel < channels; channel++) begin
      bank = bank_of(channel);
      for (int pulse = 0; pulse < UNWRAP_PULSES; pulse++) begin
        if (!channel_seen[pulse][channel]) begin
          fail($sformatf("pulse %0d: no result for channel %0d", pulse + 1, channel));
          break;
        end
        current = phase_seen[pulse][channel];
        if (pulse == 0) begin
          expected = sext16(current[15:0]);
        end else if (RATE[pulse] == RATE[pulse - 1]) begin
          expected = phase_seen[pulse - 1][channel];
        end else begin
          previous = phase_seen[pulse - 1][channel];
          expected = previous + sext16(current[15:0] - previous[15:0]);
        end
        if (current !== expected || $isunknown(current)) begin
          wrong[bank]++;

          // show the first few of a bank
          if (wrong[bank] <= 4)
            fail($sformatf("pulse %0d, channel %0d (U%0d word %0d): P 0x%08h, 0x%08h expected",
                           pulse + 1, channel, bank, channel % BANK_WORDS, current, expected));
        end
        if (pulse == UNWRAP_PULSES - 1) begin
          compared[bank]++;
          if (current !== sext16(current[15:0])) beyond[bank]++;
        end
      end
    end
    for (int i = 0; i < BANKS; i++) begin
      note($sformatf("U%0d, channels %0d to %0d: %0d channels compared over %0d pulses, %0d results wrong, %0d channels with P beyond sext16(psi)",
                     i, i * BANK_WORDS, (i + 1) * BANK_WORDS - 1, compared[i], UNWRAP_PULSES, wrong[i], beyond[i]));
      if (wrong[i] > 4) fail($sformatf("U%0d: %0d results wrong in all", i, wrong[i]));

      // Check the stimulus, without which a bank that reads a stale word
      // could pass
      if (wrong[i] == 0 && beyond[i] == 0) fail($sformatf("bench: no channel of U%0d left the first turn", i));
    end
    case_done();
  endtask

  // ---------------------------------------------------------------------
  // counter snapshot

  task automatic test_snapshot_counts();
    case_start("PULSES and DROPS at a snapshot");
    check_counters(0, 0, "before any pulse");
    open_segment(0);
    repeat (3) run_pulse(0, 0);
    check_counters(pulses_started, 0, "after three pulses");
    expect_copies(pulses_started, 0, "read again");
    open_segment(0);
    run_pulse(0, 0);
    check_counters(pulses_started, 0, "after one more pulse");
    case_done();
  endtask

  // A short presetn while a snapshot is in flight must leave both copies at
  // their reset value until the next snapshot. test_mode bypasses the reset
  // synchronizer, so the pclk side leaves reset while the clk side may still
  // acknowledge the old request. The presetn is swept over the handshake.
  task automatic test_snapshot_presetn();
    case_start("presetn during a snapshot, reset synchronizers bypassed");
    for (int delay = 0; delay < 8; delay++) begin
      test_mode = 1;
      apb_write(ADDR_SNAPSHOT, 32'h1, 0);
      repeat (delay) @(posedge pclk);
      @(posedge pclk);
      #3;
      presetn = 0;
      #4;
      presetn = 1;
      repeat (4) @(negedge pclk);
      test_mode = 0;
      repeat (4) @(negedge pclk);
      wait_status_low(STATUS_PENDING, "presetn");
      wait_status_low(STATUS_SNAP_BUSY, "presetn");
      expect_copies(0, 0, $sformatf("presetn %0d pclk cycles after the SNAPSHOT write", delay));
    end
    check_counters(pulses_started, 0, "snapshot after the presets");
    case_done();
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    #0.01;
    note($sformatf("test %s, clk %.3f ns, pclk %.3f ns", test_name, clk_period, PCLK_PERIOD));
    case_name = "bring-up";
    case (test_name)
      "unwrap_banks": begin
        bring_up(CHANNELS_MAX);
        test_unwrap_banks();
      end
      "snapshot": begin
        bring_up(FIRST_CHANNEL + 8);
        test_snapshot_counts();
        test_snapshot_presetn();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (summary[i]) note($sformatf("summary: %s", summary[i]));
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
