// Long-training cross-correlator
module acq_xcorr #(
  parameter int CORR_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rot_valid,
  input  logic [63:0] rot_data,
  input  logic [15:0] rot_index,

  input  logic        search_en,
  input  logic [15:0] xc_threshold,

  output logic        ltf_found,
  output logic [15:0] ltf_end,
  output logic        fine_valid,
  output logic [19:0] fine_freq,

  // CORDIC port 1
  output logic        cordic_req,
  output logic        cordic_mode,
  output logic [23:0] cordic_x,
  output logic [23:0] cordic_y,
  output logic [15:0] cordic_z,
  input  logic        cordic_done,
  input  logic [15:0] cordic_z_out
);

  localparam int CYCLES = (128 + CORR_TAPS - 1) / CORR_TAPS;
  localparam int HALF_TAPS = (CORR_TAPS + 1) / 2;
  localparam int SUM_WIDTH = 4 + $clog2(HALF_TAPS);
  localparam int SPLIT = (64 + CORR_TAPS / 2) / CORR_TAPS;

  if (CORR_TAPS < 12 || CORR_TAPS > 32) begin : g_taps_check
    $error("CORR_TAPS must be 12 to 32");
  end

  // quantizer
  logic        code_valid;
  logic [19:0] code;
  logic [15:0] code_index;

  acq_xcorr_quant u_quant (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (rot_valid),
    .data       (rot_data),
    .code_valid (code_valid),
    .code       (code)
  );

  always_ff @(posedge clk)
    if (rot_valid)
      code_index <= rot_index;

  // compute cycles after each insert
  logic       compute;
  logic [3:0] cycle;
  logic [3:0] cycle_next;
  logic [6:0] filled;
  logic [15:0] compute_index;

  always_comb
    if (code_valid)
      cycle_next = '0;
    else if (compute)
      cycle_next = cycle + 4'd1;
    else
      cycle_next = cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      compute <= 1'b0;
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
      if (code_valid)
        compute <= 1'b1;
      else if (compute)
        compute <= cycle != 4'(CYCLES - 1);
    end

  // count samples until the history is full
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      filled <= '0;
    else if (code_valid && !filled[6])
      filled <= filled + 7'd1;

  always_ff @(posedge clk)
    if (code_valid)
      compute_index <= code_index;

  // history and tap products
  logic [6*CORR_TAPS-1:0] taps;
  logic [19:0]            lagged;
  logic                   part_valid;
  logic                   part_first;
  logic                   part_last;
  logic                   part_swap;
  logic signed [SUM_WIDTH-1:0] even_re;
  logic signed [SUM_WIDTH-1:0] even_im;
  logic signed [SUM_WIDTH-1:0] odd_re;
  logic signed [SUM_WIDTH-1:0] odd_im;

  acq_xcorr_history #(
    .TAPS (CORR_TAPS)
  ) u_history (
    .clk       (clk),
    .test_mode (test_mode),
    .insert    (code_valid),
    .rotate    (compute),
    .code      (code),
    .taps      (taps),
    .lagged    (lagged)
  );

  acq_xcorr_products #(
    .TAPS      (CORR_TAPS),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_products (
    .clk        (clk),
    .rst_n      (rst_n),
    .compute    (compute),
    .cycle      (cycle),
    .cycle_next (cycle_next),
    .taps       (taps),
    .part_valid (part_valid),
    .part_first (part_first),
    .part_last  (part_last),
    .part_swap  (part_swap),
    .even_re    (even_re),
    .even_im    (even_im),
    .odd_re     (odd_re),
    .odd_im     (odd_im)
  );

  // Lag products for the fine offset: each code times the conjugate of the
  // code 64 samples earlier, summed over both antennas into running sums
  // that wrap. Their difference between two samples is the sum over the
  // samples in between, which needs 19 bits. The products start once the
  // history holds 64 samples, so the sums never take an unwritten entry.
  logic [19:0]        lag_code;
  logic               lag_busy;
  logic [2:0]         lag_step;
  logic signed [5:0]  lag_now;
  logic signed [5:0]  lag_past;
  logic signed [11:0] lag_product;
  logic               lag_product_valid;
  logic               lag_product_im;
  logic               lag_product_negate;
  logic [18:0]        lag_re;
  logic [18:0]        lag_im;
  logic [37:0]        compute_lag;

  always_ff @(posedge clk)
    if (code_valid)
      lag_code <= lagged;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lag_busy <= 1'b0;
      lag_step <= '0;
    end else if (code_valid) begin
      lag_busy <= filled[6];
      lag_step <= '0;
    end else if (lag_busy) begin
      lag_busy <= lag_step != 3'd7;
      lag_step <= lag_step + 3'd1;
    end

  // per antenna (i,i) and (q,q) into re, then (q,i) and minus (i,q) into im
  logic [1:0] now_part;
  logic [1:0] past_part;

  assign now_part = {lag_step[2], lag_step[1] ^ lag_step[0]};
  assign past_part = {lag_step[2], lag_step[0]};
  assign lag_now = {code[5*now_part +: 5], 1'b1};
  assign lag_past = {lag_code[5*past_part +: 5], 1'b1};

  always_ff @(posedge clk)
    if (lag_busy)
      lag_product <= lag_now * lag_past;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lag_product_valid <= 1'b0;
      lag_product_im <= 1'b0;
      lag_product_negate <= 1'b0;
    end else begin
      lag_product_valid <= lag_busy;
      lag_product_im <= lag_step[1];
      lag_product_negate <= lag_step[1] & lag_step[0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lag_re <= '0;
      lag_im <= '0;
    end else if (lag_product_valid) begin
      if (lag_product_im)
        lag_im <= lag_im + (lag_product_negate ? -19'(lag_product) : 19'(lag_product));
      else
        lag_re <= lag_re + 19'(lag_product);
    end

  // Take the running sums with each sample before its own products, so the
  // difference between the first peak and the pair spans p1 to p1 + 63.
  always_ff @(posedge clk)
    if (code_valid)
      compute_lag <= {lag_im, lag_re};

  // accumulate both antennas
  logic signed [9:0] acc0_re;
  logic signed [9:0] acc0_im;
  logic signed [9:0] acc1_re;
  logic signed [9:0] acc1_im;
  logic signed [9:0] sum0_re;
  logic signed [9:0] sum0_im;
  logic signed [9:0] sum1_re;
  logic signed [9:0] sum1_im;

  assign sum0_re = (part_first ? 10'sd0 : acc0_re) + 10'(part_swap ? odd_re : even_re);
  assign sum0_im = (part_first ? 10'sd0 : acc0_im) + 10'(part_swap ? odd_im : even_im);
  assign sum1_re = (part_first ? 10'sd0 : acc1_re) + 10'(part_swap ? even_re : odd_re);
  assign sum1_im = (part_first ? 10'sd0 : acc1_im) + 10'(part_swap ? even_im : odd_im);

  always_ff @(posedge clk)
    if (part_valid) begin
      acc0_re <= sum0_re;
      acc0_im <= sum0_im;
      acc1_re <= sum1_re;
      acc1_im <= sum1_im;
    end

  // hold the finished correlation of one sample
  logic        result_valid;
  logic [77:0] result;
  logic [15:0] result_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= part_valid && part_last && filled[6];

  always_ff @(posedge clk)
    if (part_valid && part_last) begin
      result <= {compute_lag, sum1_im, sum1_re, sum0_im, sum0_re};
      result_index <= compute_index;
    end

  // Sum the magnitudes of the newest lags after the first SPLIT cycles, and
  // of the whole window at result_valid. The two never fall in one cycle at
  // the 12-cycle sample pace, so they share the adders.
  logic        part_split;
  logic [39:0] magnitude_parts;
  logic [11:0] magnitude;
  logic [11:0] newest_sum;
  logic [12:0] newest_limit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      part_split <= 1'b0;
    else
      part_split <= compute && cycle == 4'(SPLIT);

  assign magnitude_parts = result_valid ? result[39:0] : {acc1_im, acc1_re, acc0_im, acc0_re};

  // add the ones' complement magnitudes of the four parts
  always_comb begin
    magnitude = '0;
    for (int part = 0; part < 4; part++)
      magnitude = magnitude + 12'(magnitude_parts[10*part+8 -: 9] ^ {9{magnitude_parts[10*part+9]}});
  end

  always_ff @(posedge clk)
    if (part_valid && part_split)
      newest_sum <= magnitude;

  // A full period matches in both parts of the window, so its magnitude is
  // about twice that of the newest lags. The partial peak at the end of GI2
  // matches in the newest lags only.
  logic full_window;

  assign newest_limit = {1'b0, newest_sum} + 13'(newest_sum[11:1]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      full_window <= 1'b0;
    else if (result_valid)
      full_window <= {1'b0, magnitude} >= newest_limit;

  // multiplier: four squares per sample
  logic              square_busy;
  logic [1:0]        square_step;
  logic signed [9:0] operand_a;
  logic signed [9:0] operand_b;
  logic signed [19:0] product;

  logic [77:0] best_x;
  logic [77:0] cand_x;
  logic [77:0] pair_x;

  logic              square_busy_next;
  logic [1:0]        square_step_next;

  always_comb begin
    square_busy_next = square_busy;
    square_step_next = square_step;
    if (result_valid) begin
      square_busy_next = 1'b1;
      square_step_next = '0;
    end else if (square_busy) begin
      square_busy_next = square_step != 2'd3;
      square_step_next = square_step + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      square_busy <= 1'b0;
      square_step <= '0;
    end else begin
      square_busy <= square_busy_next;
      square_step <= square_step_next;
    end

  // Register the operands of the next step, so that the select stays off
  // the multiplier.
  always_ff @(posedge clk) begin
    operand_a <= result[10*square_step_next +: 10];
    operand_b <= result[10*square_step_next +: 10];
  end

  acq_xcorr_multiply u_multiply (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // track each product through the two multiplier stages
  logic [1:0] square_track;
  logic [1:0] square_first_track;
  logic [1:0] square_last_track;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      square_track <= '0;
      square_first_track <= '0;
      square_last_track <= '0;
    end else begin
      square_track <= {square_track[0], square_busy};
      square_first_track <= {square_first_track[0], square_step == 2'd0};
      square_last_track <= {square_last_track[0], square_step == 2'd3};
    end

  // metric of one sample
  logic        metric_valid;
  logic [19:0] metric;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      metric_valid <= 1'b0;
    else
      metric_valid <= square_track[1] && square_last_track[1];

  always_ff @(posedge clk)
    if (square_track[1])
      metric <= (square_first_track[1] ? 20'd0 : metric) + 20'(product);

  logic [15:0] metric_index;

  always_ff @(posedge clk)
    if (square_busy && square_step == 2'd0)
      metric_index <= result_index;

  // peak search, first step: compare
  logic        searching;
  logic        found;
  logic        step_compare;
  logic        step_update;
  logic        step_decide;
  logic        above;
  logic        above_best;
  logic        above_cand;
  logic [15:0] distance;

  logic        best_valid;
  logic        best_full;
  logic        cand_full;
  logic [19:0] best_m;
  logic [15:0] best_index;
  logic        cand_valid;
  logic [19:0] cand_m;
  logic [15:0] cand_index;
  logic [19:0] middle_m;

  assign searching = search_en && !found;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_compare <= 1'b0;
      step_update <= 1'b0;
      step_decide <= 1'b0;
    end else begin
      step_compare <= metric_valid && searching;
      step_update <= step_compare && searching;
      step_decide <= step_update && searching;
    end

  always_ff @(posedge clk)
    if (metric_valid) begin
      above <= metric >= {xc_threshold, 4'd0};
      above_best <= metric > best_m;
      above_cand <= metric > cand_m;
      distance <= metric_index - best_index;
    end

  // second step: update the first and second peak
  // The update reads result, metric and metric_index ten cycles after
  // result was written, two cycles before the next sample can overwrite
  // result at the 12-cycle sample pace.
  logic in_window;
  logic at_middle;
  logic at_end;
  logic past_end;

  assign in_window = best_valid && distance >= 16'd63 && distance <= 16'd65;
  assign at_middle = best_valid && distance == 16'd32;
  assign at_end = best_valid && distance == 16'd65;
  assign past_end = best_valid && distance > 16'd65;

  logic decide_end;
  logic accept;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_full <= 1'b0;
      cand_valid <= 1'b0;
      cand_full <= 1'b0;
      decide_end <= 1'b0;
    end else if (!search_en) begin
      best_valid <= 1'b0;
      cand_valid <= 1'b0;
      decide_end <= 1'b0;
    end else if (step_update) begin
      decide_end <= at_end;
      if (in_window) begin
        if (above && (!cand_valid || above_cand)) begin
          cand_valid <= 1'b1;
          cand_full <= full_window;
        end
      end else if (above && (!best_valid || above_best)) begin
        best_valid <= 1'b1;
        best_full <= full_window;
        cand_valid <= 1'b0;
      end else if (past_end) begin
        best_valid <= 1'b0;
      end
    end else if (step_decide && decide_end && !accept) begin
      best_valid <= cand_valid;
      best_full <= cand_full;
      cand_valid <= 1'b0;
    end

  // The offset takes X exactly 64 samples after the first peak. The second
  // peak may lie 63 or 65 samples after it, and a pair at another spacing
  // gives a wrong angle.
  always_ff @(posedge clk)
    if (step_update && best_valid && distance == 16'd64)
      pair_x <= result;

  always_ff @(posedge clk)
    if (step_update) begin
      if (at_middle)
        middle_m <= metric;
      if (in_window) begin
        if (above && (!cand_valid || above_cand)) begin
          cand_m <= metric;
          cand_index <= metric_index;
          cand_x <= result;
        end
      end else if (above && (!best_valid || above_best)) begin
        best_m <= metric;
        best_index <= metric_index;
        best_x <= result;
      end
    end else if (step_decide && decide_end && !accept && cand_valid) begin
      best_m <= cand_m;
      best_index <= cand_index;
      best_x <= cand_x;
    end

  // third step: accept when the first peak spans a full period, is at least
  // half of the second, and the metric halfway between them is below half of
  // the first
  assign accept = step_decide && decide_end && cand_valid && best_full
                  && {best_m, 1'b0} >= {1'b0, cand_m}
                  && {middle_m, 1'b0} < {1'b0, best_m};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      found <= 1'b0;
      ltf_found <= 1'b0;
    end else begin
      ltf_found <= accept && search_en;
      if (!search_en)
        found <= 1'b0;
      else if (accept)
        found <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ltf_end <= '0;
    else if (accept)
      ltf_end <= cand_index;

  // The offset is the angle of the lag products summed from the first peak
  // to the sample before the pair.
  logic [18:0] fine_re;
  logic [18:0] fine_im;

  always_ff @(posedge clk)
    if (accept && search_en) begin
      fine_re <= pair_x[58:40] - best_x[58:40];
      fine_im <= pair_x[77:59] - best_x[77:59];
    end

  // vector the offset on the CORDIC
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cordic_req <= 1'b0;
    else if (accept && search_en)
      cordic_req <= 1'b1;
    else if (cordic_done)
      cordic_req <= 1'b0;

  assign cordic_mode = 1'b0;
  assign cordic_x = 24'(signed'(fine_re));
  assign cordic_y = 24'(signed'(fine_im));
  assign cordic_z = '0;

  // The angle spans 2 pi in 2^16 and the lag is 64 samples, so the offset
  // per sample in NCO units (2 pi = 2^20) is the angle divided by 4.
  logic signed [16:0] angle_rounded;

  assign angle_rounded = 17'(signed'(cordic_z_out)) + 17'sd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fine_valid <= 1'b0;
      fine_freq <= '0;
    end else begin
      fine_valid <= cordic_req && cordic_done;
      if (cordic_req && cordic_done)
        fine_freq <= 20'(angle_rounded >>> 2);
    end

endmodule
