// SPI register file and core crossings
module acq_regs #(
  parameter logic [15:0] XC_THRESHOLD_RESET = 16'h0800,
  parameter logic [15:0] LOOP_KP_RESET      = 16'h8000,
  parameter logic [15:0] LOOP_KI_RESET      = 16'h1999
) (
  input  logic        test_mode,

  // host side, clk_host
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        core_soft_reset,
  output logic        adc_soft_reset,

  // core side, clk_core
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  output logic        rx_enable,
  output logic [15:0] det_threshold,
  output logic [7:0]  det_plateau,
  output logic [15:0] xc_threshold,
  output logic [15:0] loop_kp,
  output logic [15:0] loop_ki,
  output logic [9:0]  max_symbols,
  output logic        settings_load,
  output logic        midamble_enable,
  output logic [1:0]  midamble_period,
  output logic [7:0]  ngv_first,
  output logic        frame_load,
  output logic        span_clear,
  input  logic [2:0]  frame_state,
  input  logic        fifo_overflow,
  input  logic [15:0] frame_count,
  input  logic [15:0] abort_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] span_max
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_DET_THRESHOLD = 7'h03;
  localparam logic [6:0] ADDR_DET_PLATEAU   = 7'h04;
  localparam logic [6:0] ADDR_XC_THRESHOLD  = 7'h05;
  localparam logic [6:0] ADDR_LOOP_KP       = 7'h06;
  localparam logic [6:0] ADDR_LOOP_KI       = 7'h07;
  localparam logic [6:0] ADDR_FRAME_CONFIG  = 7'h08;
  localparam logic [6:0] ADDR_MAX_SYMBOLS   = 7'h09;
  localparam logic [6:0] ADDR_FRAME_COUNT   = 7'h0A;
  localparam logic [6:0] ADDR_ABORT_COUNT   = 7'h0B;
  localparam logic [6:0] ADDR_DROP_COUNT    = 7'h0C;
  localparam logic [6:0] ADDR_SPAN_MAX      = 7'h0D;

  localparam logic [15:0] ID_VALUE               = 16'hAC01;
  localparam logic [15:0] DET_THRESHOLD_RESET    = 16'h4000;
  localparam logic [7:0]  DET_PLATEAU_RESET      = 8'h20;
  localparam logic [9:0]  MAX_SYMBOLS_RESET      = 10'd0;
  localparam int          SETTINGS_WIDTH         = 82;
  localparam int          FRAME_WIDTH            = 11;
  localparam int          STATUS_WIDTH           = 68;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = {
    MAX_SYMBOLS_RESET, LOOP_KI_RESET, LOOP_KP_RESET,
    XC_THRESHOLD_RESET, DET_PLATEAU_RESET, DET_THRESHOLD_RESET
  };

  logic [2:0]  control;
  logic [15:0] det_threshold_reg;
  logic [7:0]  det_plateau_reg;
  logic [15:0] xc_threshold_reg;
  logic [15:0] loop_kp_reg;
  logic [15:0] loop_ki_reg;
  logic [9:0]  max_symbols_reg;
  logic [10:0] frame_config_reg;
  logic [5:0]  write_select;
  logic        settings_send;
  logic        frame_send;
  logic        span_toggle;

  logic        core_in_reset_sync;
  logic        adc_in_reset_sync;
  logic [STATUS_WIDTH-1:0] status;
  logic                    status_load;
  logic                    status_valid;
  logic [STATUS_WIDTH-1:0] status_shown;
  logic [15:0] status_word;

  logic        span_toggle_sync;
  logic        span_toggle_seen;

  // control bits, plain enable
  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n)
      control <= 3'd0;
    else if (reg_write && reg_addr == ADDR_CONTROL)
      control <= reg_wdata[2:0];

  assign core_soft_reset = control[1];
  assign adc_soft_reset = control[2];

  // settings registers
  assign write_select[0] = reg_write && reg_addr == ADDR_DET_THRESHOLD;
  assign write_select[1] = reg_write && reg_addr == ADDR_DET_PLATEAU;
  assign write_select[2] = reg_write && reg_addr == ADDR_XC_THRESHOLD;
  assign write_select[3] = reg_write && reg_addr == ADDR_LOOP_KP;
  assign write_select[4] = reg_write && reg_addr == ADDR_LOOP_KI;
  assign write_select[5] = reg_write && reg_addr == ADDR_MAX_SYMBOLS;

  // These registers stay on the free-running clock. Behind a clock gate that
  // is shut in reset they would see no edge while rst_host_n is low, and a
  // reset net that is low from power-up would never reset them.
  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n) begin
      det_threshold_reg <= DET_THRESHOLD_RESET;
      det_plateau_reg <= DET_PLATEAU_RESET;
      xc_threshold_reg <= XC_THRESHOLD_RESET;
      loop_kp_reg <= LOOP_KP_RESET;
      loop_ki_reg <= LOOP_KI_RESET;
      max_symbols_reg <= MAX_SYMBOLS_RESET;
    end else begin
      if (write_select[0])
        det_threshold_reg <= reg_wdata;
      if (write_select[1])
        det_plateau_reg <= reg_wdata[7:0];
      if (write_select[2])
        xc_threshold_reg <= reg_wdata;
      if (write_select[3])
        loop_kp_reg <= reg_wdata;
      if (write_select[4])
        loop_ki_reg <= reg_wdata;
      if (write_select[5])
        max_symbols_reg <= reg_wdata[9:0];
    end

  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n)
      frame_config_reg <= 11'd0;
    else if (reg_write && reg_addr == ADDR_FRAME_CONFIG)
      frame_config_reg <= {reg_wdata[15:8], reg_wdata[2:0]};

  // start each crossing in the cycle after the register has taken the write
  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n) begin
      settings_send <= 1'b0;
      frame_send <= 1'b0;
    end else begin
      settings_send <= |write_select;
      frame_send <= reg_write && reg_addr == ADDR_FRAME_CONFIG;
    end

  // a write of any value to SPAN_MAX clears it in the core
  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n)
      span_toggle <= 1'b0;
    else if (reg_write && reg_addr == ADDR_SPAN_MAX)
      span_toggle <= ~span_toggle;

  // domain reset states for STATUS
  acq_sync_bit u_core_in_reset (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (rst_core_n),
    .q     (core_in_reset_sync)
  );

  acq_sync_bit u_adc_in_reset (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (rst_adc_n),
    .q     (adc_in_reset_sync)
  );

  // Read the status copy as 0 from the cycle that sets STATUS[5] until the
  // first transfer after the release has landed, because a core in reset
  // sends nothing and the copy keeps the last word sent before the reset.
  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n)
      status_valid <= 1'b0;
    else if (!core_in_reset_sync)
      status_valid <= 1'b0;
    else if (status_load)
      status_valid <= 1'b1;

  assign status_shown = (status_valid && core_in_reset_sync) ? status : '0;

  // read data, registered on the read strobe
  assign status_word = {
    9'd0, ~adc_in_reset_sync, ~core_in_reset_sync,
    status_shown[51:36] != 16'd0, status_shown[3], status_shown[2:0]
  };

  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n)
      reg_rdata <= 16'd0;
    else if (reg_read)
      case (reg_addr)
        ADDR_ID:            reg_rdata <= ID_VALUE;
        ADDR_CONTROL:       reg_rdata <= {13'd0, control};
        ADDR_STATUS:        reg_rdata <= status_word;
        ADDR_DET_THRESHOLD: reg_rdata <= det_threshold_reg;
        ADDR_DET_PLATEAU:   reg_rdata <= {8'd0, det_plateau_reg};
        ADDR_XC_THRESHOLD:  reg_rdata <= xc_threshold_reg;
        ADDR_LOOP_KP:       reg_rdata <= loop_kp_reg;
        ADDR_LOOP_KI:       reg_rdata <= loop_ki_reg;
        ADDR_FRAME_CONFIG:  reg_rdata <= {frame_config_reg[10:3], 5'd0, frame_config_reg[2:0]};
        ADDR_MAX_SYMBOLS:   reg_rdata <= {6'd0, max_symbols_reg};
        ADDR_FRAME_COUNT:   reg_rdata <= status_shown[19:4];
        ADDR_ABORT_COUNT:   reg_rdata <= status_shown[35:20];
        ADDR_DROP_COUNT:    reg_rdata <= status_shown[51:36];
        ADDR_SPAN_MAX:      reg_rdata <= status_shown[67:52];
        default:            reg_rdata <= 16'd0;
      endcase

  // settings block, sent again whenever the core leaves reset
  acq_handshake #(
    .WIDTH       (SETTINGS_WIDTH),
    .RESET_VALUE (SETTINGS_RESET),
    .RESEND      (1'b1)
  ) u_settings (
    .test_mode (test_mode),
    .clk_s     (clk_host),
    .rst_s_n   (rst_host_n),
    .send      (settings_send),
    .data      ({max_symbols_reg, loop_ki_reg, loop_kp_reg, xc_threshold_reg, det_plateau_reg, det_threshold_reg}),
    .busy      (),
    .clk_d     (clk_core),
    .rst_d_n   (rst_core_n),
    .load      (settings_load),
    .data_out  ({max_symbols, loop_ki, loop_kp, xc_threshold, det_plateau, det_threshold})
  );

  // frame settings, sent on their own write only
  acq_handshake #(
    .WIDTH       (FRAME_WIDTH),
    .RESET_VALUE ('0),
    .RESEND      (1'b0)
  ) u_frame (
    .test_mode (test_mode),
    .clk_s     (clk_host),
    .rst_s_n   (rst_host_n),
    .send      (frame_send),
    .data      (frame_config_reg),
    .busy      (),
    .clk_d     (clk_core),
    .rst_d_n   (rst_core_n),
    .load      (frame_load),
    .data_out  ({ngv_first, midamble_period, midamble_enable})
  );

  // status, sent by the core whenever the last transfer is done
  acq_handshake #(
    .WIDTH       (STATUS_WIDTH),
    .RESET_VALUE ('0),
    .RESEND      (1'b0)
  ) u_status (
    .test_mode (test_mode),
    .clk_s     (clk_core),
    .rst_s_n   (rst_core_n),
    .send      (1'b1),
    .data      ({span_max, drop_count, abort_count, frame_count, fifo_overflow, frame_state}),
    .busy      (),
    .clk_d     (clk_host),
    .rst_d_n   (rst_host_n),
    .load      (status_load),
    .data_out  (status)
  );

  // level controls into the core
  acq_sync_bit u_rx_enable (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (control[0]),
    .q     (rx_enable)
  );

  acq_sync_bit u_span_toggle (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (span_toggle),
    .q     (span_toggle_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      span_toggle_seen <= 1'b0;
      span_clear <= 1'b0;
    end else begin
      span_toggle_seen <= span_toggle_sync;
      span_clear <= span_toggle_sync != span_toggle_seen;
    end

endmodule
