// Signed 33 x 33 multiplier in two stages for the loop engine
module loop_multiplier (
  input  logic               clk,
  input  logic signed [32:0] a,
  input  logic signed [32:0] b,
  output logic signed [65:0] product
);

  // Each operand is split into a signed upper part and an unsigned 17-bit
  // lower part, so that every partial product fits one 18 x 18 block and
  // the sum gets a register stage of its own.
  logic signed [35:0] pp_hh;
  logic signed [35:0] pp_hl, pp_lh;
  logic        [33:0] pp_ll;

  wire signed [15:0] a_hi = a[32:17];
  wire signed [15:0] b_hi = b[32:17];
  wire signed [17:0] a_lo = {1'b0, a[16:0]};
  wire signed [17:0] b_lo = {1'b0, b[16:0]};

  always_ff @(posedge clk) begin
    pp_hh <= a_hi * b_hi;
    pp_hl <= a_hi * b_lo;
    pp_lh <= a_lo * b_hi;
    pp_ll <= a[16:0] * b[16:0];
    product <= (66'(pp_hh) <<< 34) + (66'(pp_hl) <<< 17) + (66'(pp_lh) <<< 17)
             + 66'(signed'({32'd0, pp_ll}));
  end

endmodule
