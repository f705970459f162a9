// Midamble schedule unit testbench
module acq_control_kind_tb;

  // cycles between symbol starts, below the 1,082 of a short symbol
  localparam int SYMBOL_CYCLES = 420;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic       restart = 1'b0;
  logic [10:0] symbol = '0;
  logic       midamble_enable = 1'b0;
  logic [1:0] midamble_period = '0;
  logic [7:0] ngv_first = '0;
  logic [1:0] kind;

  always #5 clk = ~clk;

  acq_control_kind dut (.*);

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

  // longest reduction seen
  int busy_cycles = 0;
  int busy_longest = 0;

  always @(posedge clk)
    if (dut.busy) begin
      busy_cycles++;
      if (busy_cycles > busy_longest)
        busy_longest = busy_cycles;
    end else begin
      busy_cycles = 0;
    end

  function automatic int period_of(input int code);
    return code == 0 ? 4 : code == 1 ? 8 : 16;
  endfunction

  function automatic int expected_kind(input int n, input bit enable, input int first, input int period);
    if (!enable || n < first)
      return 1;
    if (n == first)
      return 2;
    return ((n - first - 1) % (period + 1)) == period ? 2 : 3;
  endfunction

  // One frame. The settings change at the boundary before symbol apply_at,
  // and again before change_at when that is not negative.
  task automatic run_frame(input string name, input int symbols, input int apply_at, input int first,
                           input int code, input int change_at, input int second_first, input int second_code);
    bit enable;
    int use_first;
    int use_code;
    int wrong;
    int first_wrong;
    $display("%s: %0d symbols", name, symbols);
    enable = 1'b0;
    use_first = 0;
    use_code = 0;
    wrong = 0;
    first_wrong = -1;
    midamble_enable = 1'b0;
    midamble_period = '0;
    ngv_first = '0;
    for (int n = 0; n < symbols; n++) begin
      bit applied;
      int want;
      applied = 1'b0;
      if (n == apply_at) begin
        enable = 1'b1;
        use_first = first;
        use_code = code;
        applied = 1'b1;
      end
      if (n == change_at) begin
        use_first = second_first;
        use_code = second_code;
        applied = 1'b1;
      end

      // new index and settings, then the start a cycle later
      @(negedge clk);
      symbol = {n >= 1024, 10'(n)};
      midamble_enable = enable;
      midamble_period = 2'(use_code);
      ngv_first = 8'(use_first);
      @(negedge clk);
      start = 1'b1;
      restart = applied;
      @(negedge clk);
      start = 1'b0;
      restart = 1'b0;
      repeat (SYMBOL_CYCLES) @(negedge clk);

      want = expected_kind(n, enable, use_first, period_of(use_code));
      if (int'(kind) != want) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = n;
      end
    end
    check(wrong == 0, $sformatf("%s: kinds in step with the index (%0d wrong, first at %0d)", name, wrong, first_wrong));
  endtask

  initial begin
    $display("acq_control_kind_tb");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(kind == 2'd1 && !dut.busy, "legacy and idle after reset");

    run_frame("legacy frame", 40, -1, 0, 0, -1, 0, 0);
    run_frame("NGV-LTF at 5, every 4, past both wraps of the index", 2100, 1, 5, 0, -1, 0, 0);
    run_frame("settings after the NGV-LTF", 80, 7, 5, 1, -1, 0, 0);
    run_frame("settings after the wrap of the index", 1600, 1500, 5, 2, -1, 0, 0);
    run_frame("first NGV training at 200, settings at 1,030", 1100, 1030, 200, 0, -1, 0, 0);
    run_frame("period changed from 4 to 8 at 600", 700, 1, 5, 0, 600, 5, 1);
    run_frame("reserved period 3 acts as 16", 120, 1, 9, 3, -1, 0, 0);
    run_frame("NGV training at 0, settings at 2,040", 2060, 2040, 0, 0, -1, 0, 0);

    $display("FIGURE kind_reduction_cycles %0d", busy_longest);
    check(busy_longest > 0 && busy_longest <= 410, $sformatf("longest reduction %0d cycles, at most 410", busy_longest));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    repeat (5000000) @(negedge clk);
    $display("FAIL  watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
