// SRAM model, 256 x 32, one read-write and one read port
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  wire write0 = !csb0_reg && !web0_reg;
  wire read0  = !csb0_reg && web0_reg;
  wire read1  = !csb1_reg;

  // Register the inputs
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  // Write port 0 at the falling edge
  always @(negedge clk0) begin
    if (write0) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0]   <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8]  <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
  end

  // Drive read data 1 ns after the falling edge
  // Each output turns to X 1 ns after every rising edge, so that a capture
  // on the wrong edge shows up in simulation.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      dout0 <= #1 {32{1'bx}};
    end else if (read0) begin
      dout0 <= #1 mem[addr0_reg];
    end
  end

  // Return X when port 1 reads the word that port 0 writes
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      dout1 <= #1 {32{1'bx}};
    end else if (read1) begin
      if (write0 && addr0_reg == addr1_reg) begin
        dout1 <= #1 {32{1'bx}};
      end else begin
        dout1 <= #1 mem[addr1_reg];
      end
    end
  end

endmodule
