// Chip-level self-checking testbench
`timescale 1ns/1ps

module acq_tb;

  // register addresses
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_DET_THRESHOLD = 7'h03;
  localparam logic [6:0] REG_DET_PLATEAU   = 7'h04;
  localparam logic [6:0] REG_XC_THRESHOLD  = 7'h05;
  localparam logic [6:0] REG_LOOP_KP       = 7'h06;
  localparam logic [6:0] REG_LOOP_KI       = 7'h07;
  localparam logic [6:0] REG_FRAME_CONFIG  = 7'h08;
  localparam logic [6:0] REG_MAX_SYMBOLS   = 7'h09;
  localparam logic [6:0] REG_FRAME_COUNT   = 7'h0A;
  localparam logic [6:0] REG_ABORT_COUNT   = 7'h0B;
  localparam logic [6:0] REG_DROP_COUNT    = 7'h0C;
  localparam logic [6:0] REG_SPAN_MAX      = 7'h0D;

  localparam logic [15:0] CONTROL_ENABLE     = 16'h0001;
  localparam logic [15:0] CONTROL_CORE_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_ADC_RESET  = 16'h0004;

  // rst_n minimum length (Chip interface, Ports)
  localparam real RESET_MIN_NS = 100.0;

  // first SPI access after rst_n, eight host cycles (specification, First access after a reset)
  localparam int SPI_AFTER_RESET_CYCLES = 8;

  // Minimum latency from the Q launch edge of the newest input to the FIFO
  // read: D_adc clk_adc cycles and two core cycles (Chip interface, ADC bus).
  localparam real ADC_PATH_ADC_CYCLES = 6.5;
  localparam int  ADC_PATH_CORE_CYCLES = 2;

  // The simulation has no pad delay, so the clock-to-pad budget of gain_freeze
  // is added to keep the freeze figure an upper bound at the pad.
  localparam real FREEZE_PAD_NS = 10.0;
  localparam int  FREEZE_LIMIT_CYCLES = 24;

  // A stop request 16 core cycles before a boundary ends the frame there
  // (Chip interface, host_stop). The boundary follows the pins of the window's
  // last sample by the ADC path, FIFO and derotator, bounded here by 2 core
  // cycles and 1.2 us.
  localparam int  STOP_CORE_CYCLES = 16;
  localparam real BOUNDARY_LAG_MAX_NS = 1200.0;

  // a register write reaches the core 250 ns after spi_csn rises (Chip interface, When requests meet)
  localparam real SETTINGS_ARRIVAL_NS = 250.0;

  // A disable whose spi_csn rises 4.9 us before the pins of the last sample of
  // symbol 0's window reaches the core after that window has opened and before
  // the replayed long training is fully loaded, so both FFT pairs are loading
  // when the frame ends.
  localparam real FIRST_WINDOW_DISABLE_NS = 4900.0;

  // gain_freeze falls within 250 ns of an abort in acquisition (Chip interface, gain_freeze)
  localparam real ACQUISITION_ABORT_NS = 250.0;

  // symbol whose record prompts a late FRAME_CONFIG write (after NGV-SIG)
  localparam int LATE_CONFIG_SYMBOL = 2;

  localparam real ADC_PERIOD  = 25.0;

  localparam real SHIFT_PERIOD = 40.0;


  localparam int ADC_DEPTH = 1 << 17;
  localparam int EXP_DEPTH = 1 << 16;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_RECORDS = 512;

  // chip pins
  logic [11:0] adc_data;
  logic        adc_frame;
  logic        clk_core;
  logic        clk_adc;
  logic        clk_host;
  logic        rst_n;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;
  logic        scan_en;
  logic        test_mode;
  logic        host_stop;
  wire         gain_freeze;
  wire         spi_miso;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_start;

  acq_chip dut (
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .clk_core    (clk_core),
    .clk_adc     (clk_adc),
    .clk_host    (clk_host),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .host_stop   (host_stop),
    .gain_freeze (gain_freeze),
    .spi_miso    (spi_miso),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_start  (host_start)
  );

  string test;
  real   core_period;
  real   host_period = 20.0;
  real   spi_half = 120.0;
  bit    allow_gaps;
  int    errors;
  bit    clocks_on;
  bit    adc_clock_on;
  bit    host_clock_on;

  // report helpers
  function automatic void fail(input string text);
    errors++;
    $display("[%0t] BENCH FAIL %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // clocks, started apart so that no edges line up
  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_adc = 1'b0;
    wait (clocks_on);
    #3.7;
    forever begin
      #(ADC_PERIOD / 2.0);
      if (adc_clock_on)
        clk_adc = ~clk_adc;
    end
  end

  initial begin
    clk_host = 1'b0;
    wait (clocks_on);
    #6.1;
    forever begin
      #(host_period / 2.0);
      if (host_clock_on)
        clk_host = ~clk_host;
    end
  end

  // ADC stream memory and expected records
  logic [23:0] adc_mem [ADC_DEPTH];
  logic [31:0] exp_mem [EXP_DEPTH];
  int adc_length;

  int frame_total;
  int fr_start   [MAX_FRAMES];
  int fr_trigger [MAX_FRAMES][2];
  int fr_bound   [MAX_FRAMES];
  int fr_records [MAX_FRAMES];
  int fr_config  [MAX_FRAMES];
  int fr_symbols [MAX_FRAMES];
  int fr_flags   [MAX_FRAMES];
  int fr_first   [MAX_FRAMES];
  int rec_header [MAX_RECORDS];
  int rec_end    [MAX_RECORDS];
  int rec_code   [MAX_RECORDS];

  task automatic load_case(input string name);
    int index;
    int record;
    string adc_file;
    string exp_file;
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    adc_file = {folder, "/", name, "_adc.hex"};
    exp_file = {folder, "/", name, "_exp.hex"};
    for (int i = 0; i < ADC_DEPTH; i++)
      adc_mem[i] = 24'hFFFFFF;
    for (int i = 0; i < EXP_DEPTH; i++)
      exp_mem[i] = 32'hFFFFFFFF;
    $readmemh(adc_file, adc_mem);
    $readmemh(exp_file, exp_mem);
    adc_length = exp_mem[1];

    // walk the frame descriptors and their records
    frame_total = exp_mem[0];
    index = 2;
    record = 0;
    for (int f = 0; f < frame_total; f++) begin
      fr_start[f] = exp_mem[index];
      fr_trigger[f][0] = exp_mem[index + 1];
      fr_trigger[f][1] = exp_mem[index + 2];
      fr_bound[f] = exp_mem[index + 3][31:16];
      fr_records[f] = exp_mem[index + 3][15:0];
      fr_config[f] = exp_mem[index + 4][31:16];
      fr_symbols[f] = exp_mem[index + 4][15:0];
      fr_flags[f] = exp_mem[index + 5];
      fr_first[f] = record;
      index += 6;
      for (int r = 0; r < fr_records[f]; r++) begin
        rec_header[record] = exp_mem[index];
        rec_end[record] = exp_mem[index + 1];
        rec_code[record] = index + 2;
        index += 2 + int'(exp_mem[index][13:8]);
        record++;
      end
    end
    note($sformatf("case %s: %0d ADC cycles, %0d frames, %0d records", name, adc_length, frame_total, record));
    if (adc_length == 0 || frame_total == 0)
      fail($sformatf("case %s did not load", name));
  endtask

  // ADC bus: I on the rising edge, Q on the falling edge, antennas alternate
  bit     playing;
  bit     play_request;
  bit     random_adc;
  int     play_position;
  longint adc_cycle;
  real    play_start_time;
  logic [23:0] adc_word;
  bit     antenna_one;

  function automatic real adc_delay();
    return 1.0 + real'($urandom_range(0, 46)) / 10.0;
  endfunction

  // Outside playback the bus carries noise at about the level of the cases,
  // because a step from silence to noise passes the detector's normalized
  // threshold as the lagged window fills.
  function automatic logic [23:0] idle_noise();
    logic [11:0] i;
    logic [11:0] q;
    i = 12'($urandom_range(0, 44)) - 12'd22;
    q = 12'($urandom_range(0, 44)) - 12'd22;
    return {q, i};
  endfunction

  always @(posedge clk_adc) begin : adc_rise
    real delay;
    adc_cycle++;
    antenna_one = ~antenna_one;
    if (play_request && !antenna_one) begin
      play_request = 1'b0;
      playing = 1'b1;
      play_position = 0;
      play_start_time = $realtime;
    end
    if (playing && play_position < adc_length) begin
      adc_word = adc_mem[play_position];
      play_position++;
    end else begin
      if (playing)
        playing = 1'b0;
      adc_word = random_adc ? 24'($urandom) : idle_noise();
    end
    delay = adc_delay();
    #(delay);
    if (!test_mode) begin
      adc_data = adc_word[11:0];
      adc_frame = ~antenna_one;
    end
  end

  always @(negedge clk_adc) begin : adc_fall
    real delay;
    delay = adc_delay();
    #(delay);
    if (!test_mode)
      adc_data = adc_word[23:12];
  end

  // stream cycle now, counted from the start of playback
  function automatic int stream_cycle();
    return int'(($realtime - play_start_time) / ADC_PERIOD);
  endfunction

  function automatic real pin_time(input int cycle);
    return play_start_time + real'(cycle) * ADC_PERIOD;
  endfunction

  task automatic play_and_wait();
    play_request = 1'b1;
    wait (playing);
    note("playback started");
    wait (!playing);
    note("playback ended");
  endtask

  // SPI master, mode 0, one transfer at a time
  bit  spi_busy;
  real last_csn_rise;

  task automatic spi_transfer(input bit read, input logic [6:0] address,
                              input logic [15:0] data, output logic [15:0] read_data);
    logic [23:0] frame;
    while (spi_busy)
      @(posedge clk_host);
    spi_busy = 1'b1;
    frame = {read, address, data};
    read_data = 16'd0;
    if (spi_miso !== 1'b0)
      fail("spi_miso not low between transfers");
    spi_csn = 1'b0;
    #(spi_half);
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(spi_half);
      spi_sck = 1'b1;
      if (bit_index < 16)
        read_data[bit_index] = spi_miso;
      else if (read && spi_miso !== 1'b0)
        fail($sformatf("spi_miso high in bit %0d of the address phase", 23 - bit_index));
      #(spi_half);
      spi_sck = 1'b0;
    end
    #(spi_half);
    spi_csn = 1'b1;
    last_csn_rise = $realtime;
    #(2.0 * spi_half);
    spi_busy = 1'b0;
  endtask

  // A transfer of any other length than 24 bits must be ignored. The bits
  // after the 24th repeat the data from its top bit.
  task automatic spi_bits(input int count, input logic [6:0] address, input logic [15:0] data);
    logic [23:0] frame;
    while (spi_busy)
      @(posedge clk_host);
    spi_busy = 1'b1;
    frame = {1'b0, address, data};
    spi_csn = 1'b0;
    #(spi_half);
    for (int index = 0; index < count; index++) begin
      spi_mosi = frame[23 - (index % 24)];
      #(spi_half);
      spi_sck = 1'b1;
      #(spi_half);
      spi_sck = 1'b0;
    end
    #(spi_half);
    spi_csn = 1'b1;
    last_csn_rise = $realtime;
    #(2.0 * spi_half);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'd0, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] mask,
                                 input logic [15:0] value, input string name);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %04h, expected %04h under mask %04h", name, data, value, mask));
    else
      note($sformatf("%s = %04h", name, data));
  endtask

  // host port collection and record checks
  logic [31:0] words [57];
  int  byte_count;
  int  word_count;
  bit  in_record;
  bit  cut_allowed;
  bit  reset_window;
  bit  collect;

  // Set where declared: Verilator carried a value that the main process wrote at
  // time 0 past its waits, so the main process never saw later updates.
  int  current_frame = -1;
  int  current_record;
  int  last_number = 0;
  bit  number_known = 1'b1;
  int  got_records [MAX_FRAMES];
  int  last_symbol [MAX_FRAMES] = '{default: -1};
  int  stop_low    [MAX_FRAMES];
  int  stop_high   [MAX_FRAMES] = '{default: 1023};
  bit  stopped     [MAX_FRAMES];
  bit  may_lose    [MAX_FRAMES];
  bit  counted_silent [MAX_FRAMES] = '{default: 1'b0};
  int  config_rule [MAX_FRAMES] = '{default: 1};
  real record_evm  [MAX_RECORDS];
  bit  after_midamble [MAX_RECORDS];
  int  total_records;
  int  total_tones;
  real worst_evm;

  // host requests raised by records
  int  config_queue [$];
  int  max_symbols_now;

  function automatic int slice(input int modulation, input int value);
    if (modulation == 3)
      return value < -324 ? 0 : value < 0 ? 1 : value < 324 ? 2 : 3;
    return value < 0 ? 0 : 1;
  endfunction

  function automatic int pick_frame(input int now_cycle);
    int chosen;
    chosen = -1;
    for (int f = current_frame + 1; f < frame_total; f++) begin
      if (fr_flags[f][0] && rec_end[fr_first[f]] <= now_cycle)
        chosen = f;
    end
    return chosen;
  endfunction

  function automatic void finish_frame(input int f);
    real worst_other;
    if (f < 0)
      return;
    worst_other = 0.0;
    for (int r = 0; r < got_records[f]; r++)
      if (!after_midamble[fr_first[f] + r] && record_evm[fr_first[f] + r] > worst_other)
        worst_other = record_evm[fr_first[f] + r];
    for (int r = 0; r < got_records[f]; r++)
      if (after_midamble[fr_first[f] + r]) begin
        if (record_evm[fr_first[f] + r] > 1.25 * worst_other + 0.005)
          fail($sformatf("frame %0d record %0d after a midamble has EVM %.3f, others at most %.3f",
                         f, r, record_evm[fr_first[f] + r], worst_other));
      end
    if (may_lose[f]) begin
      note($sformatf("frame %0d ended after %0d of %0d records (reset in frame)", f, got_records[f], fr_records[f]));
      return;
    end
    if (got_records[f] == 0 && !stopped[f])
      fail($sformatf("frame %0d has no record", f));
    if (stopped[f]) begin
      if (last_symbol[f] < stop_low[f] || last_symbol[f] > stop_high[f])
        fail($sformatf("frame %0d stopped with last symbol %0d, allowed %0d to %0d",
                       f, last_symbol[f], stop_low[f], stop_high[f]));
      else
        note($sformatf("frame %0d stopped after symbol %0d (allowed %0d to %0d)",
                       f, last_symbol[f], stop_low[f], stop_high[f]));
      return;
    end
    if (allow_gaps)
      note($sformatf("frame %0d: %0d of %0d records arrived", f, got_records[f], fr_records[f]));
    else if (got_records[f] != fr_records[f])
      fail($sformatf("frame %0d has %0d of %0d records", f, got_records[f], fr_records[f]));
    else
      note($sformatf("frame %0d complete: %0d records, worst EVM %.3f", f, got_records[f], worst_other));
  endfunction

  function automatic void check_record(input int count);
    logic [31:0] header;
    int number;
    int skipped;
    int symbol;
    int tones;
    int f;
    int r;
    int expected;
    real error_power;
    real reference_power;
    real evm;
    int wrong;
    header = words[0];
    number = int'(header[31:24]);
    symbol = int'(header[23:14]);
    tones = int'(header[13:8]);

    // frame of this record
    if (current_frame < 0 || number != last_number || symbol <= last_symbol[current_frame]) begin
      f = pick_frame(stream_cycle());
      if (f < 0) begin
        fail($sformatf("record of frame number %0d symbol %0d matches no frame", number, symbol));
        return;
      end
      finish_frame(current_frame);
      skipped = 0;
      for (int g = current_frame + 1; g < f; g++) begin
        if (fr_flags[g][0] && !may_lose[g] && !(stopped[g] && stop_high[g] < 0))
          fail($sformatf("frame %0d was not received", g));
        if (counted_silent[g])
          skipped++;
      end

      // frames counted without a record take their numbers too
      if (number_known && number != ((last_number + 1 + skipped) & 255))
        fail($sformatf("frame number %0d follows %0d", number, last_number));
      current_frame = f;
      current_record = 0;
      last_number = number;
      number_known = 1'b1;
      note($sformatf("frame %0d arrives as frame number %0d", f, number));
    end
    f = current_frame;
    if (current_record >= fr_records[f]) begin
      fail($sformatf("frame %0d: extra record, symbol %0d", f, symbol));
      return;
    end
    if (allow_gaps)
      while (current_record < fr_records[f] - 1
             && rec_header[fr_first[f] + current_record][23:0] != header[23:0])
        current_record++;
    r = fr_first[f] + current_record;
    expected = rec_header[r];
    last_symbol[f] = symbol;
    if (header[23:0] !== expected[23:0]) begin
      fail($sformatf("frame %0d record %0d: header %06h (symbol %0d, %0d tones, kind %0d), expected symbol %0d, %0d tones, kind %0d",
                     f, current_record, header[23:0], symbol, tones, header[7:6],
                     expected[23:14], expected[13:8], expected[7:6]));
      current_record++;
      return;
    end
    if (header[5:0] != 6'd0)
      fail($sformatf("frame %0d symbol %0d: header low bits %0h", f, symbol, header[5:0]));
    if (stopped[f] && symbol > stop_high[f])
      fail($sformatf("frame %0d: record of symbol %0d after host_stop (limit %0d)", f, symbol, stop_high[f]));
    if (count != tones + 1) begin
      if (!cut_allowed)
        fail($sformatf("frame %0d symbol %0d: %0d words, expected %0d", f, symbol, count, tones + 1));
      return;
    end

    // decisions and EVM
    error_power = 0.0;
    reference_power = 0.0;
    wrong = 0;
    for (int t = 0; t < tones; t++) begin
      logic [31:0] code;
      int modulation;
      int z_i;
      int z_q;
      int ideal_i;
      int ideal_q;
      code = exp_mem[rec_code[r] + t];
      modulation = int'(code[31:30]);
      if (modulation == 0)
        continue;
      z_i = int'($signed(words[1 + t][11:0]));
      z_q = int'($signed(words[1 + t][23:12]));
      ideal_i = int'($signed(code[11:0]));
      ideal_q = int'($signed(code[23:12]));
      if (slice(modulation, z_i) != int'(code[27:26])
          || (modulation != 1 && slice(modulation, z_q) != int'(code[29:28]))) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("frame %0d symbol %0d tone %0d: z = (%0d, %0d), sent (%0d, %0d)",
                         f, symbol, t, z_i, z_q, ideal_i, ideal_q));
      end
      error_power += real'((z_i - ideal_i) ** 2 + (z_q - ideal_q) ** 2);
      reference_power += real'(ideal_i ** 2 + ideal_q ** 2);
      total_tones++;
    end
    evm = reference_power > 0.0 ? $sqrt(error_power / reference_power) : 0.0;
    record_evm[r] = evm;
    after_midamble[r] = current_record > 0 && header[7:6] == 2'd3
                        && symbol == int'(rec_header[r - 1][23:14]) + 2;
    if (evm * 1000.0 > real'(fr_bound[f]))
      fail($sformatf("frame %0d symbol %0d: EVM %.3f over the bound %.3f", f, symbol, evm, real'(fr_bound[f]) / 1000.0));
    if (evm > worst_evm)
      worst_evm = evm;
    got_records[f]++;
    current_record++;
    total_records++;

    // host reaction: frame settings after the signal fields
    if (fr_flags[f][1] && config_rule[f] == 1 && symbol == 0)
      config_queue.push_back(f);
    if (fr_flags[f][1] && config_rule[f] == 2 && symbol == LATE_CONFIG_SYMBOL)
      config_queue.push_back(f);
    if (symbol == 0 && !stopped[f] && fr_symbols[f] != max_symbols_now)
      config_queue.push_back(f + 1000);
  endfunction

  always @(posedge clk_host) begin : host_port
    // A record in progress at any time while a reset write is pending may be cut.
    if (reset_window && in_record)
      cut_allowed = 1'b1;
    if (collect && host_valid) begin
      if (host_start) begin
        if (in_record && (byte_count != 0 || word_count > 0)) begin
          if (byte_count != 0 || word_count < 2)
            if (!cut_allowed)
              fail($sformatf("record cut after %0d words and %0d bytes", word_count, byte_count));
          if (word_count > 0)
            check_record(word_count);
        end
        in_record = 1'b1;
        cut_allowed = reset_window;
        byte_count = 0;
        word_count = 0;
      end
      if (!in_record) begin
        if (!cut_allowed)
          fail("host byte outside a record");
      end else begin
        words[word_count][8 * byte_count +: 8] = host_data;
        byte_count++;
        if (byte_count == 4) begin
          byte_count = 0;
          word_count++;
          if (word_count > 1 && word_count == int'(words[0][13:8]) + 1) begin
            check_record(word_count);
            in_record = 1'b0;
            word_count = 0;
          end else if (word_count >= 57) begin
            fail("record longer than 57 words");
            in_record = 1'b0;
            word_count = 0;
          end
        end
      end
    end
    if (collect && !host_valid && host_start)
      fail("host_start without host_valid");
  end

  // host writes that follow the records
  initial begin : host_service
    forever begin
      @(posedge clk_host);
      if (config_queue.size() > 0) begin
        int request;
        request = config_queue.pop_front();
        if (request >= 1000) begin
          max_symbols_now = fr_symbols[request - 1000];
          spi_write(REG_MAX_SYMBOLS, 16'(max_symbols_now));
          note($sformatf("MAX_SYMBOLS %0d for frame %0d", max_symbols_now, request - 1000));
        end else begin
          spi_write(REG_FRAME_CONFIG, 16'(fr_config[request]));
          note($sformatf("FRAME_CONFIG %04h for frame %0d", fr_config[request], request));
        end
      end
    end
  end

  // gain freeze latency and state at each frame start
  real freeze_latency [MAX_FRAMES][2];
  bit  freeze_seen [MAX_FRAMES];
  int  freeze_rises;

  // Which input is the newest of a decimated sample alternates and is left
  // open by the interface, so the latency is kept for both decimator phases.
  function automatic real freeze_cycles(input int f, input int phase);
    real launch;
    launch = pin_time(fr_trigger[f][phase]) + ADC_PERIOD / 2.0;
    return ($realtime + FREEZE_PAD_NS - launch
            - ADC_PATH_ADC_CYCLES * ADC_PERIOD - real'(ADC_PATH_CORE_CYCLES) * core_period) / core_period;
  endfunction

  always @(posedge gain_freeze) begin : freeze_watch
    int chosen;
    int earliest;
    if (!test_mode && !playing)
      note("gain_freeze rose outside playback");
    if (!test_mode && playing) begin
      chosen = -1;
      for (int f = 0; f < frame_total; f++) begin
        earliest = fr_trigger[f][0] < fr_trigger[f][1] ? fr_trigger[f][0] : fr_trigger[f][1];
        if (fr_trigger[f][0] != -1 && pin_time(earliest) + ADC_PERIOD / 2.0 <= $realtime
            && pin_time(earliest) + 200.0 * ADC_PERIOD > $realtime)
          chosen = f;
      end
      freeze_rises++;
      if (chosen >= 0) begin
        freeze_latency[chosen][0] = freeze_cycles(chosen, 0);
        freeze_latency[chosen][1] = freeze_cycles(chosen, 1);
        freeze_seen[chosen] = 1'b1;
        note($sformatf("gain_freeze for frame %0d, at most %.1f or %.1f core cycles after the FIFO read (decimator phase 0 or 1)",
                       chosen, freeze_latency[chosen][0], freeze_latency[chosen][1]));
      end else
        note("gain_freeze with no triggering sample in the model");
    end
  end

  // The ADC path is a fixed pipeline, so under the true phase the latencies of
  // all frames agree to within the synchronizer's jitter, while a wrong phase
  // moves each frame by whole inputs (6.8 core cycles). The phase with the
  // smaller spread is taken, the larger figure on a tie, and the larger figure
  // also when neither spread is below half an input.
  function automatic real freeze_figure();
    real low [2];
    real high [2];
    int  phase;
    for (int p = 0; p < 2; p++) begin
      low[p] = 1.0e9;
      high[p] = -1.0e9;
      for (int f = 0; f < frame_total; f++)
        if (freeze_seen[f]) begin
          if (freeze_latency[f][p] < low[p])
            low[p] = freeze_latency[f][p];
          if (freeze_latency[f][p] > high[p])
            high[p] = freeze_latency[f][p];
        end
    end
    if (high[0] - low[0] < high[1] - low[1] - 1.0e-3)
      phase = 0;
    else if (high[1] - low[1] < high[0] - low[0] - 1.0e-3)
      phase = 1;
    else
      phase = high[0] > high[1] ? 0 : 1;
    if (high[phase] - low[phase] >= ADC_PERIOD / core_period) begin
      note("decimator phase not identified from the freeze latencies");
      phase = high[0] > high[1] ? 0 : 1;
    end
    note($sformatf("decimator phase %0d, freeze latency %.1f to %.1f core cycles (phase %0d gives %.1f to %.1f)",
                   phase, low[phase], high[phase], 1 - phase, low[1 - phase], high[1 - phase]));
    return high[phase];
  endfunction

  initial begin : frame_start_watch
    wait (playing);
    for (int f = 0; f < frame_total; f++) begin
      while (playing && $realtime < pin_time(fr_start[f]))
        @(posedge clk_adc);
      if (!playing)
        break;
      if (gain_freeze === 1'b1 && !may_lose[f] && (f == 0 || !may_lose[f - 1]))
        fail($sformatf("gain_freeze still high at the start of frame %0d", f));
      if (gain_freeze === 1'bx)
        fail("gain_freeze unknown");
    end
  end

  // resets and stops
  task automatic mark_lost(input real from_time, input real to_time);
    number_known = 1'b0;
    cut_allowed = 1'b1;
    if (!playing)
      return;
    for (int f = 0; f < frame_total; f++) begin
      real first;
      real last;
      first = pin_time(fr_start[f]) - 20.0 * ADC_PERIOD;
      last = pin_time(rec_end[fr_first[f] + fr_records[f] - 1]) + 2400.0 * ADC_PERIOD / 2.0;
      if (last >= from_time && first <= to_time)
        may_lose[f] = 1'b1;
    end
  endtask

  // judge a record that a reset has cut before the frame numbers restart
  task automatic close_cut_record();
    @(negedge clk_host);
    if (in_record && word_count > 0) begin
      note($sformatf("record cut by the reset after %0d words and %0d bytes", word_count, byte_count));
      check_record(word_count);
    end
    in_record = 1'b0;
    byte_count = 0;
    word_count = 0;
  endtask

  task automatic pin_reset(input real length);
    mark_lost($realtime, $realtime + length + 2000.0);
    rst_n = 1'b0;
    fork
      close_cut_record();
    join_none
    #(length);
    rst_n = 1'b1;
    max_symbols_now = 0;
    number_known = 1'b1;
    last_number = 0;

    // first SPI access at the earliest time allowed
    #(real'(SPI_AFTER_RESET_CYCLES) * host_period + 1.0);
  endtask

  // While the core soft reset is held, STATUS shows only bit 5 and the
  // counters and SPAN_MAX read 0 (Chip interface, Registers).
  task automatic expect_core_reset_reads();
    expect_register(REG_STATUS, 16'h007F, 16'h0020, "STATUS in core soft reset");
    expect_register(REG_FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT in core soft reset");
    expect_register(REG_ABORT_COUNT, 16'hFFFF, 16'h0000, "ABORT_COUNT in core soft reset");
    expect_register(REG_DROP_COUNT, 16'hFFFF, 16'h0000, "DROP_COUNT in core soft reset");
    expect_register(REG_SPAN_MAX, 16'hFFFF, 16'h0000, "SPAN_MAX in core soft reset");
  endtask

  task automatic soft_reset(input logic [15:0] bits, input logic [15:0] control);
    mark_lost($realtime, $realtime + 16000.0);

    // allow the cut from the start of the write until the reset has acted
    reset_window = 1'b1;
    spi_write(REG_CONTROL, control | bits);
    if ((bits & CONTROL_CORE_RESET) != 16'd0)
      expect_core_reset_reads();
    spi_write(REG_CONTROL, control);
    reset_window = 1'b0;
    if ((bits & CONTROL_CORE_RESET) != 16'd0)
      close_cut_record();

    // the core reset clears FRAME_COUNT, the ADC reset leaves it
    if ((bits & CONTROL_CORE_RESET) != 16'd0) begin
      number_known = 1'b1;
      last_number = 0;
    end
  endtask

  function automatic int frame_at(input int cycle);
    int chosen;
    chosen = -1;
    for (int f = 0; f < frame_total; f++)
      if (fr_start[f] <= cycle)
        chosen = f;
    return chosen;
  endfunction

  // pins of the last sample of symbol m's window (sample 395 + 80m of the frame)
  function automatic real window_end_time(input int f, input int m);
    return pin_time(fr_start[f] + 4 * (396 + 80 * m));
  endfunction

  function automatic int last_record_symbol_upto(input int f, input int symbol);
    int found;
    found = -1;
    for (int r = 0; r < fr_records[f]; r++)
      if (int'(rec_header[fr_first[f] + r][23:14]) <= symbol)
        found = int'(rec_header[fr_first[f] + r][23:14]);
    return found;
  endfunction

  // Records allowed for frame f when a stop request reaches the pins at time
  // now and is sure to act at a boundary that comes lead_ns after it.
  function automatic void stop_window(input int f, input real now, input real lead_ns, input string cause);
    int first_boundary;
    int sure_boundary;

    // earliest and latest boundary that can end the frame
    first_boundary = fr_symbols[f] - 1;
    sure_boundary = fr_symbols[f] - 1;
    for (int m = fr_symbols[f] - 1; m >= 0; m--) begin
      if (window_end_time(f, m) + BOUNDARY_LAG_MAX_NS >= now)
        first_boundary = m;
      if (window_end_time(f, m) + 2.0 * core_period >= now + lead_ns)
        sure_boundary = m;
    end
    stopped[f] = 1'b1;
    stop_low[f] = last_record_symbol_upto(f, first_boundary);
    stop_high[f] = last_record_symbol_upto(f, sure_boundary);

    // a stop before the long training is found aborts with no record
    if (now < window_end_time(f, 0) + BOUNDARY_LAG_MAX_NS)
      stop_low[f] = -1;
    note($sformatf("%s in frame %0d, last record symbol %0d to %0d", cause, f, stop_low[f], stop_high[f]));
  endfunction

  task automatic stop_pulse();
    int f;
    real now;
    f = frame_at(stream_cycle());
    @(posedge clk_host);
    #2.0;
    host_stop = 1'b1;
    now = $realtime;
    repeat (3) @(posedge clk_host);
    #2.0;
    host_stop = 1'b0;
    repeat (3) @(posedge clk_host);
    if (f < 0 || now > window_end_time(f, fr_symbols[f] - 1) + BOUNDARY_LAG_MAX_NS) begin
      note("host_stop with no frame in progress");
      return;
    end
    if (f >= 0 && stopped[f]) begin
      note($sformatf("second host_stop in frame %0d", f));
      return;
    end
    stop_window(f, now, real'(STOP_CORE_CYCLES) * core_period, "host_stop");
  endtask

  // A stop request during acquisition aborts at once: no record, gain_freeze
  // low within 250 ns and no count in ABORT_COUNT.
  task automatic acquisition_stop(input int f);
    if (!gain_freeze)
      fail($sformatf("frame %0d: gain_freeze low before the stop in acquisition", f));
    stopped[f] = 1'b1;
    stop_low[f] = -1;
    stop_high[f] = -1;
    @(posedge clk_host);
    #2.0;
    host_stop = 1'b1;
    note($sformatf("host_stop in the acquisition of frame %0d", f));
    repeat (3) @(posedge clk_host);
    host_stop = 1'b0;
    #(ACQUISITION_ABORT_NS - 3.0 * host_period);
    if (gain_freeze !== 1'b0)
      fail($sformatf("gain_freeze still high %.0f ns after a stop in acquisition", ACQUISITION_ABORT_NS));
  endtask

  // Clearing the enable bit ends a frame at once, so the symbol whose window
  // is open loses its record.
  task automatic disable_in_frame(input int f);
    spi_write(REG_CONTROL, 16'h0000);
    stop_window(f, last_csn_rise, SETTINGS_ARRIVAL_NS, "enable cleared");
    stop_low[f] = last_record_symbol_upto(f, stop_low[f] - 1);
    stop_high[f] = stop_low[f];
    note($sformatf("frame %0d must end with symbol %0d", f, stop_high[f]));
    wait_host(100);
    if (gain_freeze !== 1'b0)
      fail($sformatf("frame %0d: gain_freeze still high after the enable bit was cleared", f));
  endtask

  task automatic wait_cycle(input int cycle);
    while (playing && stream_cycle() < cycle)
      @(posedge clk_adc);
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  // start-up and settings
  task automatic start_chip(input real reset_length);
    test_mode = 1'b0;
    scan_en = 1'b0;

    // Assert rst_n as an edge, as at power-up, so that flip-flops behind
    // clock gates that have not yet toggled are reset too.
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    host_stop = 1'b0;
    spi_csn = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    adc_data = 12'd0;
    adc_frame = 1'b0;
    clocks_on = 1'b1;
    adc_clock_on = 1'b1;
    host_clock_on = 1'b1;
    #(reset_length);
    rst_n = 1'b1;
    collect = 1'b1;

    // first SPI access no earlier than eight host cycles after release
    wait_host(SPI_AFTER_RESET_CYCLES + 1);
  endtask

  task automatic configure();
    expect_register(REG_ID, 16'hFFFF, 16'hAC01, "ID");
    max_symbols_now = fr_symbols[0];
    spi_write(REG_MAX_SYMBOLS, 16'(max_symbols_now));
    spi_write(REG_CONTROL, CONTROL_ENABLE);
    expect_register(REG_CONTROL, 16'h0007, CONTROL_ENABLE, "CONTROL");
  endtask

  // wait until the host port has been quiet for a while, at most 300 us
  task automatic drain(input int host_cycles);
    int quiet;
    real limit;
    quiet = 0;
    limit = $realtime + 300000.0;
    while (quiet < host_cycles && $realtime < limit) begin
      @(posedge clk_host);
      quiet = (host_valid || config_queue.size() > 0) ? 0 : quiet + 1;
    end
    if (quiet < host_cycles)
      fail("host port still busy 300 us after the last frame");
  endtask

  task automatic final_checks(input bit expect_clean);
    logic [15:0] status;
    spi_read(REG_STATUS, status);
    note($sformatf("STATUS = %04h", status));
    if (status[3])
      fail("input FIFO overflow seen");
    if (expect_clean && status[4])
      fail("record dropped");
  endtask

  task automatic finish_run();
    finish_frame(current_frame);
    for (int f = current_frame + 1; f < frame_total; f++)
      if (fr_flags[f][0] && !may_lose[f] && !(stopped[f] && stop_high[f] < 0))
        fail($sformatf("frame %0d was not received", f));
    note($sformatf("%0d records, %0d tones checked, worst EVM %.3f", total_records, total_tones, worst_evm));
    if (errors == 0 && total_records == 0 && test != "shift")
      fail("no record was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // runs
  task automatic run_frames();
    logic [15:0] span;
    real freeze;
    load_case("frames");
    start_chip(200.0);
    configure();
    spi_write(REG_SPAN_MAX, 16'd0);
    play_and_wait();
    drain(2000);
    final_checks(1'b1);
    expect_register(REG_FRAME_COUNT, 16'h00FF, 16'(frame_total), "FRAME_COUNT");
    expect_register(REG_ABORT_COUNT, 16'hFFFF, 16'd0, "ABORT_COUNT");
    spi_read(REG_SPAN_MAX, span);
    $display("FIGURE symbol_cycles %0d", span);
    if (span == 0 || span > 1096)
      fail($sformatf("SPAN_MAX %0d outside 1 to 1096", span));
    freeze = freeze_figure();
    $display("FIGURE freeze_cycles %0d", int'($ceil(freeze)));
    if (freeze > real'(FREEZE_LIMIT_CYCLES))
      fail($sformatf("gain_freeze %.1f core cycles after the FIFO read, limit %0d", freeze, FREEZE_LIMIT_CYCLES));
    if (freeze_rises != frame_total)
      fail($sformatf("gain_freeze rose %0d times for %0d frames", freeze_rises, frame_total));
  endtask

  // Frame 0 gets two FRAME_CONFIG writes. The first asks for a midamble every
  // 16 symbols, and the second brings the case's period of 4 at the boundary
  // that ends the first NGV training symbol. The schedule is then worked out
  // again from the index, so the records keep the case's kinds and tone
  // counts (Chip interface, When requests meet).
  task automatic run_residual();
    int  first;
    real earliest;
    real latest;
    load_case("residual");
    if (!fr_config[0][0] || fr_config[0][2:1] != 2'd0)
      fail("residual frame 0 is not set for a midamble every 4 symbols");
    first = int'(fr_config[0][15:8]);
    config_rule[0] = 0;
    start_chip(200.0);
    configure();
    fork
      play_and_wait();
      begin
        wait (playing);

        // ask for period 16 once the frame is in its symbols
        while ($realtime < window_end_time(0, 0) + BOUNDARY_LAG_MAX_NS)
          @(posedge clk_host);
        spi_write(REG_FRAME_CONFIG, {fr_config[0][15:3], 2'd2, 1'b1});
        note($sformatf("FRAME_CONFIG %04h for frame 0", {fr_config[0][15:3], 2'd2, 1'b1}));
        if (last_csn_rise > window_end_time(0, first - 1) - SETTINGS_ARRIVAL_NS)
          fail("first FRAME_CONFIG of frame 0 written too late");

        // apply the case's period at the boundary after symbol first
        earliest = window_end_time(0, first - 1) + BOUNDARY_LAG_MAX_NS;
        latest = window_end_time(0, first) - SETTINGS_ARRIVAL_NS;
        while ($realtime < (earliest + latest) / 2.0 - 50.0 * spi_half)
          @(posedge clk_host);
        spi_write(REG_FRAME_CONFIG, 16'(fr_config[0]));
        note($sformatf("FRAME_CONFIG %04h for frame 0 after symbol %0d", fr_config[0], first));
        if (last_csn_rise < earliest || last_csn_rise > latest)
          fail($sformatf("second FRAME_CONFIG of frame 0: spi_csn rose at %.0f ns, allowed %.0f to %.0f ns",
                         last_csn_rise, earliest, latest));
      end
    join
    drain(2000);
    final_checks(1'b1);
  endtask

  task automatic run_mixed();
    load_case("mixed");
    config_rule[1] = 2;
    config_rule[3] = 0;
    start_chip(200.0);
    configure();
    fork
      play_and_wait();
      begin
        // loop gains change between the 802.11bd frame and the 802.11p frame
        wait (playing);
        wait_cycle(fr_start[3] - 200);
        spi_write(REG_LOOP_KP, 16'h6000);
        note("LOOP_KP written between frames");
      end
    join
    drain(2000);
    final_checks(1'b1);
  endtask

  task automatic run_abort();
    logic [15:0] count;
    load_case("abort");
    start_chip(200.0);
    configure();
    fork
      play_and_wait();
      begin
        // gain freeze must fall after the missing long training
        wait (playing);
        wait_cycle(fr_start[1]);
        wait (gain_freeze);
        note("gain_freeze for the frame without long training");
        wait_cycle(fr_start[1] + 4 * 700);
        if (gain_freeze)
          fail("gain_freeze still high 700 samples after a detection without long training");
      end
    join
    drain(2000);
    final_checks(1'b1);
    expect_register(REG_ABORT_COUNT, 16'hFFFF, 16'd1, "ABORT_COUNT");
    expect_register(REG_FRAME_COUNT, 16'h00FF, 16'd2, "FRAME_COUNT");
  endtask

  task automatic run_settings();
    load_case("settings");
    start_chip(200.0);
    configure();

    // reset values (Chip interface, Registers)
    expect_register(REG_DET_THRESHOLD, 16'hFFFF, 16'h4000, "DET_THRESHOLD reset value");
    expect_register(REG_DET_PLATEAU, 16'hFFFF, 16'h0020, "DET_PLATEAU reset value");
    expect_register(REG_XC_THRESHOLD, 16'hFFFF, 16'h0800, "XC_THRESHOLD reset value");
    expect_register(REG_LOOP_KP, 16'hFFFF, 16'h8000, "LOOP_KP reset value");
    expect_register(REG_LOOP_KI, 16'hFFFF, 16'h1999, "LOOP_KI reset value");
    expect_register(REG_FRAME_CONFIG, 16'hFFFF, 16'h0000, "FRAME_CONFIG reset value");

    // every settings register written and read back
    spi_write(REG_DET_THRESHOLD, 16'h3800);
    spi_write(REG_DET_PLATEAU, 16'h0018);
    spi_write(REG_LOOP_KP, 16'h6000);
    spi_write(REG_LOOP_KI, 16'h1000);
    spi_write(REG_MAX_SYMBOLS, 16'd6);
    expect_register(REG_DET_THRESHOLD, 16'hFFFF, 16'h3800, "DET_THRESHOLD");
    expect_register(REG_LOOP_KP, 16'hFFFF, 16'h6000, "LOOP_KP");
    expect_register(REG_LOOP_KI, 16'hFFFF, 16'h1000, "LOOP_KI");
    expect_register(REG_MAX_SYMBOLS, 16'hFFFF, 16'd6, "MAX_SYMBOLS");

    // The core reset restores its own copies to defaults. MAX_SYMBOLS = 6 must
    // reach it again, so the first frame ends after symbol 5.
    soft_reset(CONTROL_CORE_RESET, CONTROL_ENABLE);
    expect_register(REG_DET_PLATEAU, 16'hFFFF, 16'h0018, "DET_PLATEAU");
    expect_register(REG_STATUS, 16'h0060, 16'h0000, "STATUS resets");
    expect_register(REG_SPAN_MAX, 16'hFFFF, 16'h0000, "SPAN_MAX after core reset");
    max_symbols_now = 6;
    stopped[0] = 1'b1;
    stop_low[0] = 5;
    stop_high[0] = 5;
    fork
      play_and_wait();
      begin
        // loop gains written in the middle of the second frame
        wait (playing);
        wait_cycle(fr_start[1] + 1280 + 3 * 320);
        spi_write(REG_LOOP_KP, 16'h7000);
        spi_write(REG_LOOP_KI, 16'h1400);
        note("loop gains written mid-frame");
      end
    join
    drain(2000);
    final_checks(1'b1);
    spi_write(REG_SPAN_MAX, 16'd1);
    wait_host(100);
    expect_register(REG_SPAN_MAX, 16'hFFFF, 16'h0000, "SPAN_MAX after clear");
    expect_register(REG_FRAME_COUNT, 16'hFFFF, 16'd2, "FRAME_COUNT");
  endtask

  task automatic run_resets();
    load_case("resets");
    start_chip(200.0);
    configure();
    fork
      play_and_wait();
      begin
        wait (playing);

        // ADC soft reset in the middle of frame 0
        wait_cycle(fr_start[0] + 1280 + 2 * 320);
        note("ADC soft reset in traffic");
        soft_reset(CONTROL_ADC_RESET, CONTROL_ENABLE);
        expect_register(REG_STATUS, 16'h0048, 16'h0000, "STATUS after ADC reset");

        // core soft reset in the middle of frame 2
        wait_cycle(fr_start[2] + 1280 + 2 * 320);
        note("core soft reset in traffic");
        soft_reset(CONTROL_CORE_RESET, CONTROL_ENABLE);
        expect_register(REG_STATUS, 16'h0020, 16'h0000, "STATUS after core reset");

        // pin reset in the middle of frame 4, SPI access in the first cycle after it
        wait_cycle(fr_start[4] + 1280 + 2 * 320);
        note("pin reset in traffic");
        @(posedge clk_host);
        pin_reset(RESET_MIN_NS);
        expect_register(REG_ID, 16'hFFFF, 16'hAC01, "ID after reset");
        expect_register(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after reset");
        spi_write(REG_MAX_SYMBOLS, 16'(fr_symbols[5]));
        max_symbols_now = fr_symbols[5];
        spi_write(REG_CONTROL, CONTROL_ENABLE);
      end
    join
    drain(2000);
    final_checks(1'b1);
  endtask

  task automatic run_reset_sweep();
    logic [15:0] data;
    load_case("settings");
    start_chip(200.0);

    // random start state from random traffic
    random_adc = 1'b1;
    for (int i = 0; i < 6; i++)
      spi_write(7'(3 + $urandom_range(0, 6)), 16'($urandom));
    spi_write(REG_CONTROL, CONTROL_ENABLE);
    wait_host(200);

    // pin reset at every core-cycle offset of one FIFO transfer
    for (int offset = 0; offset < 14; offset++) begin
      @(posedge clk_adc);
      #(0.5 + real'(offset) * core_period);
      pin_reset(RESET_MIN_NS);
      spi_read(REG_ID, data);
      if (data !== 16'hAC01)
        fail($sformatf("ID %04h after pin reset at offset %0d", data, offset));
      spi_write(REG_CONTROL, CONTROL_ENABLE);
    end
    note("pin reset swept over one FIFO transfer");

    // soft resets at every core-cycle offset, ending the write at each offset
    for (int offset = 0; offset < 14; offset++) begin
      @(posedge clk_adc);
      #(0.5 + real'(offset) * core_period);
      spi_write(REG_CONTROL, CONTROL_ENABLE | (offset[0] ? CONTROL_ADC_RESET : CONTROL_CORE_RESET));
      spi_write(REG_CONTROL, CONTROL_ENABLE);
      spi_read(REG_STATUS, data);
      if (data[6:5] != 2'b00)
        fail($sformatf("STATUS %04h: a domain still in reset", data));
    end
    note("soft resets swept over one FIFO transfer");

    // minimum-length resets alone and together
    pin_reset(RESET_MIN_NS);
    spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_ADC_RESET | CONTROL_CORE_RESET);
    spi_write(REG_CONTROL, CONTROL_ENABLE);
    fork
      pin_reset(RESET_MIN_NS);
      spi_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_ADC_RESET | CONTROL_CORE_RESET);
    join
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_DET_THRESHOLD, 16'hFFFF, 16'h4000, "DET_THRESHOLD after reset");
    expect_register(REG_DET_PLATEAU, 16'hFFFF, 16'h0020, "DET_PLATEAU after reset");
    expect_register(REG_FRAME_COUNT, 16'hFFFF, 16'h0000, "FRAME_COUNT after reset");
    random_adc = 1'b0;
    for (int f = 0; f < frame_total; f++)
      may_lose[f] = 1'b0;
    number_known = 1'b0;
    configure();
    play_and_wait();
    drain(2000);
    final_checks(1'b0);
  endtask

  task automatic run_stop();
    logic [15:0] aborts;
    load_case("stop");
    start_chip(200.0);
    configure();
    fork
      play_and_wait();
      begin
        wait (playing);

        // early: during L-SIG
        wait_cycle(fr_start[0] + 1280 + 160);
        stop_pulse();

        // late: close to the boundary before the last symbol, where either boundary may take it
        while ($realtime < window_end_time(1, fr_symbols[1] - 2) + 200.0)
          @(posedge clk_host);
        stop_pulse();

        // twice: two pulses a symbol apart
        wait_cycle(fr_start[2] + 1280 + 6 * 320 + 100);
        stop_pulse();
        wait_cycle(fr_start[2] + 1280 + 7 * 320 + 100);
        stop_pulse();

        // during the first midamble (air symbol 10)
        wait_cycle(fr_start[3] + 1280 + 10 * 320 + 160);
        stop_pulse();

        // while no frame is in progress
        wait_cycle(fr_start[4] - 200);
        stop_pulse();

        // during acquisition, in the long training of frame 4
        wait_cycle(fr_start[4] + 4 * 240);
        spi_read(REG_ABORT_COUNT, aborts);
        acquisition_stop(4);
        expect_register(REG_ABORT_COUNT, 16'hFFFF, aborts, "ABORT_COUNT after the stop in acquisition");

        // enable cleared half way through symbol 4 of frame 5, set again before frame 6
        while ($realtime < window_end_time(5, 3) + 4000.0 - 26.0 * spi_half)
          @(posedge clk_host);
        disable_in_frame(5);
        wait_cycle(fr_start[6] - 400);
        spi_write(REG_CONTROL, CONTROL_ENABLE);

        // Clear the enable early in symbol 0 of frame 7 and set it again before
        // frame 8. Frame 7 sends no record but is counted, and frame 8 must
        // arrive whole, since every pair is free again once a frame has ended.
        while ($realtime < window_end_time(7, 0) - FIRST_WINDOW_DISABLE_NS - 50.0 * spi_half)
          @(posedge clk_host);
        disable_in_frame(7);
        expect_register(REG_FRAME_COUNT, 16'h00FF, 16'd7, "FRAME_COUNT after the disable in frame 7");
        counted_silent[7] = 1'b1;
        wait_cycle(fr_start[8] - 400);
        spi_write(REG_CONTROL, CONTROL_ENABLE);
      end
    join
    drain(2000);
    final_checks(1'b1);
    expect_register(REG_FRAME_COUNT, 16'h00FF, 16'd8, "FRAME_COUNT");
  endtask

  task automatic run_overflow();
    logic [15:0] status;
    logic [15:0] drops;
    load_case("resets");
    allow_gaps = 1'b1;

    // a host port four times too slow fills the output FIFO
    host_period = 80.0;
    spi_half = 6.0 * host_period;
    start_chip(400.0);
    configure();
    fork
      play_and_wait();
      begin
        // then a core clock too slow for the input FIFO
        wait (playing);
        wait_cycle(fr_start[3] - 100);
        for (int f = 3; f < frame_total; f++)
          may_lose[f] = 1'b1;
        core_period = 9.6;
        note("core clock slowed to 9.6 ns");
        wait_cycle(fr_start[4]);
        core_period = 7.3;
        collect = 1'b0;
      end
    join
    drain(500);
    spi_read(REG_STATUS, status);
    spi_read(REG_DROP_COUNT, drops);
    note($sformatf("STATUS = %04h, DROP_COUNT = %0d", status, drops));
    if (!status[3])
      fail("no input FIFO overflow with the core clock at 9.6 ns");
    if (!status[4] || drops == 0)
      fail("no record dropped with the host clock at 80 ns");
  endtask

  // field masks and reset values of addresses 0x00 to 0x0D (Chip interface, Registers)
  localparam logic [15:0] READ_MASK [14] = '{
    16'hFFFF, 16'h0007, 16'h007F, 16'hFFFF, 16'h00FF, 16'hFFFF, 16'hFFFF,
    16'hFFFF, 16'hFF07, 16'h03FF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
  localparam logic [15:0] RESET_VALUE [14] = '{
    16'hAC01, 16'h0000, 16'h0000, 16'h4000, 16'h0020, 16'h0800, 16'h8000,
    16'h1999, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
  localparam logic [6:0] SETTINGS_ADDRESS [7] = '{
    REG_DET_THRESHOLD, REG_DET_PLATEAU, REG_XC_THRESHOLD, REG_LOOP_KP,
    REG_LOOP_KI, REG_FRAME_CONFIG, REG_MAX_SYMBOLS};

  // addresses without a register, and aliases of registers in the high address bits
  localparam logic [6:0] EMPTY_ADDRESS [8] = '{
    7'h0E, 7'h0F, 7'h11, 7'h13, 7'h25, 7'h48, 7'h79, 7'h7F};

  // read every RW register and compare its fields with the written values
  task automatic expect_settings(input logic [15:0] values [7], input string label);
    for (int r = 0; r < 7; r++)
      expect_register(SETTINGS_ADDRESS[r], 16'hFFFF, values[r] & READ_MASK[SETTINGS_ADDRESS[r]],
                      $sformatf("%s register %02h", label, SETTINGS_ADDRESS[r]));
  endtask

  task automatic run_registers();
    logic [15:0] values [7];
    logic [15:0] data;
    load_case("registers");
    start_chip(200.0);

    // reset values, and zero from every address without a register
    for (int a = 0; a < 14; a++)
      expect_register(7'(a), 16'hFFFF, RESET_VALUE[a], $sformatf("register %02h reset value", a));
    for (int a = 0; a < 8; a++)
      expect_register(EMPTY_ADDRESS[a], 16'hFFFF, 16'h0000, $sformatf("address %02h", EMPTY_ADDRESS[a]));

    // Run the SPI at its fastest allowed timing (160 ns period) for the sweep.
    spi_half = 80.0;

    // all ones, a distinct value in each register, then all zeros
    for (int round = 0; round < 3; round++) begin
      for (int r = 0; r < 7; r++) begin
        values[r] = round == 0 ? 16'hFFFF : round == 1 ? 16'h5A0F ^ {SETTINGS_ADDRESS[r], 1'b0, SETTINGS_ADDRESS[r], 1'b1}
                  : 16'h0000;
        spi_write(SETTINGS_ADDRESS[r], values[r]);
      end
      expect_settings(values, $sformatf("round %0d", round));
    end

    // writes to empty addresses, aliases and read-only registers change nothing
    for (int a = 0; a < 8; a++)
      spi_write(EMPTY_ADDRESS[a], 16'hFFFF);
    spi_write(REG_ID, 16'hFFFF);
    spi_write(REG_STATUS, 16'hFFFF);
    spi_write(REG_FRAME_COUNT, 16'hFFFF);
    spi_write(REG_ABORT_COUNT, 16'hFFFF);
    spi_write(REG_DROP_COUNT, 16'hFFFF);
    wait_host(100);
    expect_settings(values, "after writes elsewhere");
    for (int a = 0; a < 3; a++)
      expect_register(7'(a), 16'hFFFF, RESET_VALUE[a], $sformatf("register %02h after writes elsewhere", a));
    for (int a = 10; a < 14; a++)
      expect_register(7'(a), 16'hFFFF, 16'h0000, $sformatf("register %02h after writes elsewhere", a));
    expect_register(7'h0E, 16'hFFFF, 16'h0000, "address 0E after a write");

    // transfers of 0, 23, 25 and 56 bits are ignored
    spi_bits(0, REG_DET_THRESHOLD, 16'h1234);
    spi_bits(23, REG_DET_THRESHOLD, 16'h1234);
    spi_bits(25, REG_DET_THRESHOLD, 16'h1234);
    spi_bits(56, REG_DET_THRESHOLD, 16'h1234);
    expect_register(REG_DET_THRESHOLD, 16'hFFFF, 16'h0000, "DET_THRESHOLD after transfers of other lengths");
    spi_bits(24, REG_DET_THRESHOLD, 16'h1234);
    expect_register(REG_DET_THRESHOLD, 16'hFFFF, 16'h1234, "DET_THRESHOLD after a 24-bit transfer");

    // CONTROL bits above 2 read 0, and each soft reset shows in STATUS
    spi_write(REG_CONTROL, 16'hFFF8);
    expect_register(REG_CONTROL, 16'hFFFF, 16'h0000, "CONTROL after writing its empty bits");
    spi_write(REG_CONTROL, CONTROL_CORE_RESET);
    wait_host(20);
    expect_register(REG_STATUS, 16'h007F, 16'h0020, "STATUS in core soft reset");
    spi_write(REG_CONTROL, CONTROL_ADC_RESET);
    wait_host(20);
    expect_register(REG_STATUS, 16'h0060, 16'h0040, "STATUS in ADC soft reset");

    // settings written during the core soft reset reach the core when it leaves reset
    spi_write(REG_CONTROL, CONTROL_CORE_RESET | CONTROL_ADC_RESET);
    expect_register(REG_CONTROL, 16'hFFFF, 16'h0006, "CONTROL with both soft resets");
    spi_write(REG_DET_THRESHOLD, 16'h4000);
    spi_write(REG_DET_PLATEAU, 16'h0020);
    spi_write(REG_XC_THRESHOLD, 16'hFFFF);
    spi_write(REG_LOOP_KP, 16'h8000);
    spi_write(REG_LOOP_KI, 16'h1999);
    spi_write(REG_CONTROL, 16'h0000);
    wait_host(20);
    expect_register(REG_STATUS, 16'h007F, 16'h0000, "STATUS after both soft resets");
    spi_half = 120.0;

    // The first frame is detected but cannot pass XC_THRESHOLD = FFFF, so it
    // must end in the long-training timeout. The second frame needs the
    // default threshold back, with both loop gains at their saturating top.
    configure();
    fork
      play_and_wait();
      begin
        wait (playing);
        wait_cycle(fr_start[0]);
        wait (gain_freeze);
        note("gain_freeze for the frame under the high cross-correlation threshold");
        wait (!gain_freeze);
        note("long-training timeout");
        expect_register(REG_STATUS, 16'h0007, 16'h0001, "STATUS armed after the timeout");
        spi_write(REG_XC_THRESHOLD, 16'h0800);
        spi_write(REG_LOOP_KP, 16'hFFFF);
        spi_write(REG_LOOP_KI, 16'hFFFE);
        expect_register(REG_ABORT_COUNT, 16'hFFFF, 16'd1, "ABORT_COUNT after the timeout");
        if (stream_cycle() >= fr_start[1] - 40)
          fail("settings for the second frame written too late");
      end
    join
    drain(2000);
    final_checks(1'b1);
    expect_register(REG_ABORT_COUNT, 16'hFFFF, 16'd1, "ABORT_COUNT");
    expect_register(REG_FRAME_COUNT, 16'hFFFF, 16'd1, "FRAME_COUNT");
    spi_read(REG_SPAN_MAX, data);
    if (data == 16'd0)
      fail("SPAN_MAX is 0 after a frame");
  endtask

  task automatic run_drift();
    load_case("drift");

    // period code 3 acts as 16 (Chip interface, Registers)
    if (fr_config[1][2:1] != 2'd2)
      fail("drift frame 1 is not set for a midamble every 16 symbols");
    fr_config[1][2:1] = 2'd3;
    start_chip(200.0);
    configure();
    play_and_wait();
    drain(2000);
    final_checks(1'b1);
  endtask

  // the design review's drift at its own size, outside the sign-off runs
  task automatic run_drift_long();
    real worst;
    real mean;
    int count;
    load_case("drift_long");
    start_chip(200.0);
    configure();
    play_and_wait();
    drain(2000);
    final_checks(1'b1);

    // report EVM over ranges of 25 records
    for (int first = 0; first < got_records[0]; first += 25) begin
      worst = 0.0;
      mean = 0.0;
      count = 0;
      for (int r = first; r < first + 25 && r < got_records[0]; r++) begin
        worst = record_evm[r] > worst ? record_evm[r] : worst;
        mean += record_evm[r];
        count++;
      end
      note($sformatf("symbols %0d to %0d: EVM mean %.4f, worst %.4f", first, first + count - 1,
                     mean / real'(count), worst));
    end
  endtask

  task automatic run_shift();
    int toggles;
    logic [7:0] last_out;
    start_chip_shift();
    toggles = 0;
    last_out = host_data;
    repeat (3000) begin
      @(posedge clk_core);
      #(adc_delay() + real'($urandom_range(0, 24)) / 10.0);
      adc_data[7:0] = 8'($urandom);
      @(negedge clk_core);
      if ($isunknown({gain_freeze, spi_miso, host_data, host_valid, host_start}))
        fail("output unknown in shift mode");
      if ({gain_freeze, host_valid, host_start, spi_miso} !== 4'b0000)
        fail($sformatf("held output high in shift mode: gain_freeze %b host_valid %b host_start %b spi_miso %b",
                       gain_freeze, host_valid, host_start, spi_miso));
      toggles += $countones(host_data ^ last_out);
      last_out = host_data;
    end
    note($sformatf("shift: %0d changes on host_data over 3000 cycles", toggles));
  endtask

  // rst_n changes only with the clock stopped in test modes
  task automatic start_chip_shift();
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    host_stop = 1'b0;
    spi_csn = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    adc_data = 12'd0;
    adc_frame = 1'b0;
    core_period = SHIFT_PERIOD;
    adc_clock_on = 1'b0;
    host_clock_on = 1'b0;
    #400.0;
    rst_n = 1'b1;
    #100.0;
    clocks_on = 1'b1;
  endtask

  // acquisition runs

  // EVM of 64-QAM 3/4, -25 dB (specification, Decimator)
  localparam real EVM_64QAM = 0.056;

  // records from L-SIG on that the fine offset alone decides, before the loop learns omega
  localparam int FIRST_SYMBOLS = 3;

  // records at the end of each frame that stand for the loop's settled accuracy
  localparam int LATE_SYMBOLS = 3;

  // A first record may exceed the budget only where the channel leaves the
  // frame's last records near it too. The margin is above the rise of the
  // reference model's first records over its last ones on the same frames.
  localparam real FIRST_RISE = 0.02;

  // one decimated sample at the FIFO read
  localparam real SAMPLE_NS = 4.0 * ADC_PERIOD;

  // the triggering sample of a case closes a run of 32 (the default DET_PLATEAU)
  localparam int CASE_PLATEAU = 32;

  real freeze_rise_time;

  always @(posedge gain_freeze)
    freeze_rise_time = $realtime;

  task automatic expect_counts(input int frames_found, input int aborts);
    expect_register(REG_FRAME_COUNT, 16'h00FF, 16'(frames_found), "FRAME_COUNT");
    expect_register(REG_ABORT_COUNT, 16'hFFFF, 16'(aborts), "ABORT_COUNT");
    if (freeze_rises != frame_total)
      fail($sformatf("gain_freeze rose %0d times for %0d frames", freeze_rises, frame_total));
  endtask

  // The frame must lock on the end of the second long-training period. A lock
  // on the end of the first puts every window 64 samples early, which the
  // record checks catch as decision errors and EVM over the bound. The case's
  // frame meets the fault at decimator phase 1, which this run's start-up
  // gives, so keep the start-up as it is.
  task automatic run_false_lock();
    load_case("false_lock");
    start_chip(200.0);
    configure();
    play_and_wait();
    drain(2000);
    final_checks(1'b1);
    expect_counts(frame_total, 0);
  endtask

  // Frame f is received at DET_PLATEAU f + 1, each after exact zeros.
  task automatic run_plateau_low();
    load_case("plateau_low");
    if (frame_total != 9)
      fail($sformatf("case plateau_low has %0d frames, expected one for each DET_PLATEAU of 1 to 9", frame_total));
    start_chip(200.0);
    spi_write(REG_DET_PLATEAU, 16'd1);
    configure();
    note("DET_PLATEAU 1 for frame 0");
    fork
      play_and_wait();
      begin
        wait (playing);
        for (int f = 1; f < frame_total; f++) begin
          // write the next value in the zeros before frame f
          wait_cycle(fr_start[f] - 4 * 200);
          spi_write(REG_DET_PLATEAU, 16'(f + 1));
          note($sformatf("DET_PLATEAU %0d for frame %0d", f + 1, f));
        end
      end
    join
    drain(2000);
    final_checks(1'b1);
    expect_counts(frame_total, 0);
  endtask

  // The first records of each frame of the mixed run must be as accurate
  // as its settled ones, within the 64-QAM budget.
  task automatic run_fine_first();
    run_mixed();
    expect_counts(frame_total, 0);

    // compare each frame's first records with its last ones
    for (int f = 0; f < frame_total; f++) begin
      real late_worst;
      string first_text;
      if (got_records[f] < FIRST_SYMBOLS + LATE_SYMBOLS) begin
        fail($sformatf("frame %0d: %0d records, too few to compare", f, got_records[f]));
        continue;
      end
      late_worst = 0.0;
      for (int r = got_records[f] - LATE_SYMBOLS; r < got_records[f]; r++)
        if (record_evm[fr_first[f] + r] > late_worst)
          late_worst = record_evm[fr_first[f] + r];
      first_text = "";
      for (int r = 0; r < FIRST_SYMBOLS; r++)
        first_text = {first_text, $sformatf(" %.4f", record_evm[fr_first[f] + r])};
      note($sformatf("frame %0d: EVM of symbols 0 to %0d%s, worst of the last %0d %.4f",
                     f, FIRST_SYMBOLS - 1, first_text, LATE_SYMBOLS, late_worst));
      for (int r = 0; r < FIRST_SYMBOLS; r++) begin
        real evm;
        evm = record_evm[fr_first[f] + r];
        if (evm > EVM_64QAM && evm > late_worst + FIRST_RISE)
          fail($sformatf("frame %0d record %0d: EVM %.4f, over %.3f (-25 dB) and over the last %0d records' %.4f by more than %.2f",
                         f, r, evm, EVM_64QAM, LATE_SYMBOLS, late_worst, FIRST_RISE));
      end
    end
  endtask

  // Write a detection setting with spi_csn rising in sample at_sample of
  // frame f's plateau, then check that the detection waits for count samples
  // after the write. The value reaches the core after spi_csn rises, so the
  // bound taken from the rise is the earliest allowed.
  task automatic plateau_write(input int f, input logic [6:0] address, input logic [15:0] value,
                               input int count, input int at_sample, input string name);
    int  plateau_start;
    real target;
    real written;
    real earliest;
    real waited;

    // first sample of the plateau, as the later of the two decimator phases gives it
    plateau_start = fr_trigger[f][0] > fr_trigger[f][1] ? fr_trigger[f][0] : fr_trigger[f][1];
    plateau_start -= 4 * (CASE_PLATEAU - 1);
    target = pin_time(plateau_start + 4 * at_sample);
    while ($realtime < target - 50.0 * spi_half)
      @(posedge clk_host);
    spi_write(address, value);
    written = last_csn_rise;
    note($sformatf("frame %0d: %s %04h written, spi_csn rose %.2f samples into the plateau",
                   f, name, value, (written - pin_time(plateau_start)) / SAMPLE_NS));
    if (gain_freeze === 1'b1) begin
      fail($sformatf("frame %0d: gain_freeze rose before the %s write ended", f, name));
      return;
    end

    // wait for the detection, at most 10 us
    waited = $realtime;
    while (gain_freeze !== 1'b1 && $realtime < waited + 10000.0)
      @(posedge clk_core);
    if (gain_freeze !== 1'b1) begin
      fail($sformatf("frame %0d: no detection within 10 us of the %s write", f, name));
      return;
    end
    earliest = written + real'(count - 1) * SAMPLE_NS - 2.0 * core_period;
    if (freeze_rise_time < earliest)
      fail($sformatf("frame %0d: gain_freeze rose %.0f ns after the %s write, %.0f ns before %0d samples from it can end",
                     f, freeze_rise_time - written, name, earliest - freeze_rise_time, count));
    else
      note($sformatf("frame %0d: gain_freeze rose %.0f ns after the %s write, earliest allowed %.0f ns",
                     f, freeze_rise_time - written, name, earliest - written));
  endtask

  task automatic run_plateau_restart();
    load_case("restart");
    if (frame_total != 2)
      fail($sformatf("case restart has %0d frames, expected 2", frame_total));
    start_chip(200.0);
    spi_write(REG_DET_PLATEAU, 16'd20);
    configure();
    fork
      play_and_wait();
      begin
        wait (playing);

        // DET_PLATEAU 20 raised to 40 in the plateau of frame 0
        plateau_write(0, REG_DET_PLATEAU, 16'd40, 40, 14, "DET_PLATEAU");
        wait (!gain_freeze);
        spi_write(REG_DET_PLATEAU, 16'd20);
        note("DET_PLATEAU 20 for frame 1");

        // DET_THRESHOLD lowered in the plateau of frame 1
        plateau_write(1, REG_DET_THRESHOLD, 16'h3F00, 20, 12, "DET_THRESHOLD");
      end
    join
    drain(2000);
    final_checks(1'b1);
    expect_counts(frame_total, 0);
  endtask

  // watchdog
  initial begin : watchdog
    real limit;
    real milliseconds;
    limit = 2.5e6;
    if ($value$plusargs("watchdog_ms=%f", milliseconds))
      limit = milliseconds * 1.0e6;
    #(limit);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test))
      test = "frames";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.3;
    note($sformatf("test %s, core clock %.2f ns", test, core_period));
    case (test)
      "frames":      run_frames();
      "residual":    run_residual();
      "mixed":       run_mixed();
      "abort":       run_abort();
      "settings":    run_settings();
      "resets":      run_resets();
      "reset_sweep": run_reset_sweep();
      "stop":        run_stop();
      "drift":       run_drift();
      "drift_long":  run_drift_long();
      "overflow":    run_overflow();
      "shift":       run_shift();
      "registers":   run_registers();
      "false_lock":  run_false_lock();
      "plateau_low": run_plateau_low();
      "fine_first":  run_fine_first();
      "plateau_restart": run_plateau_restart();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
