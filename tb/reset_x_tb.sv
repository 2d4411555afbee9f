// Reset and unknown-value testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 6.6665ns;
  localparam realtime PCLK_HALF = 10ns;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 1500;
  localparam int PULSE_SAMPLES = 192;
  localparam int COEF_WORDS = 20;
  localparam int REPORT_LIMIT = 10;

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
  localparam logic [11:0] ADDR_PULSES      = 12'h028;
  localparam logic [11:0] ADDR_COEF        = 12'h100;
  localparam logic [11:0] ADDR_UNUSED      = 12'h0F0;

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

  // check state
  bit clk_released = 0;
  bit pclk_released = 0;
  bit done = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int unknowns = 0;
  int results = 0;
  int last_results = 0;
  int thru_words = 0;
  int transfers = 0;
  int refused = 0;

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

  // Run the clocks, pclk starting a quarter period late
  always #CLK_HALF clk = ~clk;

  initial begin
    #5ns;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Note an unknown control output
  function automatic void unknown(string name, logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset-x: %s is %b at %0.1f ns", name, value, $realtime);
    end
  endfunction

  // Check the clk outputs in every cycle after rst_n
  // Outputs are read at the falling edge, clear of the rising edge that moves them.
  always @(negedge clk) begin
    if (clk_released && !done) begin
      clk_checks++;
      if ($isunknown(phase_valid)) unknown("phase_valid", phase_valid);
      if ($isunknown(phase_last)) unknown("phase_last", phase_last);
      if ($isunknown(thru_out_valid)) unknown("thru_out_valid", thru_out_valid);
      if ($isunknown(scan_out)) unknown("scan_out", ^scan_out);
      if (phase_valid === 1'b1 && phase_ready === 1'b1) begin
        results++;
        last_results += phase_last === 1'b1;
      end
      thru_words += thru_out_valid === 1'b1;
    end
  end

  // Check the pclk outputs in every cycle after presetn
  always @(negedge pclk) begin
    if (pclk_released && !done) begin
      pclk_checks++;
      if ($isunknown(apb_pready)) unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr);
    end
  end

  // Drive one APB transfer and wait for its end
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    wait_cycles = 0;
    do begin
      @(negedge pclk);
      wait_cycles++;
      if (wait_cycles > 16) begin
        $fatal(1, "reset-x: no apb_pready for address 0x%03h", address);
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    transfers++;
    refused += error === 1'b1;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      $display("reset-x: write of 0x%08h to 0x%03h refused", data, address);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  // Program the block over APB
  initial begin
    logic [31:0] data;
    logic error;
    wait (pclk_released);
    $display("reset-x: programming over APB");

    // Wait for the commit control to settle after the resets
    for (int i = 0; i < 40; i++) begin
      apb_read(ADDR_STATUS, data);
      if (data[0] === 1'b0 && data[2] === 1'b0) begin
        break;
      end
    end
    apb_read(ADDR_INFO, data);
    $display("reset-x: INFO reads 0x%08h", data);

    // Write a small configuration
    apb_write(ADDR_GAUGE, 32'd4);
    apb_write(ADDR_LASER_DELAY, 32'd8);
    apb_write(ADDR_CHANNELS, 32'd4);
    apb_write(ADDR_SHIFT, 32'd2);
    for (int m = 0; m < COEF_WORDS; m++) begin
      apb_write(ADDR_COEF + 12'(4 * m), $urandom);
    end
    apb_write(ADDR_CTRL, 32'd1);
    apb_write(ADDR_COMMIT, 32'd1);

    // Touch the refused and clk-domain registers
    apb_access(1'b0, ADDR_UNUSED, 32'h0, data, error);
    apb_access(1'b1, ADDR_COMMIT, 32'd1, data, error);
    apb_write(ADDR_SNAPSHOT, 32'd1);
    forever begin
      apb_read(ADDR_PULSES, data);
      apb_read(ADDR_STATUS, data);
    end
  end

  // Drive the ADC, stream and through-bus inputs
  // Every input changes at the falling edge and holds a known value.
  initial begin
    int sample;
    sample = 0;
    wait (clk_released);
    $display("reset-x: ADC samples, a pulse every %0d", PULSE_SAMPLES);
    forever begin
      @(negedge clk);
      adc_valid = 1;
      adc_pulse = sample % PULSE_SAMPLES == 0;
      adc_sig_i = 10'($urandom);
      adc_sig_q = 10'($urandom);
      adc_ref_i = 10'($urandom_range(100, 300));
      adc_ref_q = 10'($urandom_range(0, 200));
      phase_ready = sample % 7 != 3;
      thru_in_valid = sample % 3 != 0;
      thru_in_data = {4{32'(sample)}};
      sample++;
    end
  end

  // Apply both resets and run
  initial begin
    $display("reset-x: resets asserted for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge pclk);
    presetn = 1;
    pclk_released = 1;
    @(negedge clk);
    rst_n = 1;
    clk_released = 1;
    $display("reset-x: resets released, checking every cycle for %0d clk cycles", RUN_CYCLES);

    repeat (RUN_CYCLES) @(negedge clk);
    done = 1;
    $display("reset-x: %0d clk and %0d pclk cycles checked, %0d unknown", clk_checks, pclk_checks, unknowns);
    $display("reset-x: %0d results streamed (%0d last), %0d through-bus words, %0d APB transfers (%0d refused)",
             results, last_results, thru_words, transfers, refused);
    if (unknowns == 0 && results > 0) begin
      $display("RESET X PASS");
    end else begin
      if (results == 0) begin
        $display("reset-x: no result was streamed");
      end
      $error("reset-x: %0d unknown control outputs", unknowns);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
