// Control and equalizer over whole frames
`timescale 1ns / 1ps

module acq_frame_loop_tb;

  localparam real PI = 3.14159265358979;

  // tone amplitude of a unit-gain channel in FFT output units
  localparam real AMPLITUDE = 400.0;

  // noise per component and antenna for 40 dB SNR
  localparam real NOISE_LEVEL = 0.007;

  // EVM bound as the case generator sets it, a margin of 1.3 over the noise
  // and a 0.06 implementation allowance
  localparam real EVM_MARGIN = 1.3;
  localparam real IMPLEMENTATION_EVM = 0.06;

  // the chip bench's rule for records after a midamble against the others
  localparam real MIDAMBLE_RATIO = 1.25;
  localparam real MIDAMBLE_SLACK = 0.005;

  localparam int SAMPLE_PERIOD = 14;
  localparam int ROT_LATENCY = 5;
  localparam int REPLAY_LATENCY = 3;
  localparam int FFT_CYCLES = 300;
  localparam int MAX_SYMBOL = 1200;

  // legacy long training L(-26..26), from the 802.11 OFDM PHY clause
  localparam int LTF [53] = '{1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 0,
                              1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1};

  // pilot polarity p(0..126), from the same clause
  localparam int POLARITY [127] = '{1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1, -1, -1, 1, 1, -1, 1, 1, -1,
                                    1, 1, 1, 1, 1, 1, -1, 1, 1, 1, -1, 1, 1, -1, -1, 1, 1, 1, -1, 1, -1, -1, -1, 1,
                                    -1, 1, -1, -1, 1, -1, -1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1,
                                    -1, -1, -1, 1, 1, -1, -1, -1, -1, 1, -1, -1, 1, -1, 1, 1, 1, 1, -1, 1, -1, 1, -1, 1,
                                    -1, -1, -1, -1, -1, 1, -1, 1, 1, -1, 1, -1, 1, 1, 1, -1, -1, 1, -1, -1, -1, 1, 1, 1,
                                    -1, -1, -1, -1, -1, -1, -1};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = ~clk;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %s", what);
    end
  endfunction

  // control inputs and outputs
  logic        rx_enable = 1'b0;
  logic        host_stop = 1'b0;
  logic        settings_load = 1'b0;
  logic [95:0] settings = '0;
  logic        frame_config_load = 1'b0;
  logic [15:0] frame_config = '0;
  logic [2:0]  status_state;
  logic [15:0] frame_count;
  logic [15:0] abort_count;
  logic [15:0] drop_count;
  logic [15:0] span_max;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_index;
  logic        detect_en;
  logic [15:0] det_threshold;
  logic [7:0]  det_plateau;
  logic        freeze_clear;
  logic        det = 1'b0;
  logic [15:0] det_index = '0;
  logic        coarse_valid = 1'b0;
  logic        nco_clear;
  logic        coarse_set;
  logic        fine_set;
  logic [15:0] fine_ref;
  logic        rep_start;
  logic [15:0] rep_index;
  logic        rep_valid;
  logic [63:0] rep_data;
  logic        rot_valid = 1'b0;
  logic [63:0] rot_data = '0;
  logic [15:0] rot_index = '0;
  logic        rep_out_valid;
  logic [63:0] rep_out_data;
  logic        capture_en;
  logic        cap_rd_req;
  logic [15:0] cap_rd_index;
  logic        cap_rd_valid;
  logic [63:0] cap_rd_data;
  logic        search_en;
  logic [15:0] xc_threshold;
  logic        ltf_found = 1'b0;
  logic [15:0] ltf_end = '0;
  logic        fine_valid = 1'b0;
  logic        ld_valid;
  logic        ld_pair;
  logic [5:0]  ld_point;
  logic [63:0] ld_data;
  logic        fft_start;
  logic        fft_start_pair;
  logic        fft_busy = 1'b0;
  logic        fft_done = 1'b0;
  logic        eq_start;
  logic        eq_pair;
  logic [1:0]  eq_kind;
  logic [31:0] eq_header;
  // Wider than the ports, so that a longer symbol count passes whole
  logic [15:0] eq_symbol;
  logic        frame_start;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic        eq_done;
  logic [1:0]  timing_step;
  logic        record_dropped;

  // equalizer ports
  logic        rd_req;
  logic        rd_pair;
  logic [5:0]  rd_bin;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        cordic_req;
  logic        cordic_mode;
  logic [23:0] cordic_x;
  logic [23:0] cordic_y;
  logic [15:0] cordic_z;
  logic        cordic_done = 1'b0;
  logic [23:0] cordic_x_out = 24'd0;
  logic [23:0] cordic_y_out = 24'd0;
  logic [15:0] cordic_z_out = 16'd0;
  logic        out_valid;
  logic [31:0] out_data;

  acq_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .rx_enable         (rx_enable),
    .adc_reset         (1'b0),
    .host_stop         (host_stop),
    .settings_load     (settings_load),
    .settings          (settings),
    .frame_config_load (frame_config_load),
    .frame_config      (frame_config),
    .span_clear        (1'b0),
    .status_state      (status_state),
    .frame_count       (frame_count),
    .abort_count       (abort_count),
    .drop_count        (drop_count),
    .span_max          (span_max),
    .smp_valid         (smp_valid),
    .smp_index         (smp_index),
    .detect_en         (detect_en),
    .det_threshold     (det_threshold),
    .det_plateau       (det_plateau),
    .freeze_clear      (freeze_clear),
    .det               (det),
    .det_index         (det_index),
    .coarse_valid      (coarse_valid),
    .nco_clear         (nco_clear),
    .coarse_set        (coarse_set),
    .fine_set          (fine_set),
    .fine_ref          (fine_ref),
    .rep_start         (rep_start),
    .rep_index         (rep_index),
    .rep_valid         (rep_valid),
    .rep_data          (rep_data),
    .rot_valid         (rot_valid),
    .rot_data          (rot_data),
    .rot_index         (rot_index),
    .rep_out_valid     (rep_out_valid),
    .rep_out_data      (rep_out_data),
    .capture_en        (capture_en),
    .cap_rd_req        (cap_rd_req),
    .cap_rd_index      (cap_rd_index),
    .cap_rd_valid      (cap_rd_valid),
    .cap_rd_data       (cap_rd_data),
    .search_en         (search_en),
    .xc_threshold      (xc_threshold),
    .ltf_found         (ltf_found),
    .ltf_end           (ltf_end),
    .fine_valid        (fine_valid),
    .ld_valid          (ld_valid),
    .ld_pair           (ld_pair),
    .ld_point          (ld_point),
    .ld_data           (ld_data),
    .fft_start         (fft_start),
    .fft_start_pair    (fft_start_pair),
    .fft_busy          (fft_busy),
    .fft_done          (fft_done),
    .eq_start          (eq_start),
    .eq_pair           (eq_pair),
    .eq_kind           (eq_kind),
    .eq_header         (eq_header),
    .eq_symbol         (eq_symbol),
    .frame_start       (frame_start),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .eq_done           (eq_done),
    .timing_step       (timing_step),
    .record_dropped    (record_dropped)
  );

  acq_equalizer u_equalizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .eq_start       (eq_start),
    .eq_pair        (eq_pair),
    .eq_kind        (eq_kind),
    .eq_header      (eq_header),
    .eq_symbol      (eq_symbol),
    .frame_start    (frame_start),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .rd_req         (rd_req),
    .rd_pair        (rd_pair),
    .rd_bin         (rd_bin),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .cordic_req     (cordic_req),
    .cordic_mode    (cordic_mode),
    .cordic_x       (cordic_x),
    .cordic_y       (cordic_y),
    .cordic_z       (cordic_z),
    .cordic_done    (cordic_done),
    .cordic_x_out   (cordic_x_out),
    .cordic_y_out   (cordic_y_out),
    .cordic_z_out   (cordic_z_out),
    .out_ready      (1'b1),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .eq_done        (eq_done),
    .timing_step    (timing_step),
    .record_dropped (record_dropped)
  );

  // sample stream at the decimated rate, derotated without change
  logic [15:0] next_sample = 16'd0;

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n) begin
        logic [15:0] index;
        index = next_sample;
        smp_valid <= 1'b1;
        next_sample++;
        @(posedge clk);
        smp_valid <= 1'b0;
        fork
          begin
            repeat (ROT_LATENCY - 1) @(posedge clk);
            rot_valid <= 1'b1;
            rot_index <= index;
            rot_data <= {48'd0, index};
            @(posedge clk);
            rot_valid <= 1'b0;
          end
        join_none
        repeat (SAMPLE_PERIOD - 2) @(posedge clk);
      end
    end
  end

  // capture memories
  logic [63:0] capture_mem [256];
  logic        read_stage;
  logic [7:0]  read_address;

  always @(posedge clk) begin
    if (rot_valid && capture_en)
      capture_mem[rot_index[7:0]] <= rot_data;
    read_stage <= cap_rd_req;
    read_address <= cap_rd_index[7:0];
    cap_rd_valid <= read_stage;
    cap_rd_data <= capture_mem[read_address];
  end

  // derotator replay path
  logic        replay_stage [REPLAY_LATENCY];
  logic [63:0] replay_word [REPLAY_LATENCY];

  always @(posedge clk) begin
    replay_stage[0] <= rep_valid;
    replay_word[0] <= rep_data;
    for (int n = 1; n < REPLAY_LATENCY; n++) begin
      replay_stage[n] <= replay_stage[n-1];
      replay_word[n] <= replay_word[n-1];
    end
  end

  assign rep_out_valid = replay_stage[REPLAY_LATENCY-1];
  assign rep_out_data = replay_word[REPLAY_LATENCY-1];

  // detection and long training at planned sample indexes
  int plan_det = -1;
  int plan_ltf = -1;

  initial begin
    forever begin
      @(posedge clk);
      if (plan_det >= 0 && detect_en && int'(smp_index) == plan_det + 2) begin
        det <= 1'b1;
        det_index <= 16'(plan_det);
        plan_det = -1;
        @(posedge clk);
        det <= 1'b0;
        repeat (20) @(posedge clk);
        coarse_valid <= 1'b1;
        @(posedge clk);
        coarse_valid <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (plan_ltf >= 0 && search_en && int'(smp_index) == plan_ltf + 3) begin
        ltf_found <= 1'b1;
        ltf_end <= 16'(plan_ltf);
        plan_ltf = -1;
        @(posedge clk);
        ltf_found <= 1'b0;
        repeat (40) @(posedge clk);
        fine_valid <= 1'b1;
        @(posedge clk);
        fine_valid <= 1'b0;
      end
    end
  end

  // CORDIC, granted one cycle after the request and done after its latency
  int cordic_latency = 24;

  initial begin
    forever begin
      logic [23:0] x_in;
      logic [23:0] y_in;
      logic [15:0] z_in;
      logic        mode_in;
      real         x_real;
      real         y_real;
      real         angle;
      @(negedge clk);
      if (cordic_req === 1'b1) begin
        @(negedge clk);
        x_in = cordic_x;
        y_in = cordic_y;
        z_in = cordic_z;
        mode_in = cordic_mode;
        repeat (cordic_latency - 1) @(negedge clk);
        x_real = real'($signed(x_in));
        y_real = real'($signed(y_in));
        if (mode_in == 1'b0) begin
          angle = $atan2(y_real, x_real) / PI * 32768.0;
          cordic_z_out = 16'($rtoi(angle + ((angle >= 0.0) ? 0.5 : -0.5)));
          cordic_x_out = 24'($rtoi($sqrt(x_real * x_real + y_real * y_real) + 0.5));
          cordic_y_out = 24'd0;
        end else begin
          angle = real'($signed(z_in)) / 32768.0 * PI;
          cordic_x_out = 24'($rtoi($floor(x_real * $cos(angle) - y_real * $sin(angle) + 0.5)));
          cordic_y_out = 24'($rtoi($floor(x_real * $sin(angle) + y_real * $cos(angle) + 0.5)));
          cordic_z_out = 16'd0;
        end
        cordic_done = 1'b1;
        @(negedge clk);
        cordic_done = 1'b0;
      end
    end
  end

  // Gaussian noise by Box-Muller
  function automatic real gauss();
    real u1;
    real u2;
    u1 = real'($urandom_range(1000000, 1)) / 1000001.0;
    u2 = real'($urandom_range(1000000, 0)) / 1000001.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  // channel per antenna and tone (index k + 28)
  real channel_i [2][57];
  real channel_q [2][57];

  task automatic new_channel(input int taps);
    real tap_i [8];
    real tap_q [8];
    real power;
    real scale;
    for (int a = 0; a < 2; a++) begin
      power = 0.0;
      for (int t = 0; t < taps; t++) begin
        tap_i[t] = gauss() * $exp(-0.7 * t);
        tap_q[t] = gauss() * $exp(-0.7 * t);
        power += tap_i[t] * tap_i[t] + tap_q[t] * tap_q[t];
      end
      scale = 1.0 / $sqrt(power);
      for (int j = 0; j < 57; j++) begin
        channel_i[a][j] = 0.0;
        channel_q[a][j] = 0.0;
        for (int t = 0; t < taps; t++) begin
          real w;
          w = -2.0 * PI * real'((j - 28) * t) / 64.0;
          channel_i[a][j] += scale * (tap_i[t] * $cos(w) - tap_q[t] * $sin(w));
          channel_q[a][j] += scale * (tap_i[t] * $sin(w) + tap_q[t] * $cos(w));
        end
      end
    end
  endtask

  // EVM bound from the noise after combining, with the estimate's noise
  function automatic real evm_bound();
    real noise_power;
    int  count;
    noise_power = 0.0;
    count = 0;
    for (int j = 2; j <= 54; j++) begin
      real combined;
      if (j == 28)
        continue;
      combined = 0.0;
      for (int a = 0; a < 2; a++)
        combined += channel_i[a][j] * channel_i[a][j] + channel_q[a][j] * channel_q[a][j];
      noise_power += 2.0 * 2.0 * NOISE_LEVEL * NOISE_LEVEL / combined;
      count++;
    end
    return EVM_MARGIN * $sqrt(noise_power / real'(count) + IMPLEMENTATION_EVM * IMPLEMENTATION_EVM);
  endfunction

  // frame plan: what each symbol n carries and what the chip must write
  localparam int ROLE_DATA = 0;
  localparam int ROLE_TRAINING = 1;

  bit  ngv_frame;
  int  ngv_first;
  int  ngv_period;
  int  stop_symbol;
  bit  stop_by_host = 1'b1;
  int  config_symbol;
  int  limit_symbol = -1;
  int  limit_value;
  int  late_first;
  int  late_last;
  real phase_step;

  function automatic int role_of(input int n);
    if (ngv_frame && n >= ngv_first && (n - ngv_first) % (ngv_period + 1) == 0)
      return ROLE_TRAINING;
    return ROLE_DATA;
  endfunction

  function automatic int kind_of(input int n);
    if (!ngv_frame || n < ngv_first)
      return 1;
    return (role_of(n) == ROLE_TRAINING) ? 2 : 3;
  endfunction

  function automatic bit is_pilot(input int k);
    return k == -21 || k == -7 || k == 7 || k == 21;
  endfunction

  function automatic int training_value(input int j, input bit ngv);
    if (j >= 2 && j <= 54)
      return LTF[j - 2];
    else if (!ngv)
      return 0;
    else
      return (j < 28) ? 1 : -1;
  endfunction

  function automatic logic [15:0] quantize(input real value);
    real r;
    r = $floor(value + 0.5);
    if (r > 32767.0)
      r = 32767.0;
    if (r < -32768.0)
      r = -32768.0;
    return 16'($rtoi(r));
  endfunction

  // transmitted tones of every symbol, index k + 28
  real sent_i [MAX_SYMBOL][57];
  real sent_q [MAX_SYMBOL][57];
  bit  sent_training [MAX_SYMBOL];

  // FFT: transform t of a frame is the long training (t = 0) or symbol t - 1
  logic [63:0] fft_bank [2][64];
  logic [63:0] read_pipe [2];
  logic [1:0]  read_valid_pipe = 2'b00;
  int          transforms;
  real         phase_now;

  always_ff @(posedge clk) begin
    read_valid_pipe <= {read_valid_pipe[0], rd_req};
    read_pipe[0] <= fft_bank[rd_pair][rd_bin];
    read_pipe[1] <= read_pipe[0];
  end

  assign rd_valid = read_valid_pipe[1];
  assign rd_data = read_pipe[1];

  task automatic fill_bank(input int pair, input int t);
    int  n;
    bit  training;
    bit  ngv;
    n = t - 1;
    training = (t == 0) || role_of(n) == ROLE_TRAINING;
    ngv = (t != 0) && ngv_frame;
    if (t != 0)
      phase_now += phase_step;
    for (int j = 0; j < 57; j++) begin
      int  k;
      real value_i;
      real value_q;
      real tone_i;
      real tone_q;
      logic [63:0] word;
      k = j - 28;
      if (training) begin
        tone_i = real'(training_value(j, ngv));
        tone_q = 0.0;
      end else if (is_pilot(k)) begin
        tone_i = real'(((k == 21) ? -1 : 1) * POLARITY[n % 127]);
        tone_q = 0.0;
      end else if (k == 0 || (!ngv && (k < -26 || k > 26))) begin
        tone_i = 0.0;
        tone_q = 0.0;
      end else begin
        tone_i = $urandom_range(1, 0) ? 0.70710678 : -0.70710678;
        tone_q = $urandom_range(1, 0) ? 0.70710678 : -0.70710678;
      end
      if (t != 0) begin
        sent_i[n][j] = tone_i;
        sent_q[n][j] = tone_q;
        sent_training[n] = training;
      end
      word = 64'd0;
      for (int a = 0; a < 2; a++) begin
        real h_i;
        real h_q;
        h_i = channel_i[a][j] * $cos(phase_now) - channel_q[a][j] * $sin(phase_now);
        h_q = channel_i[a][j] * $sin(phase_now) + channel_q[a][j] * $cos(phase_now);
        value_i = AMPLITUDE * (h_i * tone_i - h_q * tone_q + NOISE_LEVEL * gauss());
        value_q = AMPLITUDE * (h_i * tone_q + h_q * tone_i + NOISE_LEVEL * gauss());
        word[32 * a +: 16] = quantize(value_i);
        word[32 * a + 16 +: 16] = quantize(value_q);
      end
      fft_bank[pair][(k + 64) % 64] = word;
    end
  endtask

  // Transform on request, and raise the host requests tied to a symbol:
  // FRAME_CONFIG when the window of config_symbol has been loaded, host_stop
  // when that of stop_symbol - 1 has, so the frame ends after stop_symbol.
  // MAX_SYMBOLS written when the window of limit_symbol has been loaded
  // applies at the boundary after limit_symbol + 1.
  initial begin
    forever begin
      @(posedge clk);
      if (frame_start) begin
        transforms = 0;
        phase_now = 0.0;
      end
      if (fft_start) begin
        logic pair;
        int   t;
        pair = fft_start_pair;
        t = transforms;
        transforms++;
        fft_busy <= 1'b1;
        fill_bank(pair, t);
        if (config_symbol >= 0 && t - 1 == config_symbol) begin
          frame_config_load <= 1'b1;
          frame_config <= {8'(ngv_first), 5'd0, 2'd0, 1'b1};
        end
        if (stop_by_host && t >= 1 && t - 1 == stop_symbol - 1)
          host_stop <= 1'b1;
        if (limit_symbol >= 0 && t - 1 == limit_symbol) begin
          settings[89:80] <= 10'(limit_value);
          settings_load <= 1'b1;
        end
        @(posedge clk);
        frame_config_load <= 1'b0;
        settings_load <= 1'b0;
        host_stop <= 1'b0;
        repeat (FFT_CYCLES - 1) @(posedge clk);
        fft_busy <= 1'b0;
        fft_done <= 1'b1;
        @(posedge clk);
        fft_done <= 1'b0;
      end
    end
  end

  // records: match each to its symbol by the 10-bit index, which may wrap
  logic [31:0] words [$];
  int          expected_words = 0;
  int          last_symbol;
  int          records;
  int          last_index;
  real         record_evm [MAX_SYMBOL];
  bit          record_seen [MAX_SYMBOL];
  real         bound;
  real         worst_evm;
  int          worst_symbol;
  int          frame_failed;
  int          first_bad;
  int          bad_records;

  function automatic void judge_record();
    logic [31:0] header;
    logic [31:0] tone_word;
    int  index;
    int  kind;
    int  tones;
    int  n;
    int  expected_kind;
    int  word;
    int  wrong;
    real error;
    real reference;
    real evm;
    header = words[0];
    index = int'(header[23:14]);
    tones = int'(header[13:8]);
    kind = int'(header[7:6]);
    n = last_symbol + 1 + ((index - (last_symbol + 1)) % 1024 + 1024) % 1024;
    records++;
    last_index = index;
    if (n >= stop_symbol + 1 || n >= MAX_SYMBOL) begin
      check(1'b0, $sformatf("record with index %0d after the last symbol %0d", index, stop_symbol));
      return;
    end

    // every data symbol skipped since the last record
    for (int m = last_symbol + 1; m < n; m++)
      if (role_of(m) == ROLE_DATA || (m >= late_first && m <= late_last))
        check(1'b0, $sformatf("symbol %0d (index %0d) is data and wrote no record", m, m % 1024));
    last_symbol = n;
    record_seen[n] = 1'b1;

    if (role_of(n) == ROLE_TRAINING && !(n >= late_first && n <= late_last)) begin
      check(1'b0, $sformatf("symbol %0d (index %0d) is an NGV training symbol and wrote a kind %0d record", n, index, kind));
      return;
    end

    // kind and tones, either data kind around a late FRAME_CONFIG
    expected_kind = kind_of(n);
    if (n >= late_first && n <= late_last)
      check(kind == 1 || kind == 3, $sformatf("symbol %0d: kind %0d, expected 1 or 3", n, kind));
    else
      check(kind == expected_kind, $sformatf("symbol %0d (index %0d): kind %0d, expected %0d", n, index, kind, expected_kind));
    check(tones == ((kind == 3) ? 56 : 52), $sformatf("symbol %0d: %0d tones for kind %0d", n, tones, kind));
    check(words.size() == tones + 1, $sformatf("symbol %0d: %0d tone words", n, words.size() - 1));
    if (words.size() != tones + 1)
      return;

    // decisions and EVM on tones -26..26, and on +-27 and +-28 once the NGV
    // estimate is in place
    word = 1;
    wrong = 0;
    error = 0.0;
    reference = 0.0;
    for (int k = -28; k <= 28; k++) begin
      int  j;
      real z_i;
      real z_q;
      j = k + 28;
      if (k == 0 || (tones == 52 && (k < -26 || k > 26)))
        continue;
      tone_word = words[word];
      z_i = real'($signed(tone_word[11:0])) / 512.0;
      z_q = real'($signed(tone_word[23:12])) / 512.0;
      word++;
      if ((k < -26 || k > 26) && n <= late_last)
        continue;
      if (!sent_training[n] && ((z_i < 0.0) != (sent_i[n][j] < 0.0) || (!is_pilot(k) && (z_q < 0.0) != (sent_q[n][j] < 0.0))))
        wrong++;
      error += (z_i - sent_i[n][j]) * (z_i - sent_i[n][j]) + (z_q - sent_q[n][j]) * (z_q - sent_q[n][j]);
      reference += sent_i[n][j] * sent_i[n][j] + sent_q[n][j] * sent_q[n][j];
    end
    evm = $sqrt(error / reference);
    record_evm[n] = evm;
    if (evm > worst_evm) begin
      worst_evm = evm;
      worst_symbol = n;
    end
    check(wrong == 0, $sformatf("symbol %0d (index %0d): %0d wrong decisions, EVM %.3f", n, index, wrong, evm));
    check(evm <= bound, $sformatf("symbol %0d (index %0d): EVM %.3f over the bound %.3f", n, index, evm, bound));
  endfunction

  int failed_before_record;

  always @(posedge clk)
    if (out_valid) begin
      if (expected_words == 0) begin
        words.delete();
        expected_words = 1 + int'(out_data[13:8]);
      end
      words.push_back(out_data);
      if (words.size() == expected_words) begin
        failed_before_record = failed;
        judge_record();
        if (failed != failed_before_record) begin
          bad_records++;
          if (first_bad < 0)
            first_bad = last_symbol;
        end
        expected_words = 0;
        if (records % 128 == 0)
          $display("  %0d records, last symbol %0d, worst EVM %.3f at symbol %0d", records, last_symbol, worst_evm,
                   worst_symbol);
      end
    end

  // Count samples as smp_index does, but without its wrap at 65,536, since a
  // frame past 1,024 symbols is longer than that.
  int samples = 0;
  int ltf_sample;
  int freeze_sample = -1;
  int rearm_sample = -1;

  always @(posedge clk) begin
    if (smp_valid)
      samples <= samples + 1;
    if (freeze_clear)
      freeze_sample = samples;
    if (nco_clear)
      rearm_sample = samples;
  end

  // run one frame from detection to re-arm
  task automatic run_frame(input string name);
    int  start_index;
    int  limit;
    bit  ended;
    $display("frame %s: %0s, last symbol %0d", name, ngv_frame ? "NGV" : "legacy", stop_symbol);
    bound = evm_bound();
    $display("  EVM bound %.3f", bound);
    last_symbol = -1;
    records = 0;
    worst_evm = 0.0;
    worst_symbol = -1;
    frame_failed = failed;
    first_bad = -1;
    bad_records = 0;
    for (int n = 0; n < MAX_SYMBOL; n++) begin
      record_seen[n] = 1'b0;
      record_evm[n] = 0.0;
    end
    start_index = int'(smp_index);
    plan_det = start_index + 5;
    plan_ltf = start_index + 255;
    ltf_sample = samples + 255;

    // wait for the frame to start, then for its end and the re-arm
    limit = (stop_symbol + 10) * 80 * SAMPLE_PERIOD + 20000;
    ended = 1'b0;
    wait (status_state == 3'd4);
    for (int c = 0; c < limit; c++) begin
      @(posedge clk);
      if (status_state == 3'd1 && expected_words == 0) begin
        ended = 1'b1;
        break;
      end
    end
    check(ended, $sformatf("frame %s ended and re-armed", name));
    for (int m = last_symbol + 1; m <= stop_symbol; m++)
      if (role_of(m) == ROLE_DATA)
        check(1'b0, $sformatf("symbol %0d (index %0d) is data and wrote no record", m, m % 1024));
    $display("frame %s: %0d records checked to symbol %0d, worst EVM %.3f at symbol %0d, %0d records with a miss%s, %0d checks failed",
             name, records, last_symbol, worst_evm, worst_symbol, bad_records,
             (bad_records > 0) ? $sformatf(" (first at symbol %0d)", first_bad) : "", failed - frame_failed);
  endtask

  task automatic enable_receiver();
    settings <= {6'd0, 10'd0, 16'h1999, 16'h8000, 16'h0800, 8'd0, 8'd32, 16'h4000};
    settings_load <= 1'b1;
    @(posedge clk);
    settings_load <= 1'b0;
    rx_enable <= 1'b1;
    wait (status_state == 3'd1);
  endtask

  // symbol count past 1,024: pilot polarity and the midamble schedule
  task automatic test_wrap();
    new_channel(3);
    phase_step = 0.002;
    late_first = -1;
    late_last = -1;

    ngv_frame = 1'b0;
    config_symbol = -1;
    stop_symbol = 1027;
    run_frame("legacy QPSK past 1,024 symbols");

    ngv_frame = 1'b1;
    ngv_first = 5;
    ngv_period = 4;
    config_symbol = 1;
    stop_symbol = 1035;
    run_frame("NGV with midambles every 4 past 1,024 symbols");
  endtask

  // FRAME_CONFIG that applies after the NGV-LTF, against one in time
  task automatic test_late_config();
    real in_time_worst;
    real late_worst;
    new_channel(3);
    phase_step = 0.002;
    ngv_frame = 1'b1;
    ngv_first = 5;
    ngv_period = 4;
    stop_symbol = 19;

    late_first = -1;
    late_last = -1;
    config_symbol = 1;
    run_frame("NGV, FRAME_CONFIG in time");
    in_time_worst = worst_evm;

    // The write lands after the NGV-LTF's window, so symbols 5 to 9 are
    // written with the legacy estimate and the midamble at 10 restores it.
    late_first = 5;
    late_last = 9;
    config_symbol = 5;
    run_frame("NGV, FRAME_CONFIG after the NGV-LTF");
    for (int n = late_first; n <= late_last; n++)
      check(record_seen[n], $sformatf("late frame: symbol %0d wrote a record", n));
    late_worst = 0.0;
    for (int n = 11; n <= stop_symbol; n++)
      if (record_evm[n] > late_worst)
        late_worst = record_evm[n];
    $display("  after the midamble at 10: worst EVM %.3f, frame configured in time %.3f", late_worst, in_time_worst);
    check(late_worst <= MIDAMBLE_RATIO * in_time_worst + MIDAMBLE_SLACK,
          $sformatf("late frame: records after the midamble at EVM %.3f, limit %.3f from the frame configured in time",
                    late_worst, MIDAMBLE_RATIO * in_time_worst + MIDAMBLE_SLACK));
  endtask

  // run a frame that MAX_SYMBOLS ends after stop_symbol, from a write
  // while the window of stop_symbol - 1 loads
  task automatic run_limited_frame(input string name, input int value);
    int boundary_sample;
    int end_symbol;
    settings[89:80] <= 10'd0;
    repeat (2) @(posedge clk);
    limit_symbol = stop_symbol - 2;
    limit_value = value;
    run_frame(name);

    // wait out a frame that did not end, to show where it did
    for (int c = 0; c < 200 * 80 * SAMPLE_PERIOD && !(status_state == 3'd1 && expected_words == 0); c++)
      @(posedge clk);
    repeat (2) @(posedge clk);

    // The boundary after symbol m is the derotator's output of sample
    // ltf_end + 13 + 80 m + 63.
    boundary_sample = ltf_sample + 13 + 80 * stop_symbol + 63;
    end_symbol = (freeze_sample - ltf_sample - 13 - 63 + 40) / 80;
    $display("  freeze_clear at sample %0d, the boundary after symbol %0d; expected near sample %0d, after symbol %0d",
             freeze_sample, end_symbol, boundary_sample, stop_symbol);
    $display("  %0d records in all, the last with index %0d; re-armed at sample %0d", records, last_index, rearm_sample);
    check(freeze_sample >= boundary_sample - 8 && freeze_sample <= boundary_sample + 8,
          $sformatf("freeze_clear at the boundary after symbol %0d, not after symbol %0d", stop_symbol, end_symbol));
    check(rearm_sample >= freeze_sample && rearm_sample <= freeze_sample + 80,
          $sformatf("detection re-armed within a symbol of the frame end, at sample %0d", rearm_sample));
    check(records == stop_symbol + 1, $sformatf("%0d records, expected %0d", records, stop_symbol + 1));
  endtask

  // MAX_SYMBOLS lowered once the frame is past 1,024 symbols, and reached
  // at the symbol whose index is 1,023
  task automatic test_max_symbols();
    new_channel(3);
    phase_step = 0.002;
    late_first = -1;
    late_last = -1;
    ngv_frame = 1'b0;
    config_symbol = -1;
    stop_by_host = 1'b0;

    stop_symbol = 1033;
    run_limited_frame("legacy QPSK, MAX_SYMBOLS 120 from symbol 1,033", 120);

    stop_symbol = 1023;
    run_limited_frame("legacy QPSK, MAX_SYMBOLS 5 from symbol 1,023", 5);
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "wrap";
    $display("acq_frame_loop_tb: test %s", test);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    enable_receiver();
    case (test)
      "wrap":        test_wrap();
      "late_config": test_late_config();
      "max_symbols": test_max_symbols();
      default:       check(1'b0, $sformatf("unknown test %s", test));
    endcase
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(60_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
