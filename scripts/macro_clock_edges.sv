// Macro clock edge monitor

module macro_clock_window (
  input logic clk,
  input logic rst_n
);

  int     edges_released = 0;
  logic   armed = 1'b0;
  logic   counting;
  logic   reset_seen = 1'b0;
  logic   resetting;
  longint cycles = 0;

  // Count the edges since rst_n was released
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_released = 0;
    end else if (edges_released < 2) begin
      edges_released = edges_released + 1;
    end
  end

  // Open the window after the second edge
  // The reset synchronizer releases the clk domain at that edge, which a tied
  // port's gate may still pass. The window changes only at falling edges, so
  // no rising edge at a macro pin races with it.
  always @(negedge clk) begin
    armed = edges_released >= 2;
  end

  assign counting = armed && rst_n === 1'b1;

  // Mark the reset span, from rst_n low until the window opens
  always @(rst_n or negedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  assign resetting = reset_seen && !counting;

  // Count the cycles of the window
  always @(posedge clk) begin
    if (counting) begin
      cycles++;
    end
  end

  final begin
    $display("edges: window cycles %0d", cycles);
  end

endmodule

module macro_clock_counter (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  longint edges0 = 0;
  longint edges1 = 0;
  longint selected0 = 0;
  longint selected1 = 0;
  longint reset_edges0 = 0;
  longint reset_edges1 = 0;
  logic   select0_next = 1'b0;
  logic   select1_next = 1'b0;
  logic   clk0_last = 1'bx;
  logic   clk1_last = 1'bx;

  // Sample the chip selects in mid-cycle
  always @(negedge polaris_das_tb.clk) begin
    select0_next = csb0 === 1'b0;
    select1_next = csb1 === 1'b0;
  end

  // Count the cycles in which each port is selected
  always @(posedge polaris_das_tb.clk) begin
    if (polaris_das_tb.u_macro_clock_window.counting) begin
      selected0 += longint'(select0_next);
      selected1 += longint'(select1_next);
    end
  end

  // Count the rising edges at the pins
  always @(posedge clk0) begin
    if (polaris_das_tb.u_macro_clock_window.counting) begin
      edges0++;
    end
  end

  always @(posedge clk1) begin
    if (polaris_das_tb.u_macro_clock_window.counting) begin
      edges1++;
    end
  end

  // Count the edges in reset, from 0 to 1 only
  // A gate's latch is unknown until its enable settles, and a pin that goes
  // from X to 1 has not registered anything.
  always @(clk0) begin
    if (clk0_last === 1'b0 && clk0 === 1'b1 && polaris_das_tb.u_macro_clock_window.resetting) begin
      reset_edges0++;
    end
    clk0_last = clk0;
  end

  always @(clk1) begin
    if (clk1_last === 1'b0 && clk1 === 1'b1 && polaris_das_tb.u_macro_clock_window.resetting) begin
      reset_edges1++;
    end
    clk1_last = clk1;
  end

  final begin
    $display("edges: %m clk0 edges %0d selected %0d reset %0d clk1 edges %0d selected %0d reset %0d",
             edges0, selected0, reset_edges0, edges1, selected1, reset_edges1);
  end

endmodule

bind polaris_das_tb macro_clock_window u_macro_clock_window (
  .clk   (clk),
  .rst_n (rst_n)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 macro_clock_counter u_clock_counter (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 macro_clock_counter u_clock_counter (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);
