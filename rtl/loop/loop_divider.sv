// Non-restoring divider of the loop engine, one quotient bit per cycle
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
  // A negative partial remainder is kept and the next step adds the divisor,
  // so each quotient bit is the sign of a step, as in restoring division.
  // The dividend bits leave at the top of the quotient register as the
  // quotient bits enter at the bottom.
  logic [64:0] remainder;
  logic [63:0] divisor_q;
  logic [5:0]  left;

  wire [65:0] shifted  = {remainder, quotient[31]};
  wire        subtract = !remainder[64];
  logic [65:0] step;

`ifdef SYNTHESIS
  // The add or subtract choice goes into the carry-chain LUTs. Half-cell
  // function of {D, C, B, A} = {subtract, divisor bit, 0, shifted bit}:
  // A ^ C ^ D, whose entries with C = D = 0 equal A, the generate term.
  // The first half cell only starts the carry with the +1 of a subtract.
  localparam logic [15:0] STEP_INIT  = 16'hA55A;
  localparam logic [15:0] START_INIT = 16'h0008;
  localparam int CELLS = 34;

  wire [2*CELLS-1:0] half_a, half_c, half_d;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2*CELLS-1:0] half_s;
  wire [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign carry[0] = 1'b0;

  assign half_a = {1'b0, shifted, subtract};
  assign half_c = {1'b0, 2'b00, divisor_q, 1'b1};
  assign half_d = {1'b0, {66{subtract}}, 1'b1};
  assign step   = half_s[66:1];

  genvar m;
  generate
    for (m = 0; m < CELLS; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0(m == 0 ? START_INIT : STEP_INIT),
        .INIT1(m == CELLS - 1 ? 16'h0000 : STEP_INIT),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
      ) adder (
        .CIN(carry[m]),
        .A0(half_a[2*m]),   .B0(m == 0 ? 1'b1 : 1'b0), .C0(half_c[2*m]),   .D0(half_d[2*m]),
        .A1(half_a[2*m+1]), .B1(1'b0),                 .C1(half_c[2*m+1]), .D1(half_d[2*m+1]),
        .S0(half_s[2*m]),   .S1(half_s[2*m+1]),
        .COUT(carry[m+1])
      );
    end
  endgenerate
`else
  assign step = subtract ? shifted - {2'd0, divisor_q} : shifted + {2'd0, divisor_q};
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      remainder <= '0;
      divisor_q <= '0;
      left      <= '0;
      quotient  <= '0;
    end else if (start) begin
      remainder <= {1'b0, remainder_init};
      divisor_q <= divisor;
      left      <= iterations;
      quotient  <= dividend_low;
    end else if (left != 6'd0) begin
      remainder <= step[64:0];
      quotient  <= {quotient[30:0], !step[65]};
      left      <= left - 6'd1;
    end

  assign busy = (left != 6'd0);

endmodule

