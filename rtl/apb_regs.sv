// APB register file

module apb_regs #(
  parameter int TAPS = 64
) (
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  output logic              cfg_enable,
  output logic [7:0]        cfg_gauge,
  output logic [7:0]        cfg_laser_delay,
  output logic [11:0]       cfg_channels,
  output logic [3:0]        cfg_shift,
  output logic [TAPS*8-1:0] cfg_coef,

  output logic              commit_start,
  output logic              snap_start,
  input  logic              commit_pending,
  input  logic              clk_reset_seen,
  input  logic              snap_busy,
  input  logic [31:0]       snap_drops,
  input  logic [31:0]       snap_pulses
);

  localparam int COEF_WORDS = TAPS / 4;

  // word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_CTRL        = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_COMMIT      = 10'h002;
  localparam logic [9:0] WORD_INFO        = 10'h003;
  localparam logic [9:0] WORD_GAUGE       = 10'h004;
  localparam logic [9:0] WORD_LASER_DELAY = 10'h005;
  localparam logic [9:0] WORD_CHANNELS    = 10'h006;
  localparam logic [9:0] WORD_SHIFT       = 10'h007;
  localparam logic [9:0] WORD_SNAPSHOT    = 10'h008;
  localparam logic [9:0] WORD_DROPS       = 10'h009;
  localparam logic [9:0] WORD_PULSES      = 10'h00A;

  localparam logic [11:0] CHANNELS_MAX = 12'd2560;

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  word_q;
  logic [31:0] pwdata_q;

  logic        responded;
  logic        access;
  logic        write_ok;
  logic        read_ok;
  logic        accept;
  logic        write_strobe;
  logic [31:0] read_data;
  logic [31:0] coef_read;
  logic        clk_reset_sticky;

  logic hit_ctrl;
  logic hit_status;
  logic hit_commit;
  logic hit_info;
  logic hit_gauge;
  logic hit_laser_delay;
  logic hit_channels;
  logic hit_shift;
  logic hit_snapshot;
  logic hit_drops;
  logic hit_pulses;
  logic hit_coef;

  logic [11:0] first_channel;
  logic        channels_enough;

  // pin registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    word_q   <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // Answer once per access phase. The pin copy still shows the access phase
  // in the cycle after apb_pready, so the flag holds until penable_q is 0.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      responded <= 1'b0;
    end else if (!penable_q) begin
      responded <= 1'b0;
    end else if (psel_q) begin
      responded <= 1'b1;
    end
  end

  assign access = psel_q & penable_q & !responded;

  // address decode
  assign hit_ctrl        = word_q == WORD_CTRL;
  assign hit_status      = word_q == WORD_STATUS;
  assign hit_commit      = word_q == WORD_COMMIT;
  assign hit_info        = word_q == WORD_INFO;
  assign hit_gauge       = word_q == WORD_GAUGE;
  assign hit_laser_delay = word_q == WORD_LASER_DELAY;
  assign hit_channels    = word_q == WORD_CHANNELS;
  assign hit_shift       = word_q == WORD_SHIFT;
  assign hit_snapshot    = word_q == WORD_SNAPSHOT;
  assign hit_drops       = word_q == WORD_DROPS;
  assign hit_pulses      = word_q == WORD_PULSES;
  assign hit_coef        = word_q[9:6] == 4'h1 && word_q[5:0] < 6'(COEF_WORDS);

  // commit needs CHANNELS above ceil(GAUGE / 4)
  assign first_channel   = {6'd0, cfg_gauge[7:2]} + {11'd0, |cfg_gauge[1:0]};
  assign channels_enough = cfg_channels > first_channel;

  // write rules
  always_comb begin
    write_ok = 1'b0;
    if (hit_ctrl || hit_status) begin
      write_ok = 1'b1;
    end else if (hit_commit) begin
      write_ok = !commit_pending && !clk_reset_seen && channels_enough;
    end else if (hit_gauge || hit_laser_delay) begin
      write_ok = !commit_pending && pwdata_q[31:8] == '0 && pwdata_q[7:0] != '0;
    end else if (hit_channels) begin
      write_ok = !commit_pending && pwdata_q[31:12] == '0 && pwdata_q[11:0] != '0 && pwdata_q[11:0] <= CHANNELS_MAX;
    end else if (hit_shift) begin
      write_ok = !commit_pending && pwdata_q[31:4] == '0;
    end else if (hit_snapshot) begin
      write_ok = !clk_reset_seen && !snap_busy;
    end else if (hit_coef) begin
      write_ok = !commit_pending;
    end
  end

  // read rules
  assign read_ok = hit_ctrl || hit_status || hit_info || hit_gauge || hit_laser_delay || hit_channels
                 || hit_shift || hit_coef || ((hit_drops || hit_pulses) && !clk_reset_seen);

  assign accept       = pwrite_q ? write_ok : read_ok;
  assign write_strobe = access & pwrite_q & write_ok;

  // read mux
  always_comb begin
    coef_read = '0;
    for (int m = 0; m < COEF_WORDS; m++) begin
      if (word_q[5:0] == 6'(m)) begin
        coef_read = cfg_coef[32*m +: 32];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (hit_ctrl) begin
      read_data[0] = cfg_enable;
    end else if (hit_status) begin
      read_data[3:0] = {snap_busy, clk_reset_seen, clk_reset_sticky, commit_pending};
    end else if (hit_info) begin
      read_data[7:0] = 8'(TAPS);
    end else if (hit_gauge) begin
      read_data[7:0] = cfg_gauge;
    end else if (hit_laser_delay) begin
      read_data[7:0] = cfg_laser_delay;
    end else if (hit_channels) begin
      read_data[11:0] = cfg_channels;
    end else if (hit_shift) begin
      read_data[3:0] = cfg_shift;
    end else if (hit_drops) begin
      read_data = snap_drops;
    end else if (hit_pulses) begin
      read_data = snap_pulses;
    end else if (hit_coef) begin
      read_data = coef_read;
    end
  end

  // response registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= access;
      apb_pslverr <= access & !accept;
    end
  end

  always_ff @(posedge pclk) begin
    if (access) begin
      apb_prdata <= (!pwrite_q && read_ok) ? read_data : '0;
    end
  end

  // commit and snapshot starts
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_start <= 1'b0;
      snap_start   <= 1'b0;
    end else begin
      commit_start <= write_strobe & hit_commit;
      snap_start   <= write_strobe & hit_snapshot;
    end
  end

  // Let a clk domain reset win over a clear in the same cycle
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      clk_reset_sticky <= 1'b0;
    end else if (clk_reset_seen) begin
      clk_reset_sticky <= 1'b1;
    end else if (write_strobe && hit_status && pwdata_q[1]) begin
      clk_reset_sticky <= 1'b0;
    end
  end

  // Keep the configuration through presetn, so the datapath runs on unchanged
  always_ff @(posedge pclk) begin
    if (write_strobe && hit_ctrl) begin
      cfg_enable <= pwdata_q[0];
    end
    if (write_strobe && hit_gauge) begin
      cfg_gauge <= pwdata_q[7:0];
    end
    if (write_strobe && hit_laser_delay) begin
      cfg_laser_delay <= pwdata_q[7:0];
    end
    if (write_strobe && hit_channels) begin
      cfg_channels <= pwdata_q[11:0];
    end
    if (write_strobe && hit_shift) begin
      cfg_shift <= pwdata_q[3:0];
    end
  end

  // coefficient words, one gated clock each
  for (genvar m = 0; m < COEF_WORDS; m++) begin : g_coef
    logic        coef_write;
    logic        coef_clk;
    logic [31:0] coef_word;

    assign coef_write = write_strobe && hit_coef && word_q[5:0] == 6'(m);

    clock_gate u_gate (
      .clk       (pclk),
      .enable    (coef_write),
      .test_mode (test_mode),
      .gclk      (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef_word <= pwdata_q;
    end

    assign cfg_coef[32*m +: 32] = coef_word;
  end

  // bus checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge pclk) disable iff (!rst_n) apb_pready |=> !apb_pready);
  assert property (@(posedge pclk) disable iff (!rst_n) (commit_start || snap_start) |=> !(commit_start || snap_start));
  /* verilator lint_on SYNCASYNCNET */

endmodule
