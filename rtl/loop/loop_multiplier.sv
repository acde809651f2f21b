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
  logic signed [31:0] pp_hh;
  logic signed [35:0] pp_hl, pp_lh;
  logic        [33:0] pp_ll;

  wire signed [15:0] a_hi = a[32:17];
  wire signed [15:0] b_hi = b[32:17];
  wire signed [17:0] a_lo = {1'b0, a[16:0]};
  wire signed [17:0] b_lo = {1'b0, b[16:0]};

  // The high product sits above the low one without overlap, so the sum
  // needs only the cross terms added first and then one more adder.
  wire signed [36:0] cross_terms = 37'(pp_hl) + 37'(pp_lh);

  always_ff @(posedge clk) begin
    pp_hh <= a_hi * b_hi;
    pp_hl <= a_hi * b_lo;
    pp_lh <= a_lo * b_hi;
    pp_ll <= a[16:0] * b[16:0];
    product <= {{pp_hh, pp_ll[33:17]} + 49'(cross_terms), pp_ll[16:0]};
  end

endmodule
