// ADC DDR capture
module acq_adc_capture (
  input  logic        clk,
  input  logic        clk_port,
  input  logic        rst_n,
  input  logic [11:0] adc_data,
  input  logic        adc_frame,
  output logic        cap_valid,
  output logic        cap_antenna,
  output logic [11:0] cap_i,
  output logic [11:0] cap_q
);

  logic [11:0] i_fall;
  logic        frame_fall;
  logic [1:0]  fill;

  // The pin registers run on clk_port, which is clk in func mode and
  // leaves them in an earlier scan group than the rest of the ADC domain in
  // test modes.

  // capture I and the frame marker on the falling edge
  always_ff @(negedge clk_port)
    i_fall <= adc_data;

  always_ff @(negedge clk_port)
    frame_fall <= adc_frame;

  // capture Q on the rising edge
  always_ff @(posedge clk_port)
    cap_q <= adc_data;

  // align I with Q
  always_ff @(posedge clk)
    cap_i <= i_fall;

  // antenna 0 is marked by a high frame bit
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cap_antenna <= 1'b0;
    else
      cap_antenna <= ~frame_fall;

  // hold valid low until both capture stages have been written
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fill <= 2'b00;
    else
      fill <= {fill[0], 1'b1};

  assign cap_valid = fill[1];

endmodule
