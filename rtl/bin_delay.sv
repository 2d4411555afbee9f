// Compressed bin delay line

module bin_delay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] head_data,

  input  logic        mem_write,
  input  logic        mem_read,
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wr_data,
  output logic [31:0] mem_rd_data,

  output logic        busy
);

  localparam int DEPTH = 4;

  logic [31:0] entry [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;

  // Store arriving bins
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_data = entry[read_ptr];
  assign busy = count != 3'd0;

  // Queue bounds and port use
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> count < 3'(DEPTH))
    else $error("bin queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> count != 3'd0)
    else $error("bin queue popped while empty");
  assert property (@(posedge clk) disable iff (!rst_n) !(mem_write && mem_read))
    else $error("delay line read and written in one cycle");
  /* verilator lint_on SYNCASYNCNET */

  /* verilator lint_off PINCONNECTEMPTY */
  sram_256x32 u_sram (
    .clk      (clk),
    .wr_en    (mem_write),
    .rd0_en   (mem_read),
    .addr0    (mem_addr),
    .wr_data  (mem_wr_data),
    .rd0_data (mem_rd_data),
    .rd1_en   (1'b0),
    .addr1    (8'd0),
    .rd1_data ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
