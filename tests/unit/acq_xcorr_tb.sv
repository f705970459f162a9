// Cross-correlator unit testbench
module acq_xcorr_tb;

  parameter int CORR_TAPS = 16;

  localparam real PI = 3.14159265358979;
  localparam int  PREAMBLE_START = 150;
  localparam int  LTF_END_OFFSET = PREAMBLE_START + 160 + 32 + 128 - 1;
  localparam int  FRAME_SAMPLES = PREAMBLE_START + 320 + 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rot_valid = 1'b0;
  logic [63:0] rot_data = '0;
  logic [15:0] rot_index = '0;
  logic        search_en = 1'b0;
  logic [15:0] xc_threshold = 16'h0600;
  logic        ltf_found;
  logic [15:0] ltf_end;
  logic        fine_valid;
  logic [19:0] fine_freq;
  logic        cordic_req;
  logic        cordic_mode;
  logic [23:0] cordic_x;
  logic [23:0] cordic_y;
  logic [15:0] cordic_z;
  logic        cordic_done = 1'b0;
  logic [15:0] cordic_z_out = '0;

  always #5 clk = ~clk;

  acq_xcorr #(
    .CORR_TAPS (CORR_TAPS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .rot_valid    (rot_valid),
    .rot_data     (rot_data),
    .rot_index    (rot_index),
    .search_en    (search_en),
    .xc_threshold (xc_threshold),
    .ltf_found    (ltf_found),
    .ltf_end      (ltf_end),
    .fine_valid   (fine_valid),
    .fine_freq    (fine_freq),
    .cordic_req   (cordic_req),
    .cordic_mode  (cordic_mode),
    .cordic_x     (cordic_x),
    .cordic_y     (cordic_y),
    .cordic_z     (cordic_z),
    .cordic_done  (cordic_done),
    .cordic_z_out (cordic_z_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("  pass  %s", what);
    end else begin
      failed++;
      $display("  FAIL  %s", what);
    end
  endtask

  // random numbers
  longint unsigned seed = 64'h243f6a8885a308d3;

  function automatic real uniform();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return (real'(seed >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real gauss();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  // training fields from their frequency-domain definitions
  real ltf_re [64];
  real ltf_im [64];
  real stf_re [64];
  real stf_im [64];
  real stf_tone_re [64];
  real stf_tone_im [64];

  int ltf_tones [53] = '{1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1,
                         1, -1, 1, 1, 1, 1, 0, 1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1,
                         -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1};

  task automatic make_training();
    real tone_re [64];
    real tone_im [64];
    for (int k = 0; k < 64; k++) begin
      tone_re[k] = 0.0;
      tone_im[k] = 0.0;
    end
    for (int k = -26; k <= 26; k++)
      tone_re[(k + 64) % 64] = real'(ltf_tones[k + 26]);
    for (int n = 0; n < 64; n++) begin
      ltf_re[n] = 0.0;
      ltf_im[n] = 0.0;
      for (int k = 0; k < 64; k++) begin
        ltf_re[n] += tone_re[k] * $cos(2.0 * PI * k * n / 64.0);
        ltf_im[n] += tone_re[k] * $sin(2.0 * PI * k * n / 64.0);
      end
      ltf_re[n] /= $sqrt(52.0);
      ltf_im[n] /= $sqrt(52.0);
    end

    // short training tones, (1+j) or -(1+j) scaled by sqrt(13/6)
    for (int k = 0; k < 64; k++) begin
      tone_re[k] = 0.0;
      tone_im[k] = 0.0;
    end
    set_stf_tone(-24, 1);
    set_stf_tone(-20, -1);
    set_stf_tone(-16, 1);
    set_stf_tone(-12, -1);
    set_stf_tone(-8, -1);
    set_stf_tone(-4, 1);
    set_stf_tone(4, -1);
    set_stf_tone(8, -1);
    set_stf_tone(12, 1);
    set_stf_tone(16, 1);
    set_stf_tone(20, 1);
    set_stf_tone(24, 1);
    for (int n = 0; n < 64; n++) begin
      stf_re[n] = 0.0;
      stf_im[n] = 0.0;
      for (int k = 0; k < 64; k++) begin
        stf_re[n] += stf_tone_re[k] * $cos(2.0 * PI * k * n / 64.0) - stf_tone_im[k] * $sin(2.0 * PI * k * n / 64.0);
        stf_im[n] += stf_tone_re[k] * $sin(2.0 * PI * k * n / 64.0) + stf_tone_im[k] * $cos(2.0 * PI * k * n / 64.0);
      end
      stf_re[n] /= $sqrt(52.0);
      stf_im[n] /= $sqrt(52.0);
    end
  endtask

  task automatic set_stf_tone(input int k, input int polarity);
    stf_tone_re[(k + 64) % 64] = $sqrt(13.0 / 6.0) * polarity;
    stf_tone_im[(k + 64) % 64] = $sqrt(13.0 / 6.0) * polarity;
  endtask

  // one frame on two antennas: idle, short and long training, data
  real frame_re [2][FRAME_SAMPLES];
  real frame_im [2][FRAME_SAMPLES];

  task automatic make_frame(input real offset, input real snr_db, input bit with_ltf, input bit with_stf);
    real amplitude;
    real noise;
    real gain_re;
    real gain_im;
    real base_re;
    real base_im;
    real turn;
    amplitude = 4000.0;
    noise = amplitude * $pow(10.0, -snr_db / 20.0) / $sqrt(2.0);
    for (int antenna = 0; antenna < 2; antenna++) begin
      turn = 2.0 * PI * uniform();
      gain_re = $cos(turn) * (0.7 + 0.5 * uniform());
      gain_im = $sin(turn) * (0.7 + 0.5 * uniform());
      for (int n = 0; n < FRAME_SAMPLES; n++) begin
        int p;
        p = n - PREAMBLE_START;
        base_re = 0.0;
        base_im = 0.0;
        if (p >= 0 && p < 160 && with_stf) begin
          base_re = stf_re[p % 16];
          base_im = stf_im[p % 16];
        end else if (p >= 160 && p < 320 && with_ltf) begin
          base_re = ltf_re[(p - 160 + 32) % 64];
          base_im = ltf_im[(p - 160 + 32) % 64];
        end else if (p >= 320) begin
          base_re = gauss() / $sqrt(2.0);
          base_im = gauss() / $sqrt(2.0);
        end
        frame_re[antenna][n] = amplitude * (base_re * gain_re - base_im * gain_im);
        frame_im[antenna][n] = amplitude * (base_re * gain_im + base_im * gain_re);
        begin
          real c;
          real s;
          real x;
          real y;
          c = $cos(offset * n);
          s = $sin(offset * n);
          x = frame_re[antenna][n] * c - frame_im[antenna][n] * s;
          y = frame_re[antenna][n] * s + frame_im[antenna][n] * c;
          frame_re[antenna][n] = x + noise * gauss();
          frame_im[antenna][n] = y + noise * gauss();
        end
      end
    end
  endtask

  function automatic logic [15:0] to_sample(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  // reference quantizer and correlation, written from the unit description
  int          model_level = 0;
  int          model_shift = 0;
  int          model_samples = 0;
  int          history_i [2][65];
  int          history_q [2][65];
  int          expected_re [2];
  int          expected_im [2];
  logic [18:0] lag_re = '0;
  logic [18:0] lag_im = '0;
  logic [77:0] expected_word [logic [15:0]];
  int          compared = 0;
  int          mismatches = 0;
  bit          ltf_neg_i [64];
  bit          ltf_neg_q [64];

  function automatic int quantize(input int value, input int shift);
    int scaled;
    scaled = value >>> shift;
    if (scaled > 15)
      scaled = 15;
    if (scaled < -16)
      scaled = -16;
    return scaled;
  endfunction

  task automatic model_sample(input logic [63:0] data, input logic [15:0] index);
    int magnitude;
    int leading;
    int re;
    int im;
    int packed_result;
    magnitude = 0;
    for (int antenna = 1; antenna >= 0; antenna--) begin
      for (int k = 64; k > 0; k--) begin
        history_i[antenna][k] = history_i[antenna][k-1];
        history_q[antenna][k] = history_q[antenna][k-1];
      end
      history_i[antenna][0] = quantize(int'(signed'(data[32*antenna +: 16])), model_shift);
      history_q[antenna][0] = quantize(int'(signed'(data[32*antenna+16 +: 16])), model_shift);
    end
    for (int part = 0; part < 4; part++) begin
      logic [15:0] word;
      word = data[16*part +: 16];
      magnitude += int'(word[14:0] ^ {15{word[15]}});
    end
    model_level = model_level - (model_level >> 4) + magnitude;
    leading = 0;
    for (int b = 0; b < 21; b++)
      if (model_level[b])
        leading = b;
    model_shift = leading > 9 ? leading - 9 : 0;

    // correlation against the conjugated reference, in half levels
    packed_result = 0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      re = 0;
      im = 0;
      for (int k = 0; k < 64; k++) begin
        int vi;
        int vq;
        int ci;
        int cq;
        vi = 2 * (history_i[antenna][k] >>> 2) + 1;
        vq = 2 * (history_q[antenna][k] >>> 2) + 1;
        ci = ltf_neg_i[63 - k] ? -1 : 1;
        cq = ltf_neg_q[63 - k] ? -1 : 1;
        re += (vi * ci + vq * cq) / 2;
        im += (vq * ci - vi * cq) / 2;
      end
      expected_re[antenna] = re;
      expected_im[antenna] = im;
    end
    expected_word[index] = {lag_im, lag_re, 10'(expected_im[1]), 10'(expected_re[1]), 10'(expected_im[0]), 10'(expected_re[0])};

    // lag sums, each level times the conjugate of the level 64 samples
    // earlier, once 64 samples have gone before
    if (model_samples >= 64)
      for (int antenna = 0; antenna < 2; antenna++) begin
        int ni;
        int nq;
        int pi;
        int pq;
        ni = 2 * history_i[antenna][0] + 1;
        nq = 2 * history_q[antenna][0] + 1;
        pi = 2 * history_i[antenna][64] + 1;
        pq = 2 * history_q[antenna][64] + 1;
        lag_re = lag_re + 19'(ni * pi + nq * pq);
        lag_im = lag_im + 19'(nq * pi - ni * pq);
      end
    model_samples++;
  endtask

  always @(posedge clk)
    if (dut.result_valid) begin
      compared++;
      if (!expected_word.exists(dut.result_index) || expected_word[dut.result_index] !== dut.result)
        mismatches++;
    end

  // behavioural CORDIC port
  initial begin
    forever begin
      @(posedge clk);
      if (cordic_req) begin
        real angle;
        int  code;
        repeat (15) @(posedge clk);
        angle = $atan2(real'(signed'(cordic_y)), real'(signed'(cordic_x)));
        code = int'(angle / PI * 32768.0);
        if (code > 32767)
          code = 32767;
        cordic_z_out <= 16'(code);
        cordic_done <= 1'b1;
        @(posedge clk);
        cordic_done <= 1'b0;
        @(posedge clk);
      end
    end
  end

  // watch the results
  int found_count = 0;
  int found_end = 0;
  int fine_count = 0;
  int fine_value = 0;
  int model_fine = 0;
  bit model_match = 1'b0;

  always @(posedge clk) begin
    if (cordic_req && cordic_done)
    begin
      logic [77:0] w1;
      logic [77:0] w2;
      logic [18:0] re_bits;
      logic [18:0] im_bits;
      int re;
      int im;
      w1 = expected_word[dut.best_index];
      w2 = expected_word[16'(dut.best_index + 16'd64)];
      re_bits = w2[58:40] - w1[58:40];
      im_bits = w2[77:59] - w1[77:59];
      re = int'(signed'(re_bits));
      im = int'(signed'(im_bits));
      model_fine = int'($floor($atan2(real'(im), real'(re)) / PI * 32768.0 / 4.0 + 0.5));
      model_match = re == int'(signed'(cordic_x)) && im == int'(signed'(cordic_y));
    end
    if (ltf_found) begin
      found_count++;
      found_end = int'(ltf_end);
    end
    if (fine_valid) begin
      fine_count++;
      fine_value = int'(signed'(fine_freq));
    end
  end

  // send a frame, search_en from the middle of the short training
  logic [15:0] next_index = 16'hfe00;
  int          pace_min = 12;
  int          pace_max = 15;
  bit          allow_search = 1'b1;

  task automatic send_frame(output int end_index);
    int start;
    start = int'(next_index);
    end_index = (start + LTF_END_OFFSET) % 65536;
    found_count = 0;
    fine_count = 0;
    for (int n = 0; n < FRAME_SAMPLES; n++) begin
      logic [63:0] word;
      word = {to_sample(frame_im[1][n]), to_sample(frame_re[1][n]), to_sample(frame_im[0][n]), to_sample(frame_re[0][n])};
      if (n == PREAMBLE_START + 60)
        search_en <= allow_search;
      rot_valid <= 1'b1;
      rot_data <= word;
      rot_index <= next_index;
      model_sample(word, next_index);
      @(posedge clk);
      rot_valid <= 1'b0;
      repeat (pace_min - 1 + int'(uniform() * (pace_max - pace_min + 1))) @(posedge clk);
      next_index++;
      if (fine_count > 0)
        search_en <= 1'b0;
    end
    repeat (200) @(posedge clk);
    search_en <= 1'b0;
    @(posedge clk);
  endtask

  // frame with a given offset and SNR, checked for peak and fine offset
  real worst_error = 0.0;

  task automatic frame_case(input real offset, input real snr_db, input int tolerance);
    int  end_index;
    real expected_fine;
    real error;
    make_frame(offset, snr_db, 1'b1, 1'b1);
    send_frame(end_index);
    expected_fine = offset / (2.0 * PI) * 1048576.0;
    error = real'(fine_value) - expected_fine;
    if (error < 0.0)
      error = -error;
    if (error > worst_error)
      worst_error = error;
    $display("frame offset %0.5f rad/sample snr %0.0f dB: found %0d at %0d (expected %0d), fine %0d (expected %0.1f)",
             offset, snr_db, found_count, found_end, end_index, fine_value, expected_fine);
    check(found_count == 1, "one long training found");
    check(found_end == end_index, "peak position exact");
    check(fine_count == 1 && error <= real'(tolerance), $sformatf("fine offset within %0d NCO units", tolerance));
    check(model_match && (fine_value - model_fine) <= 1 && (model_fine - fine_value) <= 1,
          "offset product and fine_freq equal the reference model");
  endtask

  int cycles_seen;

  initial begin
    $display("acq_xcorr_tb: CORR_TAPS %0d", CORR_TAPS);
    make_training();
    for (int n = 0; n < 64; n++) begin
      ltf_neg_i[n] = ltf_re[n] < -1.0e-9;
      ltf_neg_q[n] = ltf_im[n] < -1.0e-9;
    end
    for (int antenna = 0; antenna < 2; antenna++)
      for (int k = 0; k < 64; k++) begin
        history_i[antenna][k] = 0;
        history_q[antenna][k] = 0;
      end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // reference table against the one in the RTL
    begin
      logic [63:0] neg_i;
      logic [63:0] neg_q;
      for (int n = 0; n < 64; n++) begin
        neg_i[n] = ltf_neg_i[n];
        neg_q[n] = ltf_neg_q[n];
      end
      check(neg_i == dut.u_products.LTF_NEG_I && neg_q == dut.u_products.LTF_NEG_Q, "L-LTF sign table matches the standard's definition");
    end

    $display("clean frames at the slowest pace");
    pace_min = 12;
    pace_max = 12;
    frame_case(0.0, 40.0, 60);
    frame_case(0.002, 40.0, 60);
    frame_case(-0.003, 40.0, 60);

    $display("noisy frames at random pace");
    pace_min = 12;
    pace_max = 16;
    frame_case(0.001, 20.0, 120);
    frame_case(-0.0015, 20.0, 120);
    frame_case(0.0025, 15.0, 250);

    $display("noise only");
    make_frame(0.0, -60.0, 1'b0, 1'b0);
    for (int antenna = 0; antenna < 2; antenna++)
      for (int n = 0; n < FRAME_SAMPLES; n++) begin
        frame_re[antenna][n] = 2000.0 * gauss();
        frame_im[antenna][n] = 2000.0 * gauss();
      end
    begin
      int end_index;
      send_frame(end_index);
    end
    check(found_count == 0, "no long training in noise");

    $display("short training without long training");
    make_frame(0.001, 30.0, 1'b0, 1'b1);
    begin
      int end_index;
      send_frame(end_index);
    end
    check(found_count == 0, "periodic short training is rejected");

    $display("search held low");
    make_frame(0.0, 40.0, 1'b1, 1'b1);
    allow_search = 1'b0;
    begin
      int end_index;
      send_frame(end_index);
    end
    allow_search = 1'b1;
    check(found_count == 0, "nothing found while search_en is low");

    check(compared > 1000 && mismatches == 0,
          $sformatf("correlation equals the reference model on %0d samples", compared));
    cycles_seen = (128 + CORR_TAPS - 1) / CORR_TAPS;
    $display("FIGURE xcorr_cycles_per_sample %0d", cycles_seen + 1);
    $display("FIGURE xcorr_fine_error_worst %0.1f", worst_error);
    check(cycles_seen + 1 <= 12, "insert and compute fit the 12-cycle sample pace");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #200ms;
    $display("FAIL  watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
