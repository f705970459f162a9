// SPI reads at the minimum timing
`timescale 1ns/1ps
module acq_spi_edge_tb;

  // clk_host 200 ppm slow
  localparam real HOST_PERIOD = 20.004;
  localparam real CORE_HALF = 3.65;
  localparam real ADC_HALF  = 12.5;

  // minimum levels and select times of the SPI timing table (Chip interface, SPI)
  localparam real SCK_HIGH = 60.0;
  localparam real SCK_LOW  = 100.0;
  localparam real CSN_LEAD = 60.0;
  localparam real CSN_LAG  = 60.0;
  localparam real CSN_GAP  = 200.0;

  // Offsets of the eighth rising spi_sck edge after a rising clk_host edge.
  // Below 12 ps the 60 ns high level ends before the third clk_host edge, so
  // it is sampled exactly twice. The coarse sweep covers the other phases.
  localparam real FINE_STEP = 0.001;
  localparam int  FINE_PHASES = 11;
  localparam real COARSE_STEP = 0.25;
  localparam int  COARSE_PHASES = 80;

  logic clk_host = 1'b0;
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic rst_n = 1'b1;

  always #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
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
    .frame_state     (3'd0),
    .fifo_overflow   (1'b0),
    .frame_count     (16'd0),
    .abort_count     (16'd0),
    .drop_count      (16'd0),
    .span_max        (16'd0)
  );

  // Read one register with the eighth rising spi_sck edge placed at offset
  // after a rising clk_host edge. MOSI changes half way through each low level.
  task automatic read_at(input logic [6:0] addr, input real offset, output logic [15:0] received);
    logic [23:0] frame;
    real         rise_eight;
    real         start;
    frame = {1'b1, addr, 16'd0};
    received = 16'd0;

    // time the select so that the eighth rise lands 60 host cycles ahead
    @(posedge clk_host);
    rise_eight = $realtime + 60.0 * HOST_PERIOD + offset;
    start = rise_eight - CSN_LEAD - 7.0 * (SCK_HIGH + SCK_LOW);
    #(start - $realtime);
    spi_csn = 1'b0;
    spi_mosi = frame[23];
    #(CSN_LEAD);
    for (int index = 0; index < 24; index++) begin
      spi_sck = 1'b1;
      if (index >= 8)
        received = {received[14:0], spi_miso};
      #(SCK_HIGH);
      spi_sck = 1'b0;
      if (index == 23)
        break;
      #(SCK_LOW / 2.0);
      spi_mosi = frame[22 - index];
      #(SCK_LOW / 2.0);
    end
    #(CSN_LAG);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(CSN_GAP);
  endtask

  initial begin
    logic [15:0] value;
    int          wrong;
    $display("acq_spi_edge_tb: clk_host %.3f ns, spi_sck high %.0f ns and low %.0f ns", HOST_PERIOD, SCK_HIGH, SCK_LOW);
    #(100);
    rst_n = 1'b0;
    #(100);
    rst_n = 1'b1;
    #(200);

    wrong = 0;
    for (int step = 0; step < FINE_PHASES + COARSE_PHASES; step++) begin
      real offset;
      offset = (step < FINE_PHASES) ? FINE_STEP * real'(step + 1) : 0.05 + COARSE_STEP * real'(step - FINE_PHASES);
      read_at(7'h00, offset, value);
      check(value === 16'hAC01, $sformatf("ID read with the eighth rise %.3f ns after clk_host reads %04h, expected AC01",
                                          offset, value));
      if (value !== 16'hAC01)
        wrong++;
      if (step == FINE_PHASES - 1 || step % 20 == 19)
        $display("acq_spi_edge_tb: %0d reads, %0d wrong so far", step + 1, wrong);
    end
    $display("acq_spi_edge_tb: %0d of %0d ID reads wrong", wrong, FINE_PHASES + COARSE_PHASES);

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
