// Polaris-DAS reference model

package das_model_pkg;

  localparam int MAX_TAPS     = 80;
  localparam int MAX_CHANNELS = 2560;

  // CORDIC angle table, 2pi = 2^16
  localparam int CORDIC_STEPS = 14;
  localparam int ANGLE [CORDIC_STEPS] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  typedef struct {
    int gauge;
    int laser_delay;
    int channels;
    int shift;
    int ci [MAX_TAPS];
    int cq [MAX_TAPS];
  } das_config_t;

  function automatic int ceil_quarter(int value);
    return (value + 3) / 4;
  endfunction

  function automatic int sext16(int value);
    int low;
    low = value & 32'hFFFF;
    return (low >= 32768) ? low - 65536 : low;
  endfunction

  // Wrap to a 20-bit register; the spec's ranges never overflow it.
  function automatic int wrap20(int value);
    int low;
    low = value & 32'hFFFFF;
    return (low >= 524288) ? low - 1048576 : low;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Vectoring CORDIC, returns the 16-bit angle
  function automatic int cordic_angle(int x0, int y0);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    if (x0 < 0) begin
      x = wrap20(-x0);
      y = wrap20(-y0);
      z = 32768;
    end else begin
      x = wrap20(x0);
      y = wrap20(y0);
      z = 0;
    end
    for (int i = 0; i < CORDIC_STEPS; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - ANGLE[i];
      end
      x = wrap20(x_next);
      y = wrap20(y_next);
      z = z & 32'hFFFF;
    end
    return z;
  endfunction

  // Results of one pulse, in stream order
  class das_pulse;
    int          id;
    int          channel [$];
    bit [31:0]   phase [$];
    bit          ended;
    das_config_t config_used;

    function new(int id_value);
      id = id_value;
      ended = 0;
    endfunction

    function int size();
      return channel.size();
    endfunction
  endclass

  class das_model;
    int taps;

    das_config_t active;
    das_config_t pending_config;
    bit          loaded;
    bit          pending;
    bit          enabled;
    bit          clear_at_start;

    // accepted sample history, index n mod 256
    longint    sample_count;
    int        sig_i_history [256];
    int        sig_q_history [256];
    bit [31:0] theta_history [256];
    bit [31:0] theta;

    // open pulse
    bit       pulse_open;
    longint   pulse_start;
    das_pulse current;
    int       bin_i [256];
    int       bin_q [256];
    bit [31:0] bin_theta [256];
    longint    sum_re;
    longint    sum_im;
    longint    laser_sum;

    // unwrap bank and high-water mark
    bit [31:0] unwrapped [MAX_CHANNELS];
    bit        mark_set;
    int        mark;

    // counters since rst_n
    longint pulses_started;
    longint results_made;
    int     next_pulse_id;

    // pulses not yet consumed by the checker
    das_pulse pulses [$];

    function new(int taps_value);
      taps = taps_value;
      next_pulse_id = 0;
      enabled = 0;
      foreach (unwrapped[c]) unwrapped[c] = 0;
      reset();
    endfunction

    // Reset the clk domain: the unwrap words are kept, the mark is not.
    function void reset();
      loaded = 0;
      pending = 0;
      clear_at_start = 1;
      sample_count = 0;
      theta = 0;
      foreach (sig_i_history[k]) begin
        sig_i_history[k] = 0;
        sig_q_history[k] = 0;
        theta_history[k] = 0;
      end
      pulse_open = 0;
      mark_set = 0;
      mark = 0;
      pulses_started = 0;
      results_made = 0;
      pulses.delete();
    endfunction

    function bit is_active();
      return enabled && loaded;
    endfunction

    // Take an accepted COMMIT: load now when idle, else at the next start.
    function void commit(das_config_t new_config);
      if (is_active()) begin
        pending_config = new_config;
        pending = 1;
      end else begin
        active = new_config;
        loaded = 1;
        pending = 0;
        if (enabled) clear_at_start = 1;
      end
    endfunction

    function void drop_pending();
      pending = 0;
    endfunction

    function void set_enable(bit value);
      bit was_active;
      was_active = is_active();
      enabled = value;
      if (was_active && !is_active()) begin
        end_pulse();
        if (pending) begin
          active = pending_config;
          pending = 0;
        end
      end
      if (!was_active && is_active()) clear_at_start = 1;
    endfunction

    function void end_pulse();
      if (pulse_open) begin
        current.ended = 1;
        pulse_open = 0;
      end
    endfunction

    function void start_pulse();
      end_pulse();
      if (pending) begin
        active = pending_config;
        pending = 0;
        clear_at_start = 1;
      end
      if (clear_at_start) begin
        mark_set = 0;
        clear_at_start = 0;
      end
      pulse_open = 1;
      pulse_start = sample_count;
      current = new(next_pulse_id);
      current.config_used = active;
      next_pulse_id++;
      pulses_started++;
      pulses.push_back(current);
    endfunction

    // One accepted sample
    function void sample(int sig_i, int sig_q, int ref_i, int ref_q, bit pulse);
      int     z;
      int     slot;
      longint round_trip;

      // laser phase
      z = cordic_angle(ref_i * 64, ref_q * 64);
      theta = theta + 32'(sext16(z - int'(theta[15:0])));
      slot = int'(sample_count % 256);
      theta_history[slot] = theta;
      sig_i_history[slot] = sig_i;
      sig_q_history[slot] = sig_q;

      if (pulse) start_pulse();

      if (pulse_open) begin
        round_trip = sample_count - pulse_start;
        if (round_trip % 8 == 7) make_bin(int'(round_trip / 8));
        if (round_trip % 32 == 31) make_channel(int'(round_trip / 32));
      end

      sample_count++;
    endfunction

    // Compressed bin and its laser phase at the bin's last sample
    function void make_bin(int bin);
      longint acc_i;
      longint acc_q;
      longint round;
      int     slot;
      int     xi;
      int     xq;
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < taps; k++) begin
        slot = int'((sample_count - k) % 256);
        if (slot < 0) slot += 256;
        xi = sig_i_history[slot];
        xq = sig_q_history[slot];
        acc_i += longint'(current.config_used.ci[k] * xi - current.config_used.cq[k] * xq);
        acc_q += longint'(current.config_used.ci[k] * xq + current.config_used.cq[k] * xi);
      end
      round = (current.config_used.shift == 0) ? 0 : (longint'(1) << (current.config_used.shift - 1));
      bin_i[bin % 256] = sat16((acc_i + round) >>> current.config_used.shift);
      bin_q[bin % 256] = sat16((acc_q + round) >>> current.config_used.shift);
      slot = int'((sample_count - current.config_used.laser_delay) % 256);
      if (slot < 0) slot += 256;
      bin_theta[bin % 256] = theta_history[slot];
      add_product(bin);
    endfunction

    // Product with the gauge partner, taken before the partner's word is reused
    function void add_product(int bin);
      int        gauge;
      int        yi;
      int        yq;
      int        gi;
      int        gq;
      bit [31:0] laser_step;
      gauge = current.config_used.gauge;
      if (bin % 4 == 0) begin
        sum_re = 0;
        sum_im = 0;
        laser_sum = 0;
      end
      if (bin >= gauge) begin
        yi = bin_i[bin % 256];
        yq = bin_q[bin % 256];
        gi = bin_i[(bin - gauge) % 256];
        gq = bin_q[(bin - gauge) % 256];
        sum_re += longint'(yi) * gi + longint'(yq) * gq;
        sum_im += longint'(yq) * gi - longint'(yi) * gq;
        laser_step = bin_theta[bin % 256] - bin_theta[(bin - gauge) % 256];
        laser_sum += longint'(signed'(laser_step));
      end
    endfunction

    // Differential phase, laser difference and unwrap of one channel
    function void make_channel(int channel);
      int        gauge;
      int        shift;
      int        phi;
      int        lambda;
      int        psi;
      gauge = current.config_used.gauge;
      if (4 * channel >= gauge) begin
        lambda = int'((laser_sum >>> 2) & 64'hFFFF);

        // normalize into 18 bits before the CORDIC
        for (shift = 0; shift < 17; shift++) begin
          if ((sum_re >>> shift) >= -131072 && (sum_re >>> shift) <= 131071 &&
              (sum_im >>> shift) >= -131072 && (sum_im >>> shift) <= 131071) break;
        end
        phi = cordic_angle(int'(sum_re >>> shift), int'(sum_im >>> shift));
        psi = (phi - lambda) & 32'hFFFF;

        // unwrap against the high-water mark
        if (mark_set && channel <= mark) begin
          unwrapped[channel] = unwrapped[channel] + 32'(sext16(psi - int'(unwrapped[channel][15:0])));
        end else begin
          unwrapped[channel] = 32'(sext16(psi));
          mark = channel;
          mark_set = 1;
        end
        current.channel.push_back(channel);
        current.phase.push_back(unwrapped[channel]);
        results_made++;
      end
      if (channel == current.config_used.channels - 1) end_pulse();
    endfunction

    function int first_channel();
      return ceil_quarter(active.gauge);
    endfunction
  endclass

endpackage
