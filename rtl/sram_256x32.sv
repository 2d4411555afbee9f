// Dual-port SRAM, 256 words

module sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic        rd0_en,
  input  logic [7:0]  addr0,
  input  logic [31:0] wr_data,
  output logic [31:0] rd0_data,
  input  logic        rd1_en,
  input  logic [7:0]  addr1,
  output logic [31:0] rd1_data
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        rd0_pending;
  logic        rd1_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!(wr_en | rd0_en)),
    .web0   (!wr_en),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wr_data),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (!rd1_en),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Mark the cycle after a read request
  // These flops have no reset because the wrapper has no reset port. They
  // follow the read enables after one edge, and until then only the capture
  // registers of a macro with undefined contents are affected.
  always_ff @(posedge clk) begin
    rd0_pending <= rd0_en;
    rd1_pending <= rd1_en;
  end

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    if (rd0_pending) begin
      rd0_data <= dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd1_pending) begin
      rd1_data <= dout1;
    end
  end

endmodule
