// Equalizer pilot phase loop
module acq_equalizer_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic               start,
  input  logic               training,
  // The polarity index is below 127, so its upper bits are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]         symbol,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]        loop_kp,
  input  logic [15:0]        loop_ki,
  input  logic               pilot_valid,
  input  logic [23:0]        pilot_data,
  input  logic               mul_free,
  output logic signed [15:0] mul_x_i,
  output logic signed [15:0] mul_x_q,
  output logic signed [15:0] mul_y_i,
  output logic signed [15:0] mul_y_q,
  input  logic signed [32:0] mul_re,
  input  logic signed [32:0] mul_im,
  output logic               cordic_req,
  output logic               cordic_mode,
  output logic [23:0]        cordic_x,
  output logic [23:0]        cordic_y,
  output logic [15:0]        cordic_z,
  input  logic               cordic_done,
  input  logic [23:0]        cordic_x_out,
  input  logic [23:0]        cordic_y_out,
  input  logic [15:0]        cordic_z_out,
  output logic               step_load,
  output logic               start_load,
  output logic [31:0]        phasor,
  output logic               done,
  output logic [1:0]         window_step
);

  // Pilot polarity p(n) of the 802.11 OFDM PHY, bit n set where p(n) = -1
  localparam logic [126:0] POLARITY = 127'h7f1d8a5f542de72b306d746440934f70;

  // 8/140 in Q0.15 with four fraction bits of angle: turns the pilot tilt
  // sum 3(e3 - e0) + (e2 - e1), taken in units of 8, into the least-squares
  // slope per subcarrier
  localparam logic signed [15:0] TILT_GAIN = 16'sd29959;

  // half a sample and one sample of timing as slope, in 1/16 angle units
  localparam logic signed [19:0] HALF_SAMPLE = 20'sd8192;
  localparam logic signed [19:0] ONE_SAMPLE = 20'sd16384;

  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    MULTIPLY,
    ADJUST,
    DECIDE,
    ROTATE_STEP,
    ROTATE_START
  } state_t;

  state_t             state;
  logic signed [19:0] theta;
  logic signed [19:0] omega;
  logic signed [19:0] slope;
  logic signed [19:0] slope_rate;
  logic signed [19:0] slope_base;
  logic [1:0]         pending;
  logic [6:0]         polarity_index;
  logic               polarity;
  logic [3:0]         negative;
  logic [23:0]        pilot_store;
  logic               captured;
  logic [2:0]         next_pilot;
  logic signed [14:0] pilot_i;
  logic signed [14:0] pilot_q;
  logic signed [14:0] resultant_i;
  logic signed [14:0] resultant_q;
  logic [13:0]        resultant;
  logic               disagree;
  logic [1:0]         pilot;
  logic signed [15:0] error;
  logic               measured;
  logic [1:0]         pilot_held;
  logic signed [15:0] error_held;
  logic [11:0]        magnitude_held;
  logic signed [19:0] error_wide;
  logic [19:0]        weight_single;
  logic [19:0]        weight_double;
  logic [19:0]        weight_ones;
  logic [39:0]        tilt_save;
  logic [19:0]        tilt_next;
  logic signed [17:0] error_sum;
  logic signed [19:0] error_tilt;
  logic [13:0]        pilot_power;
  logic [2:0]         count;
  logic signed [15:0] kp_gain;
  logic signed [15:0] ki_gain;
  logic signed [16:0] tilt_short;
  logic signed [15:0] tilt_operand;
  logic signed [15:0] slope_operand;
  logic signed [19:0] omega_next;
  logic signed [19:0] slope_rate_next;
  logic [39:0]        theta_save;
  logic [39:0]        slope_save;
  logic signed [19:0] theta_next;
  logic signed [19:0] slope_next;
  logic signed [19:0] slope_total;
  logic signed [19:0] start_angle;
  logic signed [19:0] step_angle;

  // carry-save adders, sums modulo 2^20
  function automatic logic [39:0] add_three(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  function automatic logic [19:0] add_four(input logic [39:0] save, input logic [19:0] d);
    logic [19:0] sum;
    logic [19:0] carry;
    sum = save[19:0] ^ save[39:20] ^ d;
    carry = ((save[19:0] & save[39:20]) | (save[19:0] & d) | (save[39:20] & d)) << 1;
    return sum + carry;
  endfunction

  // Polarity of this symbol. Hold the polarity index at the start and look
  // it up in the next cycle, which keeps the table off the path from the
  // start inputs. No pilot is measured that early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      polarity_index <= 7'd0;
    else if (start)
      polarity_index <= symbol[6:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      polarity <= 1'b0;
    else
      polarity <= POLARITY[polarity_index];
  end

  // pilot values are {1, 1, 1, -1} times p(n)
  assign negative = {~polarity, polarity, polarity, polarity};

  // gains as Q0.15 operands, rounded
  assign kp_gain = (loop_kp[15:1] == 15'h7fff) ? 16'sh7fff : 16'(loop_kp[15:1]) + 16'(loop_kp[0]);
  assign ki_gain = (loop_ki[15:1] == 15'h7fff) ? 16'sh7fff : 16'(loop_ki[15:1]) + 16'(loop_ki[0]);

  // Capture pilots as they leave the combiner. They come 56 cycles apart
  // and a vectoring takes at most 25, so one entry is enough while the
  // CORDIC serves no other port.
  always_ff @(posedge clk) begin
    if (pilot_valid)
      pilot_store <= pilot_data;
  end

  // phase error of the pilot in the CORDIC, a negative pilot adds pi
  assign pilot = next_pilot[1:0];
  assign error = $signed({cordic_z_out[15] ^ negative[pilot], cordic_z_out[14:0]});

  // Register each CORDIC result before it is weighted and summed, because
  // the shared result bus arrives late from the CORDIC.
  always_ff @(posedge clk) begin
    if (state == MEASURE && cordic_req && cordic_done) begin
      pilot_held <= pilot;
      error_held <= error;
      magnitude_held <= cordic_x_out[20:9];
    end
  end

  // Sum the pilots with their expected signs taken out. Pilots that agree
  // give a resultant near the sum of their magnitudes. An NGV-LTF taken as
  // data has two pilots of the wrong sign and gives a resultant near zero.
  assign pilot_i = negative[pilot] ? -15'(signed'(pilot_store[11:0])) : 15'(signed'(pilot_store[11:0]));
  assign pilot_q = negative[pilot] ? -15'(signed'(pilot_store[23:12])) : 15'(signed'(pilot_store[23:12]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resultant_i <= 15'sd0;
      resultant_q <= 15'sd0;
      resultant <= 14'd0;
    end else if (state == IDLE) begin
      resultant_i <= 15'sd0;
      resultant_q <= 15'sd0;
    end else if (state == MEASURE && cordic_req && cordic_done) begin
      if (next_pilot[2]) begin
        resultant <= cordic_x_out[22:9];
      end else begin
        resultant_i <= resultant_i + pilot_i;
        resultant_q <= resultant_q + pilot_q;
      end
    end
  end

  // Hold the loop when the resultant is below half the summed magnitudes.
  assign disagree = {resultant, 1'b0} < {1'b0, pilot_power};

  // Weight the error by -3, -1, 1 or 3 as e and 2e terms, each negated
  // term entering as its complement plus one, so that the tilt sum takes a
  // single carry-propagate adder.
  always_comb begin
    error_wide = 20'(error_held);
    case (pilot_held)
      2'd0: begin
        weight_single = ~error_wide;
        weight_double = ~(error_wide <<< 1);
        weight_ones = 20'd2;
      end
      2'd1: begin
        weight_single = ~error_wide;
        weight_double = 20'd0;
        weight_ones = 20'd1;
      end
      2'd2: begin
        weight_single = error_wide;
        weight_double = 20'd0;
        weight_ones = 20'd0;
      end
      default: begin
        weight_single = error_wide;
        weight_double = error_wide <<< 1;
        weight_ones = 20'd0;
      end
    endcase
  end

  assign tilt_save = add_three(error_tilt, weight_single, weight_double);
  assign tilt_next = add_four(tilt_save, weight_ones);

  // multiplier operands
  assign tilt_short = 17'(error_tilt >>> 3);
  assign tilt_operand = (tilt_short > 17'sd32767) ? 16'sh7fff : (tilt_short < -17'sd32767) ? -16'sh7fff : tilt_short[15:0];
  assign slope_operand = 16'(mul_re >>> 15);

  always_comb begin
    mul_x_i = 16'(error_sum >>> 2);
    mul_x_q = 16'sd0;
    mul_y_i = kp_gain;
    mul_y_q = ki_gain;
    if (state == MULTIPLY && count == 3'd1) begin
      mul_x_i = tilt_operand;
      mul_y_i = TILT_GAIN;
      mul_y_q = 16'sd0;
    end
    if (state == MULTIPLY && count == 3'd4)
      mul_x_i = slope_operand;
  end

  // Loop update: omega integrates k_i e and theta advances by omega and
  // k_p e. The slope has a rate of its own in the same form, so a sampling
  // clock drift is followed without lag.
  assign omega_next = omega + 20'(mul_im >>> 11);
  assign slope_rate_next = slope_rate + 20'(mul_im >>> 15);

  // Add the four terms of theta and of the slope in carry-save form, so
  // that each update takes one carry-propagate adder after the multiplier.
  assign theta_save = add_three(theta, omega, 20'(mul_im >>> 11));
  assign theta_next = add_four(theta_save, 20'(mul_re >>> 11));
  assign slope_save = add_three(slope, slope_rate, 20'(mul_im >>> 15));
  assign slope_next = add_four(slope_save, 20'(mul_re >>> 15));
  assign slope_total = slope_base + slope;

  // rotation angles for the next symbol, from tone -28
  assign step_angle = slope + 20'sd8;
  assign start_angle = (slope <<< 5) - (slope <<< 2) - theta + 20'sd8;

  // The request rises a cycle after its state is entered, so registered
  // operands are already valid when it does.
  always_comb begin
    cordic_x = 24'h004000;
    cordic_y = 24'd0;
    if (state == MEASURE && next_pilot[2]) begin
      cordic_x = {resultant_i[14], resultant_i, 8'd0};
      cordic_y = {resultant_q[14], resultant_q, 8'd0};
    end else if (state == MEASURE) begin
      cordic_x = {{4{pilot_store[11]}}, pilot_store[11:0], 8'd0};
      cordic_y = {{4{pilot_store[23]}}, pilot_store[23:12], 8'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_mode <= 1'b1;
      cordic_z <= 16'd0;
    end else begin
      cordic_mode <= state != MEASURE;
      case (state)
        MEASURE: cordic_z <= 16'd0;
        ROTATE_STEP: cordic_z <= -16'(step_angle >>> 4);
        default: cordic_z <= 16'(start_angle >>> 4);
      endcase
    end
  end

  // phasor in Q1.14, the rotation starts from 2^14
  assign phasor = {cordic_y_out[15:0], cordic_x_out[15:0]};
  assign step_load = state == ROTATE_STEP && cordic_req && cordic_done;
  assign start_load = state == ROTATE_START && cordic_req && cordic_done;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 3'd0;
      next_pilot <= 3'd0;
      cordic_req <= 1'b0;
      captured <= 1'b0;
      measured <= 1'b0;
      error_sum <= 18'sd0;
      error_tilt <= 20'sd0;
      pilot_power <= 14'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      measured <= 1'b0;
      if (pilot_valid)
        captured <= 1'b1;
      if (measured) begin
        error_sum <= error_sum + 18'(error_held);
        error_tilt <= tilt_next;
        pilot_power <= pilot_power + 14'(magnitude_held);
      end
      case (state)
        IDLE: begin
          count <= 3'd0;
          next_pilot <= 3'd0;
          captured <= 1'b0;
          error_sum <= 18'sd0;
          error_tilt <= 20'sd0;
          pilot_power <= 14'd0;
          if (start && training)
            state <= ADJUST;
          else if (start)
            state <= MEASURE;
        end

        MEASURE: begin
          if (cordic_req) begin
            if (cordic_done) begin
              cordic_req <= 1'b0;
              captured <= pilot_valid;
              measured <= !next_pilot[2];
              next_pilot <= next_pilot + 3'd1;
            end
          end else if (next_pilot == 3'd5) begin
            // Hold the loop when the four pilot magnitudes sum below 1.0, as
            // on the NGV-STF, which has no pilot power, or when the pilots
            // disagree.
            if (mul_free && (pilot_power < 14'd256 || disagree))
              state <= ADJUST;
            else if (mul_free)
              state <= MULTIPLY;
          end else if (next_pilot[2] && !measured) begin
            // measure the resultant
            cordic_req <= 1'b1;
          end else if (captured) begin
            cordic_req <= 1'b1;
          end
        end

        MULTIPLY: begin
          count <= count + 3'd1;
          if (count == 3'd7)
            state <= ADJUST;
        end

        ADJUST:
          state <= DECIDE;

        DECIDE:
          state <= ROTATE_STEP;

        ROTATE_STEP: begin
          if (!cordic_req) begin
            cordic_req <= 1'b1;
          end else if (cordic_done) begin
            cordic_req <= 1'b0;
            state <= ROTATE_START;
          end
        end

        default: begin
          if (!cordic_req) begin
            cordic_req <= 1'b1;
          end else if (cordic_done) begin
            cordic_req <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= 20'sd0;
      omega <= 20'sd0;
      slope <= 20'sd0;
      slope_rate <= 20'sd0;
      slope_base <= 20'sd0;
      pending <= 2'b00;
      window_step <= 2'b00;
    end else if (frame_start) begin
      theta <= 20'sd0;
      omega <= 20'sd0;
      slope <= 20'sd0;
      slope_rate <= 20'sd0;
      slope_base <= 20'sd0;
      pending <= 2'b00;
      window_step <= 2'b00;
    end else begin
      // A new estimate holds the common phase and slope of its own symbol,
      // so both restart from zero and advance by their rates. The slope
      // moves into the window sum, which decides the window steps.
      if (state == IDLE && start && training) begin
        theta <= omega;
        slope_base <= slope_total;
        slope <= slope_rate;
      end

      if (state == IDLE && start)
        window_step <= 2'b00;

      if (state == MULTIPLY && count == 3'd3) begin
        omega <= omega_next;
        theta <= theta_next;
      end

      if (state == MULTIPLY && count == 3'd7) begin
        slope_rate <= slope_rate_next;
        slope <= slope_next;
      end

      // The window step asked for at the previous symbol moves the window
      // of the symbol after this one, so its slope is taken out only now.
      if (state == ADJUST) begin
        if (pending == 2'b01)
          slope <= slope + ONE_SAMPLE;
        else if (pending == 2'b11)
          slope <= slope - ONE_SAMPLE;
        pending <= 2'b00;
      end

      if (state == DECIDE) begin
        if (slope_total > HALF_SAMPLE) begin
          window_step <= 2'b11;
          pending <= 2'b11;
        end else if (slope_total < -HALF_SAMPLE) begin
          window_step <= 2'b01;
          pending <= 2'b01;
        end
      end
    end
  end

endmodule
