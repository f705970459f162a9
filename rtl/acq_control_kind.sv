// Symbol kind from the frame settings
module acq_control_kind (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        restart,
  input  logic [10:0] symbol,
  input  logic        midamble_enable,
  input  logic [1:0]  midamble_period,
  input  logic [7:0]  ngv_first,
  output logic [1:0]  kind
);

  localparam logic [1:0] KIND_LEGACY_DATA = 2'd1;
  localparam logic [1:0] KIND_NGV_TRAINING = 2'd2;
  localparam logic [1:0] KIND_NGV_DATA = 2'd3;

  logic        busy;
  logic        tracking;
  logic [10:0] remainder;
  logic [4:0]  period;

  // period 3 is reserved and behaves as 16
  always_comb
    case (midamble_period)
      2'd0:    period = 5'd4;
      2'd1:    period = 5'd8;
      default: period = 5'd16;
    endcase

  // The remainder is (symbol - first - 1) modulo (period + 1), and a
  // remainder equal to the period marks a training symbol.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      tracking <= 1'b0;
      kind <= KIND_LEGACY_DATA;
      remainder <= '0;
    end else begin
      if (start) begin
        if (!midamble_enable || symbol < {3'd0, ngv_first}) begin
          tracking <= 1'b0;
          kind <= KIND_LEGACY_DATA;
        end else if (symbol == {3'd0, ngv_first}) begin
          tracking <= 1'b1;
          remainder <= {6'd0, period};
          kind <= KIND_NGV_TRAINING;
        end else if (tracking && !restart) begin
          // step on from the last symbol
          if (remainder[4:0] == period) begin
            remainder <= '0;
            kind <= KIND_NGV_DATA;
          end else begin
            remainder <= {6'd0, remainder[4:0] + 5'd1};
            kind <= remainder[4:0] + 5'd1 == period ? KIND_NGV_TRAINING : KIND_NGV_DATA;
          end
        end else begin
          tracking <= 1'b0;
          busy <= 1'b1;
          remainder <= symbol - {3'd0, ngv_first} - 11'd1;
        end
      end else if (busy) begin
        // Reduce by repeated subtraction, at most 410 cycles, so settings
        // that apply late still give the right midamble phase.
        if (remainder > {6'd0, period})
          remainder <= remainder - {6'd0, period} - 11'd1;
        else begin
          busy <= 1'b0;
          tracking <= 1'b1;
          kind <= remainder == {6'd0, period} ? KIND_NGV_TRAINING : KIND_NGV_DATA;
        end
      end
    end

endmodule
