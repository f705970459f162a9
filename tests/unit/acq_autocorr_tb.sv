// Autocorrelator unit testbench
`timescale 1ns / 1ps

module acq_autocorr_tb;

  localparam real PI = 3.14159265358979323846;
  localparam int MAX_SAMPLES = 16000;
  localparam int SUM_GAP = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        detect_en = 1'b0;
  logic [15:0] det_threshold = 16'h4000;
  logic [7:0]  det_plateau = 8'd32;
  logic        freeze_clear = 1'b0;
  logic        det;
  logic [15:0] det_index;
  logic        gain_freeze;
  logic        coarse_valid;
  logic [19:0] coarse_freq;
  logic        cordic_req;
  logic        cordic_mode;
  logic [23:0] cordic_x;
  logic [23:0] cordic_y;
  logic [15:0] cordic_z;
  logic        cordic_done = 1'b0;
  logic [15:0] cordic_z_out = '0;

  acq_autocorr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .detect_en     (detect_en),
    .det_threshold (det_threshold),
    .det_plateau   (det_plateau),
    .freeze_clear  (freeze_clear),
    .det           (det),
    .det_index     (det_index),
    .gain_freeze   (gain_freeze),
    .coarse_valid  (coarse_valid),
    .coarse_freq   (coarse_freq),
    .cordic_req    (cordic_req),
    .cordic_mode   (cordic_mode),
    .cordic_x      (cordic_x),
    .cordic_y      (cordic_y),
    .cordic_z      (cordic_z),
    .cordic_done   (cordic_done),
    .cordic_z_out  (cordic_z_out)
  );

  always #3.65 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // stimulus and the exact reference sums
  int  sample_i [2][MAX_SAMPLES];
  int  sample_q [2][MAX_SAMPLES];
  int  valid_cycle [MAX_SAMPLES];
  bit  above [MAX_SAMPLES];
  bit  above_exact [MAX_SAMPLES];
  longint corr_i [MAX_SAMPLES];
  longint corr_q [MAX_SAMPLES];
  int  sent = 0;

  real stf_i [16];
  real stf_q [16];

  // short training period from the twelve tones of the 802.11 OFDM PHY
  task automatic make_stf();
    int tone [12] = '{-24, -20, -16, -12, -8, -4, 4, 8, 12, 16, 20, 24};
    int sign [12] = '{1, -1, 1, -1, -1, 1, -1, -1, 1, 1, 1, 1};
    for (int n = 0; n < 16; n++) begin
      stf_i[n] = 0.0;
      stf_q[n] = 0.0;
      for (int k = 0; k < 12; k++) begin
        real phase;
        phase = 2.0 * PI * real'(tone[k] * n) / 64.0;
        stf_i[n] += real'(sign[k]) * ($cos(phase) - $sin(phase));
        stf_q[n] += real'(sign[k]) * ($cos(phase) + $sin(phase));
      end
    end
  endtask

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom_range(1, 1000000))) / 1000001.0;
    u2 = (real'($urandom_range(0, 1000000))) / 1000001.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic int clip12(input real value);
    int v;
    v = int'(value);
    if (v > 2047)
      v = 2047;
    if (v < -2048)
      v = -2048;
    return v;
  endfunction

  // kind 0 noise, 1 short training, 2 random wideband signal, 3 short training
  // with a random phase per sample, which stands in for the decimator's onset
  task automatic add_samples(input int count, input int kind, input real amplitude,
                             input real noise, input real offset_hz, input real gain_phase);
    for (int m = 0; m < count; m++) begin
      int n;
      real si;
      real sq;
      n = sent + m;
      si = 0.0;
      sq = 0.0;
      if (kind == 1) begin
        si = stf_i[n % 16];
        sq = stf_q[n % 16];
      end else if (kind == 2) begin
        si = 2.0 * gaussian();
        sq = 2.0 * gaussian();
      end else if (kind == 3) begin
        real turn;
        turn = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
        si = stf_i[n % 16] * $cos(turn) - stf_q[n % 16] * $sin(turn);
        sq = stf_i[n % 16] * $sin(turn) + stf_q[n % 16] * $cos(turn);
      end
      for (int a = 0; a < 2; a++) begin
        real phase;
        real ri;
        real rq;
        phase = 2.0 * PI * offset_hz * real'(n) / 10.0e6 + gain_phase * real'(a + 1);
        ri = amplitude * (si * $cos(phase) - sq * $sin(phase)) + noise * gaussian();
        rq = amplitude * (si * $sin(phase) + sq * $cos(phase)) + noise * gaussian();
        sample_i[a][n] = clip12(ri);
        sample_q[a][n] = clip12(rq);
      end
    end
    sent += count;
  endtask

  function automatic int lead_one(input longint value);
    int lead;
    lead = 0;
    for (int k = 0; k < 40; k++)
      if (value[k])
        lead = k;
    return lead;
  endfunction

  function automatic longint mantissa(input longint value, input int lead);
    longint aligned;
    aligned = (value <<< 11) >>> lead;
    if (aligned > 4095)
      aligned = 4095;
    if (aligned < -4095)
      aligned = -4095;
    return aligned;
  endfunction

  // C(n) and P(n) straight from their definitions, then both threshold tests.
  // P(n) is the power of the 32 samples before n, tested against |2C(n)|^2.
  task automatic reference(input int first, input int last);
    for (int n = first; n < last; n++) begin
      longint ci;
      longint cq;
      longint p;
      longint mi;
      longint mq;
      longint mp;
      longint square;
      longint limit;
      int lead;
      real exact_left;
      real exact_right;
      ci = 0;
      cq = 0;
      p = 0;
      for (int a = 0; a < 2; a++)
        for (int k = 0; k < 16; k++) begin
          longint ai;
          longint aq;
          longint bi;
          longint bq;
          ai = (n - k >= 0) ? longint'(sample_i[a][n-k]) : 0;
          aq = (n - k >= 0) ? longint'(sample_q[a][n-k]) : 0;
          bi = (n - k - 16 >= 0) ? longint'(sample_i[a][n-k-16]) : 0;
          bq = (n - k - 16 >= 0) ? longint'(sample_q[a][n-k-16]) : 0;
          ci += ai * bi + aq * bq;
          cq += aq * bi - ai * bq;
        end
      for (int a = 0; a < 2; a++)
        for (int k = 1; k <= 32; k++)
          if (n - k >= 0)
            p += longint'(sample_i[a][n-k]) * longint'(sample_i[a][n-k])
                 + longint'(sample_q[a][n-k]) * longint'(sample_q[a][n-k]);
      corr_i[n] = ci;
      corr_q[n] = cq;
      lead = lead_one(p);
      mi = mantissa(2 * ci, lead);
      mq = mantissa(2 * cq, lead);
      mp = mantissa(p, lead);
      square = mi * mi + mq * mq;
      limit = longint'(det_threshold[15:4]) * ((mp * mp) >>> 12);
      above[n] = (p != 0) && (square >= limit);
      exact_left = 4.0 * (real'(ci) * real'(ci) + real'(cq) * real'(cq)) * 65536.0;
      exact_right = real'(det_threshold) * real'(p) * real'(p);
      above_exact[n] = (p != 0) && (exact_left >= exact_right);
    end
  endtask

  // det_plateau with 0 acting as 1
  function automatic int plateau_length();
    return (det_plateau == 8'd0) ? 1 : int'(det_plateau);
  endfunction

  // first sample from start that completes a plateau
  function automatic int predicted_trigger(input int start, input int last);
    int count;
    count = 0;
    for (int n = start; n < last; n++) begin
      if (above[n])
        count++;
      else
        count = 0;
      if (count >= plateau_length())
        return n;
    end
    return -1;
  endfunction

  // coarse offset that the specification gives for a trigger at n, from
  // det_plateau samples starting SUM_GAP samples after the plateau's first
  function automatic int predicted_coarse(input int n);
    longint si;
    longint sq;
    real angle;
    int first;
    si = 0;
    sq = 0;
    first = n - plateau_length() + 1 + SUM_GAP;
    for (int k = 0; k < plateau_length(); k++) begin
      si += corr_i[first+k];
      sq += corr_q[first+k];
    end
    while (si >= 2097152 || si < -2097152 || sq >= 2097152 || sq < -2097152) begin
      si = si >>> 1;
      sq = sq >>> 1;
    end
    angle = $atan2(real'(sq), real'(si)) / PI * 32768.0;
    return int'(angle);
  endfunction

  // sample source, 12 to 16 cycles apart
  int next_sample = 0;
  bit source_on = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (source_on && next_sample < sent) begin
        smp_valid <= 1'b1;
        smp_data <= {12'(sample_q[1][next_sample]), 12'(sample_i[1][next_sample]),
                     12'(sample_q[0][next_sample]), 12'(sample_i[0][next_sample])};
        valid_cycle[next_sample] = cycle;
        next_sample++;
        @(posedge clk);
        smp_valid <= 1'b0;
        repeat ($urandom_range(10, 14))
          @(posedge clk);
      end
    end
  end

  // behavioural CORDIC port 0, vectoring with a 23-cycle latency
  int cordic_requests = 0;
  bit cordic_range_ok = 1'b1;

  initial begin
    forever begin
      @(posedge clk);
      if (cordic_req) begin
        int xi;
        int yi;
        xi = int'($signed(cordic_x));
        yi = int'($signed(cordic_y));
        if (xi >= 4194304 || xi <= -4194304 || yi >= 4194304 || yi <= -4194304 || cordic_mode != 1'b0)
          cordic_range_ok = 1'b0;
        cordic_requests++;
        repeat (22)
          @(posedge clk);
        cordic_done <= 1'b1;
        cordic_z_out <= 16'(int'($atan2(real'(yi), real'(xi)) / PI * 32768.0));
        @(posedge clk);
        cordic_done <= 1'b0;
      end
    end
  end

  // outputs as seen
  int det_count = 0;
  int last_det_index = -1;
  int freeze_rise_cycle = -1;
  int coarse_count = 0;
  int last_coarse = 0;
  logic freeze_before = 1'b0;

  always @(posedge clk) begin
    if (det) begin
      det_count++;
      last_det_index = int'(det_index);
    end
    if (gain_freeze && !freeze_before)
      freeze_rise_cycle = cycle;
    freeze_before <= gain_freeze;
    if (coarse_valid) begin
      coarse_count++;
      last_coarse = int'($signed(coarse_freq));
    end
  end

  task automatic run_until_sent();
    while (next_sample < sent)
      @(posedge clk);
    repeat (40)
      @(posedge clk);
  endtask

  function automatic int disagreements(input int first, input int last);
    int count;
    count = 0;
    for (int n = first; n < last; n++)
      if (above[n] != above_exact[n])
        count++;
    return count;
  endfunction

  // check one detection against the reference, from trigger on
  task automatic expect_burst(input string name, input int trigger, input real offset_hz,
                              input int tolerance);
    int latency;
    int expected;
    int error;
    real true_freq;
    check(trigger >= 0, {name, ": reference finds the plateau"});
    check(det_count == 1, $sformatf("%s: one detection, saw %0d", name, det_count));
    check(last_det_index == trigger, $sformatf("%s: det_index %0d, reference %0d", name, last_det_index, trigger));
    latency = freeze_rise_cycle - valid_cycle[trigger];
    $display("%s: gain_freeze %0d cycles after smp_valid of sample %0d", name, latency, trigger);
    $display("FIGURE freeze_latency_cycles %0d", latency);
    check(gain_freeze && latency > 0 && latency <= 20, $sformatf("%s: freeze latency %0d", name, latency));
    check(coarse_count == 1, $sformatf("%s: one coarse_valid, saw %0d", name, coarse_count));
    expected = predicted_coarse(trigger);
    check(last_coarse == expected, $sformatf("%s: coarse_freq %0d, reference %0d", name, last_coarse, expected));
    true_freq = offset_hz / 10.0e6 * 1048576.0;
    error = last_coarse - int'(true_freq);
    $display("%s: coarse_freq %0d, offset %0.0f Hz is %0.1f NCO units, error %0d (%0.0f Hz)",
             name, last_coarse, offset_hz, true_freq, error, real'(error) / 1048576.0 * 10.0e6);
    check(error <= tolerance && error >= -tolerance,
          $sformatf("%s: coarse offset within %0d NCO units", name, tolerance));

    // release the freeze for the next burst
    @(posedge clk);
    freeze_clear <= 1'b1;
    @(posedge clk);
    freeze_clear <= 1'b0;
    @(posedge clk);
    check(!gain_freeze, {name, ": freeze_clear drops gain_freeze"});
  endtask

  task automatic clear_outputs();
    det_count = 0;
    coarse_count = 0;
    freeze_rise_cycle = -1;
  endtask

  // one burst: noise, short training, wideband signal, noise
  task automatic burst(input string name, input real offset_hz, input real noise, input int expect_detect,
                       input int tolerance);
    int start;
    int trigger;
    start = sent;
    clear_outputs();
    add_samples(200, 0, 0.0, noise, 0.0, 0.0);
    if (expect_detect != 0) begin
      add_samples(160, 1, 100.0, noise, offset_hz, 0.7);
      add_samples(160, 2, 100.0, noise, offset_hz, 0.7);
    end else begin
      add_samples(320, 0, 0.0, noise, 0.0, 0.0);
    end
    add_samples(200, 0, 0.0, noise, 0.0, 0.0);
    reference(start, sent);
    trigger = predicted_trigger(start, sent);
    $display("%s: samples %0d to %0d, predicted trigger %0d, %0d truncated decisions differ from exact",
             name, start, sent - 1, trigger, disagreements(start, sent));
    run_until_sent();
    if (expect_detect == 0) begin
      check(trigger < 0, {name, ": reference sees no plateau"});
      check(det_count == 0 && !gain_freeze, {name, ": no detection"});
      return;
    end
    expect_burst(name, trigger, offset_hz, tolerance);
  endtask

  // Exact zeros, then a burst at high SNR whose first seven samples have a
  // random phase, as the decimator's onset gives them. No sample may trigger
  // before the 16th after the onset, and the coarse offset must hold at every
  // plateau.
  task automatic silent_burst(input string name, input int plateau, input real offset_hz);
    int start;
    int onset;
    int trigger;
    start = sent;
    clear_outputs();
    det_plateau = 8'(plateau);
    add_samples(200, 0, 0.0, 0.0, 0.0, 0.0);
    onset = sent;
    add_samples(7, 3, 40.0, 0.5, offset_hz, 0.7);
    add_samples(153, 1, 100.0, 0.5, offset_hz, 0.7);
    add_samples(160, 2, 100.0, 0.5, offset_hz, 0.7);
    add_samples(200, 0, 0.0, 0.0, 0.0, 0.0);
    reference(start, sent);
    trigger = predicted_trigger(start, sent);
    $display("%s: onset at sample %0d, predicted trigger %0d", name, onset, trigger);
    run_until_sent();
    check(last_det_index >= onset + 16,
          $sformatf("%s: trigger %0d samples after the onset", name, last_det_index - onset));
    expect_burst(name, trigger, offset_hz, 100);
    det_plateau = 8'd32;
  endtask

  // A threshold or plateau write reaches the unit ten samples into a plateau
  // of 20. Counting starts again from the first sample read after the write.
  task automatic write_in_plateau(input string name, input logic [15:0] threshold,
                                  input logic [7:0] plateau);
    int start;
    int first;
    int written;
    int trigger;
    start = sent;
    clear_outputs();
    det_plateau = 8'd20;
    det_threshold = 16'h4000;
    add_samples(200, 0, 0.0, 14.0, 0.0, 0.0);
    add_samples(160, 1, 100.0, 14.0, 50.0e3, 0.7);
    add_samples(160, 2, 100.0, 14.0, 50.0e3, 0.7);
    add_samples(200, 0, 0.0, 14.0, 0.0, 0.0);
    reference(start, sent);
    first = predicted_trigger(start, sent) - 19;
    while (next_sample < first + 10)
      @(posedge clk);
    do
      @(negedge clk);
    while (smp_valid);
    det_threshold = threshold;
    det_plateau = plateau;
    written = next_sample;
    reference(start, sent);
    trigger = predicted_trigger(written, sent);
    $display("%s: plateau from sample %0d, write before sample %0d, predicted trigger %0d",
             name, first, written, trigger);
    run_until_sent();
    check(trigger >= written + int'(plateau) - 1, $sformatf("%s: reference counts from the write", name));
    expect_burst(name, trigger, 50.0e3, 200);
    det_plateau = 8'd32;
    det_threshold = 16'h4000;
  endtask

  initial begin
    make_stf();
    repeat (5)
      @(posedge clk);
    check(gain_freeze === 1'b0 && det === 1'b0 && coarse_valid === 1'b0 && cordic_req === 1'b0,
          "control outputs low in reset");
    rst_n <= 1'b1;
    detect_en <= 1'b1;
    source_on = 1'b1;

    burst("noise only", 0.0, 60.0, 0, 0);
    burst("burst +100 kHz, 28 dB", 100.0e3, 14.0, 1, 200);
    burst("burst -180 kHz, 8 dB", -180.0e3, 140.0, 1, 1200);
    burst("burst +250 kHz, 14 dB", 250.0e3, 70.0, 1, 400);
    burst("burst -300 kHz, 20 dB", -300.0e3, 35.0, 1, 300);

    silent_burst("silence, plateau 1", 1, 0.0);
    silent_burst("silence, plateau 2", 2, 40.0e3);
    silent_burst("silence, plateau 5", 5, -70.0e3);
    silent_burst("silence, plateau 9", 9, 90.0e3);
    silent_burst("silence, plateau 0", 0, -20.0e3);
    silent_burst("silence, plateau 72", 72, 60.0e3);

    write_in_plateau("plateau 20 to 40 in the plateau", 16'h4000, 8'd40);
    write_in_plateau("threshold 0x4000 to 0x3f00 in the plateau", 16'h3F00, 8'd20);

    $display("long noise only, 2400 samples");
    begin
      int start;
      start = sent;
      det_count = 0;
      add_samples(2400, 0, 0.0, 300.0, 0.0, 0.0);
      reference(start, sent);
      run_until_sent();
      check(predicted_trigger(start, sent) < 0, "long noise: reference sees no plateau");
      check(det_count == 0 && !gain_freeze, "long noise: no detection");
      $display("long noise: %0d samples above threshold, %0d truncated decisions differ from exact",
               count_above(start, sent), disagreements(start, sent));
    end

    $display("freeze_clear during the coarse measurement");
    begin
      int start;
      start = sent;
      det_count = 0;
      coarse_count = 0;
      add_samples(200, 0, 0.0, 15.0, 0.0, 0.0);
      add_samples(160, 1, 100.0, 15.0, 50.0e3, 0.2);
      add_samples(100, 0, 0.0, 15.0, 0.0, 0.0);
      reference(start, sent);
      while (!det)
        @(posedge clk);
      repeat (3)
        @(posedge clk);
      freeze_clear <= 1'b1;
      @(posedge clk);
      freeze_clear <= 1'b0;
      detect_en <= 1'b0;
      run_until_sent();
      check(det_count == 1, "cancel: one detection");
      check(coarse_count == 0, "cancel: coarse_valid withheld");
      check(!gain_freeze, "cancel: gain_freeze low");
      check(!cordic_req, "cancel: CORDIC request finished");
    end

    $display("reset in mid-plateau");
    begin
      detect_en <= 1'b1;
      det_count = 0;
      add_samples(120, 0, 0.0, 15.0, 0.0, 0.0);
      add_samples(60, 1, 100.0, 15.0, 0.0, 0.2);
      while (next_sample < sent - 45)
        @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      check(!gain_freeze && !det && !coarse_valid && !cordic_req, "reset: control outputs low");
      rst_n <= 1'b1;
      run_until_sent();
      check(det_count == 0, "reset: no detection from the cut plateau");
    end

    check(cordic_range_ok, "every CORDIC request in vectoring mode with |x|, |y| < 2^22");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic int count_above(input int first, input int last);
    int count;
    count = 0;
    for (int n = first; n < last; n++)
      if (above[n])
        count++;
    return count;
  endfunction

  // watchdog
  always @(posedge clk)
    if (cycle > 400000) begin
      $display("FAIL watchdog at cycle %0d, sample %0d of %0d", cycle, next_sample, sent);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end

endmodule
