// Laser phase

module laser_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cap_ref_i,
  input  logic [9:0]  cap_ref_q,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic        smp_stop,
  input  logic        smp_load,
  input  logic        smp_clear,
  output logic        lp_valid,
  output logic        lp_start,
  output logic        lp_stop,
  output logic        lp_load,
  output logic        lp_clear,
  output logic [31:0] lp_phase,
  output logic        busy
);

  logic [4:0]  angle_flags;
  logic [15:0] angle;
  logic        angle_valid;
  logic        cordic_busy;
  logic        unused_data;

  // Reference tap angle
  // The laser path carries no data through the CORDIC, so its one data bit
  // is tied low and left unread, and synthesis removes that chain.
  cordic_vector #(
    .FLAG_W (5),
    .DATA_W (1)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flags  ({smp_clear, smp_load, smp_stop, smp_start, smp_valid}),
    .in_data   (1'b0),
    .in_x      ({{4{cap_ref_i[9]}}, cap_ref_i, 6'd0}),
    .in_y      ({{4{cap_ref_q[9]}}, cap_ref_q, 6'd0}),
    .out_flags (angle_flags),
    .out_data  (unused_data),
    .out_angle (angle),
    .busy      (cordic_busy)
  );

  assign angle_valid = angle_flags[0];

  // Unwrap
  // The low half of the new phase is the angle itself. The high half moves
  // by one turn at most, so its three candidates are formed from the stored
  // phase alone and the 16-bit difference only selects one of them.
  logic        borrow;
  logic        negative;
  logic        turn_up;
  logic        turn_down;
  logic [15:0] turns_next;

  assign {borrow, negative} = 2'(({1'b0, angle} - {1'b0, lp_phase[15:0]}) >> 15);
  assign turn_up   = borrow & ~negative;
  assign turn_down = ~borrow & negative;

  always_comb begin
    if (turn_up) begin
      turns_next = lp_phase[31:16] + 16'd1;
    end else if (turn_down) begin
      turns_next = lp_phase[31:16] - 16'd1;
    end else begin
      turns_next = lp_phase[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lp_phase <= '0;
    end else if (angle_valid) begin
      lp_phase <= {turns_next, angle};
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lp_valid <= 1'b0;
      lp_start <= 1'b0;
      lp_stop  <= 1'b0;
      lp_load  <= 1'b0;
      lp_clear <= 1'b0;
    end else begin
      lp_valid <= angle_flags[0];
      lp_start <= angle_flags[1];
      lp_stop  <= angle_flags[2];
      lp_load  <= angle_flags[3];
      lp_clear <= angle_flags[4];
    end
  end

  assign busy = cordic_busy | lp_valid | lp_start | lp_stop | lp_load | lp_clear;

endmodule
