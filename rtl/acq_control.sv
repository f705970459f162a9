// Frame sequence control
module acq_control (
  input  logic        clk,
  input  logic        rst_n,

  // host settings, already synchronized
  input  logic        rx_enable,
  input  logic        adc_reset,
  input  logic        host_stop,
  // The settings word is held between loads, so it is copied whenever its
  // class may change and the load pulse itself is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        settings_load,
  input  logic [95:0] settings,
  input  logic        frame_config_load,
  input  logic [15:0] frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        span_clear,

  // status
  output logic [2:0]  status_state,
  output logic [15:0] frame_count,
  output logic [15:0] abort_count,
  output logic [15:0] drop_count,
  output logic [15:0] span_max,

  // sample index
  input  logic        smp_valid,
  output logic [15:0] smp_index,

  // autocorrelator
  output logic        detect_en,
  output logic [15:0] det_threshold,
  output logic [7:0]  det_plateau,
  output logic        freeze_clear,
  input  logic        det,
  input  logic [15:0] det_index,
  input  logic        coarse_valid,

  // derotator
  output logic        nco_clear,
  output logic        coarse_set,
  output logic        fine_set,
  output logic [15:0] fine_ref,
  output logic        rep_start,
  output logic [15:0] rep_index,
  output logic        rep_valid,
  output logic [63:0] rep_data,
  input  logic        rot_valid,
  input  logic [63:0] rot_data,
  // The window compare uses its own count of live outputs, which equals
  // rot_index, so that no path runs from smp_index through the derotator
  // and back into the load port.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] rot_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rep_out_valid,
  input  logic [63:0] rep_out_data,

  // capture memories
  output logic        capture_en,
  output logic        cap_rd_req,
  output logic [15:0] cap_rd_index,
  input  logic        cap_rd_valid,
  input  logic [63:0] cap_rd_data,

  // cross-correlator
  output logic        search_en,
  output logic [15:0] xc_threshold,
  input  logic        ltf_found,
  input  logic [15:0] ltf_end,
  input  logic        fine_valid,

  // FFT
  output logic        ld_valid,
  output logic        ld_pair,
  output logic [5:0]  ld_point,
  output logic [63:0] ld_data,
  output logic        fft_start,
  output logic        fft_start_pair,
  input  logic        fft_busy,
  input  logic        fft_done,

  // equalizer
  output logic        eq_start,
  output logic        eq_pair,
  output logic [1:0]  eq_kind,
  output logic [31:0] eq_header,
  output logic [9:0]  eq_symbol,
  output logic        frame_start,
  output logic [15:0] loop_kp,
  output logic [15:0] loop_ki,
  input  logic        eq_done,
  input  logic [1:0]  timing_step,
  input  logic        record_dropped
);

  localparam logic [2:0] STATE_DISABLED = 3'd0;
  localparam logic [2:0] STATE_ARMED = 3'd1;
  localparam logic [2:0] STATE_DETECTED = 3'd2;
  localparam logic [2:0] STATE_TRAINING = 3'd3;
  localparam logic [2:0] STATE_SYMBOLS = 3'd4;
  localparam logic [2:0] STATE_ENDING = 3'd5;

  localparam logic [1:0] PAIR_FREE = 2'd0;
  localparam logic [1:0] PAIR_LOADING = 2'd1;
  localparam logic [1:0] PAIR_LOADED = 2'd2;
  localparam logic [1:0] PAIR_BUSY = 2'd3;

  // Windows start BACKOFF samples into the guard interval, and the long
  // training replay uses the same backoff, so every window carries the
  // same cyclic shift.
  localparam logic [15:0] BACKOFF = 16'd4;
  localparam logic [15:0] FIRST_WINDOW = 16'd17 - BACKOFF;
  localparam logic [15:0] REPLAY_FIRST = 16'd127 + BACKOFF;
  localparam logic [15:0] SYMBOL_SAMPLES = 16'd80;
  localparam logic [15:0] ABORT_SAMPLES = 16'd328;
  localparam logic [4:0]  REPLAY_SETTLE = 5'd24;
  localparam logic [4:0]  DRAIN_GUARD = 5'd31;

  logic [2:0]  state;
  logic        frame_live;
  logic        live_window;
  logic        boundary;
  logic        early_end;
  logic        live_end;
  logic        end_at_boundary;
  logic [10:0] symbol_count;
  logic        limit_reached;
  logic        drained;
  logic [9:0]  symbol;
  logic        symbol_wrapped;
  logic [6:0]  polarity;

  // register the host controls
  // They come from synchronizers in another clock group, and the frame
  // sequence takes them one cycle later so that no input reaches the state
  // decode directly.
  logic enabled;
  logic stop_request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enabled <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      enabled <= rx_enable && !adc_reset;
      stop_request <= host_stop;
    end

  // sample index
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      smp_index <= '0;
    else if (smp_valid)
      smp_index <= smp_index + 16'd1;

  // settings: thresholds at re-arm, loop gains and frame limit at a boundary
  logic [9:0] max_symbols;
  logic       idle;

  assign idle = state == STATE_DISABLED || state == STATE_ARMED;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      det_threshold <= '0;
      det_plateau <= '0;
      xc_threshold <= '0;
    end else if (idle) begin
      det_threshold <= settings[15:0];
      det_plateau <= settings[23:16];
      xc_threshold <= settings[47:32];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loop_kp <= '0;
      loop_ki <= '0;
      max_symbols <= '0;
    end else if (idle || state == STATE_DETECTED || boundary) begin
      loop_kp <= settings[63:48];
      loop_ki <= settings[79:64];
      max_symbols <= settings[89:80];
    end

  // frame settings, taken during a frame and applied at the next boundary
  logic        config_pending;
  logic [10:0] config_next;
  logic        midamble_enable;
  logic [1:0]  midamble_period;
  logic [7:0]  ngv_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_next <= '0;
      midamble_enable <= 1'b0;
      midamble_period <= '0;
      ngv_first <= '0;
    end else if (!frame_live) begin
      config_pending <= 1'b0;
      config_next <= '0;
      midamble_enable <= 1'b0;
      midamble_period <= '0;
      ngv_first <= '0;
    end else begin
      if (frame_config_load) begin
        config_pending <= 1'b1;
        config_next <= {frame_config[15:8], frame_config[2:0]};
      end else if (boundary) begin
        config_pending <= 1'b0;
      end
      if (boundary && config_pending) begin
        ngv_first <= config_next[10:3];
        midamble_period <= config_next[2:1];
        midamble_enable <= config_next[0];
      end
    end

  // frame sequence
  logic [15:0] det_mark;
  logic [15:0] elapsed;
  logic        timeout;
  logic        stop_pending;
  logic [4:0]  drain_count;
  logic        overrun;
  logic [5:0]  replay_count;
  logic        ltf_loaded;

  assign frame_live = state == STATE_TRAINING || state == STATE_SYMBOLS;
  assign elapsed = smp_index - det_mark;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      timeout <= 1'b0;
    else
      timeout <= state == STATE_DETECTED && elapsed >= ABORT_SAMPLES;

  // A host stop, disable or ADC reset before the long training ends the
  // frame at once. In a frame, a disable, ADC reset or overrun ends it at
  // once and host_stop waits for the next boundary.
  assign early_end = stop_request || !enabled;
  assign live_end = !enabled || overrun;

  // compare MAX_SYMBOLS with the full count
  // Once the header index has wrapped the count is past every 10-bit limit,
  // so the index alone is compared only before the wrap, and in 11 bits.
  assign symbol_count = {1'b0, symbol} + 11'd1;
  assign limit_reached = max_symbols != 10'd0
                         && (symbol_wrapped || symbol_count >= {1'b0, max_symbols});
  assign end_at_boundary = boundary && (stop_pending || stop_request || limit_reached);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= STATE_DISABLED;
      det_mark <= '0;
      stop_pending <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        STATE_DISABLED:
          if (enabled)
            state <= STATE_ARMED;
        STATE_ARMED:
          if (!enabled)
            state <= STATE_DISABLED;
          else if (det) begin
            state <= STATE_DETECTED;
            det_mark <= det_index;
          end
        STATE_DETECTED:
          if (early_end || timeout) begin
            state <= STATE_ENDING;
            drain_count <= '0;
          end else if (ltf_found) begin
            state <= STATE_TRAINING;
            stop_pending <= 1'b0;
          end
        STATE_TRAINING, STATE_SYMBOLS:
          if (live_end || end_at_boundary) begin
            state <= STATE_ENDING;
            drain_count <= '0;
          end else begin
            if (state == STATE_TRAINING && ltf_loaded)
              state <= STATE_SYMBOLS;
            if (stop_request)
              stop_pending <= 1'b1;
          end
        STATE_ENDING:
          if (drain_count != DRAIN_GUARD)
            drain_count <= drain_count + 5'd1;
          else if (drained)
            state <= enabled ? STATE_ARMED : STATE_DISABLED;
        default:
          state <= STATE_DISABLED;
      endcase
    end

  assign status_state = state;

  // unit controls
  logic rearm;

  assign rearm = state == STATE_ENDING && drain_count == DRAIN_GUARD && drained
                 || state == STATE_DISABLED && enabled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      detect_en <= 1'b0;
      search_en <= 1'b0;
      capture_en <= 1'b0;
      freeze_clear <= 1'b0;
      nco_clear <= 1'b0;
      coarse_set <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      detect_en <= state == STATE_ARMED && !det && enabled;
      search_en <= state == STATE_DETECTED && !ltf_found && !early_end && !timeout;
      capture_en <= (state == STATE_ARMED && det) || (state == STATE_DETECTED && !ltf_found);
      freeze_clear <= (state == STATE_DETECTED && (early_end || timeout))
                      || (frame_live && (live_end || end_at_boundary))
                      || (state == STATE_ARMED && !enabled);
      nco_clear <= rearm;
      coarse_set <= coarse_valid && ((state == STATE_ARMED && det) || state == STATE_DETECTED);
      frame_start <= state == STATE_DETECTED && ltf_found && !early_end && !timeout;
    end

  // long training: fine offset, then the replay
  logic [15:0] ltf_mark;
  logic        fine_seen;
  logic [4:0]  settle;
  logic        replay_go;
  logic        found_now;

  assign found_now = state == STATE_DETECTED && ltf_found && !early_end && !timeout;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ltf_mark <= '0;
      fine_seen <= 1'b0;
      settle <= '0;
      fine_set <= 1'b0;
      fine_ref <= '0;
      rep_start <= 1'b0;
      rep_index <= '0;
      replay_go <= 1'b0;
    end else begin
      fine_set <= 1'b0;
      rep_start <= 1'b0;
      replay_go <= 1'b0;
      if (found_now) begin
        ltf_mark <= ltf_end;
        fine_seen <= 1'b0;
        settle <= '0;
      end else if (state == STATE_TRAINING && !fine_seen && fine_valid) begin
        fine_seen <= 1'b1;
        fine_set <= 1'b1;
        fine_ref <= ltf_mark;
      end else if (state == STATE_TRAINING && fine_seen && settle != REPLAY_SETTLE + 5'd1) begin
        settle <= settle + 5'd1;
        // The average of T1[p] and T2[p] is rotated at the phase of their
        // midpoint, 32 samples after T1[p].
        if (settle == 5'd1) begin
          rep_start <= 1'b1;
          rep_index <= ltf_mark - REPLAY_FIRST + 16'd32;
        end
        if (settle == REPLAY_SETTLE)
          replay_go <= 1'b1;
      end
    end

  acq_control_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (replay_go),
    .cancel       (!frame_live),
    .first_index  (ltf_mark - REPLAY_FIRST),
    .cap_rd_req   (cap_rd_req),
    .cap_rd_index (cap_rd_index),
    .cap_rd_valid (cap_rd_valid),
    .cap_rd_data  (cap_rd_data),
    .rep_valid    (rep_valid),
    .rep_data     (rep_data)
  );

  // pairs, windows and symbol numbers
  logic [1:0]  pair_state [2];
  logic [9:0]  pair_symbol [2];
  logic [6:0]  pair_polarity [2];
  logic [1:0]  pair_kind [2];
  logic        ltf_pair;
  logic        load_pair;
  logic        loading;
  logic [5:0]  point;
  logic [15:0] window_start;
  logic [1:0]  next_kind;
  logic        kind_start;
  logic        kind_restart;
  logic [1:0]  step_pending;
  logic [1:0]  step_next;
  logic        engine_fft;
  logic        engine_eq;
  logic        proc_pair;
  logic [7:0]  frame_number;
  logic        replay_load;

  logic replay_open;

  // count live outputs and compare with the window start a cycle ahead
  // Live outputs leave in order, so the count is the index of the next one.
  // A window start that moves at the end of a window or at found_now is
  // never the index of a sample in the following cycle, so the compare
  // made from the registered values is exact.
  logic [15:0] rot_count;
  logic        window_hit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rot_count <= '0;
    else if (rot_valid)
      rot_count <= rot_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      window_hit <= 1'b0;
    else if (found_now)
      window_hit <= 1'b0;
    else if (rot_valid)
      window_hit <= rot_count + 16'd1 == window_start;
    else
      window_hit <= rot_count == window_start;

  assign replay_load = rep_out_valid && replay_open && fine_seen;
  assign live_window = frame_live && rot_valid && (loading || window_hit);
  assign boundary = live_window && loading && point == 6'd63;
  assign overrun = frame_live && rot_valid && !loading && window_hit
                   && pair_state[load_pair] != PAIR_FREE;
  assign ltf_loaded = replay_count == 6'd63 && replay_load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      replay_count <= '0;
      replay_open <= 1'b0;
    end else if (found_now) begin
      replay_count <= '0;
      replay_open <= 1'b1;
    end else if (state != STATE_TRAINING || ltf_loaded) begin
      replay_open <= 1'b0;
    end else if (replay_load) begin
      replay_count <= replay_count + 6'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loading <= 1'b0;
      point <= '0;
      window_start <= '0;
      symbol <= '0;
      symbol_wrapped <= 1'b0;
      polarity <= '0;
      load_pair <= 1'b0;
      ltf_pair <= 1'b0;
      step_pending <= '0;
      frame_number <= '0;
    end else begin
      if (found_now) begin
        window_start <= ltf_end + FIRST_WINDOW;
        symbol <= '0;
        symbol_wrapped <= 1'b0;
        polarity <= '0;
        ltf_pair <= proc_pair;
        load_pair <= ~proc_pair;
        loading <= 1'b0;
        step_pending <= '0;
        frame_number <= frame_count[7:0] + 8'd1;
      end else if (!frame_live) begin
        loading <= 1'b0;
      end else if (live_window && !overrun) begin
        if (!loading) begin
          loading <= 1'b1;
          point <= 6'd1;
        end else if (point == 6'd63) begin
          loading <= 1'b0;
          load_pair <= ~load_pair;
          // The header index wraps at 1,024 but the pilot polarity and the
          // midamble schedule must not, so the polarity index counts modulo
          // 127 on its own and a sticky bit extends the index for the schedule.
          symbol <= symbol + 10'd1;
          if (symbol == 10'd1023)
            symbol_wrapped <= 1'b1;
          polarity <= polarity == 7'd126 ? 7'd0 : polarity + 7'd1;
          window_start <= window_start + SYMBOL_SAMPLES + {{14{step_pending[1]}}, step_pending};
        end else begin
          point <= point + 6'd1;
        end
      end

      // one-sample window steps asked by the equalizer, used at the next boundary
      if (found_now)
        step_pending <= '0;
      else
        step_pending <= step_next;
    end

  always_comb begin
    step_next = boundary ? 2'b00 : step_pending;
    if (engine_eq && eq_done && frame_live) begin
      if (timing_step == 2'b01 && step_next != 2'b01)
        step_next = step_next + 2'b01;
      else if (timing_step == 2'b11 && step_next != 2'b11)
        step_next = step_next - 2'b01;
    end
  end

  // kind of the symbol whose window comes next, started one cycle late so
  // the new symbol number and settings are in place
  // The schedule steps on from the last symbol and is worked out again from
  // the index only when frame settings apply at that boundary.
  logic kind_start_delayed;

  assign kind_start = found_now || (frame_live && boundary);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kind_start_delayed <= 1'b0;
      kind_restart <= 1'b0;
    end else begin
      kind_start_delayed <= kind_start;
      kind_restart <= frame_live && boundary && config_pending;
    end

  acq_control_kind u_kind (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (kind_start_delayed),
    .restart         (kind_restart),
    .symbol          ({symbol_wrapped, symbol}),
    .midamble_enable (midamble_enable),
    .midamble_period (midamble_period),
    .ngv_first       (ngv_first),
    .kind            (next_kind)
  );

  // FFT load port
  acq_control_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .live_valid   (live_window && !overrun),
    .live_pair    (load_pair),
    .live_point   (loading ? point : 6'd0),
    .live_data    (rot_data),
    .replay_valid (replay_load),
    .replay_pair  (ltf_pair),
    .replay_point (replay_count),
    .replay_data  (rep_out_data),
    .ld_valid     (ld_valid),
    .ld_pair      (ld_pair),
    .ld_point     (ld_point),
    .ld_data      (ld_data)
  );

  // pair states
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_state[pair] <= PAIR_FREE;
        pair_symbol[pair] <= '0;
        pair_polarity[pair] <= '0;
        pair_kind[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        // a pair still loading when the frame ends is given back unused
        if (!frame_live && pair_state[pair] == PAIR_LOADING)
          pair_state[pair] <= PAIR_FREE;
      end
      if (found_now) begin
        pair_state[proc_pair] <= PAIR_LOADING;
        pair_kind[proc_pair] <= 2'd0;
        pair_symbol[proc_pair] <= '0;
        pair_polarity[proc_pair] <= '0;
      end
      if (ltf_loaded)
        pair_state[ltf_pair] <= PAIR_LOADED;
      if (live_window && !overrun && !loading)
        pair_state[load_pair] <= PAIR_LOADING;
      if (boundary) begin
        pair_state[load_pair] <= PAIR_LOADED;
        pair_symbol[load_pair] <= symbol;
        pair_polarity[load_pair] <= polarity;
        pair_kind[load_pair] <= next_kind;
      end
      if (fft_start)
        pair_state[proc_pair] <= PAIR_BUSY;
      if (engine_eq && eq_done)
        pair_state[proc_pair] <= PAIR_FREE;
    end

  // FFT then equalizer, one symbol at a time in load order
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      engine_fft <= 1'b0;
      engine_eq <= 1'b0;
      proc_pair <= 1'b0;
      fft_start <= 1'b0;
      fft_start_pair <= 1'b0;
      eq_start <= 1'b0;
      eq_pair <= 1'b0;
      eq_kind <= '0;
      eq_symbol <= '0;
      eq_header <= '0;
    end else begin
      fft_start <= 1'b0;
      eq_start <= 1'b0;
      if (!engine_fft && !engine_eq && !fft_start && !fft_busy && pair_state[proc_pair] == PAIR_LOADED) begin
        fft_start <= 1'b1;
        fft_start_pair <= proc_pair;
        engine_fft <= 1'b1;
      end else if (engine_fft && fft_done) begin
        engine_fft <= 1'b0;
        engine_eq <= 1'b1;
        eq_start <= 1'b1;
        eq_pair <= proc_pair;
        eq_kind <= pair_kind[proc_pair];
        eq_symbol <= {3'd0, pair_polarity[proc_pair]};
        eq_header <= {frame_number, pair_symbol[proc_pair],
                      pair_kind[proc_pair][1] ? 6'd56 : 6'd52, pair_kind[proc_pair], 6'd0};
      end else if (engine_eq && eq_done) begin
        engine_eq <= 1'b0;
        proc_pair <= ~proc_pair;
      end
    end

  assign drained = !engine_fft && !engine_eq && !fft_start
                   && pair_state[0] != PAIR_LOADED && pair_state[1] != PAIR_LOADED
                   && pair_state[0] != PAIR_BUSY && pair_state[1] != PAIR_BUSY;

  // symbol span from the last load to the end of the equalizer work
  logic [11:0] span_count [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      span_count[0] <= '0;
      span_count[1] <= '0;
      span_max <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++)
        if (pair_state[pair] == PAIR_LOADED || pair_state[pair] == PAIR_BUSY) begin
          if (span_count[pair] != 12'hfff)
            span_count[pair] <= span_count[pair] + 12'd1;
        end else begin
          span_count[pair] <= 12'd1;
        end
      if (span_clear)
        span_max <= '0;
      else if (engine_eq && eq_done && {4'd0, span_count[proc_pair]} > span_max)
        span_max <= {4'd0, span_count[proc_pair]};
    end

  // status counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_count <= '0;
      abort_count <= '0;
      drop_count <= '0;
    end else begin
      if (found_now)
        frame_count <= frame_count + 16'd1;
      if (state == STATE_DETECTED && timeout && !early_end)
        abort_count <= abort_count + 16'd1;
      if (record_dropped)
        drop_count <= drop_count + 16'd1;
    end

endmodule
