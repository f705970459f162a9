// SPI and register testbench
`timescale 1ns/1ps
module acq_spi_tb;

  localparam real HOST_HALF = 10.0;
  localparam real CORE_HALF = 3.65;
  localparam real ADC_HALF  = 12.5;
  // SCK at the fastest allowed rate, clk_host / 8
  localparam real SCK_HALF  = 80.0;

  localparam logic [15:0] XC_RESET = 16'h0800;
  localparam logic [15:0] KP_RESET = 16'h8000;
  localparam logic [15:0] KI_RESET = 16'h1999;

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
      if (failed < 30)
        $display("FAIL %s at %0t", what, $realtime);
    end
  endtask

  // SPI pins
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

  // domain resets as in the chip, with an extra core reset for sweeps
  logic host_rst_n;
  logic core_domain_rst_n;
  logic rst_core_n;
  logic rst_adc_n;
  logic core_force_reset = 1'b0;
  logic core_force_reset_sync = 1'b0;

  acq_reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (host_rst_n)
  );

  acq_reset_ctrl u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .soft_reset (core_soft_reset),
    .peer_reset (adc_soft_reset),
    .rst_n_out  (core_domain_rst_n),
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

  always @(posedge clk_core)
    core_force_reset_sync <= core_force_reset;

  assign rst_core_n = core_domain_rst_n && !core_force_reset_sync;

  // core-side status inputs
  logic [2:0]  frame_state = 3'd0;
  logic        fifo_overflow = 1'b0;
  logic [15:0] frame_count = 16'd0;
  logic [15:0] abort_count = 16'd0;
  logic [15:0] drop_count = 16'd0;
  logic [15:0] span_max = 16'd0;

  logic        rx_enable;
  logic [15:0] det_threshold;
  logic [7:0]  det_plateau;
  logic [15:0] xc_threshold;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic [9:0]  max_symbols;
  logic        settings_load;
  logic        midamble_enable;
  logic [1:0]  midamble_period;
  logic [7:0]  ngv_first;
  logic        frame_load;
  logic        span_clear;

  acq_spi u_spi (
    .clk       (clk_host),
    .rst_n     (host_rst_n),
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

  acq_regs #(
    .XC_THRESHOLD_RESET (XC_RESET),
    .LOOP_KP_RESET      (KP_RESET),
    .LOOP_KI_RESET      (KI_RESET)
  ) u_regs (
    .test_mode       (1'b0),
    .clk_host        (clk_host),
    .rst_host_n      (host_rst_n),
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

  // count strobes in the core
  int settings_loads = 0;
  int frame_loads = 0;
  int span_clears = 0;
  always @(posedge clk_core) begin
    if (settings_load)
      settings_loads++;
    if (frame_load)
      frame_loads++;
    if (span_clear)
      span_clears++;
  end

  // SPI mode 0 master: MOSI changes after falling edges, both sides sample
  // on rising edges
  task automatic transfer(input bit read, input logic [6:0] addr, input logic [15:0] data,
                          input int bits, output logic [15:0] received);
    logic [23:0] frame;
    frame = {read, addr, data};
    received = 16'd0;
    spi_csn = 1'b0;
    #(SCK_HALF);
    for (int index = 0; index < bits; index++) begin
      spi_mosi = (index < 24) ? frame[23 - index] : 1'b0;
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (index >= 8 && index < 24)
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
    transfer(1'b0, addr, data, 24, unused);
  endtask

  task automatic read_register(input logic [6:0] addr, output logic [15:0] data);
    transfer(1'b1, addr, 16'd0, 24, data);
  endtask

  task automatic expect_register(input logic [6:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(addr, value);
    check(value === expected, what);
    if (value !== expected)
      $display("  register %02h read %04h, expected %04h", addr, value, expected);
  endtask

  function automatic logic [15:0] register_mask(input logic [6:0] addr);
    case (addr)
      7'h01: return 16'h0007;
      7'h03, 7'h05, 7'h06, 7'h07: return 16'hFFFF;
      7'h04: return 16'h00FF;
      7'h08: return 16'hFF07;
      7'h09: return 16'h03FF;
      default: return 16'h0000;
    endcase
  endfunction

  logic [15:0] shadow [14];

  task automatic expect_core_settings(input string what);
    check(det_threshold === shadow[3] && det_plateau === shadow[4][7:0] && xc_threshold === shadow[5] &&
          loop_kp === shadow[6] && loop_ki === shadow[7] && max_symbols === shadow[9][9:0], what);
  endtask

  task automatic pin_reset();
    rst_n = 1'b0;
    #(100);
    rst_n = 1'b1;
    #(200);
    shadow[1] = 16'h0000;
    shadow[3] = 16'h4000;
    shadow[4] = 16'h0020;
    shadow[5] = XC_RESET;
    shadow[6] = KP_RESET;
    shadow[7] = KI_RESET;
    shadow[8] = 16'h0000;
    shadow[9] = 16'h0000;
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] unused;
    int loads;

    // Let the reset synchronizers run before the first reset, so that every
    // asynchronous reset sees a falling edge in a two-state simulation.
    $display("acq_spi_tb: reset values");
    #(100);
    pin_reset();
    check(rx_enable === 1'b0 && core_soft_reset === 1'b0 && adc_soft_reset === 1'b0, "controls off after reset");
    check(spi_miso === 1'b0, "spi_miso low after reset");
    expect_core_settings("core settings at reset values");
    check({midamble_enable, midamble_period, ngv_first} === 11'd0, "frame settings clear after reset");
    expect_register(7'h00, 16'hAC01, "ID");
    for (int addr = 1; addr < 14; addr++)
      if (addr != 2)
        expect_register(7'(addr), (addr >= 7'h0A) ? 16'h0000 : shadow[addr], "reset value");
    expect_register(7'h02, 16'h0000, "STATUS after reset");

    $display("acq_spi_tb: write and read back every register");
    for (int round = 0; round < 3; round++)
      for (int addr = 0; addr < 16; addr++) begin
        logic [15:0] data;
        data = 16'($urandom);
        if (addr == 1)
          data = data & 16'hFFF8;
        loads = settings_loads;
        write_register(7'(addr), data);
        if (register_mask(7'(addr)) != 16'h0000)
          shadow[addr] = data & register_mask(7'(addr));
        #(300);
        if (addr >= 3 && addr <= 9 && addr != 8) begin
          check(settings_loads == loads + 1, "one settings transfer per settings write");
          expect_core_settings("core settings follow the write");
        end else
          check(settings_loads == loads, "no settings transfer for other writes");
        if (addr < 14 && addr != 0 && addr != 2 && addr < 10)
          expect_register(7'(addr), shadow[addr], "read back");
      end
    expect_register(7'h00, 16'hAC01, "ID ignores writes");

    $display("acq_spi_tb: frame settings cross on their own write only");
    loads = frame_loads;
    write_register(7'h08, 16'h2A05);
    #(300);
    check(frame_loads == loads + 1, "frame settings transfer on write");
    check(midamble_enable === 1'b1 && midamble_period === 2'd2 && ngv_first === 8'h2A, "frame settings in the core");
    write_register(7'h06, 16'h1234);
    shadow[6] = 16'h1234;
    #(300);
    check(frame_loads == loads + 1, "frame settings not resent by a settings write");

    $display("acq_spi_tb: status from the core");
    frame_state = 3'd5;
    fifo_overflow = 1'b1;
    frame_count = 16'h1357;
    abort_count = 16'h2468;
    drop_count = 16'h0003;
    span_max = 16'd1012;
    #(500);
    expect_register(7'h02, 16'h001D, "STATUS fields");
    expect_register(7'h0A, 16'h1357, "FRAME_COUNT");
    expect_register(7'h0B, 16'h2468, "ABORT_COUNT");
    expect_register(7'h0C, 16'h0003, "DROP_COUNT");
    expect_register(7'h0D, 16'd1012, "SPAN_MAX");
    loads = span_clears;
    write_register(7'h0D, 16'h0000);
    #(300);
    check(span_clears == loads + 1, "SPAN_MAX write clears it in the core");

    $display("acq_spi_tb: control bits");
    write_register(7'h01, 16'h0001);
    #(300);
    check(rx_enable === 1'b1, "receiver enable reaches the core");
    write_register(7'h01, 16'h0005);
    #(500);
    expect_register(7'h02, 16'h005D, "STATUS shows the ADC in reset");
    write_register(7'h01, 16'h0003);
    #(500);
    expect_register(7'h02, 16'h0020, "STATUS shows the core in reset, status fields clear");
    check(det_threshold === 16'h4000 && loop_kp === KP_RESET, "core settings at reset values in reset");

    // a settings write while the core is held in reset arrives on release
    write_register(7'h03, 16'h0BAD);
    write_register(7'h03, 16'h1001);
    shadow[3] = 16'h1001;
    loads = frame_loads;
    write_register(7'h01, 16'h0001);
    #(500);
    expect_core_settings("settings resent when the core leaves reset, newest value");
    check({midamble_enable, midamble_period, ngv_first} === 11'd0, "frame settings not resent after a core reset");
    check(frame_loads == loads, "no frame settings transfer after a core reset");
    shadow[1] = 16'h0001;

    $display("acq_spi_tb: frame lengths other than 24 bits");
    transfer(1'b0, 7'h04, 16'h0077, 23, unused);
    transfer(1'b0, 7'h04, 16'h0066, 25, unused);
    expect_register(7'h04, shadow[4], "23 and 25 bit writes ignored");

    $display("acq_spi_tb: core reset in each core cycle of a settings transfer");
    for (int delay = 0; delay < 24; delay++) begin
      logic [15:0] data;
      data = 16'($urandom);
      fork
        write_register(7'h07, data);
        begin
          @(posedge reg_write);
          repeat (delay) @(posedge clk_core);
          #0.2 core_force_reset = 1'b1;
          repeat (6) @(posedge clk_core);
          #0.2 core_force_reset = 1'b0;
        end
      join
      shadow[7] = data;
      #(400);
      expect_core_settings("settings correct after a core reset during the transfer");
    end

    $display("acq_spi_tb: core reset in each core cycle of a frame settings transfer");
    for (int delay = 0; delay < 24; delay++) begin
      fork
        write_register(7'h08, 16'h0103);
        begin
          @(posedge reg_write);
          repeat (delay) @(posedge clk_core);
          #0.2 core_force_reset = 1'b1;
          repeat (6) @(posedge clk_core);
          #0.2 core_force_reset = 1'b0;
        end
      join
      loads = frame_loads;
      #(400);
      check({midamble_enable, midamble_period, ngv_first} === 11'd0, "frame settings cleared by a core reset");
      check(frame_loads == loads, "frame settings never resent");
    end
    shadow[8] = 16'h0103;

    $display("acq_spi_tb: pin reset in the middle of SPI transfers");
    for (int cut = 1; cut < 24; cut += 3) begin
      fork
        transfer(1'b0, 7'h03, 16'h5555, 24, unused);
        begin
          #(SCK_HALF * (2 * cut + 1) + 7.0);
          rst_n = 1'b0;
          #(100);
          rst_n = 1'b1;
        end
      join
      #(200);
      pin_reset();
      expect_register(7'h03, 16'h4000, "register at reset value after a pin reset");
      expect_core_settings("core settings at reset values after a pin reset");
      write_register(7'h04, 16'h0042);
      shadow[4] = 16'h0042;
      #(300);
      expect_register(7'h04, 16'h0042, "first transfer after a pin reset works");
      expect_core_settings("settings cross after a pin reset");
    end

    $display("acq_spi_tb: status keeps flowing after resets");
    frame_count = 16'h4242;
    #(500);
    expect_register(7'h0A, 16'h4242, "status updated after resets");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(5000000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
