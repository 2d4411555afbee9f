// Bin laser phase delay line

module bin_laser_delay (
  input  logic        clk,
  input  logic        mem_write,
  input  logic        mem_read,
  input  logic [7:0]  mem_addr,
  input  logic [17:0] mem_wr_data,
  output logic [17:0] mem_rd_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Only phase bits 17:0 reach the channel's laser term, so the rest of the
  // word is written as zero and never read.
  /* verilator lint_off PINCONNECTEMPTY */
  sram_256x32 u_sram (
    .clk      (clk),
    .wr_en    (mem_write),
    .rd0_en   (mem_read),
    .addr0    (mem_addr),
    .wr_data  ({14'd0, mem_wr_data}),
    .rd0_data (word),
    .rd1_en   (1'b0),
    .addr1    (8'd0),
    .rd1_data ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign mem_rd_data = word[17:0];

endmodule
