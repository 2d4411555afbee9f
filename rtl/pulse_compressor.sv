// Pulse compressor

module pulse_compressor #(
  parameter int TAPS = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [9:0]        cap_sig_i,
  input  logic [9:0]        cap_sig_q,
  input  logic              smp_valid,
  input  logic              smp_start,
  input  logic              smp_stop,
  input  logic              smp_load,
  input  logic              copy_now,
  input  logic [TAPS*8-1:0] act_coef,
  input  logic [3:0]        act_shift,
  output logic              bin_valid,
  output logic [15:0]       bin_i,
  output logic [15:0]       bin_q,
  output logic              busy
);

  // Size the adder tree
  function automatic int ceil_log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int power3(int exponent);
    int result;
    result = 1;
    for (int e = 0; e < exponent; e++) begin
      result = result * 3;
    end
    return result;
  endfunction

  function automatic int tree_levels(int inputs);
    int levels;
    levels = 0;
    while (power3(levels) < inputs) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int CMACS     = TAPS / 8;
  localparam int WINDOW    = TAPS - 7;
  localparam int PRODUCT_W = 14;
  // Eight terms of up to 8,192 reach 65,536, one past the 17-bit range
  localparam int ACC_W     = 18;
  localparam int LEVELS    = tree_levels(CMACS);
  localparam int SUM_W     = ACC_W + ceil_log2(CMACS);

  // Pulse state
  logic       pulse_open;
  logic [2:0] phase_count;
  logic [2:0] sample_phase;
  logic       sample_bin_end;

  // Window and its newest sample
  logic              window_clk;
  logic signed [9:0] window_i [WINDOW];
  logic signed [9:0] window_q [WINDOW];
  logic              window_valid;
  logic              window_bin_end;
  logic              window_load;
  logic [2:0]        window_phase;

  // Products
  logic                        product_valid;
  logic                        product_bin_end;
  logic                        product_load;
  logic                        product_restart;
  logic signed [PRODUCT_W-1:0] product_ii [CMACS];
  logic signed [PRODUCT_W-1:0] product_qq [CMACS];
  logic signed [PRODUCT_W-1:0] product_iq [CMACS];
  logic signed [PRODUCT_W-1:0] product_qi [CMACS];

  // Partial sums
  logic                    acc_clk;
  logic                    acc_done;
  logic                    acc_load;
  logic signed [ACC_W-1:0] acc_re [CMACS];
  logic signed [ACC_W-1:0] acc_im [CMACS];

  // Shift and saturation
  logic [3:0]              shift;
  logic                    total_done;
  logic                    total_load;
  logic signed [SUM_W:0]   total_re;
  logic signed [SUM_W:0]   total_im;
  logic signed [SUM_W:0]   scaled_re;
  logic signed [SUM_W:0]   scaled_im;
  logic                    scaled_done;
  logic signed [SUM_W-1:0] shifted_re;
  logic signed [SUM_W-1:0] shifted_im;
  logic                    round_re;
  logic                    round_im;
  logic signed [SUM_W-1:0] rounded_re;
  logic signed [SUM_W-1:0] rounded_im;
  logic [LEVELS-1:0]       level_busy;

  // Number the samples of the open pulse
  assign sample_phase = smp_start ? 3'd0 : phase_count;
  assign sample_bin_end = pulse_open && !smp_start && (phase_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_open <= 1'b0;
      phase_count <= '0;
    end else begin
      if (smp_valid) begin
        phase_count <= sample_phase + 3'd1;
      end
      if (smp_valid && smp_start) begin
        pulse_open <= 1'b1;
      end else if (smp_stop) begin
        pulse_open <= 1'b0;
      end
    end
  end

  // Shift the window on accepted samples
  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .test_mode (test_mode),
    .gclk      (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_i[0] <= cap_sig_i;
    window_q[0] <= cap_sig_q;
    for (int n = 1; n < WINDOW; n++) begin
      window_i[n] <= window_i[n-1];
      window_q[n] <= window_q[n-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_bin_end <= 1'b0;
      window_load <= 1'b0;
    end else begin
      window_valid <= smp_valid;
      window_bin_end <= smp_valid && sample_bin_end;
      window_load <= smp_valid && smp_start && smp_load;
    end
  end

  always_ff @(posedge clk) begin
    window_phase <= sample_phase;
  end

  // Multiply the taps by the rotated coefficients
  // This stage reads act_coef in the cycle after a sample enters the window,
  // so a loading start sample already meets the new coefficients here.
  for (genvar j = 0; j < CMACS; j++) begin : cmac
    logic [7:0]        group [8];
    logic [7:0]        coef;
    logic signed [3:0] coef_i;
    logic signed [3:0] coef_q;

    for (genvar k = 0; k < 8; k++) begin : unpack
      assign group[k] = act_coef[64*j + 8*k +: 8];
    end

    assign coef = group[~window_phase];
    assign coef_i = coef[3:0];
    assign coef_q = coef[7:4];

    always_ff @(posedge clk) begin
      product_ii[j] <= coef_i * window_i[8*j];
      product_qq[j] <= coef_q * window_q[8*j];
      product_iq[j] <= coef_i * window_q[8*j];
      product_qi[j] <= coef_q * window_i[8*j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_bin_end <= 1'b0;
      product_load <= 1'b0;
    end else begin
      product_valid <= window_valid;
      product_bin_end <= window_bin_end;
      product_load <= window_load;
    end
  end

  always_ff @(posedge clk) begin
    product_restart <= window_phase == 3'd0;
  end

  // Accumulate eight products for each CMAC
  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (acc_clk)
  );

  for (genvar j = 0; j < CMACS; j++) begin : accumulate
    logic signed [ACC_W-1:0] base_re;
    logic signed [ACC_W-1:0] base_im;

    assign base_re = product_restart ? '0 : acc_re[j];
    assign base_im = product_restart ? '0 : acc_im[j];

    always_ff @(posedge acc_clk) begin
      acc_re[j] <= base_re + ACC_W'(product_ii[j]) - ACC_W'(product_qq[j]);
      acc_im[j] <= base_im + ACC_W'(product_iq[j]) + ACC_W'(product_qi[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_load <= 1'b0;
    end else begin
      acc_done <= product_valid && product_bin_end;
      acc_load <= product_valid && product_load;
    end
  end

  // Add the partial sums three at a time
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    localparam int SPAN   = power3(l);
    localparam int COUNT  = (CMACS + SPAN - 1) / SPAN;
    localparam int INPUTS = (CMACS + SPAN / 3 - 1) / (SPAN / 3);
    localparam int W      = ACC_W + ceil_log2(SPAN < CMACS ? SPAN : CMACS);

    logic                signed [W-1:0] sum_re [COUNT];
    logic                signed [W-1:0] sum_im [COUNT];
    logic                done;
    logic                load;
    logic signed [W-1:0] term_re [INPUTS];
    logic signed [W-1:0] term_im [INPUTS];

    for (genvar n = 0; n < INPUTS; n++) begin : term
      if (l == 1) begin : from_acc
        assign term_re[n] = W'(acc_re[n]);
        assign term_im[n] = W'(acc_im[n]);
      end else begin : from_level
        assign term_re[n] = W'(level[l-1].sum_re[n]);
        assign term_im[n] = W'(level[l-1].sum_im[n]);
      end
    end

    for (genvar n = 0; n < COUNT; n++) begin : node
      if (3 * n + 2 < INPUTS) begin : three
        always_ff @(posedge clk) begin
          sum_re[n] <= term_re[3*n] + term_re[3*n+1] + term_re[3*n+2];
          sum_im[n] <= term_im[3*n] + term_im[3*n+1] + term_im[3*n+2];
        end
      end else if (3 * n + 1 < INPUTS) begin : two
        always_ff @(posedge clk) begin
          sum_re[n] <= term_re[3*n] + term_re[3*n+1];
          sum_im[n] <= term_im[3*n] + term_im[3*n+1];
        end
      end else begin : one
        always_ff @(posedge clk) begin
          sum_re[n] <= term_re[3*n];
          sum_im[n] <= term_im[3*n];
        end
      end
    end

    if (l == 1) begin : flags_from_acc
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          done <= 1'b0;
          load <= 1'b0;
        end else begin
          done <= acc_done;
          load <= acc_load;
        end
      end
    end else begin : flags_from_level
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          done <= 1'b0;
          load <= 1'b0;
        end else begin
          done <= level[l-1].done;
          load <= level[l-1].load;
        end
      end
    end

    assign level_busy[l-1] = done || load;
  end

  // Take SHIFT with the pulse that loaded it
  // The load flag travels with the start sample, so it reaches this stage
  // after the last bin of the previous pulse and before the first bin of its
  // own. No bin is in this stage in that cycle.
  assign total_done = level[LEVELS].done;
  assign total_load = level[LEVELS].load;

  always_ff @(posedge clk) begin
    if (total_load || copy_now) begin
      shift <= act_shift;
    end
  end

  // Shift with one guard bit for rounding
  // The guard bit is total[SHIFT-1], and adding it after the shift gives
  // the same result as adding 2^(SHIFT-1) before it.
  assign total_re = {SUM_W'(level[LEVELS].sum_re[0]), 1'b0};
  assign total_im = {SUM_W'(level[LEVELS].sum_im[0]), 1'b0};
  assign scaled_re = total_re >>> shift;
  assign scaled_im = total_im >>> shift;

  always_ff @(posedge clk) begin
    shifted_re <= scaled_re[SUM_W:1];
    shifted_im <= scaled_im[SUM_W:1];
    round_re <= scaled_re[0];
    round_im <= scaled_im[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_done <= 1'b0;
    end else begin
      scaled_done <= total_done;
    end
  end

  // Round and saturate
  function automatic logic [15:0] saturate(logic signed [SUM_W-1:0] value);
    if (!value[SUM_W-1] && (|value[SUM_W-2:15])) begin
      return 16'h7fff;
    end else if (value[SUM_W-1] && !(&value[SUM_W-2:15])) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign rounded_re = shifted_re + SUM_W'(round_re);
  assign rounded_im = shifted_im + SUM_W'(round_im);

  always_ff @(posedge clk) begin
    bin_i <= saturate(rounded_re);
    bin_q <= saturate(rounded_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= scaled_done;
    end
  end

  assign busy = window_valid || product_valid || acc_done || acc_load
             || (|level_busy) || scaled_done || bin_valid;

  // Check the event rules
  /* verilator lint_off SYNCASYNCNET */
  a_start_is_sample: assert property (@(posedge clk) disable iff (!rst_n)
    smp_start |-> smp_valid);
  a_load_apart_from_bin: assert property (@(posedge clk) disable iff (!rst_n)
    !(total_done && total_load));
  /* verilator lint_on SYNCASYNCNET */

endmodule
