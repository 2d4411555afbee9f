// ADC bus capture

module adc_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_valid,
  input  logic       adc_pulse,
  input  logic [9:0] adc_sig_i,
  input  logic [9:0] adc_sig_q,
  input  logic [9:0] adc_ref_i,
  input  logic [9:0] adc_ref_q,
  output logic       cap_valid,
  output logic       cap_pulse,
  output logic [9:0] cap_sig_i,
  output logic [9:0] cap_sig_q,
  output logic [9:0] cap_ref_i,
  output logic [9:0] cap_ref_q
);

  // Register the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_pulse <= 1'b0;
    end else begin
      cap_valid <= adc_valid;
      cap_pulse <= adc_pulse;
    end
  end

  // Register the samples
  always_ff @(posedge clk) begin
    cap_sig_i <= adc_sig_i;
    cap_sig_q <= adc_sig_q;
    cap_ref_i <= adc_ref_i;
    cap_ref_q <= adc_ref_q;
  end

endmodule
