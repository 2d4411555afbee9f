// Through-bus pipeline

module thru_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         thru_in_valid,
  input  logic [127:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [127:0] thru_out_data
);

  logic         stage1_valid;
  logic         stage2_valid;
  logic [127:0] stage1_data;
  logic [127:0] stage2_data;

  // Delay the valid flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= thru_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Delay the data
  always_ff @(posedge clk) begin
    stage1_data <= thru_in_data;
    stage2_data <= stage1_data;
  end

  assign thru_out_valid = stage2_valid;
  assign thru_out_data  = stage2_data;

endmodule
