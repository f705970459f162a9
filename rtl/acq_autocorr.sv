// Short-training autocorrelator
module acq_autocorr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic [47:0] smp_data,

  input  logic        detect_en,
  input  logic [15:0] det_threshold,
  input  logic [7:0]  det_plateau,
  input  logic        freeze_clear,

  output logic        det,
  output logic [15:0] det_index,
  output logic        gain_freeze,
  output logic        coarse_valid,
  output logic [19:0] coarse_freq,

  output logic        cordic_req,
  output logic        cordic_mode,
  output logic [23:0] cordic_x,
  output logic [23:0] cordic_y,
  output logic [15:0] cordic_z,
  input  logic        cordic_done,
  input  logic [15:0] cordic_z_out
);

  localparam int DEPTH = 33;
  localparam int LAST_STAGE = 14;
  localparam logic [8:0] SUM_GAP = 9'd32;

  typedef enum logic [1:0] {
    IDLE,
    MEASURE,
    SCALE,
    REQUEST
  } measure_state_t;

  logic        history_clk;
  logic [47:0] history [DEPTH];

  logic [LAST_STAGE:0] stage;

  logic signed [11:0] new_i [2];
  logic signed [11:0] new_q [2];
  logic signed [11:0] mid_i [2];
  logic signed [11:0] mid_q [2];
  logic signed [11:0] old_i [2];
  logic signed [11:0] old_q [2];

  logic signed [12:0] a_left;
  logic signed [12:0] a_left_u;
  logic signed [12:0] a_left_v;
  logic               a_left_sub;
  logic signed [12:0] a_right_u;
  logic signed [12:0] a_right_v;
  logic               a_right_sub;
  logic signed [12:0] b_left_u;
  logic signed [12:0] b_left_v;
  logic               b_left_sub;
  logic signed [12:0] b_right_u;
  logic signed [12:0] b_right_v;
  logic               a_pick_taps;
  logic               a_pick_next;
  logic               a_pick_mantissa;
  logic               a_quadrature;
  logic               tap_antenna;
  logic               a_next_antenna;
  logic               b_pick_taps;
  logic               b_pick_next;
  logic               b_pick_mantissa;
  logic               b_pick_threshold;
  logic               b_quadrature;
  logic               b_next_antenna;
  logic signed [11:0] mid_real;
  logic signed [11:0] new_real;
  logic signed [11:0] old_real;
  logic signed [11:0] new_other;
  logic signed [11:0] old_other;
  logic signed [11:0] next_new_real;
  logic signed [11:0] next_old_real;
  logic signed [11:0] next_new_imag;
  logic signed [11:0] next_old_imag;
  logic signed [30:0] mantissa_input;
  logic signed [12:0] mantissa_real;
  logic signed [12:0] mantissa_imag;
  logic signed [12:0] a_right;
  logic signed [12:0] b_left;
  logic signed [12:0] b_right;
  logic signed [25:0] a_product;
  logic signed [25:0] b_product;

  logic signed [29:0] corr_i;
  logic signed [29:0] corr_q;
  logic        [29:0] power;
  logic        [4:0]  exponent;
  logic               power_zero;
  logic        [4:0]  power_lead;
  logic        [25:0] corr_square;
  logic        [25:0] limit;
  logic               above;

  logic        [15:0] threshold_seen;
  logic        [7:0]  plateau_seen;
  logic               setting_changed;
  logic        [3:0]  settle;
  logic               restart;
  logic               armed;
  logic               counted;
  logic        [8:0]  plateau_length;
  logic        [8:0]  sum_last;
  logic        [8:0]  plateau_count;
  logic        [8:0]  plateau_next;
  logic               trigger;
  logic        [15:0] sample_count;
  logic signed [37:0] sum_i;
  logic signed [37:0] sum_q;
  logic               sum_fits;
  measure_state_t     measure_state;
  logic               cancelled;
  logic        [15:0] angle;

  // sample history, clocked only on a new sample
  acq_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .test_mode (test_mode),
    .clk_gated (history_clk)
  );

  // the running sums stay exact only from an all-zero history, so it is reset
  always_ff @(posedge history_clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++)
        history[k] <= '0;
    end else begin
      history[0] <= smp_data;
      for (int k = 1; k < DEPTH; k++)
        history[k] <= history[k-1];
    end

  // schedule, stage k is high k cycles after smp_valid
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage[LAST_STAGE:1] <= '0;
    else
      stage[LAST_STAGE:1] <= stage[LAST_STAGE-1:0];

  assign stage[0] = smp_valid;

  // samples n, n-16 and n-32
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_taps
    assign new_i[antenna] = history[0][24*antenna +: 12];
    assign new_q[antenna] = history[0][24*antenna+12 +: 12];
    assign mid_i[antenna] = history[16][24*antenna +: 12];
    assign mid_q[antenna] = history[16][24*antenna+12 +: 12];
    assign old_i[antenna] = history[32][24*antenna +: 12];
    assign old_q[antenna] = history[32][24*antenna+12 +: 12];
  end

  // Decode the operand selects a cycle early, one copy per multiplier. Keep
  // stops synthesis from merging the copies back into one flip-flop that
  // fans out to both operand muxes. History taps are read only from stage 2
  // on, so that no tap is read in the cycle in which the gated clock shifts it.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_pick_taps <= 1'b0;
      a_pick_next <= 1'b0;
      a_pick_mantissa <= 1'b0;
      a_quadrature <= 1'b0;
      tap_antenna <= 1'b0;
      a_next_antenna <= 1'b0;
    end else begin
      a_pick_taps <= stage[1] | stage[2] | stage[3] | stage[4];
      a_pick_next <= stage[6] | stage[7];
      a_pick_mantissa <= stage[5] | stage[9];
      a_quadrature <= stage[2] | stage[4];
      tap_antenna <= stage[3] | stage[4];
      a_next_antenna <= stage[7];
    end

  // decode the multiplier b selects
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_pick_taps <= 1'b0;
      b_pick_next <= 1'b0;
      b_pick_mantissa <= 1'b0;
      b_pick_threshold <= 1'b0;
      b_quadrature <= 1'b0;
      b_next_antenna <= 1'b0;
    end else begin
      b_pick_taps <= stage[1] | stage[2] | stage[3] | stage[4];
      b_pick_next <= stage[6] | stage[7];
      b_pick_mantissa <= stage[9];
      b_pick_threshold <= stage[8];
      b_quadrature <= stage[2] | stage[4];
      b_next_antenna <= stage[7];
    end

  // tap select, stages 2 to 5 walk a0 I, a0 Q, a1 I, a1 Q
  assign mid_real = a_quadrature ? mid_q[tap_antenna] : mid_i[tap_antenna];
  assign new_real = a_quadrature ? new_q[tap_antenna] : new_i[tap_antenna];
  assign old_real = a_quadrature ? old_q[tap_antenna] : old_i[tap_antenna];
  assign new_other = b_quadrature ? new_i[tap_antenna] : new_q[tap_antenna];
  assign old_other = b_quadrature ? old_i[tap_antenna] : old_q[tap_antenna];
  assign next_new_real = new_i[a_next_antenna];
  assign next_old_real = old_i[a_next_antenna];
  assign next_new_imag = new_q[b_next_antenna];
  assign next_old_imag = old_q[b_next_antenna];

  // multiplier a: C real part, P mantissa, P update, C real mantissa
  assign a_left_u = ({13{a_pick_taps}} & 13'(mid_real))
                  | ({13{a_pick_mantissa}} & mantissa_real)
                  | ({13{a_pick_next}} & 13'(next_new_real));
  assign a_left_v = {13{a_pick_next}} & 13'(next_old_real);
  assign a_left_sub = a_pick_next;
  assign a_right_u = ({13{a_pick_taps}} & 13'(new_real))
                   | ({13{a_pick_mantissa}} & mantissa_real)
                   | ({13{a_pick_next}} & 13'(next_new_real));
  assign a_right_v = ({13{a_pick_taps}} & 13'(old_real))
                   | ({13{a_pick_next}} & 13'(next_old_real));
  assign a_right_sub = a_pick_taps;

  // multiplier b: C imaginary part, P update, threshold, C imaginary mantissa
  assign b_left_u = ({13{b_pick_taps & ~b_quadrature}} & 13'(mid_real))
                  | ({13{b_pick_next}} & 13'(next_new_imag))
                  | ({13{b_pick_threshold}} & {1'b0, det_threshold[15:4]})
                  | ({13{b_pick_mantissa}} & mantissa_imag);
  assign b_left_v = ({13{b_pick_taps & b_quadrature}} & 13'(mid_real))
                  | ({13{b_pick_next}} & 13'(next_old_imag));
  assign b_left_sub = (b_pick_taps & b_quadrature) | b_pick_next;
  assign b_right_u = ({13{b_pick_taps}} & 13'(new_other))
                   | ({13{b_pick_next}} & 13'(next_new_imag))
                   | ({13{b_pick_threshold}} & {1'b0, a_product[23:12]})
                   | ({13{b_pick_mantissa}} & mantissa_imag);
  assign b_right_v = ({13{b_pick_taps}} & 13'(old_other))
                   | ({13{b_pick_next}} & 13'(next_old_imag));

  // one pre-adder per operand
  assign a_left = a_left_sub ? a_left_u - a_left_v : a_left_u + a_left_v;
  assign a_right = a_right_sub ? a_right_u - a_right_v : a_right_u + a_right_v;
  assign b_left = b_left_sub ? b_left_u - b_left_v : b_left_u + b_left_v;
  assign b_right = b_right_u + b_right_v;

  acq_autocorr_multiply u_multiply_a (
    .clk     (clk),
    .a       (a_left),
    .b       (a_right),
    .product (a_product)
  );

  acq_autocorr_multiply u_multiply_b (
    .clk     (clk),
    .a       (b_left),
    .b       (b_right),
    .product (b_product)
  );

  // Running sums, C(n) complete at stage 9 and P(n+1) at stage 12. P(n+1)
  // takes in sample n and drops n-32, so P(n) is the power of the 32 samples
  // before n and is ready before sample n arrives.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      corr_i <= '0;
      corr_q <= '0;
      power <= '0;
    end else begin
      if (stage[5] | stage[6] | stage[7] | stage[8]) begin
        corr_i <= corr_i + 30'(a_product);
        corr_q <= corr_q + 30'(b_product);
      end
      if (stage[10] | stage[11])
        power <= power + 30'(a_product) + 30'(b_product);
    end

  // leading one of P sets the shared exponent
  always_comb begin
    power_lead = 5'd0;
    for (int k = 0; k < 30; k++)
      if (power[k])
        power_lead = 5'(k);
  end

  // Take the zero flag at stage 2, not with the exponent. The last stage reads
  // it, and a sample 12 cycles behind reaches stage 1 before that.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      exponent <= 5'd0;
      power_zero <= 1'b1;
    end else begin
      if (stage[1])
        exponent <= power_lead;
      if (stage[2])
        power_zero <= (power == '0);
    end

  // 12-bit mantissas, P in [2^11, 2^12) and 2C saturated at the same scale
  function automatic logic signed [12:0] mantissa(input logic signed [30:0] value,
                                                  input logic [4:0] lead);
    logic signed [41:0] aligned;
    aligned = {value, 11'd0};
    aligned = aligned >>> lead;
    if (aligned > 42'sd4095)
      mantissa = 13'sd4095;
    else if (aligned < -42'sd4095)
      mantissa = -13'sd4095;
    else
      mantissa = aligned[12:0];
  endfunction

  // Register the mantissas a cycle before the operand muxes read them, P at
  // stage 5 and C at stage 9. One shifter serves P and the real part of C.
  assign mantissa_input = stage[5] ? {1'b0, power} : {corr_i, 1'b0};

  always_ff @(posedge clk) begin
    if (stage[5] | stage[9])
      mantissa_real <= mantissa(mantissa_input, exponent);
    if (stage[9])
      mantissa_imag <= mantissa({corr_q, 1'b0}, exponent);
  end

  // |2C|^2 against T * P^2 / 2^16 on the mantissas
  always_ff @(posedge clk) begin
    if (stage[12])
      limit <= b_product;
    if (stage[13])
      corr_square <= 26'(a_product) + 26'(b_product);
  end

  assign above = ~power_zero & (corr_square >= limit);

  // A threshold or plateau change restarts the count. Samples read before the
  // change may have been tested against the old values, so only those read in
  // the cycle of the change or later are counted. Settle counts the cycles
  // since the change, and a sample at the last stage was read 14 cycles ago.
  assign setting_changed = (det_threshold != threshold_seen) | (det_plateau != plateau_seen);
  assign restart = setting_changed | (settle < 4'(LAST_STAGE));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      threshold_seen <= 16'd0;
      plateau_seen <= 8'd0;
      settle <= 4'd15;
    end else begin
      threshold_seen <= det_threshold;
      plateau_seen <= det_plateau;
      if (setting_changed)
        settle <= 4'd1;
      else if (settle != 4'd15)
        settle <= settle + 4'd1;
    end

  // plateau count while armed, then on through the coarse sum
  assign plateau_length = (det_plateau == 8'd0) ? 9'd1 : {1'b0, det_plateau};
  assign sum_last = plateau_length + SUM_GAP - 9'd1;
  assign armed = detect_en & ~gain_freeze & (measure_state == IDLE);
  assign plateau_next = plateau_count + 9'd1;
  assign trigger = stage[LAST_STAGE] & armed & above & ~restart & (plateau_next >= plateau_length);
  assign counted = (armed & above & ~restart & ~(trigger & freeze_clear)) | (measure_state == MEASURE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plateau_count <= 9'd0;
      sample_count <= 16'd0;
      det <= 1'b0;
      det_index <= 16'd0;
      gain_freeze <= 1'b0;
    end else begin
      det <= trigger & ~freeze_clear;
      if (stage[LAST_STAGE]) begin
        sample_count <= sample_count + 16'd1;
        if (counted && plateau_count < sum_last)
          plateau_count <= plateau_next;
        else
          plateau_count <= 9'd0;
      end
      if (trigger)
        det_index <= sample_count;
      if (freeze_clear)
        gain_freeze <= 1'b0;
      else if (trigger)
        gain_freeze <= 1'b1;
    end

  // Sum C over the samples from position SUM_GAP of the count on, so that both
  // windows of every summed C lie after the plateau's first sample, then halve
  // the sum until it suits the CORDIC. Position SUM_GAP restarts the sum.
  assign sum_fits = (sum_i[37:21] == {17{sum_i[37]}}) & (sum_q[37:21] == {17{sum_q[37]}});

  always_ff @(posedge clk)
    if (measure_state == SCALE && !sum_fits) begin
      sum_i <= sum_i >>> 1;
      sum_q <= sum_q >>> 1;
    end else if (stage[LAST_STAGE] && counted && plateau_count == SUM_GAP) begin
      sum_i <= 38'(corr_i);
      sum_q <= 38'(corr_q);
    end else if (stage[LAST_STAGE] && counted && plateau_count > SUM_GAP) begin
      sum_i <= sum_i + 38'(corr_i);
      sum_q <= sum_q + 38'(corr_q);
    end

  // coarse offset measurement
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      measure_state <= IDLE;
      cancelled <= 1'b0;
      cordic_req <= 1'b0;
      coarse_valid <= 1'b0;
      angle <= 16'd0;
    end else begin
      coarse_valid <= 1'b0;
      if (freeze_clear)
        cancelled <= 1'b1;
      case (measure_state)
        IDLE:
          if (trigger && !freeze_clear) begin
            measure_state <= MEASURE;
            cancelled <= 1'b0;
          end
        MEASURE:
          if (stage[LAST_STAGE] && plateau_count >= sum_last)
            measure_state <= SCALE;
        SCALE:
          if (sum_fits) begin
            measure_state <= REQUEST;
            cordic_req <= 1'b1;
          end
        default:
          if (cordic_done) begin
            measure_state <= IDLE;
            cordic_req <= 1'b0;
            angle <= cordic_z_out;
            coarse_valid <= ~cancelled & ~freeze_clear;
          end
      endcase
    end

  assign cordic_mode = 1'b0;
  assign cordic_x = sum_i[23:0];
  assign cordic_y = sum_q[23:0];
  assign cordic_z = 16'd0;

  // the lag of 16 samples cancels the ratio of the angle and NCO scales
  assign coarse_freq = {{4{angle[15]}}, angle};

endmodule
