// Correlator accumulator, sum + r x presum with r in {+1, -1, 0}.
// In synthesis the replica select goes into the carry-chain LUTs, so the sum
// needs no LUT of its own in front of the adder. The chain starts with one
// half cell whose carry out is the +1 of a negation.
module acq_accumulator (
  input  logic               clk,
  input  logic               clear,
  input  logic               enable,
  input  logic [1:0]         code,
  input  logic signed [8:0]  presum,
  output logic signed [19:0] sum
);

  logic signed [19:0] next_sum;

`ifdef SYNTHESIS
  // Half-cell function of {D, C, B, A} = {negative, present, presum bit, sum
  // bit}: A when the chip is idle, A ^ B when positive, A ^ ~B when negative.
  // Entries 3:0 (C = D = 0) equal A, which the carry logic takes as generate.
  localparam logic [15:0] ADD_INIT   = 16'h9A6A;
  // carry in: propagate is low only for a present negative chip, generate 1
  localparam logic [15:0] CARRY_INIT = 16'h0FFF;

  wire [21:0] a = {1'b0, sum, 1'b0};
  wire [21:0] b = {1'b0, {11{presum[8]}}, presum, 1'b0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] s;
  wire [11:0] carry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign carry[0] = 1'b0;

  genvar k;
  generate for (k = 0; k < 11; k = k + 1) begin : carry_cell
    CCU2C #(
      .INIT0(k == 0 ? CARRY_INIT : ADD_INIT),
      .INIT1(k == 10 ? 16'h0000 : ADD_INIT),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) adder (
      .CIN(carry[k]),
      .A0(a[2*k]), .B0(b[2*k]), .C0(code[0]), .D0(code[1]),
      .A1(a[2*k+1]), .B1(b[2*k+1]), .C1(k == 10 ? 1'b0 : code[0]), .D1(k == 10 ? 1'b0 : code[1]),
      .S0(s[2*k]), .S1(s[2*k+1]),
      .COUT(carry[k+1])
    );
  end endgenerate

  assign next_sum = s[20:1];
`else
  always_comb begin
    if (!code[0])     next_sum = sum;
    else if (code[1]) next_sum = sum - 20'(presum);
    else              next_sum = sum + 20'(presum);
  end
`endif

  always_ff @(posedge clk)
    if (clear) sum <= '0;
    else if (enable) sum <= next_sum;

endmodule

`ifdef SYNTHESIS
// Yosys reads the cell library only inside synth_ecp5, after the front end.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
`endif
