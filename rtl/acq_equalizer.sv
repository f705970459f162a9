// Channel estimate and equalizer
module acq_equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        eq_start,
  input  logic        eq_pair,
  input  logic [1:0]  eq_kind,
  input  logic [31:0] eq_header,
  input  logic [9:0]  eq_symbol,
  input  logic        frame_start,
  input  logic [15:0] loop_kp,
  input  logic [15:0] loop_ki,
  output logic        rd_req,
  output logic        rd_pair,
  output logic [5:0]  rd_bin,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        cordic_req,
  output logic        cordic_mode,
  output logic [23:0] cordic_x,
  output logic [23:0] cordic_y,
  output logic [15:0] cordic_z,
  input  logic        cordic_done,
  input  logic [23:0] cordic_x_out,
  input  logic [23:0] cordic_y_out,
  input  logic [15:0] cordic_z_out,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        eq_done,
  output logic [1:0]  timing_step,
  output logic        record_dropped
);

  // Training sequence over tones -28..28 (index j = k + 28): the legacy long
  // training on -26..26 and the NGV training with {1, 1} below and {-1, -1}
  // above it. Bit j of TONE_USED is set where the value is not zero, bit j of
  // TONE_NEGATIVE where it is -1.
  localparam logic [56:0] TONE_USED = 57'h1ffffffefffffff;
  localparam logic [56:0] TONE_NEGATIVE = 57'h18567d4c0a60530;

  localparam logic signed [15:0] UNITY = 16'sd16384;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    TRAIN_FIRST,
    TRAIN_SECOND,
    FINISH
  } state_t;

  state_t             state;
  logic               ngv;
  logic [5:0]         tone_last;
  logic [5:0]         tone_count;
  logic               dropped;
  logic               loop_finished;
  logic               train_last;

  logic [5:0]         period;
  logic [1:0]         slot;
  logic [7:0]         count;
  logic [6:0]         half;
  logic [5:0]         tone_square;

  state_t             state_next;
  logic               ngv_next;
  logic [5:0]         period_next;
  logic [1:0]         slot_next;
  logic [7:0]         count_next;
  logic [6:0]         half_next;
  logic [5:0]         first_next;
  logic [5:0]         last_next;
  logic [6:0]         tones_next;
  logic               read_next;
  logic [5:0]         bin_next;

  logic               est0_en_next;
  logic               est0_we_next;
  logic [5:0]         est0_addr_next;
  logic               est1_en_next;
  logic [5:0]         est1_addr_next;
  logic               est0_en;
  logic               est0_we;
  logic [5:0]         est0_addr;
  logic [63:0]        est0_wdata;
  logic [63:0]        est0_rdata;
  logic               est1_en;
  logic [5:0]         est1_addr;
  logic [63:0]        est1_wdata;
  logic [63:0]        est1_rdata;

  logic [5:0]         square_next;
  logic [5:0]         sign_tone_next;
  logic [6:0]         sign_count;
  logic [5:0]         sign_first;
  logic               sign_used;
  logic               sign_negative;
  logic signed [15:0] y0_i;
  logic signed [15:0] y0_q;
  logic signed [15:0] y1_i;
  logic signed [15:0] y1_q;
  logic signed [15:0] h0_i;
  logic signed [15:0] h0_q;
  logic signed [15:0] h1_i;
  logic signed [15:0] h1_q;

  logic               mul_square;
  logic               mul_accumulate;
  logic [1:0]         mul_round;
  logic               mul_negate;
  logic               mul_conjugate;
  logic signed [15:0] mul_x_i;
  logic signed [15:0] mul_x_q;
  logic signed [15:0] mul_y_i;
  logic signed [15:0] mul_y_q;
  logic signed [32:0] mul_re;
  logic signed [32:0] mul_im;

  logic signed [15:0] v_i;
  logic signed [15:0] v_q;
  logic signed [15:0] phasor_i;
  logic signed [15:0] phasor_q;
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;

  logic [15:0]        component;
  logic [10:0]        magnitude;
  logic [21:0]        square;
  logic [22:0]        energy;
  logic [23:0]        energy_total;
  logic [7:0]         csi_first;
  logic [7:0]         csi;

  logic [5:0]         tone_out;
  logic               tone_enabled;
  logic               pilot_valid;

  logic [3:0]         square_valid;
  logic [31:0]        energy_sum;
  logic [3:0]         recip_valid;
  logic [14:0]        recip_r;
  logic [4:0]         recip_e;
  logic [5:0]         bin_train;

  logic signed [15:0] h1_hold_i;
  logic signed [15:0] h1_hold_q;
  logic               negative_hold;
  logic [14:0]        r_hold;
  logic [4:0]         e_hold;
  logic [4:0]         e_shift;
  logic [4:0]         shift;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;

  logic               loop_start;
  logic signed [15:0] loop_x_i;
  logic signed [15:0] loop_x_q;
  logic signed [15:0] loop_y_i;
  logic signed [15:0] loop_y_q;
  logic               step_load;
  logic               start_load;
  logic [31:0]        loop_phasor;
  logic               loop_done;
  logic [1:0]         window_step;

  // saturating helpers
  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    return (value == -16'sd32768) ? 16'sd32767 : -value;
  endfunction

  function automatic logic signed [15:0] limit16(input logic signed [33:0] value);
    if (value > 34'sd32767)
      return 16'sd32767;
    else if (value < -34'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [11:0] limit12(input logic signed [33:0] value);
    if (value > 34'sd2047)
      return 12'sd2047;
    else if (value < -34'sd2048)
      return -12'sd2048;
    else
      return value[11:0];
  endfunction

  // tone 0 at bin 0, negative tones at bin k + 64
  function automatic logic [5:0] tone_bin(input logic [5:0] tone);
    return tone + 6'd36;
  endfunction

  // tone range of the symbol kind
  assign tone_last = ngv ? 6'd56 : 6'd54;
  assign tone_count = ngv ? 6'd57 : 6'd53;

  // pass counter of the training symbol
  assign half = count[7:1];

  // next state
  always_comb begin
    state_next = state;
    ngv_next = ngv;
    period_next = period;
    slot_next = slot;
    count_next = count;
    case (state)
      IDLE: begin
        period_next = 6'd0;
        slot_next = 2'd0;
        count_next = 8'd0;
        if (eq_start) begin
          ngv_next = eq_kind[1];
          if (eq_kind[0])
            state_next = DATA;
          else
            state_next = TRAIN_FIRST;
        end
      end

      DATA: begin
        slot_next = slot + 2'd1;
        if (slot == 2'd3)
          period_next = period + 6'd1;
        if (slot == 2'd0 && period == tone_last + 6'd3)
          state_next = FINISH;
      end

      TRAIN_FIRST: begin
        if (count < 8'(tone_count))
          count_next = count + 8'd1;
        if (train_last) begin
          count_next = 8'd0;
          state_next = TRAIN_SECOND;
        end
      end

      TRAIN_SECOND: begin
        count_next = count + 8'd1;
        if (count[0] && half == 7'(tone_count) + 7'd2)
          state_next = FINISH;
      end

      default: begin
        if (loop_finished || loop_done)
          state_next = IDLE;
      end
    endcase
  end

  // The second pass starts a cycle after the last reciprocal, because the
  // registered estimate pins write that reciprocal one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ngv <= 1'b0;
      rd_pair <= 1'b0;
      dropped <= 1'b0;
      period <= 6'd0;
      slot <= 2'd0;
      count <= 8'd0;
      train_last <= 1'b0;
    end else begin
      state <= state_next;
      ngv <= ngv_next;
      period <= period_next;
      slot <= slot_next;
      count <= count_next;
      train_last <= state == TRAIN_FIRST && recip_valid[3] && bin_train == tone_bin(tone_last);
      if (state == IDLE && eq_start) begin
        rd_pair <= eq_pair;
        dropped <= ~eq_kind[0] | ~out_ready;
      end
    end
  end

  // tone range of the next cycle
  assign half_next = count_next[7:1];
  assign first_next = ngv_next ? 6'd0 : 6'd2;
  assign last_next = ngv_next ? 6'd56 : 6'd54;
  assign tones_next = ngv_next ? 7'd57 : 7'd53;

  // Decode the FFT read and the estimate access of the next cycle, so that
  // rd_req, rd_bin and the estimate pins come straight from flip-flops.
  always_comb begin
    read_next = 1'b0;
    bin_next = tone_bin(period_next);
    est0_en_next = 1'b0;
    est0_we_next = 1'b0;
    est0_addr_next = tone_bin(period_next);
    est1_en_next = 1'b0;
    est1_addr_next = tone_bin(period_next);
    case (state_next)
      DATA: begin
        read_next = !slot_next[1] && period_next <= last_next;
        est0_en_next = slot_next == 2'd0 && period_next <= last_next;
        est1_en_next = est0_en_next;
      end

      TRAIN_FIRST: begin
        read_next = count_next < 8'(tones_next);
        bin_next = tone_bin(first_next + count_next[5:0]);
        est0_en_next = recip_valid[3];
        est0_we_next = 1'b1;
        est0_addr_next = bin_train;
      end

      TRAIN_SECOND: begin
        if (count_next[0]) begin
          read_next = half_next >= 7'd1 && half_next <= tones_next;
          bin_next = tone_bin(first_next + half_next[5:0] - 6'd1);
          est0_en_next = half_next >= 7'd3 && half_next <= tones_next + 7'd2;
          est0_we_next = 1'b1;
          est0_addr_next = tone_bin(first_next + half_next[5:0] - 6'd3);
          est1_en_next = est0_en_next;
          est1_addr_next = est0_addr_next;
        end else begin
          read_next = half_next < tones_next;
          bin_next = tone_bin(first_next + half_next[5:0]);
          est0_en_next = half_next < tones_next;
          est0_addr_next = tone_bin(first_next + half_next[5:0]);
        end
      end

      default:
        read_next = 1'b0;
    endcase
  end

  // FFT read port and estimate pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      est0_en <= 1'b0;
      est0_we <= 1'b0;
      est1_en <= 1'b0;
    end else begin
      rd_req <= read_next;
      est0_en <= est0_en_next;
      est0_we <= est0_we_next;
      est1_en <= est1_en_next;
    end
  end

  always_ff @(posedge clk) begin
    rd_bin <= bin_next;
    est0_addr <= est0_addr_next;
    est1_addr <= est1_addr_next;
  end

  acq_sram_1p_64x64 u_est0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (est0_en),
    .we        (est0_we),
    .addr      (est0_addr),
    .wdata     (est0_wdata),
    .rdata     (est0_rdata)
  );

  acq_sram_1p_64x64 u_est1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (est1_en),
    .we        (est0_we),
    .addr      (est1_addr),
    .wdata     (est1_wdata),
    .rdata     (est1_rdata)
  );

  // Look up the training value of the tone in rd_data one cycle early, so
  // that the table is off the path into the estimate pins. The tone of the
  // next cycle is formed per state, which keeps the start inputs on the
  // IDLE term alone: the first tone less one for an even count, less two
  // for an odd one, and the squaring tone in the first pass.
  assign sign_count = (state == TRAIN_SECOND) ? count[6:0] + 7'd1 : count[6:0];
  assign sign_first = ngv ? 6'd0 : 6'd2;

  always_comb begin
    if (state == IDLE) begin
      if (eq_start && !eq_kind[0])
        sign_tone_next = eq_kind[1] ? 6'd0 : 6'd2;
      else
        sign_tone_next = (eq_start ? eq_kind[1] : ngv) ? 6'd63 : 6'd1;
    end else if (state == TRAIN_FIRST) begin
      if (train_last)
        sign_tone_next = sign_first - 6'd1;
      else
        sign_tone_next = square_next;
    end else if (sign_count[0]) begin
      sign_tone_next = sign_first + sign_count[6:1] - 6'd2;
    end else begin
      sign_tone_next = sign_first + sign_count[6:1] - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_used <= TONE_USED[1];
      sign_negative <= TONE_NEGATIVE[1];
    end else begin
      sign_used <= TONE_USED[sign_tone_next];
      sign_negative <= TONE_NEGATIVE[sign_tone_next];
    end
  end

  // Y of the tone, zero where the training has no value. The multiplier
  // takes Y as it is and applies the sign and the conjugate itself, which
  // keeps the negation off the path from the FFT read data.
  always_comb begin
    y0_i = rd_data[15:0];
    y0_q = rd_data[31:16];
    y1_i = rd_data[47:32];
    y1_q = rd_data[63:48];
    if (!sign_used) begin
      y0_i = 16'sd0;
      y0_q = 16'sd0;
      y1_i = 16'sd0;
      y1_q = 16'sd0;
    end
  end

  // H = Y L for the estimate memories, saturated
  always_comb begin
    h0_i = sign_negative ? negate(y0_i) : y0_i;
    h0_q = sign_negative ? negate(y0_q) : y0_q;
    h1_i = sign_negative ? negate(y1_i) : y1_i;
    h1_q = sign_negative ? negate(y1_q) : y1_q;
  end

  // multiplier operands by pass and slot
  always_comb begin
    mul_square = 1'b0;
    mul_accumulate = 1'b0;
    mul_round = 2'd0;
    mul_negate = 1'b0;
    mul_conjugate = 1'b0;
    mul_x_i = loop_x_i;
    mul_x_q = loop_x_q;
    mul_y_i = loop_y_i;
    mul_y_q = loop_y_q;
    case (state)
      DATA: begin
        case (slot)
          2'd0: begin
            mul_round = 2'd2;
            mul_x_i = phasor_i;
            mul_x_q = phasor_q;
            mul_y_i = step_i;
            mul_y_q = step_q;
          end
          2'd1: begin
            mul_round = 2'd3;
            mul_x_i = v_i;
            mul_x_q = v_q;
            mul_y_i = phasor_i;
            mul_y_q = phasor_q;
          end
          2'd2: begin
            mul_round = 2'd1;
            mul_x_i = est0_rdata[47:32];
            mul_x_q = est0_rdata[63:48];
            mul_y_i = rd_data[15:0];
            mul_y_q = rd_data[31:16];
          end
          default: begin
            mul_accumulate = 1'b1;
            mul_x_i = est1_rdata[47:32];
            mul_x_q = est1_rdata[63:48];
            mul_y_i = rd_data[47:32];
            mul_y_q = rd_data[63:48];
          end
        endcase
      end
      TRAIN_FIRST: begin
        mul_square = 1'b1;
        mul_x_i = y0_i;
        mul_x_q = y0_q;
        mul_y_i = y1_i;
        mul_y_q = y1_q;
      end
      TRAIN_SECOND: begin
        mul_y_q = 16'sd0;
        mul_conjugate = 1'b1;
        if (count[0]) begin
          mul_negate = negative_hold;
          mul_x_i = h1_hold_i;
          mul_x_q = h1_hold_q;
          mul_y_i = 16'(r_hold);
        end else begin
          mul_negate = sign_negative;
          mul_x_i = y0_i;
          mul_x_q = y0_q;
          mul_y_i = 16'(est0_rdata[14:0]);
        end
      end
      default:
        mul_square = 1'b0;
    endcase
  end

  acq_equalizer_cmul u_cmul (
    .clk        (clk),
    .rst_n      (rst_n),
    .square     (mul_square),
    .accumulate (mul_accumulate),
    .round      (mul_round),
    .negate     (mul_negate),
    .conjugate  (mul_conjugate),
    .x_i        (mul_x_i),
    .x_q        (mul_x_q),
    .y_i        (mul_y_i),
    .y_q        (mul_y_q),
    .re         (mul_re),
    .im         (mul_im)
  );

  // both antennas combined, scaled to 1.0 = 2048
  always_ff @(posedge clk) begin
    if (state == DATA && slot == 2'd2) begin
      v_i <= limit16(34'(mul_re >>> 9));
      v_q <= limit16(34'(mul_im >>> 9));
    end
  end

  // phasor recursion, Q1.14
  assign next_i = 16'(mul_re >>> 14);
  assign next_q = 16'(mul_im >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_i <= UNITY;
      phasor_q <= 16'sd0;
      step_i <= UNITY;
      step_q <= 16'sd0;
    end else if (frame_start) begin
      phasor_i <= UNITY;
      phasor_q <= 16'sd0;
      step_i <= UNITY;
      step_q <= 16'sd0;
    end else begin
      if (state == DATA && slot == 2'd3 && period >= 6'd2) begin
        phasor_i <= next_i;
        phasor_q <= next_q;
      end
      if (start_load) begin
        phasor_i <= loop_phasor[15:0];
        phasor_q <= loop_phasor[31:16];
      end
      if (step_load) begin
        step_i <= loop_phasor[15:0];
        step_q <= loop_phasor[31:16];
      end
    end
  end

  // equalized tone in Q2.9
  assign z_i = limit12(34'(mul_re >>> 16));
  assign z_q = limit12(34'(mul_im >>> 16));

  // channel-state weight: the squares are exact up to 2047, and a larger
  // component saturates the weight anyway
  always_comb begin
    case (slot)
      2'd0: component = est1_rdata[15:0];
      2'd1: component = est1_rdata[31:16];
      2'd2: component = est0_rdata[15:0];
      default: component = est0_rdata[31:16];
    endcase
  end

  assign energy_total = 24'(energy) + 24'(square);

  always_ff @(posedge clk) begin
    if (component[15])
      magnitude <= (component < 16'hf801) ? 11'h7ff : 11'(-component);
    else
      magnitude <= (component > 16'h07ff) ? 11'h7ff : component[10:0];
    square <= magnitude * magnitude;
    if (slot == 2'd0)
      energy <= 23'(square);
    else
      energy <= energy_total[22:0];
    if (slot == 2'd3) begin
      csi_first <= (energy_total[23:21] != 3'd0) ? 8'hff : energy_total[20:13];
      csi <= csi_first;
    end
  end

  // tone words in ascending order, pilots to the phase loop
  assign tone_out = period - 6'd3;
  assign tone_enabled = tone_out != 6'd28 && (ngv || (tone_out >= 6'd2 && tone_out <= 6'd54));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
      record_dropped <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      record_dropped <= 1'b0;
      pilot_valid <= 1'b0;
      if (state == IDLE && eq_start && eq_kind[0]) begin
        out_valid <= out_ready;
        out_data <= eq_header;
        record_dropped <= ~out_ready;
      end
      if (state == DATA && slot == 2'd0 && period >= 6'd3) begin
        out_valid <= tone_enabled && !dropped;
        out_data <= {csi, z_q, z_i};
        pilot_valid <= tone_out == 6'd7 || tone_out == 6'd21 || tone_out == 6'd35 || tone_out == 6'd49;
      end
    end
  end

  // training, first pass: D = |H0|^2 + |H1|^2 and its reciprocal
  always_comb begin
    square_next = tone_square;
    if (state == IDLE)
      square_next = eq_kind[1] ? 6'd0 : 6'd2;
    else if (state == TRAIN_FIRST && rd_valid)
      square_next = tone_square + 6'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 4'd0;
      recip_valid <= 4'd0;
      tone_square <= 6'd0;
      bin_train <= 6'd0;
    end else begin
      square_valid <= {square_valid[2:0], state == TRAIN_FIRST && rd_valid};
      recip_valid <= {recip_valid[2:0], square_valid[3]};
      tone_square <= square_next;
      if (state == IDLE)
        bin_train <= eq_kind[1] ? tone_bin(6'd0) : tone_bin(6'd2);
      else if (state == TRAIN_FIRST && recip_valid[3])
        bin_train <= bin_train + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid[2])
      energy_sum <= mul_re[31:0] + mul_im[31:0];
  end

  acq_recip u_recip (
    .clk (clk),
    .d   (energy_sum),
    .r   (recip_r),
    .e   (recip_e)
  );

  // training, second pass: W = conj(H) r 2^(5 - e), 1.0 = 2^20
  assign shift = (e_shift > 5'd5) ? e_shift - 5'd5 : 5'd0;
  assign w_i = limit16(34'(mul_re >>> shift));
  assign w_q = limit16(34'(mul_im >>> shift));

  // Hold antenna 1 and the reciprocal for the odd cycle. Each estimate word
  // collects H from the odd read and W from the product, and the pins write
  // it in the next odd cycle.
  always_ff @(posedge clk) begin
    if (!count[0]) begin
      h1_hold_i <= y1_i;
      h1_hold_q <= y1_q;
      negative_hold <= sign_negative;
      r_hold <= est0_rdata[14:0];
      e_hold <= est0_rdata[19:15];
      e_shift <= e_hold;
    end
    if (state == TRAIN_FIRST && recip_valid[3])
      est0_wdata <= {44'd0, recip_e, recip_r};
    if (state == TRAIN_SECOND && count[0]) begin
      est0_wdata <= {w_q, w_i, h0_q, h0_i};
      est1_wdata[31:0] <= {h1_q, h1_i};
    end
    if (state == TRAIN_SECOND && !count[0])
      est1_wdata[63:32] <= {w_q, w_i};
  end

  // phase loop
  assign loop_start = state == IDLE && eq_start;

  acq_equalizer_loop u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .start          (loop_start),
    .training       (~eq_kind[0]),
    .symbol         (eq_symbol),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .pilot_valid    (pilot_valid),
    .pilot_data     (out_data[23:0]),
    .mul_free       (state == FINISH),
    .mul_x_i        (loop_x_i),
    .mul_x_q        (loop_x_q),
    .mul_y_i        (loop_y_i),
    .mul_y_q        (loop_y_q),
    .mul_re         (mul_re),
    .mul_im         (mul_im),
    .cordic_req     (cordic_req),
    .cordic_mode    (cordic_mode),
    .cordic_x       (cordic_x),
    .cordic_y       (cordic_y),
    .cordic_z       (cordic_z),
    .cordic_done    (cordic_done),
    .cordic_x_out   (cordic_x_out),
    .cordic_y_out   (cordic_y_out),
    .cordic_z_out   (cordic_z_out),
    .step_load      (step_load),
    .start_load     (start_load),
    .phasor         (loop_phasor),
    .done           (loop_done),
    .window_step    (window_step)
  );

  // completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_finished <= 1'b0;
      eq_done <= 1'b0;
      timing_step <= 2'b00;
    end else begin
      eq_done <= 1'b0;
      timing_step <= 2'b00;
      if (loop_start)
        loop_finished <= 1'b0;
      else if (loop_done)
        loop_finished <= 1'b1;
      if (state == FINISH && (loop_finished || loop_done)) begin
        eq_done <= 1'b1;
        timing_step <= window_step;
      end
    end
  end

endmodule
