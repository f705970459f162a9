// Carrier derotator
module acq_derotator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic [15:0] smp_index,

  input  logic        nco_clear,
  input  logic        coarse_set,
  input  logic [19:0] coarse_freq,
  input  logic        fine_set,
  input  logic [19:0] fine_freq,
  input  logic [15:0] fine_ref,

  input  logic        rep_start,
  input  logic [15:0] rep_index,
  input  logic        rep_valid,
  input  logic [63:0] rep_data,

  output logic        rot_valid,
  output logic [63:0] rot_data,
  output logic [15:0] rot_index,
  output logic        rep_out_valid,
  output logic [63:0] rep_out_data
);

  // Operands at phase 0: c = 2^14, d - c = -2^14, c + d = 2^14. Each
  // field is a 15-bit magnitude with its sign above it.
  localparam logic [47:0] TRIG_ZERO = {1'b0, 15'd16384, 1'b1, 15'd16384, 1'b0, 15'd16384};

  // frequencies, nco_clear wins over a set in the same cycle
  logic [19:0] coarse;
  logic [19:0] fine;
  logic [15:0] reference;
  logic [19:0] coarse_next;
  logic [19:0] fine_next;

  assign coarse_next = nco_clear ? 20'd0 : (coarse_set ? coarse_freq : coarse);
  assign fine_next = nco_clear ? 20'd0 : (fine_set ? fine_freq : fine);

  // The advance after a sample is added in the next cycle from step, so
  // that no input reaches the phase adder. The clear acts after the adder.
  logic [19:0] step;
  logic [19:0] step_sum;

  assign step_sum = (coarse_set ? coarse_freq : coarse) + (fine_set ? fine_freq : fine);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      coarse <= '0;
      fine <= '0;
      step <= '0;
      reference <= '0;
    end else begin
      coarse <= coarse_next;
      fine <= fine_next;
      step <= nco_clear ? 20'd0 : step_sum;
      if (fine_set)
        reference <= fine_ref;
    end

  // phase products of the fine jump and of the replay start
  logic        fine_start;
  logic        jump_done;
  logic [19:0] jump;
  logic [19:0] jump_frequency;
  logic        replay_done;
  logic [19:0] replay_start_phase;
  logic [19:0] replay_step;
  logic [15:0] replay_distance;

  // both distances are formed before fine_set picks one
  assign replay_distance = fine_set ? rep_index - fine_ref : rep_index - reference;

  assign fine_start = fine_set & ~nco_clear;

  acq_derotator_jump u_fine_jump (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (fine_start),
    .frequency (fine_freq),
    .distance  (smp_index - fine_ref),
    .done      (jump_done),
    .product   (jump),
    .step      (jump_frequency)
  );

  acq_derotator_jump u_replay_jump (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (rep_start),
    .frequency (fine_next),
    .distance  (replay_distance),
    .done      (replay_done),
    .product   (replay_start_phase),
    .step      (replay_step)
  );

  // Live samples: one may wait in the buffer with its own phase. A sample
  // presented with fine_set or while the jump is computed owes the jump,
  // which is added to its phase when the product is ready.
  logic [19:0] live_phase;
  logic        advance_pending;
  logic        live_full;
  logic        live_owed;
  logic [47:0] live_data;
  logic [19:0] live_data_phase;
  logic        jump_pending;
  logic        jump_to_phase;
  logic        jump_ready;
  logic        jump_apply;
  logic [19:0] present_phase;
  logic        present_owed;
  logic [19:0] live_head_phase;
  logic        live_head_owed;
  logic        live_waiting;
  logic        live_issue;
  logic        live_bypass;

  assign present_phase = nco_clear ? 20'd0 : live_phase;
  assign present_owed = fine_start | (jump_pending & jump_to_phase & ~nco_clear);
  assign jump_apply = jump_ready & ~smp_valid & ~advance_pending;

  assign live_waiting = live_full | smp_valid;
  assign live_head_phase = live_full ? live_data_phase : present_phase;
  assign live_head_owed = live_full ? live_owed : (smp_valid ? present_owed : jump_pending & jump_to_phase);
  assign live_bypass = live_issue & ~live_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      live_phase <= '0;
      advance_pending <= 1'b0;
      live_full <= 1'b0;
      live_owed <= 1'b0;
      live_data_phase <= '0;
      jump_pending <= 1'b0;
      jump_to_phase <= 1'b0;
      jump_ready <= 1'b0;
    end else begin
      // advance after each presented sample, add the jump once
      if (smp_valid)
        live_phase <= present_phase;
      else if (nco_clear)
        live_phase <= '0;
      else if (advance_pending)
        live_phase <= live_phase + step;
      else if (jump_apply && jump_to_phase)
        live_phase <= live_phase + jump;

      advance_pending <= smp_valid;

      if (fine_start) begin
        jump_pending <= 1'b1;
        jump_to_phase <= 1'b1;
      end else if (jump_apply) begin
        jump_pending <= 1'b0;
        jump_to_phase <= 1'b0;
      end else if (nco_clear) begin
        jump_to_phase <= 1'b0;
      end

      if (fine_start)
        jump_ready <= 1'b0;
      else if (jump_done)
        jump_ready <= 1'b1;
      else if (jump_apply)
        jump_ready <= 1'b0;

      // buffer, written by a sample that does not start at once
      if (smp_valid && !live_bypass) begin
        live_full <= 1'b1;
        live_data_phase <= present_phase;
        live_owed <= present_owed;
      end else if (live_issue) begin
        live_full <= 1'b0;
      end else if (jump_apply && live_owed) begin
        live_data_phase <= live_data_phase + jump;
        live_owed <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (smp_valid && !live_bypass)
      live_data <= smp_data;

  // Count live outputs for the output index. Both this unit and the sample
  // index leave reset together, so the count equals smp_index less the live
  // samples presented and not yet out, without a path from smp_index.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rot_index <= 16'd0;
    else if (rot_valid)
      rot_index <= rot_index + 16'd1;

  // Replay samples: phase of the next one to start and of the one after
  logic [19:0] replay_phase;
  logic [19:0] replay_after;
  logic        rep_full;
  logic [63:0] rep_buffer;
  logic        replay_issue;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      replay_phase <= '0;
      replay_after <= '0;
      rep_full <= 1'b0;
    end else begin
      if (replay_done) begin
        replay_phase <= replay_start_phase;
        replay_after <= replay_start_phase + replay_step;
      end else if (replay_issue) begin
        replay_phase <= replay_after;
        replay_after <= replay_after + replay_step;
      end

      if (rep_valid)
        rep_full <= 1'b1;
      else if (replay_issue)
        rep_full <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rep_valid)
      rep_buffer <= rep_data;

  // Operand registers of both paths and their phase tags. The shared
  // table pipeline takes one request a cycle and writes the operands four
  // cycles later. Its last stage also feeds the issuing sample directly,
  // so a path may start in that cycle. A path starts a sample only when
  // its last request was for the phase it needs and no request of its own
  // is in an earlier stage.
  logic [47:0] live_trig;
  logic [19:0] live_tag;
  logic [47:0] replay_trig;
  logic [19:0] table_phase;
  logic [47:0] table_trig;
  logic        live_request;
  logic        replay_next_request;
  logic        replay_request;
  logic [2:0]  table_valid;
  logic [2:0]  table_live;
  logic        live_early;
  logic        replay_early;
  logic        live_in_flight;
  logic        replay_in_flight;
  logic        live_ready;
  logic        replay_ready;

  assign live_early = (table_valid[0] & table_live[0]) | (table_valid[1] & table_live[1]);
  assign replay_early = (table_valid[0] & ~table_live[0]) | (table_valid[1] & ~table_live[1]);
  assign live_in_flight = live_early | (table_valid[2] & table_live[2]);
  assign replay_in_flight = replay_early | (table_valid[2] & ~table_live[2]);

  // Compare the tag with each source of the head phase in parallel, so
  // that only the final select waits for live_full and nco_clear.
  logic live_match;

  assign live_match = live_full ? live_tag == live_data_phase : (nco_clear ? live_tag == '0 : live_tag == live_phase);

  // The replay phase moves only at the replay start and at each replay
  // issue, so a flag stands in for its tag.
  logic replay_match;

  assign live_ready = live_match && !live_early && !live_head_owed;
  assign replay_ready = replay_match && !replay_early && !replay_done;

  // live first, then the replay sample after the one starting now
  assign live_request = !live_in_flight && !live_head_owed && !live_match;
  assign replay_next_request = !live_request && replay_issue;
  assign replay_request = !live_request && !replay_issue && !replay_in_flight && !replay_done && !replay_match;

  always_comb
    if (live_request)
      table_phase = live_head_phase;
    else if (replay_next_request)
      table_phase = replay_after;
    else
      table_phase = replay_phase;

  acq_derotator_sincos u_sincos (
    .clk   (clk),
    .phase (table_phase),
    .trig  (table_trig)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_valid <= '0;
      table_live <= '0;
      live_tag <= '0;
      replay_match <= 1'b1;
      live_trig <= TRIG_ZERO;
      replay_trig <= TRIG_ZERO;
    end else begin
      table_valid <= {table_valid[1:0], live_request | replay_next_request | replay_request};
      table_live <= {table_live[1:0], live_request};
      if (live_request)
        live_tag <= live_head_phase;
      if (replay_done)
        replay_match <= 1'b0;
      else if (replay_next_request || replay_request)
        replay_match <= 1'b1;
      else if (replay_issue)
        replay_match <= 1'b0;
      if (table_valid[2] && table_live[2])
        live_trig <= table_trig;
      if (table_valid[2] && !table_live[2])
        replay_trig <= table_trig;
    end

  // Issue: a sample takes both multipliers for three cycles, live first.
  // Products per antenna with c = cos(phi), d = -sin(phi):
  // k1 = c(a + b), k2 = a(d - c), k3 = b(c + d), re = k1 - k3, im = k1 + k2.
  logic [1:0]  slot;
  logic        slot_live;
  logic        issue;
  logic        live_select;
  logic        in_service_live;

  assign live_select = live_waiting && live_ready;
  assign live_issue = slot == 2'd0 && live_select;
  assign replay_issue = slot == 2'd0 && !live_issue && rep_full && replay_ready;
  assign issue = live_issue | replay_issue;
  assign in_service_live = slot == 2'd0 ? live_select : slot_live;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot <= 2'd0;
      slot_live <= 1'b0;
    end else begin
      if (issue) begin
        slot <= 2'd1;
        slot_live <= live_issue;
      end else if (slot == 2'd1) begin
        slot <= 2'd2;
      end else begin
        slot <= 2'd0;
      end
    end

  // Sample at issue, live parts scaled by 8. In slot 0 the operand and
  // hold registers load the candidate whether or not it issues, which
  // keeps the issue decision off their select lines.
  logic [63:0] live_word;
  logic [63:0] source;
  logic [47:0] live_source;

  assign live_source = live_full ? live_data : smp_data;

  for (genvar part = 0; part < 4; part++) begin : g_scale
    assign live_word[16*part +: 16] = {live_source[12*part+11], live_source[12*part +: 12], 3'b000};
  end

  assign source = live_select ? live_word : rep_buffer;

  // Operand registers in front of the multipliers. The issue decision
  // only selects what they load, so no compare reaches a multiplier.
  logic [16:0] operand_a;
  logic [15:0] operand_b;
  logic [15:0] operand_trig_a;
  logic [15:0] operand_trig_b;
  logic        operand_round;
  logic [15:0] hold_a1;
  logic [15:0] hold_b1;
  logic [16:0] pair_sum;

  // a0 sum in slot 1 from the phase 0 operands, a1 sum in slot 2
  assign pair_sum = 17'(signed'(operand_b)) + (slot == 2'd1 ? operand_a : 17'(signed'(hold_b1)));

  logic [47:0] trig;
  logic [47:0] issue_trig;
  logic        issue_bypass;
  logic [16:0] data_a;
  logic [15:0] data_b;
  logic [15:0] trig_a;
  logic [15:0] trig_b;

  assign trig = in_service_live ? live_trig : replay_trig;
  assign issue_bypass = table_valid[2] && table_live[2] == live_select;
  assign issue_trig = issue_bypass ? table_trig : trig;

  always_comb
    if (slot == 2'd0) begin
      data_a = 17'(signed'(source[15:0]));
      data_b = source[31:16];
      trig_a = issue_trig[31:16];
      trig_b = issue_trig[47:32];
    end else if (slot == 2'd1) begin
      data_a = pair_sum;
      data_b = hold_a1;
      trig_a = trig[15:0];
      trig_b = trig[31:16];
    end else begin
      data_a = pair_sum;
      data_b = hold_b1;
      trig_a = trig[15:0];
      trig_b = trig[47:32];
    end

  always_ff @(posedge clk) begin
    if (slot == 2'd0) begin
      hold_a1 <= source[47:32];
      hold_b1 <= source[63:48];
    end
    operand_a <= data_a;
    operand_b <= data_b;
    operand_trig_a <= trig_a;
    operand_trig_b <= trig_b;
    operand_round <= slot != 2'd0;
  end

  logic [22:0] product_a;
  logic [22:0] product_b;

  acq_derotator_multiply u_multiply_a (
    .clk       (clk),
    .data      (operand_a),
    .magnitude (operand_trig_a[14:0]),
    .negate    (operand_trig_a[15]),
    .round     (operand_round),
    .product   (product_a)
  );

  acq_derotator_multiply u_multiply_b (
    .clk       (clk),
    .data      (17'(signed'(operand_b))),
    .magnitude (operand_trig_b[14:0]),
    .negate    (operand_trig_b[15]),
    .round     (1'b0),
    .product   (product_b)
  );

  // Products leave three cycles after issue, phase 0 first. The path
  // flag follows the slots, so it is three cycles behind as well.
  logic [4:0] issued;
  logic [2:0] stage_live;
  logic       combine_first;
  logic       combine_second;
  logic       combine_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issued <= '0;
      stage_live <= '0;
    end else begin
      issued <= {issued[3:0], issue};
      stage_live <= {stage_live[1:0], in_service_live};
    end

  assign combine_first = issued[2];
  assign combine_second = issued[3];
  assign combine_last = issued[4];

  // Combine: phase 0 products wait, phase 1 gives antenna 0, phase 2
  // antenna 1.
  logic [22:0] hold_first;
  logic [22:0] hold_second;
  logic [22:0] imaginary;
  logic [22:0] real_part;

  assign imaginary = product_a + hold_first;
  assign real_part = product_a - (combine_last ? product_b : hold_second);

  always_ff @(posedge clk)
    if (combine_first) begin
      hold_first <= product_a;
      hold_second <= product_b;
    end else if (combine_second) begin
      hold_first <= product_b;
    end

  // round at 2^14, saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [22:0] value);
    if (value[22:20] == 3'b000 || value[22:20] == 3'b111)
      saturate = value[20:5];
    else if (value[22])
      saturate = 16'h8000;
    else
      saturate = 16'h7fff;
  endfunction

  // one output register serves both paths
  logic [63:0] out_data;

  always_ff @(posedge clk)
    if (combine_second)
      out_data[31:0] <= {saturate(imaginary), saturate(real_part)};
    else if (combine_last)
      out_data[63:32] <= {saturate(imaginary), saturate(real_part)};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rep_out_valid <= 1'b0;
    end else begin
      rot_valid <= combine_last & stage_live[2];
      rep_out_valid <= combine_last & ~stage_live[2];
    end

  assign rot_data = out_data;
  assign rep_out_data = out_data;

endmodule
