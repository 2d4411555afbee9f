// Vectoring CORDIC

module cordic_vector #(
  parameter int FLAG_W = 1,
  parameter int DATA_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [FLAG_W-1:0]  in_flags,
  input  logic [DATA_W-1:0]  in_data,
  input  logic signed [19:0] in_x,
  input  logic signed [19:0] in_y,
  output logic [FLAG_W-1:0]  out_flags,
  output logic [DATA_W-1:0]  out_data,
  output logic [15:0]        out_angle,
  output logic               busy
);

  localparam int STEPS = 14;

  localparam logic [15:0] ATAN [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Stage registers
  logic signed [19:0] x [STEPS-1];
  logic signed [19:0] y [STEPS];
  logic               half_turn;
  logic [1:0]         quadrant;
  logic [15:0]        z [2:STEPS];
  logic [FLAG_W-1:0]  flags [STEPS+1];
  logic [DATA_W-1:0]  data [STEPS+1];

  // Angle after the first step
  // The first step always lands on an odd multiple of 45 degrees, so only the
  // quadrant is stored and the constant low bits are not registered.
  logic [15:0] z_first;

  assign z_first = {quadrant, 1'b1, 13'd0};

  // Flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= STEPS; s++) begin
        flags[s] <= '0;
      end
    end else begin
      flags[0] <= in_flags;
      for (int s = 1; s <= STEPS; s++) begin
        flags[s] <= flags[s-1];
      end
    end
  end

  // Datapath
  // The last step only turns z, and the step before it only needs the sign of
  // y, so x stops at stage 12 and y at stage 13.
  always_ff @(posedge clk) begin
    data[0] <= in_data;
    for (int s = 1; s <= STEPS; s++) begin
      data[s] <= data[s-1];
    end

    // Rotate the left half-plane by half a turn
    half_turn <= in_x[19];
    if (in_x[19]) begin
      x[0] <= -in_x;
      y[0] <= -in_y;
    end else begin
      x[0] <= in_x;
      y[0] <= in_y;
    end

    // Rotate towards the x axis
    for (int i = 0; i < STEPS - 2; i++) begin
      if (y[i][19]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
      end
    end

    for (int i = 0; i < STEPS - 1; i++) begin
      if (y[i][19]) begin
        y[i+1] <= y[i] + (x[i] >>> i);
      end else begin
        y[i+1] <= y[i] - (x[i] >>> i);
      end
    end

    // Accumulate the angle
    quadrant <= {half_turn ^ y[0][19], y[0][19]};

    if (y[1][19]) begin
      z[2] <= z_first - ATAN[1];
    end else begin
      z[2] <= z_first + ATAN[1];
    end

    for (int i = 2; i < STEPS; i++) begin
      if (y[i][19]) begin
        z[i+1] <= z[i] - ATAN[i];
      end else begin
        z[i+1] <= z[i] + ATAN[i];
      end
    end
  end

  assign out_flags = flags[STEPS];
  assign out_data  = data[STEPS];
  assign out_angle = z[STEPS];

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s <= STEPS; s++) begin
      busy = busy | (|flags[s]);
    end
  end

endmodule
