// Output queue and phase stream

module phase_stream (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        uw_valid,
  input  logic [11:0] uw_channel,
  input  logic [31:0] uw_phase,
  input  logic        uw_end,

  input  logic        phase_ready,
  output logic        phase_valid,
  output logic [31:0] phase_data,
  output logic [11:0] phase_channel,
  output logic        phase_last,

  output logic        drop_event
);

  localparam int DEPTH = 8;

  // queue storage
  logic [11:0] entry_channel [DEPTH];
  logic [31:0] entry_phase [DEPTH];
  logic        entry_last [DEPTH];

  // queue control
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic       held;
  logic [3:0] occupancy;
  logic [2:0] held_slot;
  logic       full;
  logic       visible;
  logic       accept;
  logic       release_held;

  // output register control
  logic       load;
  logic       take;

  // Count entries with a wrap bit on each pointer
  assign occupancy = write_ptr - read_ptr;
  assign full = occupancy[3];
  assign held_slot = write_ptr[2:0] - 3'd1;

  // Hide the held entry from the output
  assign visible = occupancy > {3'd0, held};

  assign accept = uw_valid && !full;
  assign release_held = uw_end && held && !accept;

  // Load the output registers from the ready input
  // phase_ready reaches only the read pointer and the output enables, to keep its input path short.
  assign load = phase_ready || !phase_valid;
  assign take = load && visible;

  // Write results and mark the released entry
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_channel[write_ptr[2:0]] <= uw_channel;
      entry_phase[write_ptr[2:0]] <= uw_phase;
      entry_last[write_ptr[2:0]] <= uw_end;
    end else if (release_held) begin
      entry_last[held_slot] <= 1'b1;
    end
  end

  // Advance the write side and the held flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      held <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= uw_valid && full;
      if (accept) begin
        write_ptr <= write_ptr + 4'd1;
        held <= !uw_end;
      end else if (release_held) begin
        held <= 1'b0;
      end
    end
  end

  // Advance the read side and the output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      phase_valid <= 1'b0;
      phase_data <= '0;
      phase_channel <= '0;
      phase_last <= 1'b0;
    end else begin
      if (load) begin
        phase_valid <= visible;
      end
      if (take) begin
        read_ptr <= read_ptr + 4'd1;
        phase_data <= entry_phase[read_ptr[2:0]];
        phase_channel <= entry_channel[read_ptr[2:0]];
        phase_last <= entry_last[read_ptr[2:0]];
      end
    end
  end

  // Queue bounds
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) held |-> occupancy != 0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
