// Cross-correlator input quantizer
module acq_xcorr_quant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] data,
  output logic        code_valid,
  output logic [19:0] code
);

  logic        sample_valid;
  logic [63:0] sample;
  logic [20:0] level;
  logic [3:0]  shift;
  logic [16:0] magnitude;
  logic [16:0] magnitude_next;
  logic [19:0] code_next;
  logic [4:0]  leading;

  // register the sample beside the quantizer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= valid;

  always_ff @(posedge clk)
    if (valid)
      sample <= data;

  // quantize each component at the current shift
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic signed [15:0] component;
    logic signed [15:0] scaled;
    logic               high;
    logic               low;

    assign component = sample[16*part +: 16];
    assign scaled = component >>> shift;
    assign high = ~scaled[15] & (|scaled[14:4]);
    assign low = scaled[15] & ~(&scaled[14:4]);
    assign code_next[5*part +: 5] = high ? 5'b01111 : (low ? 5'b10000 : scaled[4:0]);
  end

  // sum of magnitudes, ones' complement is close enough for the level
  always_comb begin
    magnitude_next = '0;
    for (int part = 0; part < 4; part++)
      magnitude_next = magnitude_next + 17'({1'b0, sample[16*part+14 -: 15] ^ {15{sample[16*part+15]}}});
  end

  // Split the level update over two cycles: the magnitude sum with the code,
  // then the leaky average one cycle later.
  always_ff @(posedge clk)
    if (sample_valid) begin
      code <= code_next;
      magnitude <= magnitude_next;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      code_valid <= 1'b0;
    else
      code_valid <= sample_valid;

  // leaky average of the level, time constant 16 samples
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      level <= '0;
    else if (code_valid)
      level <= level - (level >> 4) + 21'(magnitude);

  // leading one of the level
  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 21; bit_index++)
      if (level[bit_index])
        leading = 5'(bit_index);
  end

  // The level is about 51 times the rms of one component, so the step is
  // 0.05 to 0.1 of the rms and the 32 levels reach 0.8 to 1.6 times it. The
  // top three bits of a code are the coarser code that the correlator uses,
  // and the two below it serve the fine offset.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shift <= '0;
    else if (leading > 5'd9)
      shift <= 4'(leading - 5'd9);
    else
      shift <= '0;

endmodule
