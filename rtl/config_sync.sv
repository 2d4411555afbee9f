// Commit, snapshot and reset crossings

module config_sync #(
  parameter int TAPS = 64
) (
  input  logic              pclk,
  input  logic              rst_apb_n,
  input  logic              commit_start,
  input  logic              snap_start,
  output logic              commit_pending,
  output logic              clk_reset_seen,
  output logic              snap_busy,
  output logic [31:0]       snap_drops,
  output logic [31:0]       snap_pulses,

  input  logic              cfg_enable,
  input  logic [7:0]        cfg_gauge,
  input  logic [7:0]        cfg_laser_delay,
  input  logic [11:0]       cfg_channels,
  input  logic [3:0]        cfg_shift,
  input  logic [TAPS*8-1:0] cfg_coef,

  input  logic              clk,
  input  logic              rst_clk_n,
  input  logic              test_mode,
  input  logic              cap_valid,
  input  logic              cap_pulse,
  input  logic              busy,
  input  logic              load_done,
  input  logic              drop_event,

  output logic              smp_valid,
  output logic              smp_start,
  output logic              smp_stop,
  output logic              smp_load,
  output logic              smp_clear,
  output logic              copy_now,
  output logic [7:0]        act_gauge,
  output logic [7:0]        act_laser_delay,
  output logic [11:0]       act_channels,
  output logic [3:0]        act_shift,
  output logic [TAPS*8-1:0] act_coef
);

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_WAIT_ACK,
    COMMIT_WAIT_RELEASE,
    COMMIT_DRAIN,
    COMMIT_DRAIN_RELEASE
  } commit_state_t;

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT_ACK,
    SNAP_WAIT_RELEASE
  } snap_state_t;

  // pclk side
  commit_state_t commit_state;
  snap_state_t   snap_state;
  logic          req;
  logic          flush;
  logic          snap_req;
  logic          ack_s;
  logic          flush_ack_s;
  logic          snap_ack_s;
  logic          was_reset_s;

  // clk side
  logic        req_s;
  logic        flush_s;
  logic        snap_req_s;
  logic        enable_s;
  logic        was_reset;
  logic        ack;
  logic        flush_ack;
  logic        snap_ack;
  logic        config_valid;
  logic        active;
  logic        active_q;
  logic        first_start;
  logic        loading;
  logic        load_waiting;
  logic        load_direct;
  logic        load_enable;
  logic        active_clk;
  logic        snap_take;
  logic [31:0] pulses;
  logic [31:0] drops;
  logic [31:0] held_pulses;
  logic [31:0] held_drops;

  // synchronizers into pclk
  sync_2ff u_sync_ack (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (ack),
    .q     (ack_s)
  );

  sync_2ff u_sync_flush_ack (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (flush_ack),
    .q     (flush_ack_s)
  );

  sync_2ff u_sync_snap_ack (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (snap_ack),
    .q     (snap_ack_s)
  );

  sync_2ff u_sync_was_reset (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (was_reset),
    .q     (was_reset_s)
  );

  // Commit control. Start in DRAIN after presetn to clear any request that
  // was in flight. A clk reset seen while a flush is released goes back to
  // DRAIN, because only a flush clears the reset flag.
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      commit_state <= COMMIT_DRAIN;
      req          <= 1'b0;
      flush        <= 1'b1;
    end else if (was_reset_s && commit_state != COMMIT_DRAIN && commit_state != COMMIT_DRAIN_RELEASE) begin
      commit_state <= COMMIT_DRAIN;
      req          <= 1'b0;
      flush        <= 1'b1;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_start) begin
            commit_state <= COMMIT_WAIT_ACK;
            req          <= 1'b1;
          end
        end
        COMMIT_WAIT_ACK: begin
          if (ack_s) begin
            commit_state <= COMMIT_WAIT_RELEASE;
            req          <= 1'b0;
          end
        end
        COMMIT_WAIT_RELEASE: begin
          if (!ack_s) begin
            commit_state <= COMMIT_IDLE;
          end
        end
        COMMIT_DRAIN: begin
          if (flush_ack_s) begin
            commit_state <= COMMIT_DRAIN_RELEASE;
            flush        <= 1'b0;
          end
        end
        COMMIT_DRAIN_RELEASE: begin
          if (!flush_ack_s && was_reset_s) begin
            commit_state <= COMMIT_DRAIN;
            flush        <= 1'b1;
          end else if (!flush_ack_s) begin
            commit_state <= COMMIT_IDLE;
          end
        end
        default: begin
          commit_state <= COMMIT_DRAIN;
          req          <= 1'b0;
          flush        <= 1'b1;
        end
      endcase
    end
  end

  assign commit_pending = commit_state != COMMIT_IDLE;
  assign clk_reset_seen = was_reset_s;

  // snapshot control
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      snap_state <= SNAP_IDLE;
      snap_req   <= 1'b0;
    end else begin
      case (snap_state)
        SNAP_IDLE: begin
          if (snap_start && !was_reset_s) begin
            snap_state <= SNAP_WAIT_ACK;
            snap_req   <= 1'b1;
          end
        end
        SNAP_WAIT_ACK: begin
          if (was_reset_s || snap_ack_s) begin
            snap_state <= SNAP_WAIT_RELEASE;
            snap_req   <= 1'b0;
          end
        end
        SNAP_WAIT_RELEASE: begin
          if (!snap_ack_s) begin
            snap_state <= SNAP_IDLE;
          end
        end
        default: begin
          snap_state <= SNAP_IDLE;
          snap_req   <= 1'b0;
        end
      endcase
    end
  end

  assign snap_busy = snap_state != SNAP_IDLE;

  // The held counters are static while snap_ack_s is 1, so pclk samples them directly
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      snap_drops  <= '0;
      snap_pulses <= '0;
    end else if (snap_state == SNAP_WAIT_ACK && snap_ack_s && !was_reset_s) begin
      snap_drops  <= held_drops;
      snap_pulses <= held_pulses;
    end
  end

  // synchronizers into clk
  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (req),
    .q     (req_s)
  );

  sync_2ff u_sync_flush (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (flush),
    .q     (flush_s)
  );

  sync_2ff u_sync_snap_req (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (snap_req),
    .q     (snap_req_s)
  );

  sync_2ff u_sync_enable (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (cfg_enable),
    .q     (enable_s)
  );

  // Reset to 1 so that even a one-cycle rst_n is held until pclk flushes
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      was_reset <= 1'b1;
    end else if (flush_s) begin
      was_reset <= 1'b0;
    end
  end

  // Acknowledge a flush only with no load in flight, so that no late ack
  // can complete a later commit
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_s & !loading & !copy_now & !ack;
    end
  end

  // active state
  assign active = enable_s & config_valid;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      active_q    <= 1'b0;
      first_start <= 1'b1;
    end else begin
      active_q <= active;
      if (!active) begin
        first_start <= 1'b1;
      end else if (smp_start) begin
        first_start <= 1'b0;
      end
    end
  end

  // sample events
  assign load_waiting = req_s & !ack & !loading & !copy_now & !flush_s & !was_reset;

  assign smp_valid = cap_valid & active;
  assign smp_start = smp_valid & cap_pulse;
  assign smp_stop  = active_q & !active;
  assign smp_load  = smp_start & load_waiting;
  assign smp_clear = smp_start & (first_start | smp_load);

  // Load outside a pulse only one cycle after the stop event, so that busy
  // already covers it
  assign load_direct = load_waiting & !active & !active_q & !busy;
  assign load_enable = smp_load | load_direct;

  // load sequence
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      loading      <= 1'b0;
      copy_now     <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      copy_now <= load_direct;
      if (smp_load) begin
        loading <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end
      if (load_direct) begin
        config_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ack <= 1'b0;
    end else if ((loading && load_done) || copy_now) begin
      ack <= 1'b1;
    end else if (!req_s) begin
      ack <= 1'b0;
    end
  end

  // active copy
  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (load_enable),
    .test_mode (test_mode),
    .gclk      (active_clk)
  );

  // No synchronizer on the fields, because writes are refused while a commit is pending
  always_ff @(posedge active_clk) begin
    act_gauge       <= cfg_gauge;
    act_laser_delay <= cfg_laser_delay;
    act_channels    <= cfg_channels;
    act_shift       <= cfg_shift;
    act_coef        <= cfg_coef;
  end

  // event counters
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      pulses <= '0;
      drops  <= '0;
    end else begin
      if (smp_start) begin
        pulses <= pulses + 32'd1;
      end
      if (drop_event) begin
        drops <= drops + 32'd1;
      end
    end
  end

  // Take no snapshot while was_reset is 1, so that the held copies stay
  // still while pclk may still be sampling them across a clk reset
  assign snap_take = snap_req_s & !snap_ack & !was_reset;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_s) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      held_pulses <= pulses;
      held_drops  <= drops;
    end
  end

  // handshake checks in clk
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_clk_n) load_enable |-> req_s && !flush_s && !was_reset);
  assert property (@(posedge clk) disable iff (!rst_clk_n) $rose(ack) |-> $past((loading && load_done) || copy_now));
  assert property (@(posedge clk) disable iff (!rst_clk_n) load_done |-> loading);
  assert property (@(posedge clk) disable iff (!rst_clk_n) copy_now |=> !copy_now);
  assert property (@(posedge clk) disable iff (!rst_clk_n) flush_ack |-> !loading && !ack);
  assert property (@(posedge clk) disable iff (!rst_clk_n) $rose(snap_ack) |-> !was_reset);

  // handshake checks in pclk
  assert property (@(posedge pclk) disable iff (!rst_apb_n) !(req && flush));
  assert property (@(posedge pclk) disable iff (!rst_apb_n) commit_pending || !flush);
  assert property (@(posedge pclk) disable iff (!rst_apb_n) snap_req |-> snap_busy);
  /* verilator lint_on SYNCASYNCNET */

endmodule
