// Differential phase

module diff_phase (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,

  input  logic        ld_valid,
  input  logic        ld_start,
  input  logic        ld_stop,
  input  logic        ld_load,
  input  logic        ld_clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ld_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]  act_gauge,
  input  logic [11:0] act_channels,
  input  logic        copy_now,

  output logic        ch_valid,
  output logic [11:0] ch_index,
  output logic [15:0] ch_psi,
  output logic        ch_end,
  output logic        ch_clear,

  output logic        load_done,
  output logic        busy
);

  // Slot flags: bit 0 result, bit 1 pulse end, bit 2 mark clear
  localparam int SLOT_W = 3;
  localparam int SLOT_STAGES = 12;
  localparam int COMPUTE_STAGES = 9;

  // own configuration
  logic [7:0]  gauge;
  logic [11:0] channels;

  // pulse and bin counters
  logic        pulse_open;
  logic        pulse_ended;
  logic [2:0]  sample_count;
  logic [13:0] bin_index;

  // bin events
  logic        bin_done;
  logic        bin_live;
  logic [11:0] bin_channel;
  logic        channel_computed;
  logic        channel_last_bin;
  logic        final_channel;
  logic        pulse_cut;
  logic [SLOT_W-1:0] slot_in;

  // bin stage
  logic [31:0] queue_head;
  logic        queue_busy;
  logic [31:0] bin_y;
  logic [17:0] bin_theta;
  logic        bin_first;
  logic [7:0]  bin_addr;
  logic [11:0] channel_index;

  // delay line requests
  logic        write_next;
  logic        mem_read;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] partner_y;
  logic [17:0] partner_theta;

  // event chains
  logic [SLOT_W-1:0] slot_stage [1:SLOT_STAGES];
  logic [COMPUTE_STAGES:1] compute_stage;

  // shared multiplier
  logic signed [15:0] mul_a;
  logic signed [15:0] mul_g;
  logic signed [20:0] mul_part [4];
  logic signed [23:0] mul_high;
  logic signed [23:0] mul_low;
  logic signed [31:0] product;

  // channel sums
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic [17:0]        laser_sum;

  // normalization
  logic [33:0]        magnitude;
  logic [4:0]         shift_needed;
  logic [4:0]         norm_shift;
  logic [15:0]        norm_lambda;
  logic [11:0]        norm_channel;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;

  // CORDIC outputs
  logic [SLOT_W-1:0]  angle_flags;
  logic [27:0]        angle_data;
  logic [15:0]        angle;
  logic               cordic_busy;

  // Decode bin completions on the laser path
  assign bin_done = ld_valid && !ld_start && pulse_open && (sample_count == 3'd7);
  assign bin_live = bin_done && !pulse_ended;
  assign bin_channel = bin_index[13:2];
  assign channel_computed = {bin_index[13:2], 2'b00} >= {6'd0, gauge};
  assign channel_last_bin = bin_index[1:0] == 2'd3;
  assign final_channel = bin_channel == (channels - 12'd1);
  assign pulse_cut = (ld_start || ld_stop) && pulse_open && !pulse_ended;

  assign slot_in[0] = bin_live && channel_last_bin && channel_computed;
  assign slot_in[1] = (bin_live && channel_last_bin && final_channel) || pulse_cut;
  assign slot_in[2] = ld_start && ld_clear;

  // Copy the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gauge <= '0;
      channels <= '0;
      load_done <= 1'b0;
    end else begin
      if ((ld_start && ld_load) || copy_now) begin
        gauge <= act_gauge;
        channels <= act_channels;
      end
      load_done <= ld_start && ld_load;
    end
  end

  // Count samples and bins of the open pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_open <= 1'b0;
      pulse_ended <= 1'b0;
      sample_count <= '0;
      bin_index <= '0;
    end else if (ld_start) begin
      pulse_open <= 1'b1;
      pulse_ended <= 1'b0;
      sample_count <= 3'd1;
      bin_index <= '0;
    end else if (ld_stop) begin
      pulse_open <= 1'b0;
    end else if (ld_valid && pulse_open) begin
      sample_count <= sample_count + 3'd1;
      if (bin_live) begin
        bin_index <= bin_index + 14'd1;
        if (channel_last_bin && final_channel) begin
          pulse_ended <= 1'b1;
        end
      end
    end
  end

  // Take the bin and its laser phase
  always_ff @(posedge clk) begin
    if (bin_live) begin
      bin_y <= queue_head;
      bin_theta <= ld_phase[17:0];
      bin_first <= bin_index[1:0] == 2'd0;
      bin_addr <= bin_index[7:0];
    end
    if (bin_live && channel_last_bin) begin
      channel_index <= bin_channel;
    end
  end

  // Read the partners, then write the bin
  // D2 and D3 share one request. The read goes out in the cycle after the bin
  // completes and the write one cycle later, so no macro sees both at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next <= 1'b0;
      mem_read <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      write_next <= bin_live;
      mem_read <= bin_live && channel_computed;
      mem_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_live) begin
      mem_addr <= bin_index[7:0] - gauge;
    end else if (write_next) begin
      mem_addr <= bin_addr;
    end
  end

  bin_delay u_bin_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (bin_valid),
    .push_data   ({bin_i, bin_q}),
    .pop         (bin_done),
    .head_data   (queue_head),
    .mem_write   (mem_write),
    .mem_read    (mem_read),
    .mem_addr    (mem_addr),
    .mem_wr_data (bin_y),
    .mem_rd_data (partner_y),
    .busy        (queue_busy)
  );

  bin_laser_delay u_bin_laser_delay (
    .clk         (clk),
    .mem_write   (mem_write),
    .mem_read    (mem_read),
    .mem_addr    (mem_addr),
    .mem_wr_data (bin_theta),
    .mem_rd_data (partner_theta)
  );

  // Shift the event chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= SLOT_STAGES; s++) begin
        slot_stage[s] <= '0;
      end
      for (int s = 1; s <= COMPUTE_STAGES; s++) begin
        compute_stage[s] <= 1'b0;
      end
    end else begin
      slot_stage[1] <= slot_in;
      for (int s = 2; s <= SLOT_STAGES; s++) begin
        slot_stage[s] <= slot_stage[s-1];
      end
      compute_stage[1] <= bin_live && channel_computed;
      for (int s = 2; s <= COMPUTE_STAGES; s++) begin
        compute_stage[s] <= compute_stage[s-1];
      end
    end
  end

  // Accumulate the laser phase difference
  // Only bits 17:0 of the sum reach lambda, so the 32-bit differences are
  // summed modulo 2^18.
  always_ff @(posedge clk) begin
    if (compute_stage[3]) begin
      laser_sum <= (bin_first ? 18'd0 : laser_sum) + bin_theta - partner_theta;
    end
  end

  // Select the product terms
  // The partner words are valid from stage 3 on, and the four real products
  // of a bin (yi*gi, yq*gq, yq*gi, yi*gq) enter in stages 3 to 6. Bins
  // complete at least eight cycles apart, so the bin stage and the partner
  // words hold until the last product has been taken.
  assign mul_a = (compute_stage[4] || compute_stage[5]) ? bin_y[15:0] : bin_y[31:16];
  assign mul_g = (compute_stage[3] || compute_stage[5]) ? partner_y[31:16] : partner_y[15:0];

  // Multiply by nibbles of the partner
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      mul_part[j] <= 21'(mul_a) * 21'($signed({1'b0, mul_g[4*j +: 4]}));
    end
    mul_part[3] <= 21'(mul_a) * 21'($signed(mul_g[15:12]));
  end

  // Combine the partial products
  always_ff @(posedge clk) begin
    mul_high <= 24'(mul_part[3] <<< 4) + 24'(mul_part[2]);
    mul_low <= 24'(mul_part[1] <<< 4) + 24'(mul_part[0]);
    product <= 32'(mul_high <<< 8) + 32'(mul_low);
  end

  // Accumulate the channel sums
  always_ff @(posedge clk) begin
    if (compute_stage[6]) begin
      sum_re <= (bin_first ? 35'sd0 : sum_re) + 35'(product);
    end else if (compute_stage[7]) begin
      sum_re <= sum_re + 35'(product);
    end
    if (compute_stage[8]) begin
      sum_im <= (bin_first ? 35'sd0 : sum_im) + 35'(product);
    end else if (compute_stage[9]) begin
      sum_im <= sum_im - 35'(product);
    end
  end

  // Find the normalization shift
  assign magnitude = (sum_re[33:0] ^ {34{sum_re[34]}}) | (sum_im[33:0] ^ {34{sum_im[34]}});

  always_comb begin
    shift_needed = 5'd0;
    for (int s = 1; s <= 17; s++) begin
      if (magnitude[16 + s]) begin
        shift_needed = 5'(s);
      end
    end
  end

  // Take lambda and the channel with the shift, because the next bin can
  // change the laser sum from stage 11 on.
  always_ff @(posedge clk) begin
    if (slot_stage[10][0]) begin
      norm_shift <= shift_needed;
      norm_lambda <= laser_sum[17:2];
      norm_channel <= channel_index;
    end
  end

  // Normalize the sums
  always_ff @(posedge clk) begin
    if (slot_stage[11][0]) begin
      cordic_x <= 20'(sum_re >>> norm_shift);
      cordic_y <= 20'(sum_im >>> norm_shift);
    end
  end

  cordic_vector #(
    .FLAG_W (SLOT_W),
    .DATA_W (28)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flags  (slot_stage[SLOT_STAGES]),
    .in_data   ({norm_channel, norm_lambda}),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .out_flags (angle_flags),
    .out_data  (angle_data),
    .out_angle (angle),
    .busy      (cordic_busy)
  );

  // Register the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_valid <= 1'b0;
      ch_end <= 1'b0;
      ch_clear <= 1'b0;
    end else begin
      ch_valid <= angle_flags[0];
      ch_end <= angle_flags[1];
      ch_clear <= angle_flags[2];
    end
  end

  always_ff @(posedge clk) begin
    if (angle_flags[0]) begin
      ch_index <= angle_data[27:16];
      ch_psi <= angle - angle_data[15:0];
    end
  end

  // Report activity
  always_comb begin
    busy = queue_busy || write_next || mem_read || mem_write || cordic_busy;
    busy = busy || ch_valid || ch_end || ch_clear;
    for (int s = 1; s <= SLOT_STAGES; s++) begin
      busy = busy || (|slot_stage[s]);
    end
    for (int s = 1; s <= COMPUTE_STAGES; s++) begin
      busy = busy || compute_stage[s];
    end
  end

  // Input contract
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) ld_start |-> ld_valid)
    else $error("pulse start without a sample");
  assert property (@(posedge clk) disable iff (!rst_n) ld_stop |-> !ld_valid && !ld_start)
    else $error("stop with a sample");
  /* verilator lint_on SYNCASYNCNET */

endmodule
