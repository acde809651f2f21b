// Restoring divider of the loop engine, one quotient bit per cycle
module loop_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] remainder_init,
  input  logic [31:0] dividend_low,
  input  logic [5:0]  iterations,
  input  logic [63:0] divisor,
  output logic        busy,
  output logic [31:0] quotient
);

  // The caller keeps remainder_init below the divisor, so the quotient of
  // {remainder_init, dividend_low[31 -: iterations]} fits the iteration count.
  logic [63:0] remainder;
  logic [31:0] low;
  logic [63:0] divisor_q;
  logic [5:0]  left;

  wire [64:0] shifted = {remainder, low[31]};
  wire [64:0] trial   = shifted - {1'b0, divisor_q};
  wire        fits    = !trial[64];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      remainder <= '0;
      low       <= '0;
      divisor_q <= '0;
      left      <= '0;
      quotient  <= '0;
    end else if (start) begin
      remainder <= remainder_init;
      low       <= dividend_low;
      divisor_q <= divisor;
      left      <= iterations;
      quotient  <= '0;
    end else if (left != 6'd0) begin
      remainder <= fits ? trial[63:0] : shifted[63:0];
      low       <= {low[30:0], 1'b0};
      quotient  <= {quotient[30:0], fits};
      left      <= left - 6'd1;
    end

  assign busy = (left != 6'd0);

endmodule
