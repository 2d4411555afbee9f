// Drop alert testbench
`timescale 1ns/1ps

module alerts_tb;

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
  localparam logic [11:0] ADDR_UNUSED      = 12'h02C;
  localparam logic [11:0] ADDR_ALERTS      = 12'h030;
  localparam logic [11:0] ADDR_COEF        = 12'h100;

  localparam int STATUS_PENDING      = 0;
  localparam int STATUS_CLK_RESET    = 1;
  localparam int STATUS_CLK_IN_RESET = 2;
  localparam int STATUS_SNAP_BUSY    = 3;

  // A pulse with phase_ready low must drop exactly its last result. The
  // queue's depth is not assumed: bring-up counts the places at the ports and
  // sizes CHANNELS from them, starting from the minimum that the interface's
  // Phase stream section gives (eight in the queue, one output register).
  localparam int GAUGE         = 4;
  localparam int LASER_DELAY   = 8;
  localparam int SHIFT         = 4;
  localparam int QUEUE_MIN     = 8;
  localparam int FIRST_CHANNEL = (GAUGE + 3) / 4;
  localparam int CHANNELS_MAX  = 2560;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.217;
  localparam real NEAR        = 0.0005;

  // presetn's end, spread over one pclk period
  localparam int  RELEASE_PHASES = 8;
  localparam real RELEASE_MARGIN = 1.0;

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
  logic         phase_ready = 0;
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

  string test_name = "rules";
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

  // last rising edges
  longint  clk_edge = 0;
  realtime clk_edge_time = 0.0;
  realtime clk_step = 0.0;
  realtime pclk_edge_time = 0.0;

  always @(posedge clk) begin
    if (clk_edge > 0) clk_step = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    clk_edge = clk_edge + 1;
  end

  always @(posedge pclk) pclk_edge_time = $realtime;

  function automatic realtime clk_time(longint number);
    return clk_edge_time + real'(number - clk_edge) * clk_step;
  endfunction

  function automatic realtime pclk_at_or_before(realtime at);
    return pclk_edge_time + $floor((at - pclk_edge_time + NEAR) / PCLK_PERIOD) * PCLK_PERIOD;
  endfunction

  function automatic realtime pclk_at_or_after(realtime at);
    return pclk_edge_time + $ceil((at - pclk_edge_time - NEAR) / PCLK_PERIOD) * PCLK_PERIOD;
  endfunction

  task automatic wait_clk_edge(longint number);
    while (clk_edge < number) @(negedge clk);
  endtask

  // Return just after the pclk edge at a given time, so that a transfer
  // started now has its setup phase begin at that edge.
  task automatic wait_pclk_edge(realtime at);
    if ($realtime > at - NEAR) begin
      fail($sformatf("bench: pclk edge at %.3f ns is already past", at));
      return;
    end
    do @(posedge pclk); while ($realtime < at - NEAR);
    if ($realtime > at + NEAR) fail($sformatf("bench: missed the pclk edge at %.3f ns", at));
  endtask

  // ---------------------------------------------------------------------
  // ADC bus and phase stream

  // A sample every cycle and a pulse at pulse_edge. With ready_high at 0,
  // phase_ready rises for release_edge alone.
  longint pulse_edge = -1;
  longint release_edge = -1;
  bit     ready_high = 1;
  longint first_valid_edge = -1;
  longint last_transfer_edge = -1;
  logic   last_transfer_flag = 0;
  int     transfers = 0;
  int     held_transfers = 0;

  always @(negedge clk) begin
    bit ready_next;
    adc_valid <= 1'b1;
    adc_pulse <= (clk_edge + 1 == pulse_edge);
    adc_sig_i <= 10'(clk_edge * 37);
    adc_sig_q <= 10'(clk_edge * 91 + 200);
    adc_ref_i <= 10'd300;
    adc_ref_q <= 10'd40;

    // Judge the stream by the values that the next edge takes.
    ready_next = ready_high || (clk_edge + 1 == release_edge);
    phase_ready <= ready_next;
    if (rst_n === 1'b1 && pulse_edge >= 0) begin
      if (phase_valid === 1'b1 && first_valid_edge < 0) first_valid_edge = clk_edge + 1;
      if (phase_valid === 1'b1 && ready_next) begin
        transfers++;
        if (!ready_high) held_transfers++;
        last_transfer_edge = clk_edge + 1;
        last_transfer_flag = phase_last;
      end
    end
  end

  // pulse shape, set by bring-up
  int channels = 0;
  int results = 0;
  int places = 0;
  int pulse_span = 0;

  // one pulse, then drain
  task automatic run_pulse(longint start, longint release_at, bit ready);
    first_valid_edge = -1;
    last_transfer_edge = -1;
    transfers = 0;
    held_transfers = 0;
    ready_high = ready;
    release_edge = release_at;
    pulse_edge = start;
    wait_clk_edge(start + pulse_span);
    ready_high = 1;
    wait_clk_edge(start + pulse_span + channels + 40);
    pulse_edge = -1;
    release_edge = -1;
    if (phase_valid !== 1'b0) fail($sformatf("phase_valid %b after the queue drained", phase_valid));
  endtask

  // ---------------------------------------------------------------------
  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err, input int wait_states = 2);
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
    else if (waits != wait_states) fail($sformatf("APB 0x%03h: %0d wait states, %0d expected", addr, waits, wait_states));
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

  task automatic expect_alerts(input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(ADDR_ALERTS, 0, data);
    if (data !== value) fail($sformatf("%s: ALERTS 0x%08h, expected 0x%08h", what, data, value));
  endtask

  task automatic clear_alerts();
    apb_write(ADDR_ALERTS, 32'h1, 0);
    expect_alerts(0, "after a clearing write");
  endtask

  task automatic wait_not_pending(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    apb_read(ADDR_STATUS, 0, status);
    while (status[STATUS_PENDING] !== 1'b0 && polls < 60) begin
      apb_read(ADDR_STATUS, 0, status);
      polls++;
    end
    if (status[STATUS_PENDING] !== 1'b0) fail($sformatf("%s: STATUS.PENDING did not fall", what));
  endtask

  // ---------------------------------------------------------------------
  // drop counting

  // DROPS at the last snapshot, and the parity of the drops since presetn,
  // which is the level that the drop toggle should stand at
  longint drops_total = 0;
  int     toggle_level = 0;

  task automatic count_drops(input int expected, input string what, output int dropped);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    apb_write(ADDR_SNAPSHOT, 32'h1, 0);
    polls = 0;
    apb_read(ADDR_STATUS, 0, status);
    while (status[STATUS_SNAP_BUSY] !== 1'b0 && polls < 40) begin
      apb_read(ADDR_STATUS, 0, status);
      polls++;
    end
    if (status[STATUS_SNAP_BUSY] !== 1'b0) fail($sformatf("%s: STATUS.SNAP_BUSY did not fall", what));
    apb_read(ADDR_DROPS, 0, value);
    dropped = int'(longint'(value) - drops_total);
    drops_total = longint'(value);
    toggle_level ^= dropped & 1;
    if (expected >= 0 && dropped != expected)
      fail($sformatf("%s: %0d results dropped, expected %0d", what, dropped, expected));
  endtask

  task automatic drop_once(string what);
    int dropped;
    run_pulse(clk_edge + 10, -1, 0);
    count_drops(1, what, dropped);
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic clk_reset_assert();
    @(negedge clk);
    #1;
    rst_n = 0;
  endtask

  task automatic clk_reset_release();
    @(negedge clk);
    #1;
    rst_n = 1;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 0;
    repeat (cycles) @(negedge pclk);
    presetn = 1;
    repeat (4) @(negedge pclk);
    toggle_level = 0;
  endtask

  // presetn within one pclk cycle
  task automatic apb_reset_short();
    @(posedge pclk);
    #3;
    presetn = 0;
    #4;
    presetn = 1;
    repeat (4) @(negedge pclk);
    toggle_level = 0;
  endtask

  task automatic commit(string what);
    apb_write(ADDR_COMMIT, 32'h1, 0);
    wait_not_pending(what);
  endtask

  // flush, then commit again
  task automatic recover_clk_reset(string what);
    int dropped;
    wait_not_pending(what);
    apb_write(ADDR_STATUS, 32'h1 << STATUS_CLK_RESET, 0);
    commit(what);
    drops_total = 0;
    count_drops(0, what, dropped);
  endtask

  task automatic clk_reset_pulse(int cycles, string what);
    clk_reset_assert();
    repeat (cycles) @(negedge clk);
    clk_reset_release();
    repeat (10) @(negedge pclk);
  endtask

  // ---------------------------------------------------------------------
  // bring-up

  // Stop the datapath for the commit, which would otherwise wait for a pulse
  // start.
  task automatic set_channels(int count);
    channels = count;
    pulse_span = channels * 32 + 400;
    note($sformatf("CHANNELS = %0d", channels));
    apb_write(ADDR_CTRL, 32'h0, 0);
    apb_write(ADDR_CHANNELS, channels, 0);
    commit($sformatf("CHANNELS %0d", channels));
    apb_write(ADDR_CTRL, 32'h1, 0);
    repeat (100) @(negedge clk);
  endtask

  // With phase_ready low from the pulse start, the block keeps as many
  // results as it has places and drops the rest. Grow CHANNELS until a pulse
  // drops, then trim it until the pulse drops one result alone.
  task automatic size_pulses();
    int dropped;
    dropped = -1;
    for (int round = 0; round < 12 && dropped != 1 && errors == 0; round++) begin
      if (round > 0 && dropped == 0) begin
        if (channels >= CHANNELS_MAX) begin
          fail($sformatf("no drop with CHANNELS at %0d", CHANNELS_MAX));
          break;
        end
        set_channels(2 * channels < CHANNELS_MAX ? 2 * channels : CHANNELS_MAX);
      end else if (round > 0) begin
        set_channels(channels - (dropped - 1));
      end

      // results, then places
      run_pulse(clk_edge + 10, -1, 1);
      results = transfers;
      if (results == 0 || last_transfer_flag !== 1'b1)
        fail($sformatf("sizing: %0d results, last with phase_last %b", results, last_transfer_flag));
      count_drops(0, "sizing, ready high", dropped);
      run_pulse(clk_edge + 10, -1, 0);
      count_drops(-1, "sizing, ready low", dropped);
      places = results - dropped;
      if (dropped == 0) note($sformatf("sizing: %0d results a pulse, none dropped with phase_ready low", results));
      else note($sformatf("sizing: %0d results a pulse, %0d dropped with phase_ready low, %0d places",
                          results, dropped, places));
    end
    if (dropped != 1) fail($sformatf("sizing: %0d results dropped, 1 wanted", dropped));
    if (places < QUEUE_MIN + 1)
      fail($sformatf("sizing: %0d places, at least %0d expected", places, QUEUE_MIN + 1));
  endtask

  task automatic bring_up();
    logic [31:0] info;
    int dropped;
    int taps;

    // Fall from 1, so that the asynchronous resets act before the first
    // clock edge whatever the start state.
    rst_n = 0;
    presetn = 0;
    fork
      begin
        repeat (6) @(negedge clk);
        clk_reset_release();
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1;
      end
    join
    repeat (4) @(negedge pclk);
    wait_not_pending("bring-up");
    apb_read(ADDR_INFO, 0, info);
    taps = int'(info[7:0]);
    note($sformatf("INFO.TAPS = %0d", taps));
    apb_write(ADDR_STATUS, 32'h1 << STATUS_CLK_RESET, 0);
    apb_write(ADDR_CTRL, 32'h0, 0);
    apb_write(ADDR_GAUGE, GAUGE, 0);
    apb_write(ADDR_LASER_DELAY, LASER_DELAY, 0);
    apb_write(ADDR_SHIFT, SHIFT, 0);
    for (int m = 0; m < taps / 4; m++) apb_write(ADDR_COEF + 12'(4 * m), 32'h1735_5317 + 32'(m), 0);
    set_channels(FIRST_CHANNEL + QUEUE_MIN + 2);
    count_drops(0, "bring-up", dropped);
    size_pulses();

    // Reset ALERTS again, since sizing set DROPPED.
    apb_reset(4);
    wait_not_pending("bring-up");
  endtask

  // ---------------------------------------------------------------------
  // rules: set, hold, clear, reserved bits, resets and access

  task automatic test_access();
    logic [31:0] data;
    case_start("ALERTS accepted, 0x02C refused");
    apb_read(ADDR_ALERTS, 0, data);
    apb_write(ADDR_ALERTS, 32'h0, 0);
    apb_read(ADDR_UNUSED, 1, data);
    apb_write(ADDR_UNUSED, 32'h1, 1);
    expect_alerts(0, "after presetn");
    case_done();
  endtask

  task automatic test_set_and_hold();
    logic [31:0] data;
    int dropped;
    case_start("DROPPED set by a drop and held");
    drop_once("first drop");
    expect_alerts(1, "after a drop");

    // other accesses
    apb_read(ADDR_STATUS, 0, data);
    apb_read(ADDR_CTRL, 0, data);
    apb_read(ADDR_GAUGE, 0, data);
    apb_write(ADDR_SHIFT, SHIFT, 0);
    apb_read(ADDR_UNUSED, 1, data);
    count_drops(0, "accesses", dropped);
    expect_alerts(1, "after other accesses");
    expect_alerts(1, "after a read of ALERTS");

    // streaming with no drop
    run_pulse(clk_edge + 10, -1, 1);
    if (transfers != results || last_transfer_flag !== 1'b1)
      fail($sformatf("streaming: %0d results, last with phase_last %b; %0d and 1 expected",
                     transfers, last_transfer_flag, results));
    count_drops(0, "streaming", dropped);
    expect_alerts(1, "after streaming");

    // rst_n alone
    clk_reset_assert();
    repeat (8) @(negedge clk);
    expect_alerts(1, "while rst_n is asserted");
    clk_reset_release();
    recover_clk_reset("rst_n alone");
    expect_alerts(1, "after rst_n alone");
    case_done();
  endtask

  task automatic test_clear();
    case_start("cleared by a write of 1 to bit 0");
    apb_write(ADDR_ALERTS, 32'h0, 0);
    expect_alerts(1, "after writing 0");
    apb_write(ADDR_ALERTS, 32'hFFFF_FFFE, 0);
    expect_alerts(1, "after writing 0xFFFFFFFE");
    apb_write(ADDR_ALERTS, 32'h1, 0);
    expect_alerts(0, "after writing 1");
    apb_write(ADDR_ALERTS, 32'h1, 0);
    expect_alerts(0, "after writing 1 again");

    // presetn clears it as well
    drop_once("drop before presetn");
    expect_alerts(1, "after a drop");
    apb_reset(4);
    wait_not_pending("presetn");
    expect_alerts(0, "after presetn");
    case_done();
  endtask

  // A write whose setup phase is at the first pclk edge that sees presetn's
  // end. The reset synchronizer holds the pin registers for that edge and the
  // next, so the block takes the access phase one edge late and answers with
  // three wait states, as the base revision does. The write must still load.
  task automatic test_write_after_presetn();
    logic [31:0] data;
    logic        err;
    case_start("CTRL write in the first pclk cycle after presetn");
    apb_read(ADDR_CTRL, 0, data);
    if (data !== 32'h1) fail($sformatf("bench: CTRL 0x%08h before the case, 1 expected", data));

    // End presetn just after a pclk edge
    @(posedge pclk);
    #3;
    presetn = 0;
    repeat (4) @(posedge pclk);
    #3;
    presetn = 1;
    toggle_level = 0;

    // Clear ENABLE with the setup phase at the next edge
    fork
      apb_transfer(1, ADDR_CTRL, 32'h0, data, err, 3);
      begin
        @(posedge pclk);
        if (apb_psel !== 1'b1 || apb_penable !== 1'b0)
          fail("bench: the setup phase missed the first pclk edge after presetn");
      end
    join
    if (err !== 1'b0) fail($sformatf("write of CTRL right after presetn: pslverr %b, 0 expected", err));
    apb_read(ADDR_CTRL, 0, data);
    if (data !== 32'h0) fail($sformatf("CTRL 0x%08h after a write of 0 right after presetn, 0 expected", data));

    // Restore ENABLE
    wait_not_pending("presetn");
    apb_write(ADDR_CTRL, 32'h1, 0);
    apb_read(ADDR_CTRL, 0, data);
    if (data !== 32'h1) fail($sformatf("CTRL 0x%08h after a write of 1, 1 expected", data));
    case_done();
  endtask

  task automatic test_reserved();
    case_start("reserved bits 31:1");
    drop_once("drop");
    expect_alerts(1, "set");
    apb_write(ADDR_ALERTS, 32'hFFFF_FFFE, 0);
    expect_alerts(1, "set, after writing 0xFFFFFFFE");
    apb_write(ADDR_ALERTS, 32'hFFFF_FFFF, 0);
    expect_alerts(0, "after writing all ones");
    apb_write(ADDR_ALERTS, 32'hFFFF_FFFE, 0);
    expect_alerts(0, "clear, after writing 0xFFFFFFFE");
    case_done();
  endtask

  // A reset of one domain alone must not look like a drop. The toggle stands
  // at the parity of the drops since presetn, and a level of 1 is the case
  // that a wrongly reset toggle or synchronizer turns into a false change.
  task automatic reset_alone(string kind, int level);
    if (toggle_level != level)
      fail($sformatf("bench: %0d drops' parity before %s, %0d wanted", toggle_level, kind, level));
    clear_alerts();
    note($sformatf("%s alone, toggle level %0d", kind, toggle_level));
    case (kind)
      "rst_n": begin
        clk_reset_assert();
        repeat (8) @(negedge clk);
        expect_alerts(0, "while rst_n is asserted");
        clk_reset_release();
        repeat (10) @(negedge pclk);
        expect_alerts(0, $sformatf("after rst_n alone, level %0d", level));
        recover_clk_reset("rst_n alone");
      end
      "presetn": begin
        apb_reset(4);
        expect_alerts(0, $sformatf("after presetn alone, level %0d", level));
        wait_not_pending("presetn alone");
      end
      default: begin
        apb_reset_short();
        expect_alerts(0, $sformatf("after a short presetn alone, level %0d", level));
        wait_not_pending("short presetn alone");
      end
    endcase
    expect_alerts(0, $sformatf("after %s alone, level %0d, later", kind, level));
  endtask

  // one or two drops, to a toggle level
  task automatic drop_to_level(int level);
    drop_once($sformatf("drop towards level %0d", level));
    if (toggle_level != level) drop_once($sformatf("drop towards level %0d", level));
  endtask

  task automatic test_resets();
    case_start("cleared bit through a reset of one domain");

    // Reset both domains first. A toggle that follows the wrong reset then
    // stands at the same level as the right one, so the first reset alone
    // below finds it.
    fork
      clk_reset_pulse(8, "both resets");
      apb_reset(4);
    join
    recover_clk_reset("both resets");
    expect_alerts(0, "after both resets");

    drop_to_level(1);
    reset_alone("rst_n", 1);
    reset_alone("presetn", 1);
    drop_to_level(1);
    reset_alone("short presetn", 1);
    drop_to_level(0);
    reset_alone("rst_n", 0);
    reset_alone("presetn", 0);
    case_done();
  endtask

  task automatic test_access_in_reset();
    logic [31:0] data;
    logic [31:0] status;
    int polls;
    case_start("ALERTS accepted while STATUS.CLK_IN_RESET is 1");
    drop_once("drop");
    expect_alerts(1, "after a drop");
    clk_reset_assert();
    polls = 0;
    apb_read(ADDR_STATUS, 0, status);
    while (status[STATUS_CLK_IN_RESET] !== 1'b1 && polls < 10) begin
      apb_read(ADDR_STATUS, 0, status);
      polls++;
    end
    if (status[STATUS_CLK_IN_RESET] !== 1'b1) fail("STATUS.CLK_IN_RESET not set during rst_n");
    apb_read(ADDR_DROPS, 1, data);
    expect_alerts(1, "in reset");
    apb_write(ADDR_ALERTS, 32'h0, 0);
    expect_alerts(1, "in reset, after writing 0");
    apb_write(ADDR_ALERTS, 32'h1, 0);
    expect_alerts(0, "in reset, after writing 1");
    apb_read(ADDR_UNUSED, 1, data);
    apb_write(ADDR_UNUSED, 32'h1, 1);
    apb_read(ADDR_STATUS, 0, status);
    if (status[STATUS_CLK_IN_RESET] !== 1'b1) fail("rst_n ended before the accesses");
    clk_reset_release();
    recover_clk_reset("access in reset");
    expect_alerts(0, "after rst_n");
    case_done();
  endtask

  // ---------------------------------------------------------------------
  // latency: the drop edge from the ports, then reads and writes around it

  // drop edge and release window, from the pulse start
  longint drop_offset = -1;
  longint release_first = 0;
  longint release_last = 0;

  task automatic test_stream_timing();
    longint start;
    int dropped;
    case_start("stream timing");
    start = clk_edge + 10;
    run_pulse(start, -1, 1);
    if (transfers != results || last_transfer_flag !== 1'b1)
      fail($sformatf("%0d results, last with phase_last %b; %0d and 1 expected",
                     transfers, last_transfer_flag, results));
    count_drops(0, "ready high", dropped);
    release_first = first_valid_edge - start;
    release_last = last_transfer_edge - start;
    pulse_span = int'(release_last) + 8;
    note($sformatf("first result valid at start + %0d, last transfer at start + %0d", release_first, release_last));
    run_pulse(clk_edge + 10, -1, 0);
    count_drops(1, "ready low", dropped);
    case_done();
  endtask

  task automatic dropped_after_release(longint offset, output int dropped);
    longint start;
    start = clk_edge + 10;
    run_pulse(start, start + offset, 0);
    if (held_transfers != 1)
      fail($sformatf("release at start + %0d: %0d transfers, 1 expected", offset, held_transfers));
    count_drops(-1, $sformatf("release at start + %0d", offset), dropped);
    if (dropped != 0 && dropped != 1)
      fail($sformatf("release at start + %0d: %0d results dropped", offset, dropped));
  endtask

  // The drop edge t is found from the ports alone. With the queue full and
  // phase_ready low, one transfer at edge e frees a place, and DROPS shows
  // whether the pulse's last result was still dropped. It is dropped exactly
  // when e is at or after its arrival edge, the edge that drops it, so a
  // bisection over e on identical pulses gives t as an offset from the edge
  // that takes adc_pulse.
  task automatic test_drop_edge();
    longint low;
    longint high;
    longint middle;
    int dropped;
    case_start("drop edge from the ports");
    low = release_first;
    high = release_last;
    dropped_after_release(low, dropped);
    if (dropped != 0) fail($sformatf("a transfer at start + %0d did not save the last result", low));
    dropped_after_release(high, dropped);
    if (dropped != 1) fail($sformatf("a transfer at start + %0d saved the last result", high));
    while (high - low > 1 && errors == case_errors) begin
      middle = (low + high) / 2;
      dropped_after_release(middle, dropped);
      if (dropped == 1) high = middle;
      else low = middle;
    end
    if (errors == case_errors) begin
      drop_offset = high;
      note($sformatf("drop edge at start + %0d", drop_offset));
    end
    case_done();
  endtask

  typedef enum int {READ_EARLY, READ_LATE, CLEAR_MEETING, CLEAR_AFTER} probe_t;

  // One drop at edge t and one ALERTS transfer placed against it. The pulse
  // start is picked so that t + Tc falls in the given third of a pclk period.
  task automatic probe(probe_t kind, int third, output logic [31:0] data);
    longint  start;
    realtime drop_time;
    realtime edge_before;
    realtime phase;
    realtime at;
    string   name;
    int      dropped;
    logic    err;

    // A pclk edge that meets the toggle's own clk edge is a race in a
    // zero-delay netlist, so such a start is skipped.
    start = -1;
    for (longint candidate = clk_edge + 10; candidate < clk_edge + 13; candidate++) begin
      drop_time = clk_time(candidate + drop_offset);
      edge_before = pclk_at_or_before(drop_time + clk_step);
      phase = drop_time + clk_step - edge_before;
      if (phase > 0.05 && phase < PCLK_PERIOD - 0.05 && (start < 0 || $floor(phase * 3.0 / PCLK_PERIOD) == third))
        start = candidate;
    end
    drop_time = clk_time(start + drop_offset);
    edge_before = pclk_at_or_before(drop_time + clk_step);
    phase = drop_time + clk_step - edge_before;
    case (kind)
      READ_EARLY:    at = edge_before;
      READ_LATE:     at = pclk_at_or_after(drop_time + 3.0 * PCLK_PERIOD);
      CLEAR_MEETING: at = edge_before;
      default:       at = edge_before + PCLK_PERIOD;
    endcase
    name = kind.name();
    note($sformatf("%s: drop edge at %.3f ns, last pclk edge by t + Tc at t + %.3f ns, transfer starts at t + %.3f ns",
                   name, drop_time, edge_before - drop_time, at - drop_time));

    data = 'x;
    fork
      run_pulse(start, -1, 0);
      begin
        wait_pclk_edge(at);
        if (kind == READ_EARLY || kind == READ_LATE) begin
          apb_transfer(0, ADDR_ALERTS, 0, data, err);
          if (err !== 1'b0) fail($sformatf("%s: ALERTS read refused", name));
        end else begin
          apb_transfer(1, ADDR_ALERTS, 32'h1, data, err);
          if (err !== 1'b0) fail($sformatf("%s: ALERTS write refused", name));
        end
      end
    join
    if (clk_edge_time < drop_time) fail($sformatf("%s: pulse ended before its drop edge", name));
    count_drops(1, name, dropped);
  endtask

  // latency bound, both sides
  task automatic test_latency();
    logic [31:0] data;
    case_start("latency bound");
    for (int third = 0; third < 3; third++) begin
      clear_alerts();
      probe(READ_EARLY, third, data);
      if (data !== 32'h0) fail($sformatf("read starting by t + Tc returned 0x%08h, 0 expected", data));
      expect_alerts(1, "after the early read");
      clear_alerts();
      probe(READ_LATE, third, data);
      if (data !== 32'h1) fail($sformatf("read starting 60 ns after t returned 0x%08h, 1 expected", data));
    end
    case_done();
  endtask

  // A clearing write that starts at the last pclk edge by t + Tc is in its
  // access phase, and clears, in the cycle that the drop sets DROPPED. The
  // write one edge later must clear, or the two did not meet and the case
  // is unchecked.
  task automatic test_meeting();
    logic [31:0] data;
    case_start("drop and clearing write in one pclk cycle");
    for (int third = 0; third < 3; third++) begin
      probe(CLEAR_MEETING, third, data);
      expect_alerts(1, "after a clearing write in the drop's cycle");
      probe(CLEAR_AFTER, third, data);
      expect_alerts(0, "after a clearing write one pclk cycle later");
    end
    case_done();
  endtask

  // ---------------------------------------------------------------------
  // presetn window

  // One drop at a given clk edge counted from the end of presetn: 0 is the
  // last edge with presetn asserted, 1 the first edge after it ends. presetn
  // ends at the given phase after a pclk edge and at least RELEASE_MARGIN from
  // the clk edges on either side, so that the clk reset synchronizer sees no
  // race. The phases sit in the middle of equal steps of the pclk period, so
  // none comes within half a step (1.25 ns) of a pclk edge.
  task automatic presetn_drop(int edge_number, logic [31:0] expected, real release_phase);
    longint  start;
    longint  drop_edge;
    realtime release_time;
    realtime earliest;
    string   name;
    int      dropped;

    // Clock phases repeat every three clk cycles, so one of the next few
    // starts holds a release at this phase inside its clk cycle.
    start = -1;
    for (longint candidate = clk_edge + 20; candidate < clk_edge + 26 && start < 0; candidate++) begin
      earliest = clk_time(candidate + drop_offset - edge_number) + RELEASE_MARGIN;
      release_time = pclk_at_or_after(earliest - release_phase) + release_phase;
      if (release_time < clk_time(candidate + drop_offset - edge_number + 1) - RELEASE_MARGIN) start = candidate;
    end
    if (start < 0) begin
      fail($sformatf("bench: no pulse start puts presetn's end %.3f ns after a pclk edge", release_phase));
      return;
    end
    drop_edge = start + drop_offset;
    name = $sformatf("drop at clk edge %0d after presetn", edge_number);
    note($sformatf("%s: presetn ends at %.3f ns, %.3f ns after a pclk edge and %.3f ns after a clk edge, drop edge at %.3f ns",
                   name, release_time, release_time - pclk_at_or_before(release_time),
                   release_time - clk_time(drop_edge - edge_number), clk_time(drop_edge)));

    fork
      run_pulse(start, -1, 0);
      begin
        #(release_time - 4.0 * PCLK_PERIOD - $realtime);
        presetn = 0;
        #(release_time - $realtime);
        presetn = 1;
        if (clk_edge != drop_edge - edge_number)
          fail($sformatf("bench: presetn ended after clk edge %0d, %0d wanted", clk_edge, drop_edge - edge_number));
      end
    join
    wait_not_pending(name);

    // DROPS counts the drop whether or not DROPPED records it, and the
    // toggle flips only for a recorded one.
    count_drops(1, name, dropped);
    toggle_level = int'(expected[0]);
    expect_alerts(expected, name);
  endtask

  function automatic real release_phase_at(int index);
    return (real'(index) + 0.5) * PCLK_PERIOD / real'(RELEASE_PHASES);
  endfunction

  task automatic test_presetn_lost();
    for (int index = 0; index < RELEASE_PHASES; index++) begin
      case_start($sformatf("drop while presetn or its clk release holds the toggle, presetn ending %.3f ns after pclk",
                           release_phase_at(index)));
      presetn_drop(0, 0, release_phase_at(index));
      presetn_drop(1, 0, release_phase_at(index));
      case_done();
    end
  endtask

  task automatic test_presetn_recorded();
    for (int index = 0; index < RELEASE_PHASES; index++) begin
      case_start($sformatf("drop just after the toggle's release, presetn ending %.3f ns after pclk", release_phase_at(index)));
      presetn_drop(2, 1, release_phase_at(index));
      case_done();
    end
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    #0.01;
    note($sformatf("test %s, clk %.3f ns, pclk %.3f ns", test_name, clk_period, PCLK_PERIOD));
    case_name = "bring-up";
    bring_up();
    case (test_name)
      "rules": begin
        test_access();
        test_set_and_hold();
        test_clear();
        test_reserved();
        test_resets();
        test_access_in_reset();
        test_write_after_presetn();
      end
      "latency": begin
        test_stream_timing();
        test_drop_edge();
        if (drop_offset < 0) begin
          fail("no drop edge, so the latency cases cannot run");
        end else begin
          test_latency();
          test_meeting();
          test_presetn_lost();
          test_presetn_recorded();
        end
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
    #(2_000_000.0);
    fail("watchdog: run did not finish in 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
