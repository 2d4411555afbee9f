// Laser phase delay line

module laser_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lp_valid,
  input  logic        lp_start,
  input  logic        lp_stop,
  input  logic        lp_load,
  input  logic        lp_clear,
  input  logic [31:0] lp_phase,
  input  logic [7:0]  act_laser_delay,
  input  logic        copy_now,
  output logic        ld_valid,
  output logic        ld_start,
  output logic        ld_stop,
  output logic        ld_load,
  output logic        ld_clear,
  output logic [31:0] ld_phase,
  output logic        busy
);

  logic [7:0]  write_pointer;
  logic [7:0]  delay_copy;
  logic [7:0]  delay_used;
  logic        take_delay;
  logic [7:0]  read_pointer;
  logic [4:0]  events_read;
  logic [31:0] unused_read;

  // Delay setting
  // A loading start sample reads with the new delay already, so it bypasses
  // the copy that is being loaded in the same cycle.
  assign take_delay = (lp_start & lp_load) | copy_now;
  assign delay_used = (lp_start & lp_load) ? act_laser_delay : delay_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_copy <= 8'd0;
    end else if (take_delay) begin
      delay_copy <= act_laser_delay;
    end
  end

  // Write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (lp_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign read_pointer = write_pointer - delay_used;

  // Delay memory, written on port 0 and read on port 1
  sram_256x32 u_sram (
    .clk      (clk),
    .wr_en    (lp_valid),
    .rd0_en   (1'b0),
    .addr0    (write_pointer),
    .wr_data  (lp_phase),
    .rd0_data (unused_read),
    .rd1_en   (lp_valid),
    .addr1    (read_pointer),
    .rd1_data (ld_phase)
  );

  // Events, aligned with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_read <= '0;
      ld_valid    <= 1'b0;
      ld_start    <= 1'b0;
      ld_stop     <= 1'b0;
      ld_load     <= 1'b0;
      ld_clear    <= 1'b0;
    end else begin
      events_read <= {lp_clear, lp_load, lp_stop, lp_start, lp_valid};
      ld_valid    <= events_read[0];
      ld_start    <= events_read[1];
      ld_stop     <= events_read[2];
      ld_load     <= events_read[3];
      ld_clear    <= events_read[4];
    end
  end

  assign busy = (|events_read) | ld_valid | ld_start | ld_stop | ld_load | ld_clear;

  // Port clash
  // The delay is never 0 while samples flow, so the two ports never meet on
  // one word.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) lp_valid |-> delay_used != 8'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
