// Polaris-DAS demodulator

module polaris_das #(
  parameter int TAPS = 80
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         adc_valid,
  input  logic         adc_pulse,
  input  logic [9:0]   adc_sig_i,
  input  logic [9:0]   adc_sig_q,
  input  logic [9:0]   adc_ref_i,
  input  logic [9:0]   adc_ref_q,

  output logic         phase_valid,
  input  logic         phase_ready,
  output logic [31:0]  phase_data,
  output logic [11:0]  phase_channel,
  output logic         phase_last,

  input  logic         thru_in_valid,
  input  logic [127:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [127:0] thru_out_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int COEF_BITS = TAPS * 8;

  // resets
  logic rst_clk_n;
  logic rst_apb_n;

  // captured ADC bus
  logic       cap_valid;
  logic       cap_pulse;
  logic [9:0] cap_sig_i;
  logic [9:0] cap_sig_q;
  logic [9:0] cap_ref_i;
  logic [9:0] cap_ref_q;

  // pclk configuration fields
  logic                 cfg_enable;
  logic [7:0]           cfg_gauge;
  logic [7:0]           cfg_laser_delay;
  logic [11:0]          cfg_channels;
  logic [3:0]           cfg_shift;
  logic [COEF_BITS-1:0] cfg_coef;

  // commit and snapshot control in pclk
  logic        commit_start;
  logic        snap_start;
  logic        commit_pending;
  logic        clk_reset_seen;
  logic        snap_busy;
  logic [31:0] snap_drops;
  logic [31:0] snap_pulses;

  // sample events and active copy in clk
  logic                 smp_valid;
  logic                 smp_start;
  logic                 smp_stop;
  logic                 smp_load;
  logic                 smp_clear;
  logic                 copy_now;
  logic [7:0]           act_gauge;
  logic [7:0]           act_laser_delay;
  logic [11:0]          act_channels;
  logic [3:0]           act_shift;
  logic [COEF_BITS-1:0] act_coef;

  // compressed bins
  logic        bin_valid;
  logic [15:0] bin_i;
  logic [15:0] bin_q;

  // laser phase, then delayed
  logic        lp_valid;
  logic        lp_start;
  logic        lp_stop;
  logic        lp_load;
  logic        lp_clear;
  logic [31:0] lp_phase;
  logic        ld_valid;
  logic        ld_start;
  logic        ld_stop;
  logic        ld_load;
  logic        ld_clear;
  logic [31:0] ld_phase;

  // channel slots
  logic        ch_valid;
  logic [11:0] ch_index;
  logic [15:0] ch_psi;
  logic        ch_end;
  logic        ch_clear;
  logic        uw_valid;
  logic [11:0] uw_channel;
  logic [31:0] uw_phase;
  logic        uw_end;

  // pipeline state
  logic load_done;
  logic drop_event;
  logic compressor_busy;
  logic laser_busy;
  logic delay_busy;
  logic diff_busy;
  logic unwrap_busy;
  logic busy;

  reset_sync u_reset_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  adc_capture u_adc_capture (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .adc_valid (adc_valid),
    .adc_pulse (adc_pulse),
    .adc_sig_i (adc_sig_i),
    .adc_sig_q (adc_sig_q),
    .adc_ref_i (adc_ref_i),
    .adc_ref_q (adc_ref_q),
    .cap_valid (cap_valid),
    .cap_pulse (cap_pulse),
    .cap_sig_i (cap_sig_i),
    .cap_sig_q (cap_sig_q),
    .cap_ref_i (cap_ref_i),
    .cap_ref_q (cap_ref_q)
  );

  apb_regs #(
    .TAPS (TAPS)
  ) u_apb_regs (
    .pclk            (pclk),
    .rst_n           (rst_apb_n),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_enable      (cfg_enable),
    .cfg_gauge       (cfg_gauge),
    .cfg_laser_delay (cfg_laser_delay),
    .cfg_channels    (cfg_channels),
    .cfg_shift       (cfg_shift),
    .cfg_coef        (cfg_coef),
    .commit_start    (commit_start),
    .snap_start      (snap_start),
    .commit_pending  (commit_pending),
    .clk_reset_seen  (clk_reset_seen),
    .snap_busy       (snap_busy),
    .snap_drops      (snap_drops),
    .snap_pulses     (snap_pulses)
  );

  config_sync #(
    .TAPS (TAPS)
  ) u_config_sync (
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .commit_start    (commit_start),
    .snap_start      (snap_start),
    .commit_pending  (commit_pending),
    .clk_reset_seen  (clk_reset_seen),
    .snap_busy       (snap_busy),
    .snap_drops      (snap_drops),
    .snap_pulses     (snap_pulses),
    .cfg_enable      (cfg_enable),
    .cfg_gauge       (cfg_gauge),
    .cfg_laser_delay (cfg_laser_delay),
    .cfg_channels    (cfg_channels),
    .cfg_shift       (cfg_shift),
    .cfg_coef        (cfg_coef),
    .clk             (clk),
    .rst_clk_n       (rst_clk_n),
    .test_mode       (test_mode),
    .cap_valid       (cap_valid),
    .cap_pulse       (cap_pulse),
    .busy            (busy),
    .load_done       (load_done),
    .drop_event      (drop_event),
    .smp_valid       (smp_valid),
    .smp_start       (smp_start),
    .smp_stop        (smp_stop),
    .smp_load        (smp_load),
    .smp_clear       (smp_clear),
    .copy_now        (copy_now),
    .act_gauge       (act_gauge),
    .act_laser_delay (act_laser_delay),
    .act_channels    (act_channels),
    .act_shift       (act_shift),
    .act_coef        (act_coef)
  );

  pulse_compressor #(
    .TAPS (TAPS)
  ) u_pulse_compressor (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .test_mode (test_mode),
    .cap_sig_i (cap_sig_i),
    .cap_sig_q (cap_sig_q),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_stop  (smp_stop),
    .smp_load  (smp_load),
    .copy_now  (copy_now),
    .act_coef  (act_coef),
    .act_shift (act_shift),
    .bin_valid (bin_valid),
    .bin_i     (bin_i),
    .bin_q     (bin_q),
    .busy      (compressor_busy)
  );

  laser_phase u_laser_phase (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .cap_ref_i (cap_ref_i),
    .cap_ref_q (cap_ref_q),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_stop  (smp_stop),
    .smp_load  (smp_load),
    .smp_clear (smp_clear),
    .lp_valid  (lp_valid),
    .lp_start  (lp_start),
    .lp_stop   (lp_stop),
    .lp_load   (lp_load),
    .lp_clear  (lp_clear),
    .lp_phase  (lp_phase),
    .busy      (laser_busy)
  );

  laser_delay u_laser_delay (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .lp_valid        (lp_valid),
    .lp_start        (lp_start),
    .lp_stop         (lp_stop),
    .lp_load         (lp_load),
    .lp_clear        (lp_clear),
    .lp_phase        (lp_phase),
    .act_laser_delay (act_laser_delay),
    .copy_now        (copy_now),
    .ld_valid        (ld_valid),
    .ld_start        (ld_start),
    .ld_stop         (ld_stop),
    .ld_load         (ld_load),
    .ld_clear        (ld_clear),
    .ld_phase        (ld_phase),
    .busy            (delay_busy)
  );

  diff_phase u_diff_phase (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .bin_valid    (bin_valid),
    .bin_i        (bin_i),
    .bin_q        (bin_q),
    .ld_valid     (ld_valid),
    .ld_start     (ld_start),
    .ld_stop      (ld_stop),
    .ld_load      (ld_load),
    .ld_clear     (ld_clear),
    .ld_phase     (ld_phase),
    .act_gauge    (act_gauge),
    .act_channels (act_channels),
    .copy_now     (copy_now),
    .ch_valid     (ch_valid),
    .ch_index     (ch_index),
    .ch_psi       (ch_psi),
    .ch_end       (ch_end),
    .ch_clear     (ch_clear),
    .load_done    (load_done),
    .busy         (diff_busy)
  );

  phase_unwrap u_phase_unwrap (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .ch_valid   (ch_valid),
    .ch_index   (ch_index),
    .ch_psi     (ch_psi),
    .ch_end     (ch_end),
    .ch_clear   (ch_clear),
    .uw_valid   (uw_valid),
    .uw_channel (uw_channel),
    .uw_phase   (uw_phase),
    .uw_end     (uw_end),
    .busy       (unwrap_busy)
  );

  phase_stream u_phase_stream (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .uw_valid      (uw_valid),
    .uw_channel    (uw_channel),
    .uw_phase      (uw_phase),
    .uw_end        (uw_end),
    .phase_ready   (phase_ready),
    .phase_valid   (phase_valid),
    .phase_data    (phase_data),
    .phase_channel (phase_channel),
    .phase_last    (phase_last),
    .drop_event    (drop_event)
  );

  thru_bus u_thru_bus (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data)
  );

  assign busy = compressor_busy | laser_busy | delay_busy | diff_busy | unwrap_busy;

  // Tie the scan outputs low until the chains are stitched in the layout.
  assign scan_out = '0;

endmodule
