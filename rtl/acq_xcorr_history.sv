// Cross-correlator sample history
module acq_xcorr_history #(
  parameter int TAPS = 16
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              insert,
  input  logic              rotate,
  input  logic [19:0]       code,
  output logic [6*TAPS-1:0] taps,
  output logic [19:0]       lagged
);

  localparam int CYCLES = (128 + TAPS - 1) / TAPS;
  localparam int ENTRIES = (CYCLES + 1) * TAPS + 2;

  logic [9:0] ring [ENTRIES];
  logic       clk_ring;

  // The history only moves in the insert and compute cycles of a sample,
  // so its clock is gated for the rest of the sample period.
  acq_clock_gate u_gate (
    .clk       (clk),
    .enable    (insert | rotate),
    .test_mode (test_mode),
    .clk_gated (clk_ring)
  );

  // Entry 2k holds antenna 0 and entry 2k+1 antenna 1 of sample n-k when
  // the ring is aligned. The ring turns by TAPS in each compute cycle and in
  // the insert cycle. Its length is (CYCLES + 1) * TAPS + 2, so those turns
  // add up to a shift by one sample, and the insert overwrites entries 0 and
  // 1, which hold the oldest sample by then. Entries from 128 up keep older
  // samples that no tap uses. Only two entries need a data select.
  always_ff @(posedge clk_ring) begin
    for (int entry = 2; entry < ENTRIES; entry++)
      ring[entry] <= ring[(entry + TAPS) % ENTRIES];
    if (insert) begin
      ring[0] <= code[9:0];
      ring[1] <= code[19:10];
    end else begin
      ring[0] <= ring[TAPS];
      ring[1] <= ring[TAPS + 1];
    end
  end

  // the taps take the top three bits of each part's code
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    assign taps[6*tap +: 6] = {ring[tap][9:7], ring[tap][4:2]};
  end

  // In the insert cycle of sample n, sample n-k sits at entry 2k + TAPS,
  // which for k = 64 is below ENTRIES because CYCLES * TAPS >= 128.
  assign lagged = {ring[129 + TAPS], ring[128 + TAPS]};

endmodule
