// Correlator accumulators, sum + r x presum with r in {+1, -1, 0}, COUNT of
// them in one carry chain. In synthesis the replica select goes into the
// carry-chain LUTs, so no sum needs a LUT of its own in front of the adder.
// Each sum starts with one half cell that blocks the carry of the sum below
// and makes the +1 of a negation, so only the whole chain pays the start and
// end cells that the packer adds to every chain.
module acq_accumulator #(
  parameter int COUNT = 1
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic                  enable,
  input  logic [2*COUNT-1:0]    code,
  input  logic [9*COUNT-1:0]    presum,
  output logic [20*COUNT-1:0]   sum
);

  logic [20*COUNT-1:0] next_sum;

`ifdef SYNTHESIS
  // Half-cell function of {D, C, B, A} = {negative, present, presum bit, sum
  // bit}: A when the chip is idle, A ^ B when positive, A ^ ~B when negative.
  // Entries 3:0 (C = D = 0) equal A, which the carry logic takes as generate.
  localparam logic [15:0] ADD_INIT   = 16'h9A6A;
  // Sum start, {B, A} = {present, negative} with C = D = 1: the propagate is
  // always low and the generate is A & B.
  localparam logic [15:0] START_INIT = 16'h0008;
  localparam int HALVES = 21 * COUNT;
  localparam int CELLS  = (HALVES + 1) / 2;

  wire [2*CELLS-1:0] half_a, half_b, half_c, half_d;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2*CELLS-1:0] half_s;
  wire [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign carry[0] = 1'b0;

  genvar j, b, m;
  generate
    for (j = 0; j < COUNT; j = j + 1) begin : unit
      assign half_a[21*j] = code[2*j+1];
      assign half_b[21*j] = code[2*j];
      assign half_c[21*j] = 1'b1;
      assign half_d[21*j] = 1'b1;
      for (b = 0; b < 20; b = b + 1) begin : bits
        assign half_a[21*j+b+1] = sum[20*j+b];
        assign half_b[21*j+b+1] = presum[9*j + (b < 9 ? b : 8)];
        assign half_c[21*j+b+1] = code[2*j];
        assign half_d[21*j+b+1] = code[2*j+1];
        assign next_sum[20*j+b] = half_s[21*j+b+1];
      end
    end

    if (2 * CELLS > HALVES) begin : pad
      assign half_a[2*CELLS-1] = 1'b0;
      assign half_b[2*CELLS-1] = 1'b0;
      assign half_c[2*CELLS-1] = 1'b0;
      assign half_d[2*CELLS-1] = 1'b0;
    end

    for (m = 0; m < CELLS; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0(((2*m) % 21 == 0) ? START_INIT : ADD_INIT),
        .INIT1((2*m+1 >= HALVES) ? 16'h0000 : ((2*m+1) % 21 == 0) ? START_INIT : ADD_INIT),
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
    for (int j = 0; j < COUNT; j++) begin
      if (!code[2*j])        next_sum[20*j +: 20] = sum[20*j +: 20];
      else if (code[2*j+1])  next_sum[20*j +: 20] = sum[20*j +: 20] - 20'($signed(presum[9*j +: 9]));
      else                   next_sum[20*j +: 20] = sum[20*j +: 20] + 20'($signed(presum[9*j +: 9]));
    end
`endif

  always_ff @(posedge clk)
    if (clear) sum <= '0;
    else if (enable) sum <= next_sum;

endmodule

// Adder with a gated addend, a + (gate ? b : 0), with carry out. The gate
// goes into the carry-chain LUTs like the replica select above.
/* verilator lint_off DECLFILENAME */
module acq_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             gate,
  output logic [WIDTH:0]   sum
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  // {D, C, B, A} = {1, gate, b, a}: A ^ B when gated in, A otherwise, and
  // entries 3:0 equal A for the generate. The top half passes the carry out.
  localparam logic [15:0] ADD_INIT = 16'h6A0A;
  localparam int CELLS = (WIDTH + 2) / 2;

  wire [2*CELLS-1:0] half_a, half_b, half_c, half_s;
  wire [CELLS:0]     carry;
  assign carry[0] = 1'b0;
  assign half_a = (2*CELLS)'(a);
  assign half_b = (2*CELLS)'(b);
  assign half_c = {{(2*CELLS-WIDTH){1'b1}}, {WIDTH{gate}}};

  genvar m;
  generate
    for (m = 0; m < CELLS; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0((2*m   < WIDTH) ? ADD_INIT : 16'h0000),
        .INIT1((2*m+1 < WIDTH) ? ADD_INIT : 16'h0000),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
      ) adder (
        .CIN(carry[m]),
        .A0(half_a[2*m]),   .B0(half_b[2*m]),   .C0(half_c[2*m]),   .D0(1'b1),
        .A1(half_a[2*m+1]), .B1(half_b[2*m+1]), .C1(half_c[2*m+1]), .D1(1'b1),
        .S0(half_s[2*m]),   .S1(half_s[2*m+1]),
        .COUT(carry[m+1])
      );
    end
  endgenerate

  assign sum = half_s[WIDTH:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = ^{half_s, carry[CELLS]};
  /* verilator lint_on UNUSEDSIGNAL */
`else
  assign sum = {1'b0, a} + (gate ? {1'b0, b} : '0);
`endif

endmodule

// Adder or subtractor by a select, a + b or a - b.
/* verilator lint_off DECLFILENAME */
module acq_addsub #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  output logic [WIDTH-1:0] sum
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  // {D, C, B, A} = {1, subtract, b, a}: A ^ B or A ^ ~B, the generate is A.
  // The first half makes the carry in from the select.
  localparam logic [15:0] ADD_INIT   = 16'h960A;
  localparam logic [15:0] START_INIT = 16'h000A;
  localparam int CELLS = (WIDTH + 2) / 2;

  wire [2*CELLS-1:0] half_a, half_b, half_s;
  wire [CELLS:0]     carry;
  assign carry[0] = 1'b0;
  assign half_a = (2*CELLS)'({a, subtract});
  assign half_b = (2*CELLS)'({b, 1'b0});

  genvar m;
  generate
    for (m = 0; m < CELLS; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0((m == 0) ? START_INIT : (2*m <= WIDTH) ? ADD_INIT : 16'h0000),
        .INIT1((2*m+1 <= WIDTH) ? ADD_INIT : 16'h0000),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
      ) adder (
        .CIN(carry[m]),
        .A0(half_a[2*m]),   .B0(half_b[2*m]),   .C0(m == 0 ? 1'b1 : subtract), .D0(1'b1),
        .A1(half_a[2*m+1]), .B1(half_b[2*m+1]), .C1(subtract),                 .D1(1'b1),
        .S0(half_s[2*m]),   .S1(half_s[2*m+1]),
        .COUT(carry[m+1])
      );
    end
  endgenerate

  assign sum = half_s[WIDTH:1];
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = ^{half_s, carry[CELLS]};
  /* verilator lint_on UNUSEDSIGNAL */
`else
  assign sum = subtract ? a - b : a + b;
`endif

endmodule

// Unsigned compare, greater = a > b, from the borrow of b - a in one chain.
/* verilator lint_off DECLFILENAME */
module acq_compare #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  // {D, C, B, A} = {1, 0, a, b}: A ^ ~B, the generate is A. The carry in is
  // the +1 of the subtraction, and the top half inverts the carry out.
  localparam logic [15:0] SUB_INIT = 16'h090A;
  localparam int CELLS = (WIDTH + 2) / 2;

  wire [2*CELLS-1:0] half_a, half_b, half_s;
  wire [CELLS:0]     carry;
  assign carry[0] = 1'b1;
  assign half_a = (2*CELLS)'(b);
  assign half_b = (2*CELLS)'(a);

  genvar m;
  generate
    for (m = 0; m < CELLS; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0((2*m   < WIDTH) ? SUB_INIT : 16'hffff),
        .INIT1((2*m+1 < WIDTH) ? SUB_INIT : 16'hffff),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
      ) adder (
        .CIN(carry[m]),
        .A0(half_a[2*m]),   .B0(half_b[2*m]),   .C0(1'b0), .D0(1'b1),
        .A1(half_a[2*m+1]), .B1(half_b[2*m+1]), .C1(1'b0), .D1(1'b1),
        .S0(half_s[2*m]),   .S1(half_s[2*m+1]),
        .COUT(carry[m+1])
      );
    end
  endgenerate

  assign greater = half_s[WIDTH];
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = ^{half_s, carry[CELLS]};
  /* verilator lint_on UNUSEDSIGNAL */
`else
  assign greater = a > b;
`endif

endmodule

// Adder with a select, select ? alternative : a + b. The select and the
// alternative go into the carry-chain LUTs, so a load, a wrap or a shift in
// front of a counter needs no LUT of its own.
/* verilator lint_off DECLFILENAME */
module acq_select_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] alternative,
  input  logic             select,
  output logic [WIDTH-1:0] sum
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  // {D, C, B, A} = {alternative, b, select, a}: D when selected, A ^ C
  // otherwise. Entries 3:0 (C = D = 0) give the generate A & ~B, so no carry
  // runs while the alternative is selected.
  localparam logic [15:0] SELECT_INIT = 16'hDE12;
  localparam int CELLS = (WIDTH + 1) / 2;

  wire [2*CELLS-1:0] half_a, half_b, half_c, half_d;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [2*CELLS-1:0] half_s;
  wire [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign carry[0] = 1'b0;
  assign half_a = (2*CELLS)'(a);
  assign half_b = {2*CELLS{select}};
  assign half_c = (2*CELLS)'(b);
  assign half_d = (2*CELLS)'(alternative);

  genvar m;
  generate
    for (m = 0; m < CELLS; m = m + 1) begin : carry_cell
      CCU2C #(
        .INIT0(SELECT_INIT),
        .INIT1((2*m+1 < WIDTH) ? SELECT_INIT : 16'h0000),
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

  assign sum = half_s[WIDTH-1:0];
`else
  assign sum = select ? alternative : a + b;
`endif

endmodule
