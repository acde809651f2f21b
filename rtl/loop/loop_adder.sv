// Adder and logic unit of the loop engine in one 64-bit carry chain
module loop_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [1:0]  mode,
  output logic [63:0] result
);

  // mode 0 is a + b, 1 is a - b, 2 is a | b and 3 is a & b. The carry into
  // the chain is mode bit 0, and in the logic modes every carry keeps that
  // value, so the sum bit is the LUT output itself or its inverse.
`ifdef SYNTHESIS
  // Half-cell function of {D, C, B, A} = {mode[0], b, mode[1], a}: a ^ b,
  // a ^ ~b, a | b and ~(a & b). Its entries with C = D = 0 equal A, the
  // generate term, which is right in every mode whenever the propagate is
  // low. The first half cell only starts the carry.
  localparam logic [15:0] BIT_INIT   = 16'h6DDA;
  localparam logic [15:0] START_INIT = 16'h0008;
  localparam int CELLS = 33;

  wire [2*CELLS-1:0] half_a, half_b, half_c, half_d;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2*CELLS-1:0] half_s;
  wire [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign carry[0] = 1'b0;

  assign half_a = {1'b0, a, mode[0]};
  assign half_b = {1'b0, {64{mode[1]}}, 1'b1};
  assign half_c = {1'b0, b, 1'b1};
  assign half_d = {1'b0, {64{mode[0]}}, 1'b1};
  assign result = half_s[64:1];

  genvar m;
  generate
    for (m = 0; m < CELLS; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0(m == 0 ? START_INIT : BIT_INIT),
        .INIT1(m == CELLS - 1 ? 16'h0000 : BIT_INIT),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
      ) adder (
        .CIN(carry[m]),
        .A0(half_a[2*m]),   .B0(half_b[2*m]),   .C0(half_c[2*m]),   .D0(half_d[2*m]),
        .A1(half_a[2*m+1]), .B1(half_b[2*m+1]), .C1(half_c[2*m+1]), .D1(half_d[2*m+1]),
        .S0(half_s[2*m]),   .S1(half_s[2*m+1]),
        .COUT(carry[m+1])
      );
    end
  endgenerate
`else
  always_comb
    case (mode)
      2'd0:    result = a + b;
      2'd1:    result = a - b;
      2'd2:    result = a | b;
      default: result = a & b;
    endcase
`endif

endmodule
