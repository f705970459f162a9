// Derotator unit testbench
`timescale 1ns / 1ps

module acq_derotator_tb;

  localparam real PI = 3.14159265358979323846;
  localparam real TOLERANCE = 3.0;
  localparam int LIVE_LATENCY = 8;
  localparam int LIVE_LATENCY_JUMP = 17;
  localparam int REPLAY_LATENCY = 11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic [15:0] smp_index = '0;
  logic        nco_clear = 1'b0;
  logic        coarse_set = 1'b0;
  logic [19:0] coarse_freq = '0;
  logic        fine_set = 1'b0;
  logic [19:0] fine_freq = '0;
  logic [15:0] fine_ref = '0;
  logic        rep_start = 1'b0;
  logic [15:0] rep_index = '0;
  logic        rep_valid = 1'b0;
  logic [63:0] rep_data = '0;
  logic        rot_valid;
  logic [63:0] rot_data;
  logic [15:0] rot_index;
  logic        rep_out_valid;
  logic [63:0] rep_out_data;

  acq_derotator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_index     (smp_index),
    .nco_clear     (nco_clear),
    .coarse_set    (coarse_set),
    .coarse_freq   (coarse_freq),
    .fine_set      (fine_set),
    .fine_freq     (fine_freq),
    .fine_ref      (fine_ref),
    .rep_start     (rep_start),
    .rep_index     (rep_index),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .rot_valid     (rot_valid),
    .rot_data      (rot_data),
    .rot_index     (rot_index),
    .rep_out_valid (rep_out_valid),
    .rep_out_data  (rep_out_data)
  );

  always #3.65 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  real worst_live = 0.0;
  real worst_replay = 0.0;
  int worst_live_latency = 0;
  int worst_jump_latency = 0;
  int worst_replay_latency = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // reference NCO, 2 pi = 2^20
  int ref_phase = 0;
  int ref_coarse = 0;
  int ref_fine = 0;
  int ref_reference = 0;
  int ref_replay = 0;
  int ref_replay_step = 0;
  int last_fine_cycle = -100;
  int last_clear_cycle = -100;

  function automatic int wrap20(input longint value);
    return int'(value & 64'hfffff);
  endfunction

  function automatic int sext16(input int value);
    return (value & 16'h8000) != 0 ? (value & 16'hffff) - 65536 : (value & 16'hffff);
  endfunction

  // expected outputs in order, per path
  real expect_live [$][4];
  int  expect_live_index [$];
  int  live_cycle [$];
  bit  live_slow [$];
  real expect_replay [$][4];
  int  replay_cycle [$];

  task automatic rotate(input int xi [4], input int phase, input real gain, output real result [4]);
    real angle;
    angle = 2.0 * PI * real'(phase) / 1048576.0;
    for (int a = 0; a < 2; a++) begin
      real re;
      real im;
      re = gain * (real'(xi[2*a]) * $cos(angle) + real'(xi[2*a+1]) * $sin(angle));
      im = gain * (real'(xi[2*a+1]) * $cos(angle) - real'(xi[2*a]) * $sin(angle));
      result[2*a] = re > 32767.0 ? 32767.0 : (re < -32768.0 ? -32768.0 : re);
      result[2*a+1] = im > 32767.0 ? 32767.0 : (im < -32768.0 ? -32768.0 : im);
    end
  endtask

  // Cycle stimulus. Each call drives one cycle and updates the reference
  // in the order the unit applies the pulses: nco_clear, then the sets and
  // the jump, then the sample.
  typedef struct packed {
    bit live;
    bit replay;
    bit coarse;
    int coarse_value;
    bit fine;
    int fine_value;
    int fine_reference;
    bit clear;
    bit start;
    int start_index;
  } stimulus_t;

  function automatic stimulus_t quiet();
    stimulus_t s;
    s.live = 1'b0;
    s.replay = 1'b0;
    s.coarse = 1'b0;
    s.coarse_value = 0;
    s.fine = 1'b0;
    s.fine_value = 0;
    s.fine_reference = 0;
    s.clear = 1'b0;
    s.start = 1'b0;
    s.start_index = 0;
    return s;
  endfunction

  int replay_amplitude = 30000;
  int reset_at = -100;
  int last_live = -100;
  int last_replay = -100;
  bit in_reset;

  task automatic drive(input stimulus_t s);
    int xi [4];
    real result [4];
    int index;

    index = int'(smp_index);
    in_reset = cycle == reset_at || cycle == reset_at + 1;
    rst_n <= !in_reset;
    smp_valid <= s.live;
    rep_valid <= s.replay;
    coarse_set <= s.coarse;
    coarse_freq <= 20'(s.coarse_value);
    fine_set <= s.fine;
    fine_freq <= 20'(s.fine_value);
    fine_ref <= 16'(s.fine_reference);
    nco_clear <= s.clear;
    rep_start <= s.start;
    rep_index <= 16'(s.start_index);

    if (!in_reset) begin
      if (s.clear) begin
        ref_phase = 0;
        ref_coarse = 0;
        ref_fine = 0;
        last_clear_cycle = cycle;
      end else begin
        if (s.coarse)
          ref_coarse = s.coarse_value & 20'hfffff;
        if (s.fine) begin
          ref_fine = s.fine_value & 20'hfffff;
          ref_phase = wrap20(longint'(ref_phase) + longint'(ref_fine) * sext16(index - s.fine_reference));
          last_fine_cycle = cycle;
        end
      end
      if (s.fine)
        ref_reference = s.fine_reference & 16'hffff;
      if (s.start) begin
        ref_replay_step = ref_fine;
        ref_replay = wrap20(longint'(ref_fine) * sext16(s.start_index - ref_reference));
      end
    end

    if (s.live) begin
      check(cycle - last_live >= 12, "bench keeps live samples 12 cycles apart");
      last_live = cycle;
      for (int k = 0; k < 4; k++)
        xi[k] = $urandom_range(0, 4095) - 2048;
      smp_data <= {12'(xi[3]), 12'(xi[2]), 12'(xi[1]), 12'(xi[0])};
      if (!in_reset) begin
        rotate(xi, ref_phase, 8.0, result);
        expect_live.push_back(result);
        expect_live_index.push_back(index);
        live_cycle.push_back(cycle);
        live_slow.push_back(cycle - last_fine_cycle < 12 || cycle - last_clear_cycle < 12);
        ref_phase = wrap20(longint'(ref_phase) + ref_coarse + ref_fine);
      end
    end

    if (s.replay) begin
      check(cycle - last_replay >= 4, "bench keeps replay samples 4 cycles apart");
      last_replay = cycle;
      for (int k = 0; k < 4; k++)
        xi[k] = $urandom_range(0, 2 * replay_amplitude) - replay_amplitude;
      rep_data <= {16'(xi[3]), 16'(xi[2]), 16'(xi[1]), 16'(xi[0])};
      if (!in_reset) begin
        rotate(xi, ref_replay, 1.0, result);
        expect_replay.push_back(result);
        replay_cycle.push_back(cycle);
        ref_replay = wrap20(longint'(ref_replay) + ref_replay_step);
      end
    end

    @(posedge clk);
    cycle++;
    // a reset loses every sample in flight and the whole NCO state
    if (in_reset) begin
      check(!rot_valid && !rep_out_valid, "no output in reset");
      expect_live.delete();
      expect_live_index.delete();
      live_cycle.delete();
      live_slow.delete();
      expect_replay.delete();
      replay_cycle.delete();
      ref_phase = 0;
      ref_coarse = 0;
      ref_fine = 0;
      ref_reference = 0;
      ref_replay = 0;
      ref_replay_step = 0;
    end
    if (in_reset)
      smp_index <= '0;
    else if (s.live)
      smp_index <= smp_index + 16'd1;
    smp_valid <= 1'b0;
    rep_valid <= 1'b0;
    coarse_set <= 1'b0;
    fine_set <= 1'b0;
    nco_clear <= 1'b0;
    rep_start <= 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count)
      drive(quiet());
  endtask

  // idle until a live sample may come in the cycle after the call
  task automatic live_gap(input int ahead);
    while (cycle + ahead - last_live < 12)
      drive(quiet());
  endtask

  // compare every output as it leaves
  function automatic real lane_error(input logic [63:0] word, input real result [4]);
    real worst;
    worst = 0.0;
    for (int k = 0; k < 4; k++) begin
      real error;
      error = real'($signed(word[16*k +: 16])) - result[k];
      if (error < 0.0)
        error = -error;
      if (error > worst)
        worst = error;
    end
    return worst;
  endfunction

  always @(posedge clk) begin
    if (rot_valid) begin
      real error;
      int latency;
      if (expect_live.size() == 0) begin
        check(1'b0, "unexpected rot_valid");
      end else begin
        error = lane_error(rot_data, expect_live[0]);
        latency = cycle - live_cycle[0];
        if (error > worst_live)
          worst_live = error;
        if (live_slow[0] && latency > worst_jump_latency)
          worst_jump_latency = latency;
        if (!live_slow[0] && latency > worst_live_latency)
          worst_live_latency = latency;
        check(error <= TOLERANCE, $sformatf("live sample %0d error %f", expect_live_index[0], error));
        check(int'(rot_index) == expect_live_index[0],
              $sformatf("rot_index %0d, expected %0d", rot_index, expect_live_index[0]));
        check(latency <= (live_slow[0] ? LIVE_LATENCY_JUMP : LIVE_LATENCY),
              $sformatf("live sample %0d latency %0d", expect_live_index[0], latency));
        void'(expect_live.pop_front());
        void'(expect_live_index.pop_front());
        void'(live_cycle.pop_front());
        void'(live_slow.pop_front());
      end
    end
    if (rep_out_valid) begin
      real error;
      int latency;
      if (expect_replay.size() == 0) begin
        check(1'b0, "unexpected rep_out_valid");
      end else begin
        error = lane_error(rep_out_data, expect_replay[0]);
        latency = cycle - replay_cycle[0];
        if (error > worst_replay)
          worst_replay = error;
        if (latency > worst_replay_latency)
          worst_replay_latency = latency;
        check(error <= TOLERANCE, $sformatf("replay error %f", error));
        check(latency <= REPLAY_LATENCY, $sformatf("replay latency %0d", latency));
        void'(expect_replay.pop_front());
        void'(replay_cycle.pop_front());
      end
    end
  end

  // live samples 12 to 16 cycles apart
  task automatic live_run(input int count);
    stimulus_t s;
    for (int n = 0; n < count; n++) begin
      live_gap(0);
      s = quiet();
      s.live = 1'b1;
      drive(s);
      idle($urandom_range(11, 15));
    end
  endtask

  task automatic set_coarse(input int value);
    stimulus_t s;
    s = quiet();
    s.coarse = 1'b1;
    s.coarse_value = value;
    drive(s);
  endtask

  task automatic drain();
    idle(30);
    check(expect_live.size() == 0, "every live sample came out");
    check(expect_replay.size() == 0, "every replay sample came out");
  endtask

  // fine_set at a given offset from a live sample (negative: before it)
  task automatic fine_against_live(input int offset, input int value, input int back);
    stimulus_t s;
    int first;
    first = offset < 0 ? -offset : 0;
    live_gap(first);
    for (int k = 0; k < 14 + first; k++) begin
      s = quiet();
      s.live = k == first;
      if (k == first + offset) begin
        s.fine = 1'b1;
        s.fine_value = value;
        s.fine_reference = int'(smp_index) - back;
      end
      drive(s);
    end
    live_run(3);
  endtask

  // Replay of count samples, one every 4 to 7 cycles, against live
  // samples 12 to 15 cycles apart at a random offset. With tight set, both
  // run at their limits.
  task automatic replay_run(input int count, input bit tight);
    stimulus_t s;
    int next_live;
    int next_replay;
    int sent;
    int start_offset;

    // rep_start only when the previous replay has left
    while (expect_replay.size() != 0)
      drive(quiet());
    s = quiet();
    s.start = 1'b1;
    s.start_index = int'(fine_ref) - 131 + 32 + $urandom_range(0, 20);
    drive(s);
    start_offset = 10 + $urandom_range(0, 4);
    next_replay = start_offset;
    next_live = $urandom_range(0, 15);
    if (next_live < last_live + 12 - cycle)
      next_live = last_live + 12 - cycle;
    sent = 0;
    for (int k = 0; sent < count; k++) begin
      s = quiet();
      if (k == next_live) begin
        s.live = 1'b1;
        next_live = k + (tight ? 12 : $urandom_range(12, 15));
      end
      if (k == next_replay) begin
        s.replay = 1'b1;
        sent++;
        next_replay = k + (tight ? 4 : $urandom_range(4, 7));
      end
      drive(s);
    end
  endtask

  initial begin
    stimulus_t s;

    reset_at = 0;
    idle(3);
    idle(2);

    $display("live samples, no offset");
    live_run(20);

    $display("coarse offset, 40 samples");
    set_coarse(10486);
    live_run(40);

    $display("coarse_set in every cycle position against a live sample");
    for (int offset = -2; offset <= 13; offset++) begin
      live_gap(2);
      for (int k = 0; k < 16; k++) begin
        s = quiet();
        s.live = k == 2;
        if (k == 2 + offset) begin
          s.coarse = 1'b1;
          s.coarse_value = $urandom_range(0, 1048575);
        end
        drive(s);
      end
      live_run(2);
    end

    $display("fine_set in every cycle position against a live sample");
    for (int offset = -3; offset <= 14; offset++) begin
      fine_against_live(offset, $urandom_range(0, 40000) - 20000, $urandom_range(0, 300));
      fine_against_live(offset, $urandom_range(0, 1048575), -int'($urandom_range(0, 40)));
    end

    $display("fine_set with distant references of both signs");
    fine_against_live(0, 777, 30000);
    fine_against_live(5, -1234, -30000);

    $display("replay one every 4 cycles against live samples every 12");
    s = quiet();
    s.fine = 1'b1;
    s.fine_value = 2345;
    s.fine_reference = int'(smp_index) - 90;
    drive(s);
    idle(2);
    for (int trial = 0; trial < 12; trial++) begin
      replay_run(64, 1'b1);
      drain();
    end

    $display("replay with a zero fine offset, one every 4 cycles");
    s = quiet();
    s.fine = 1'b1;
    s.fine_value = 0;
    s.fine_reference = int'(smp_index) - 40;
    drive(s);
    idle(2);
    for (int trial = 0; trial < 4; trial++) begin
      replay_run(64, 1'b1);
      drain();
    end

    $display("replay at random spacing and offsets, fine_set during it");
    for (int trial = 0; trial < 12; trial++) begin
      replay_run(40, 1'b0);
      s = quiet();
      s.fine = 1'b1;
      s.fine_value = $urandom_range(0, 40000) - 20000;
      s.fine_reference = int'(smp_index) - $urandom_range(0, 200);
      s.live = $urandom_range(0, 1) == 1 && cycle - last_live >= 12;
      drive(s);
      replay_run(20, 1'b0);
      drain();
    end

    $display("nco_clear in every cycle position against a live sample");
    for (int offset = -2; offset <= 13; offset++) begin
      set_coarse($urandom_range(0, 1048575));
      fine_against_live(3, $urandom_range(0, 40000) - 20000, 80);
      live_gap(2);
      for (int k = 0; k < 16; k++) begin
        s = quiet();
        s.live = k == 2;
        s.clear = k == 2 + offset;
        if (k == 2 + offset + 1) begin
          s.coarse = 1'b1;
          s.coarse_value = $urandom_range(0, 1048575);
        end
        drive(s);
      end
      live_run(3);
    end

    $display("nco_clear while a sample waits for its jump");
    for (int offset = 1; offset <= 6; offset++) begin
      live_gap(2);
      for (int k = 0; k < 16; k++) begin
        s = quiet();
        s.live = k == 2;
        if (k == 2) begin
          s.fine = 1'b1;
          s.fine_value = $urandom_range(0, 40000) - 20000;
          s.fine_reference = int'(smp_index) - 50;
        end
        s.clear = k == 2 + offset;
        drive(s);
      end
      live_run(3);
    end
    drain();

    $display("reset in mid-stream, then traffic from the first cycle after it");
    for (int trial = 0; trial < 12; trial++) begin
      set_coarse($urandom_range(0, 1048575));
      fine_against_live(0, $urandom_range(0, 40000) - 20000, 70);
      reset_at = cycle + 30 + $urandom_range(0, 16);
      replay_run(24, 1'b0);
      live_run(5);
      drain();
    end

    $display("random offsets and pulses, both paths");
    for (int trial = 0; trial < 30; trial++) begin
      set_coarse($urandom_range(0, 1048575));
      fine_against_live(int'($urandom_range(0, 16)) - 2, $urandom_range(0, 1048575), $urandom_range(0, 65535));
      replay_run($urandom_range(4, 64), $urandom_range(0, 1));
      drain();
    end

    drain();
    $display("worst error live %f LSB, replay %f LSB", worst_live, worst_replay);
    $display("worst latency live %0d, live after fine_set or nco_clear %0d, replay %0d cycles",
             worst_live_latency, worst_jump_latency, worst_replay_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #5000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
