// Scan shift testbench of the acq_chip netlist
`timescale 1ns/1ps

module acq_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 256;
  localparam int MIN_WINDOW = 128;
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 12.0;
  localparam real STROBE = 36.0;

  logic [11:0] adc_data;
  logic        adc_frame;
  logic        clk_core;
  logic        clk_adc;
  logic        clk_host;
  logic        rst_n;
  logic        spi_sck;
  logic        spi_csn;
  logic        spi_mosi;
  logic        host_stop;
  wire         gain_freeze;
  wire         spi_miso;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_start;

  // Hold the chip in shift mode from time zero. With both pins constant, the
  // functional logic behind every D pin folds away at build time, so the
  // model builds several times faster.
  wire scan_en = 1'b1;
  wire test_mode = 1'b1;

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

  int expected [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];
  int cycles;
  int longest;
  int failures;
  int held_high;

  // step one chain's xorshift pattern
  function automatic bit [31:0] next_state(bit [31:0] value);
    bit [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // smallest delay at which the output repeats the input to the end
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay + MIN_WINDOW <= cycles; delay++) begin
      bit equal;
      equal = 1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle-delay]) begin
          equal = 0;
          break;
        end
      end
      if (equal) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    // read the chain lengths
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int length;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("scan_shift: no +length%0d given", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d shift cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // reset every flip-flop with the clock stopped
    adc_data = '0;
    adc_frame = 0;
    clk_core = 0;
    clk_adc = 0;
    clk_host = 0;
    rst_n = 0;
    spi_sck = 0;
    spi_csn = 1;
    spi_mosi = 0;
    host_stop = 0;
    #400;
    rst_n = 1;
    #100;
    $display("scan_shift: reset released, shifting %0d cycles at %0.1f ns with rst_n high", cycles, PERIOD);

    // shift a distinct pattern into every chain
    held_high = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_core = 1;
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][31];
        adc_data[chain] = state[chain][31];
      end
      #(PERIOD / 2 - INPUT_DELAY);
      clk_core = 0;
      #(STROBE - PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = host_data[chain];
      end
      if (gain_freeze || spi_miso || host_valid || host_start) begin
        held_high++;
      end
      #(PERIOD - STROBE);
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // compare every output with its input delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      string measured_text;
      string result;
      measured[chain] = matching_delay(chain);
      mismatches[chain] = 0;
      for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle-expected[chain]]) begin
          mismatches[chain]++;
        end
      end
      pass = measured[chain] == expected[chain] && mismatches[chain] == 0;
      if (measured[chain] < 0) begin
        measured_text = "none";
      end else begin
        measured_text = $sformatf("%0d", measured[chain]);
      end
      if (pass) begin
        result = "PASS";
      end else begin
        result = "FAIL";
        failures++;
      end
      $display("chain %0d expected %0d measured %0s mismatches %0d of %0d %s",
        chain, expected[chain], measured_text, mismatches[chain], cycles - expected[chain], result);
    end

    // held outputs stay low in test mode
    if (held_high > 0) begin
      $display("scan_shift: a held output was high in %0d cycles", held_high);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
