// Receiver core below the pads
module acq_core #(
  parameter int CORR_TAPS = 12
) (
  input  logic [11:0] adc_data,
  input  logic        adc_frame,
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        clk_host,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        host_stop,
  output logic        gain_freeze,
  output logic        spi_miso,
  output logic [7:0]  host_data,
  output logic        host_valid,
  output logic        host_start
);

  logic gain_freeze_func;
  logic spi_miso_func;
  logic host_valid_func;
  logic host_start_func;
  logic [7:0] host_data_func;

  // Three delay cells a step keep the groups' shift edges apart at both
  // corners, since a group's clock spread is close to three cells.
  localparam int STAGGER_STEP = 3;

  logic clk_adc_root;
  logic clk_host_root;
  logic clk_core_g0;
  logic clk_core_g1;
  logic clk_core_g2;
  logic clk_core_g3;
  logic clk_core_port;
  logic clk_adc_port;
  logic clk_host_port;
  logic clk_host_g1;
  logic clk_adc_g1;
  logic clk_adc_g3;

  // domain clocks, all on the core clock pad in test modes
  acq_clock_mux u_adc_clock_mux (
    .clk_func  (clk_adc),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_adc_root)
  );

  acq_clock_mux u_host_clock_mux (
    .clk_func  (clk_host),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_host_root)
  );

  // scan groups, numbered against the data flow
  acq_stagger #(.STAGES(0)) u_stagger_g0_core (
    .clk_in    (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_core_g0)
  );

  acq_stagger #(.STAGES(STAGGER_STEP)) u_stagger_g1_core (
    .clk_in    (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_core_g1)
  );

  acq_stagger #(.STAGES(2 * STAGGER_STEP)) u_stagger_g2_core (
    .clk_in    (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_core_g2)
  );

  acq_stagger #(.STAGES(3 * STAGGER_STEP)) u_stagger_g3_core (
    .clk_in    (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_core_g3)
  );

  acq_stagger #(.STAGES(3 * STAGGER_STEP)) u_stagger_g3_adc (
    .clk_in    (clk_adc_root),
    .test_mode (test_mode),
    .clk_out   (clk_adc_g3)
  );

  // Registers on the test-mode pin paths (ADC input registers, host domain,
  // chain head and tail latches) clock near the mean of all groups, so that
  // the tester sees one edge for them. The flow hangs each chain's head and
  // tail latch on the port clock of the domain of the flop beside it, so no
  // latch adds a crossing in func. The RTL leaves the port clocks unloaded.
  acq_stagger #(.STAGES(STAGGER_STEP)) u_stagger_g1_host (
    .clk_in    (clk_host_root),
    .test_mode (test_mode),
    .clk_out   (clk_host_g1)
  );

  acq_stagger #(.STAGES(STAGGER_STEP)) u_stagger_g1_adc (
    .clk_in    (clk_adc_root),
    .test_mode (test_mode),
    .clk_out   (clk_adc_g1)
  );

  acq_stagger #(.STAGES((3 * STAGGER_STEP) / 2)) u_stagger_port_core (
    .clk_in    (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_core_port)
  );

  acq_stagger #(.STAGES((3 * STAGGER_STEP) / 2)) u_stagger_port_adc (
    .clk_in    (clk_adc_root),
    .test_mode (test_mode),
    .clk_out   (clk_adc_port)
  );

  acq_stagger #(.STAGES((3 * STAGGER_STEP) / 2)) u_stagger_port_host (
    .clk_in    (clk_host_root),
    .test_mode (test_mode),
    .clk_out   (clk_host_port)
  );

  // resets: the pin reset on each clock, soft resets from the registers
  logic rst_host_n;
  logic rst_core_n;
  logic rst_adc_n;
  logic core_soft_reset;
  logic adc_soft_reset;
  logic adc_reset_core;
  logic core_reset_adc;

  acq_reset_sync u_reset_host (
    .clk       (clk_host_g1),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_host_n)
  );

  acq_reset_ctrl u_reset_core (
    .clk        (clk_core_g3),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .soft_reset (core_soft_reset),
    .peer_reset (adc_soft_reset),
    .rst_n_out  (rst_core_n),
    .peer_clear (adc_reset_core)
  );

  acq_reset_ctrl u_reset_adc (
    .clk        (clk_adc_g3),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .soft_reset (adc_soft_reset),
    .peer_reset (core_soft_reset),
    .rst_n_out  (rst_adc_n),
    .peer_clear (core_reset_adc)
  );

  // ADC side
  logic        cap_valid;
  logic        cap_antenna;
  logic [11:0] cap_i;
  logic [11:0] cap_q;
  logic        hb_valid;
  logic [47:0] hb_data;

  acq_adc_capture u_adc_capture (
    .clk         (clk_adc_g3),
    .clk_port    (clk_adc_g1),
    .rst_n       (rst_adc_n),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .cap_valid   (cap_valid),
    .cap_antenna (cap_antenna),
    .cap_i       (cap_i),
    .cap_q       (cap_q)
  );

  acq_halfband u_halfband (
    .clk         (clk_adc_g3),
    .rst_n       (rst_adc_n),
    .test_mode   (test_mode),
    .cap_valid   (cap_valid),
    .cap_antenna (cap_antenna),
    .cap_i       (cap_i),
    .cap_q       (cap_q),
    .hb_valid    (hb_valid),
    .hb_data     (hb_data)
  );

  // input FIFO into the core clock
  logic        smp_valid;
  logic [47:0] smp_data;
  logic [15:0] smp_index;
  logic        fifo_overflow;

  acq_input_fifo u_input_fifo (
    .test_mode     (test_mode),
    .wr_clk        (clk_adc_g3),
    .wr_rst_n      (rst_adc_n),
    .wr_clear      (core_reset_adc),
    .wr_valid      (hb_valid),
    .wr_data       (hb_data),
    .rd_clk        (clk_core_g3),
    .rd_rst_n      (rst_core_n),
    .rd_clear      (adc_reset_core),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .fifo_overflow (fifo_overflow)
  );

  // shared CORDIC
  logic        cordic_req_0;
  logic        cordic_mode_0;
  logic [23:0] cordic_x_0;
  logic [23:0] cordic_y_0;
  logic [15:0] cordic_z_0;
  logic        cordic_done_0;
  logic        cordic_req_1;
  logic        cordic_mode_1;
  logic [23:0] cordic_x_1;
  logic [23:0] cordic_y_1;
  logic [15:0] cordic_z_1;
  logic        cordic_done_1;
  logic        cordic_req_2;
  logic        cordic_mode_2;
  logic [23:0] cordic_x_2;
  logic [23:0] cordic_y_2;
  logic [15:0] cordic_z_2;
  logic        cordic_done_2;
  logic [23:0] cordic_x_out;
  logic [23:0] cordic_y_out;
  logic [15:0] cordic_z_out;

  acq_cordic u_cordic (
    .clk     (clk_core_g1),
    .rst_n   (rst_core_n),
    .p0_req  (cordic_req_0),
    .p0_mode (cordic_mode_0),
    .p0_x    (cordic_x_0),
    .p0_y    (cordic_y_0),
    .p0_z    (cordic_z_0),
    .p0_done (cordic_done_0),
    .p1_req  (cordic_req_1),
    .p1_mode (cordic_mode_1),
    .p1_x    (cordic_x_1),
    .p1_y    (cordic_y_1),
    .p1_z    (cordic_z_1),
    .p1_done (cordic_done_1),
    .p2_req  (cordic_req_2),
    .p2_mode (cordic_mode_2),
    .p2_x    (cordic_x_2),
    .p2_y    (cordic_y_2),
    .p2_z    (cordic_z_2),
    .p2_done (cordic_done_2),
    .x_out   (cordic_x_out),
    .y_out   (cordic_y_out),
    .z_out   (cordic_z_out)
  );

  // burst detection and gain freeze
  logic        detect_en;
  logic [15:0] det_threshold;
  logic [7:0]  det_plateau;
  logic        freeze_clear;
  logic        det;
  logic [15:0] det_index;
  logic        coarse_valid;
  logic [19:0] coarse_freq;

  acq_autocorr u_autocorr (
    .clk           (clk_core_g1),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .detect_en     (detect_en),
    .det_threshold (det_threshold),
    .det_plateau   (det_plateau),
    .freeze_clear  (freeze_clear),
    .det           (det),
    .det_index     (det_index),
    .gain_freeze   (gain_freeze_func),
    .coarse_valid  (coarse_valid),
    .coarse_freq   (coarse_freq),
    .cordic_req    (cordic_req_0),
    .cordic_mode   (cordic_mode_0),
    .cordic_x      (cordic_x_0),
    .cordic_y      (cordic_y_0),
    .cordic_z      (cordic_z_0),
    .cordic_done   (cordic_done_0),
    .cordic_z_out  (cordic_z_out)
  );

  // carrier offset removal
  logic        nco_clear;
  logic        coarse_set;
  logic        fine_set;
  logic [19:0] fine_freq;
  logic [15:0] fine_ref;
  logic        rep_start;
  logic [15:0] rep_index;
  logic        rep_valid;
  logic [63:0] rep_data;
  logic        rot_valid;
  logic [63:0] rot_data;
  logic [15:0] rot_index;
  logic        rep_out_valid;
  logic [63:0] rep_out_data;

  acq_derotator u_derotator (
    .clk           (clk_core_g3),
    .rst_n         (rst_core_n),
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

  // training capture
  logic        capture_en;
  logic        cap_rd_req;
  logic [15:0] cap_rd_index;
  logic        cap_rd_valid;
  logic [63:0] cap_rd_data;

  acq_capture u_capture (
    .clk        (clk_core_g3),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rot_valid  (rot_valid),
    .rot_data   (rot_data),
    .rot_index  (rot_index),
    .capture_en (capture_en),
    .rd_req     (cap_rd_req),
    .rd_index   (cap_rd_index),
    .rd_valid   (cap_rd_valid),
    .rd_data    (cap_rd_data)
  );

  // long-training timing and fine offset
  logic        search_en;
  logic [15:0] xc_threshold;
  logic        ltf_found;
  logic [15:0] ltf_end;
  logic        fine_valid;

  acq_xcorr #(.CORR_TAPS(CORR_TAPS)) u_xcorr (
    .clk          (clk_core_g2),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .rot_valid    (rot_valid),
    .rot_data     (rot_data),
    .rot_index    (rot_index),
    .search_en    (search_en),
    .xc_threshold (xc_threshold),
    .ltf_found    (ltf_found),
    .ltf_end      (ltf_end),
    .fine_valid   (fine_valid),
    .fine_freq    (fine_freq),
    .cordic_req   (cordic_req_1),
    .cordic_mode  (cordic_mode_1),
    .cordic_x     (cordic_x_1),
    .cordic_y     (cordic_y_1),
    .cordic_z     (cordic_z_1),
    .cordic_done  (cordic_done_1),
    .cordic_z_out (cordic_z_out)
  );

  // FFT
  logic        ld_valid;
  logic        ld_pair;
  logic [5:0]  ld_point;
  logic [63:0] ld_data;
  logic        fft_start;
  logic        fft_start_pair;
  logic        fft_busy;
  logic        fft_done;
  logic        fft_rd_req;
  logic        fft_rd_pair;
  logic [5:0]  fft_rd_bin;
  logic        fft_rd_valid;
  logic [63:0] fft_rd_data;

  acq_fft u_fft (
    .clk        (clk_core_g0),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .ld_valid   (ld_valid),
    .ld_pair    (ld_pair),
    .ld_point   (ld_point),
    .ld_data    (ld_data),
    .start      (fft_start),
    .start_pair (fft_start_pair),
    .busy       (fft_busy),
    .done       (fft_done),
    .rd_req     (fft_rd_req),
    .rd_pair    (fft_rd_pair),
    .rd_bin     (fft_rd_bin),
    .rd_valid   (fft_rd_valid),
    .rd_data    (fft_rd_data)
  );

  // equalizer and output records
  logic        eq_start;
  logic        eq_pair;
  logic [1:0]  eq_kind;
  logic [31:0] eq_header;
  logic [9:0]  eq_symbol;
  logic        frame_start;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic        eq_done;
  logic [1:0]  timing_step;
  logic        record_dropped;
  logic        out_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [8:0]  out_space;

  acq_equalizer u_equalizer (
    .clk            (clk_core_g0),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .eq_start       (eq_start),
    .eq_pair        (eq_pair),
    .eq_kind        (eq_kind),
    .eq_header      (eq_header),
    .eq_symbol      (eq_symbol),
    .frame_start    (frame_start),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .rd_req         (fft_rd_req),
    .rd_pair        (fft_rd_pair),
    .rd_bin         (fft_rd_bin),
    .rd_valid       (fft_rd_valid),
    .rd_data        (fft_rd_data),
    .cordic_req     (cordic_req_2),
    .cordic_mode    (cordic_mode_2),
    .cordic_x       (cordic_x_2),
    .cordic_y       (cordic_y_2),
    .cordic_z       (cordic_z_2),
    .cordic_done    (cordic_done_2),
    .cordic_x_out   (cordic_x_out),
    .cordic_y_out   (cordic_y_out),
    .cordic_z_out   (cordic_z_out),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .eq_done        (eq_done),
    .timing_step    (timing_step),
    .record_dropped (record_dropped)
  );

  // room for a whole record of 56 tones and its header
  assign out_ready = out_space >= 9'd57;

  // host-domain settings, stop request and status
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        rx_enable;
  logic [15:0] setting_xc_threshold;
  logic [15:0] setting_loop_kp;
  logic [15:0] setting_loop_ki;
  logic [15:0] setting_det_threshold;
  logic [7:0]  setting_det_plateau;
  logic [9:0]  max_symbols;
  logic        settings_load;
  logic        midamble_enable;
  logic [1:0]  midamble_period;
  logic [7:0]  ngv_first;
  logic        frame_load;
  logic        span_clear;
  logic [2:0]  frame_state;
  logic [15:0] frame_count;
  logic [15:0] abort_count;
  logic [15:0] drop_count;
  logic [15:0] span_max;
  logic        host_stop_sync;
  logic        host_stop_last;
  logic        host_stop_request;
  logic        host_stop_core;

  acq_spi u_spi (
    .clk       (clk_host_g1),
    .rst_n     (rst_host_n),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso_func),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  acq_regs u_regs (
    .test_mode       (test_mode),
    .clk_host        (clk_host_g1),
    .rst_host_n      (rst_host_n),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .core_soft_reset (core_soft_reset),
    .adc_soft_reset  (adc_soft_reset),
    .clk_core        (clk_core_g0),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (rst_adc_n),
    .rx_enable       (rx_enable),
    .det_threshold   (setting_det_threshold),
    .det_plateau     (setting_det_plateau),
    .xc_threshold    (setting_xc_threshold),
    .loop_kp         (setting_loop_kp),
    .loop_ki         (setting_loop_ki),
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

  // sample host_stop and pass each rising edge to the core
  acq_sync_bit u_host_stop_sync (
    .clk   (clk_host_g1),
    .rst_n (rst_host_n),
    .d     (host_stop),
    .q     (host_stop_sync)
  );

  always_ff @(posedge clk_host_g1 or negedge rst_host_n)
    if (!rst_host_n)
      host_stop_last <= 1'b0;
    else
      host_stop_last <= host_stop_sync;

  assign host_stop_request = host_stop_sync & ~host_stop_last;

  acq_pulse_sync u_host_stop_pulse (
    .clk_s     (clk_host_g1),
    .rst_s_n   (rst_host_n),
    .pulse_in  (host_stop_request),
    .clk_d     (clk_core_g3),
    .rst_d_n   (rst_core_n),
    .pulse_out (host_stop_core)
  );

  // frame sequence
  acq_control u_control (
    .clk               (clk_core_g3),
    .rst_n             (rst_core_n),
    .rx_enable         (rx_enable),
    .adc_reset         (adc_reset_core),
    .host_stop         (host_stop_core),
    .settings_load     (settings_load),
    .settings          ({6'd0, max_symbols, setting_loop_ki, setting_loop_kp, setting_xc_threshold, 8'd0, setting_det_plateau, setting_det_threshold}),
    .frame_config_load (frame_load),
    .frame_config      ({ngv_first, 5'd0, midamble_period, midamble_enable}),
    .span_clear        (span_clear),
    .status_state      (frame_state),
    .frame_count       (frame_count),
    .abort_count       (abort_count),
    .drop_count        (drop_count),
    .span_max          (span_max),
    .smp_valid         (smp_valid),
    .smp_index         (smp_index),
    .detect_en         (detect_en),
    .det_threshold     (det_threshold),
    .det_plateau       (det_plateau),
    .freeze_clear      (freeze_clear),
    .det               (det),
    .det_index         (det_index),
    .coarse_valid      (coarse_valid),
    .nco_clear         (nco_clear),
    .coarse_set        (coarse_set),
    .fine_set          (fine_set),
    .fine_ref          (fine_ref),
    .rep_start         (rep_start),
    .rep_index         (rep_index),
    .rep_valid         (rep_valid),
    .rep_data          (rep_data),
    .rot_valid         (rot_valid),
    .rot_data          (rot_data),
    .rot_index         (rot_index),
    .rep_out_valid     (rep_out_valid),
    .rep_out_data      (rep_out_data),
    .capture_en        (capture_en),
    .cap_rd_req        (cap_rd_req),
    .cap_rd_index      (cap_rd_index),
    .cap_rd_valid      (cap_rd_valid),
    .cap_rd_data       (cap_rd_data),
    .search_en         (search_en),
    .xc_threshold      (xc_threshold),
    .ltf_found         (ltf_found),
    .ltf_end           (ltf_end),
    .fine_valid        (fine_valid),
    .ld_valid          (ld_valid),
    .ld_pair           (ld_pair),
    .ld_point          (ld_point),
    .ld_data           (ld_data),
    .fft_start         (fft_start),
    .fft_start_pair    (fft_start_pair),
    .fft_busy          (fft_busy),
    .fft_done          (fft_done),
    .eq_start          (eq_start),
    .eq_pair           (eq_pair),
    .eq_kind           (eq_kind),
    .eq_header         (eq_header),
    .eq_symbol         (eq_symbol),
    .frame_start       (frame_start),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .eq_done           (eq_done),
    .timing_step       (timing_step),
    .record_dropped    (record_dropped)
  );

  // output FIFO into the host clock and the host port
  logic        out_rd_req;
  logic        out_rd_valid;
  logic [31:0] out_rd_data;
  logic        out_rd_empty;

  acq_output_fifo u_output_fifo (
    .test_mode (test_mode),
    .wr_clk    (clk_core_g0),
    .wr_rst_n  (rst_core_n),
    .wr_valid  (out_valid),
    .wr_data   (out_data),
    .wr_space  (out_space),
    .rd_clk    (clk_host_g1),
    .rd_rst_n  (rst_host_n),
    .rd_clear  (core_soft_reset),
    .rd_req    (out_rd_req),
    .rd_valid  (out_rd_valid),
    .rd_data   (out_rd_data),
    .rd_empty  (out_rd_empty)
  );

  acq_host_port u_host_port (
    .clk        (clk_host_g1),
    .rst_n      (rst_host_n),
    .clear      (core_soft_reset),
    .rd_empty   (out_rd_empty),
    .rd_req     (out_rd_req),
    .rd_valid   (out_rd_valid),
    .rd_data    (out_rd_data),
    .host_valid (host_valid_func),
    .host_start (host_start_func),
    .host_data  (host_data_func)
  );

  // hold the control outputs low while the chains shift
  assign gain_freeze = gain_freeze_func & ~test_mode;
  assign spi_miso = spi_miso_func & ~test_mode;
  assign host_valid = host_valid_func & ~test_mode;
  assign host_start = host_start_func & ~test_mode;

  // scan data in, gated so that no functional path reaches a chain head
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    sg13g2_and2_1 u_scan_in_gate (
      .A (adc_data[chain]),
      .B (test_mode),
      .X (scan_in[chain])
    );

    // The chain tail replaces this tie when the chains are stitched.
    sg13g2_tielo u_scan_out_tie (
      .L_LO (scan_out[chain])
    );

    sg13g2_mux2_1 u_scan_out_mux (
      .A0 (host_data_func[chain]),
      .A1 (scan_out[chain]),
      .S  (test_mode),
      .X  (host_data[chain])
    );
  end

endmodule
