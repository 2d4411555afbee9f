// Channel phase unwrap

module phase_unwrap (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ch_valid,
  input  logic [11:0] ch_index,
  input  logic [15:0] ch_psi,
  input  logic        ch_end,
  input  logic        ch_clear,

  output logic        uw_valid,
  output logic [11:0] uw_channel,
  output logic [31:0] uw_phase,
  output logic        uw_end,

  output logic        busy
);

  localparam int BANKS = 5;

  // high-water mark
  logic        mark_valid;
  logic [11:0] mark_channel;
  logic        ch_known;

  // issue stage
  logic        issue_valid;
  logic        issue_end;
  logic        issue_known;
  logic [11:0] issue_channel;
  logic [15:0] issue_psi;

  // access stage
  logic        access_valid;
  logic        access_end;
  logic        access_known;
  logic [11:0] access_channel;
  logic [15:0] access_psi;

  // fetch stage
  logic        fetch_valid;
  logic        fetch_end;
  logic        fetch_known;
  logic [11:0] fetch_channel;
  logic [15:0] fetch_psi;
  logic [31:0] fetch_stored;

  // step stage
  logic        step_valid;
  logic        step_end;
  logic [11:0] step_channel;
  logic [31:0] step_base;
  logic [15:0] step_delta;

  // bank ports
  logic [8:0]  bank_addr;
  logic [31:0] bank_data [BANKS];
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;

  // Decide initialization against the mark
  assign ch_known = mark_valid && (ch_index <= mark_channel);

  // Update the mark in slot order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_channel <= '0;
    end else if (ch_clear) begin
      mark_valid <= 1'b0;
      mark_channel <= '0;
    end else if (ch_valid && !ch_known) begin
      mark_valid <= 1'b1;
      mark_channel <= ch_index;
    end
  end

  // Stage control flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_end <= 1'b0;
      access_valid <= 1'b0;
      access_end <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_end <= 1'b0;
      step_valid <= 1'b0;
      step_end <= 1'b0;
      uw_valid <= 1'b0;
      uw_end <= 1'b0;
    end else begin
      issue_valid <= ch_valid;
      issue_end <= ch_end;
      access_valid <= issue_valid;
      access_end <= issue_end;
      fetch_valid <= access_valid;
      fetch_end <= access_end;
      step_valid <= fetch_valid;
      step_end <= fetch_end;
      uw_valid <= step_valid;
      uw_end <= step_end;
    end
  end

  // Stage data
  always_ff @(posedge clk) begin
    issue_known <= ch_known;
    issue_channel <= ch_index;
    issue_psi <= ch_psi;

    access_known <= issue_known;
    access_channel <= issue_channel;
    access_psi <= issue_psi;

    fetch_known <= access_known;
    fetch_channel <= access_channel;
    fetch_psi <= access_psi;

    step_channel <= fetch_channel;
    step_base <= fetch_stored;
    step_delta <= fetch_psi - fetch_stored[15:0];

    uw_channel <= step_channel;
    uw_phase <= step_base + {{16{step_delta[15]}}, step_delta};
  end

  // Select the stored phase, or zero for a first write
  always_comb begin
    fetch_stored = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (fetch_known && fetch_channel[11:9] == 3'(bank)) begin
        fetch_stored = bank_data[bank];
      end
    end
  end

  // Share one address between read and write-back
  // Results are at least 32 cycles apart, so a write-back never meets a read.
  assign bank_addr = uw_valid ? uw_channel[8:0] : issue_channel[8:0];

  // Unwrap bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank] = issue_valid && issue_known && issue_channel[11:9] == 3'(bank);
    assign bank_write[bank] = uw_valid && uw_channel[11:9] == 3'(bank);

    sram_512x32 u_sram (
      .clk     (clk),
      .wr_en   (bank_write[bank]),
      .rd_en   (bank_read[bank]),
      .addr    (bank_addr),
      .wr_data (uw_phase),
      .rd_data (bank_data[bank])
    );
  end

  assign busy = issue_valid | issue_end | access_valid | access_end | fetch_valid | fetch_end
              | step_valid | step_end | uw_valid | uw_end;

  // Slot rules
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) ch_clear |-> !ch_valid);
  assert property (@(posedge clk) disable iff (!rst_n) uw_valid |-> !(issue_valid && issue_known));
  /* verilator lint_on SYNCASYNCNET */

endmodule
