// Scan group clock with test-mode delay
module acq_stagger #(
  parameter int STAGES = 0
) (
  input  logic clk_in,
  input  logic test_mode,
  output logic clk_out
);

  logic [STAGES:0] chain;

  assign chain[0] = clk_in;

  // build the group's share of the shift stagger
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_delay
    (* keep *)
    sg13g2_dlygate4sd3_1 u_delay (
      .A (chain[stage]),
      .X (chain[stage+1])
    );
  end

  // Select the delayed clock for the whole of every test mode. The cells
  // are kept because the port clock has no load until the chains are
  // stitched.
  (* keep *)
  sg13g2_mux2_1 u_select (
    .A0 (clk_in),
    .A1 (chain[STAGES]),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
