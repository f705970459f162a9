// ADC capture testbench
`timescale 1ns/1ps
module acq_adc_capture_tb;

  localparam real HALF_PERIOD = 12.5;
  localparam int  CYCLES = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] adc_data = '0;
  logic        adc_frame = 1'b0;
  logic        cap_valid;
  logic        cap_antenna;
  logic [11:0] cap_i;
  logic [11:0] cap_q;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  logic [11:0] word_i [CYCLES];
  logic [11:0] word_q [CYCLES];
  logic        word_antenna [CYCLES];

  acq_adc_capture dut (
    .clk         (clk),
    .clk_port    (clk),
    .rst_n       (rst_n),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .cap_valid   (cap_valid),
    .cap_antenna (cap_antenna),
    .cap_i       (cap_i),
    .cap_q       (cap_q)
  );

  always #(HALF_PERIOD) clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed < 10)
        $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // prepare the words, antenna 0 first
  initial
    for (int index = 0; index < CYCLES; index++) begin
      word_i[index] = 12'($urandom);
      word_q[index] = 12'($urandom);
      word_antenna[index] = index[0];
    end

  // Drive each half word between 1.0 and 5.6 ns after its edge, so the
  // previous half is held for at least 1.0 ns.
  always @(posedge clk) begin
    real delay;
    int  index;
    index = cycle;
    cycle <= cycle + 1;
    delay = (index % 3 == 0) ? 1.0 : ((index % 3 == 1) ? 5.6 : 3.2);
    #(delay);
    adc_data = word_i[index % CYCLES];
    adc_frame = !word_antenna[index % CYCLES];
  end

  always @(negedge clk) begin
    real delay;
    int  index;
    index = cycle - 1;
    delay = (index % 2 == 0) ? 5.6 : 1.0;
    #(delay);
    adc_data = word_q[index % CYCLES];
  end

  // the word launched in cycle n appears after the edge that ends it
  int compared = 0;
  always @(posedge clk) begin
    int index;
    index = cycle - 1;
    #0.5;
    if (rst_n && cap_valid && index >= 0) begin
      check(cap_i === word_i[index % CYCLES], "cap_i");
      check(cap_q === word_q[index % CYCLES], "cap_q");
      check(cap_antenna === word_antenna[index % CYCLES], "cap_antenna");
      compared++;
    end
  end

  initial begin
    $display("acq_adc_capture_tb: reset for 4 cycles");
    repeat (4) @(posedge clk);
    #3;
    check(cap_valid === 1'b0, "cap_valid low in reset");
    rst_n = 1'b1;

    @(posedge clk);
    #0.5;
    check(cap_valid === 1'b0, "cap_valid low in the first cycle after reset");
    repeat (3) @(posedge clk);
    #0.5;
    check(cap_valid === 1'b1, "cap_valid high two cycles after reset");

    $display("acq_adc_capture_tb: streaming %0d words", CYCLES / 2);
    repeat (CYCLES / 2) @(posedge clk);

    // reset in the middle of the stream and check the restart
    $display("acq_adc_capture_tb: reset in mid-stream");
    #7 rst_n = 1'b0;
    #0.1;
    check(cap_valid === 1'b0 && cap_antenna === 1'b0, "outputs cleared by reset");
    repeat (4) @(posedge clk);
    #3 rst_n = 1'b1;
    repeat (CYCLES / 4) @(posedge clk);

    check(compared > CYCLES / 2, "enough words compared");
    $display("acq_adc_capture_tb: %0d words compared", compared);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
