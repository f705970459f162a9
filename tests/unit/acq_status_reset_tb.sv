// Status under core soft reset
`timescale 1ns/1ps
module acq_status_reset_tb;

  localparam real HOST_HALF = 10.0;
  localparam real CORE_HALF = 3.65;
  localparam real ADC_HALF  = 12.5;
  localparam real SCK_HALF  = 120.0;

  // a read returns status at most 1 us old (Chip interface, Registers)
  localparam real STATUS_AGE_NS = 1000.0;

  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic rst_n = 1'b1;

  always #(HOST_HALF) clk_host = ~clk_host;
  initial begin
    #1.3;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end
  initial begin
    #4.1;
    forever #(ADC_HALF) clk_adc = ~clk_adc;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $realtime);
    end
  endtask

  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        core_soft_reset;
  logic        adc_soft_reset;
  logic        rst_host_n;
  logic        rst_core_n;
  logic        rst_adc_n;

  // domain resets as in the chip
  acq_reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_host_n)
  );

  acq_reset_ctrl u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .soft_reset (core_soft_reset),
    .peer_reset (adc_soft_reset),
    .rst_n_out  (rst_core_n),
    .peer_clear ()
  );

  acq_reset_ctrl u_adc_reset (
    .clk        (clk_adc),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .soft_reset (adc_soft_reset),
    .peer_reset (core_soft_reset),
    .rst_n_out  (rst_adc_n),
    .peer_clear ()
  );

  logic        rx_enable;
  logic        settings_load;
  logic        frame_load;
  logic        span_clear;
  logic [15:0] det_threshold;
  logic [7:0]  det_plateau;
  logic [15:0] xc_threshold;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic [9:0]  max_symbols;
  logic        midamble_enable;
  logic [1:0]  midamble_period;
  logic [7:0]  ngv_first;

  // Core side: state, sticky overflow and counters live in the core domain
  // and clear with rst_core_n, as in acq_control and the input FIFO.
  logic [2:0]  frame_state;
  logic        fifo_overflow;
  logic [15:0] frame_count;
  logic [15:0] abort_count;
  logic [15:0] drop_count;
  logic [15:0] span_max;
  logic        frame_found = 1'b0;
  logic        timeout_seen = 1'b0;
  logic        record_dropped = 1'b0;
  logic        overflow_seen = 1'b0;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      frame_state <= 3'd0;
      fifo_overflow <= 1'b0;
      frame_count <= '0;
      abort_count <= '0;
      drop_count <= '0;
      span_max <= '0;
    end else begin
      frame_state <= rx_enable ? 3'd1 : 3'd0;
      if (overflow_seen)
        fifo_overflow <= 1'b1;
      if (frame_found) begin
        frame_count <= frame_count + 16'd1;
        span_max <= 16'd727;
      end
      if (timeout_seen)
        abort_count <= abort_count + 16'd1;
      if (record_dropped)
        drop_count <= drop_count + 16'd1;
    end

  acq_spi u_spi (
    .clk       (clk_host),
    .rst_n     (rst_host_n),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  acq_regs u_regs (
    .test_mode       (1'b0),
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_n),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .core_soft_reset (core_soft_reset),
    .adc_soft_reset  (adc_soft_reset),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (rst_adc_n),
    .rx_enable       (rx_enable),
    .det_threshold   (det_threshold),
    .det_plateau     (det_plateau),
    .xc_threshold    (xc_threshold),
    .loop_kp         (loop_kp),
    .loop_ki         (loop_ki),
    .max_symbols     (max_symbols),
    .settings_load   (settings_load),
    .midamble_enable (midamble_enable),
    .midamble_period (midamble_period),
    .ngv_first       (ngv_first),
    .frame_load      (frame_load),
    .span_clear      (span_clear),
    .frame_state     (frame_state),
    .fifo_overflow   (fifo_overflow),
    .frame_count     (frame_count),
    .abort_count     (abort_count),
    .drop_count      (drop_count),
    .span_max        (span_max)
  );

  // SPI mode 0 master at the nominal 240 ns period
  task automatic transfer(input bit read, input logic [6:0] addr, input logic [15:0] data,
                          output logic [15:0] received);
    logic [23:0] frame;
    frame = {read, addr, data};
    received = 16'd0;
    spi_csn = 1'b0;
    #(SCK_HALF);
    for (int index = 0; index < 24; index++) begin
      spi_mosi = frame[23 - index];
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (index >= 8)
        received = {received[14:0], spi_miso};
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_csn = 1'b1;
    #(2 * SCK_HALF);
  endtask

  task automatic write_register(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b0, addr, data, unused);
  endtask

  task automatic expect_register(input logic [6:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;
    transfer(1'b1, addr, 16'd0, value);
    check(value === expected, $sformatf("%s reads %04h, expected %04h", what, value, expected));
    $display("- %s: %04h (expected %04h)", what, value, expected);
  endtask

  // pulse one core-domain event
  task automatic core_event(ref logic flag);
    @(posedge clk_core);
    #0.2 flag = 1'b1;
    @(posedge clk_core);
    #0.2 flag = 1'b0;
  endtask

  task automatic expect_cleared(input string phase);
    expect_register(7'h02, 16'h0020, {phase, ": STATUS"});
    expect_register(7'h0A, 16'h0000, {phase, ": FRAME_COUNT"});
    expect_register(7'h0B, 16'h0000, {phase, ": ABORT_COUNT"});
    expect_register(7'h0C, 16'h0000, {phase, ": DROP_COUNT"});
    expect_register(7'h0D, 16'h0000, {phase, ": SPAN_MAX"});
  endtask

  initial begin
    $display("acq_status_reset_tb: pin reset and enable");
    #(100);
    rst_n = 1'b0;
    #(100);
    rst_n = 1'b1;
    #(200);
    write_register(7'h01, 16'h0001);
    #(STATUS_AGE_NS);
    expect_register(7'h02, 16'h0001, "armed: STATUS");

    $display("acq_status_reset_tb: one frame found, one abort, one drop, one overflow");
    core_event(frame_found);
    core_event(timeout_seen);
    core_event(record_dropped);
    core_event(overflow_seen);
    #(STATUS_AGE_NS);
    expect_register(7'h02, 16'h0019, "before the reset: STATUS");
    expect_register(7'h0A, 16'h0001, "before the reset: FRAME_COUNT");
    expect_register(7'h0B, 16'h0001, "before the reset: ABORT_COUNT");
    expect_register(7'h0C, 16'h0001, "before the reset: DROP_COUNT");
    expect_register(7'h0D, 16'd727, "before the reset: SPAN_MAX");

    $display("acq_status_reset_tb: core soft reset held, reads 1.5 us after the write");
    write_register(7'h01, 16'h0003);
    #(1500);
    check(rst_core_n === 1'b0, "core domain in reset after CONTROL 0x0003");
    expect_cleared("first reads in reset");

    $display("acq_status_reset_tb: core soft reset still held, 5 us later");
    #(5000);
    check(rst_core_n === 1'b0, "core domain still in reset");
    expect_cleared("second reads in reset");

    $display("acq_status_reset_tb: core soft reset released");
    write_register(7'h01, 16'h0001);
    #(STATUS_AGE_NS);
    expect_register(7'h02, 16'h0001, "after release: STATUS");
    expect_register(7'h0A, 16'h0000, "after release: FRAME_COUNT");
    core_event(frame_found);
    #(STATUS_AGE_NS);
    expect_register(7'h0A, 16'h0001, "after release and a frame: FRAME_COUNT");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2000000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
