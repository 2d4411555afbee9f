// Single-port SRAM, 512 words

module sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic        rd_en,
  input  logic [8:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic [31:0] dout0;
  logic        rd_pending;

  // Tie off the read-only port
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!(wr_en | rd_en)),
    .web0   (!wr_en),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wr_data),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Mark the cycle after a read request
  // No reset, for the same reason as in sram_256x32.
  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= dout0;
    end
  end

endmodule
