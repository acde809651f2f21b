// Write data of the statistics RAM: a response when loading, zero when
// clearing, otherwise the word plus one. In synthesis both selects go into
// the carry-chain LUTs, so nothing sits between the chain and the RAM.
module emmc_stat_adder (
  input  logic [31:0] word,
  input  logic [31:0] response,
  input  logic        load,
  input  logic        clear,
  output logic [31:0] data
);

`ifdef SYNTHESIS
  // Bit function of {D, C, B, A} = {clear, word bit, load, response bit}:
  // A when loading, zero when clearing, C otherwise. Entries 3:0 (C = D = 0)
  // give A & B, which the carry logic takes as generate. It is low when
  // counting and equals the propagate when loading, so the carry dies there.
  localparam logic [15:0] BIT_INIT   = 16'h88B8;
  // Chain start, {B, A} = {clear, load} with C = D = 1: the propagate is low
  // and the generate, the +1, is high only when counting.
  localparam logic [15:0] START_INIT = 16'h0001;

  wire [33:0] half_a, half_b, half_c, half_d;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0] half_s;
  wire [17:0] carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign carry[0] = 1'b0;
  assign half_a   = {1'b0, response, load};
  assign half_b   = {1'b0, {32{load}}, clear};
  assign half_c   = {1'b0, word, 1'b1};
  assign half_d   = {1'b0, {32{clear}}, 1'b1};
  assign data     = half_s[32:1];

  genvar m;
  generate
    for (m = 0; m < 17; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0(m == 0 ? START_INIT : BIT_INIT),
        .INIT1(m == 16 ? 16'h0000 : BIT_INIT),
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
  assign data = load ? response : clear ? 32'd0 : word + 32'd1;
`endif

endmodule
