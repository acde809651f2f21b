// Adder with a select or a clear of its second operand folded into the carry cells
module lane_adder #(
  parameter int WIDTH = 32,
  // 0: sum = a + (sel ? b1 : b0) + cin
  // 1: sum = a + (sel ? 0 : b0) + cin
  // 2: sum = sel ? a - 1 + cin : b0 + cin
  parameter int MODE  = 0
) (
  input  logic [WIDTH-1:0] a,
  input  logic             sel,
  input  logic [WIDTH-1:0] b0,
  input  logic [WIDTH-1:0] b1,
  input  logic             cin,
  output logic [WIDTH-1:0] sum,
  output logic             cout,
  // Hardware carry of a chain of adders. The first half cell blocks it, so
  // adders can share one chain and its end cells.
  input  logic             chain_in,
  output logic             chain_out
);

`ifdef SYNTHESIS
  // Half-cell function of {D, C, B, A} = {b1, b0, sel, a}, with D = sel in
  // mode 2. Entries 3:0 (C = D = 0) are the generate term of the carry logic.
  // They equal A in modes 0 and 1, which is right whenever the propagate is
  // low. In mode 2 the decrement (B = D = 1) propagates ~A and generates A,
  // and the pass (B = D = 0) propagates C and generates nothing.
  localparam logic [15:0] ADD_INIT   = (MODE == 0) ? 16'h569A : (MODE == 1) ? 16'h9A9A : 16'h74B8;
  // carry in from A with D tied high: propagate always low, generate A, so
  // the carry of an adder below in the chain stops here
  localparam logic [15:0] CARRY_INIT = 16'h0002;
  localparam int HALVES = WIDTH + 2;
  localparam int CELLS  = (HALVES + 1) / 2;

  // half 0 takes the carry in, halves 1 to WIDTH the bits, the next half
  // passes the carry out to its sum output
  wire [2*CELLS-1:0] pa  = {{(2*CELLS-WIDTH-1){1'b0}}, a, cin};
  wire [2*CELLS-1:0] pc  = {{(2*CELLS-WIDTH-1){1'b0}}, b0, 1'b0};
  wire [2*CELLS-1:0] pd  = {{(2*CELLS-WIDTH-1){1'b0}},
                            (MODE == 0) ? b1 : (MODE == 2) ? {WIDTH{sel}} : {WIDTH{1'b0}}, 1'b1};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2*CELLS-1:0] s;
  wire [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign carry[0] = chain_in;

  for (genvar k = 0; k < CELLS; k++) begin : carry_cell
    localparam logic [15:0] INIT0 = (k == 0) ? CARRY_INIT : (2*k <= WIDTH) ? ADD_INIT : 16'h0000;
    localparam logic [15:0] INIT1 = (2*k + 1 <= WIDTH) ? ADD_INIT : 16'h0000;
    CCU2C #(
      .INIT0(INIT0),
      .INIT1(INIT1),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) adder (
      .CIN(carry[k]),
      .A0(pa[2*k]),   .B0(2*k >= 1 && 2*k <= WIDTH ? sel : 1'b0),     .C0(pc[2*k]),   .D0(pd[2*k]),
      .A1(pa[2*k+1]), .B1(2*k + 1 <= WIDTH ? sel : 1'b0),              .C1(pc[2*k+1]), .D1(pd[2*k+1]),
      .S0(s[2*k]),    .S1(s[2*k+1]),
      .COUT(carry[k+1])
    );
  end

  assign sum       = s[WIDTH:1];
  assign cout      = s[WIDTH+1];
  assign chain_out = carry[CELLS];
`else
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  always_comb begin
    first  = a;
    second = sel ? b1 : b0;
    if (MODE == 1) second = sel ? '0 : b0;
    if (MODE == 2) begin
      first  = sel ? a : b0;
      second = sel ? '1 : '0;
    end
  end
  assign {cout, sum} = {1'b0, first} + {1'b0, second} + (WIDTH+1)'(cin);
  assign chain_out   = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_chain;
  assign unused_chain = chain_in;
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
