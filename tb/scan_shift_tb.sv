// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20ns;

  // Each pattern runs this many bits past its chain.
  localparam int EXTRA_BITS = 128;

  // ports
  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 1;
  logic         presetn = 1;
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
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // chain state
  int length [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int failures;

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

  // Run both clocks in phase at the shift period
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD pclk = ~pclk;

  // Give bit t of a chain's pattern
  // The pattern opens with 1100 1010 bytes, a different number on each chain
  // so that two crossed chains of equal length still differ, and goes on
  // with a one walking through each group of eight bits.
  function automatic logic pattern_bit(int chain, int t);
    int head;
    int walk;
    head = 8 * (4 + chain);
    if (t < 0 || t >= length[chain] + EXTRA_BITS) begin
      return 1'b0;
    end
    if (t < head) begin
      return 8'b1100_1010 >> (7 - t % 8);
    end
    walk = t - head;
    return (walk % 8) == ((walk / 8) % 8);
  endfunction

  // Sample the chain outputs and drive the next inputs
  // Both happen at the falling edge, half a period from the shifting edge.
  task automatic shift(input logic [7:0] data_in, output logic [7:0] data_out);
    @(negedge clk);
    data_out = scan_out;
    scan_in = data_in;
  endtask

  initial begin
    logic [7:0] sample;
    logic [7:0] data_in;
    logic expected;
    int cycles;
    string key;

    // Read the chain lengths
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      key = $sformatf("chain%0d=%%d", i);
      if (!$value$plusargs(key, length[i]) || length[i] < 1) begin
        $fatal(1, "scan: no length given for chain %0d", i);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      measured[i] = -1;
      mismatches[i] = 0;
      first_mismatch[i] = -1;
    end
    $display("scan: test_mode and scan_en at 1, both clocks at 40 ns");

    // Flush every chain with zeros
    cycles = longest + 16;
    $display("scan: flushing zeros for %0d cycles", cycles);
    for (int e = 0; e < cycles; e++) begin
      shift(8'h00, sample);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (scan_out[i] !== 1'b0) begin
        $display("scan: chain %0d reads %b after the flush, not 0", i, scan_out[i]);
      end
    end

    // Shift the patterns through all chains at once
    cycles = 2 * longest + EXTRA_BITS;
    $display("scan: shifting patterns for %0d cycles", cycles);
    for (int e = 0; e < cycles; e++) begin
      for (int i = 0; i < CHAINS; i++) begin
        data_in[i] = pattern_bit(i, e);
      end
      shift(data_in, sample);
      for (int i = 0; i < CHAINS; i++) begin
        if (e >= 2 * length[i] + EXTRA_BITS) begin
          continue;
        end
        if (measured[i] < 0 && sample[i] === 1'b1) begin
          measured[i] = e;
        end
        expected = pattern_bit(i, e - length[i]);
        if (sample[i] !== expected) begin
          if (mismatches[i] == 0) begin
            first_mismatch[i] = e;
          end
          mismatches[i]++;
        end
      end
    end

    // Report each chain
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && measured[i] == length[i]) begin
        $display("scan: chain %0d length %0d, pattern of %0d bits returned after %0d cycles, pass",
                 i, length[i], length[i] + EXTRA_BITS, measured[i]);
      end else begin
        failures++;
        $display("scan: chain %0d length %0d, first one after %0d cycles, %0d of %0d bits wrong from cycle %0d, FAIL",
                 i, length[i], measured[i], mismatches[i], 2 * length[i] + EXTRA_BITS, first_mismatch[i]);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
