// ECP5 cells of the synthesized netlist that the Yosys simulation library leaves
// as black boxes or lacks. Each model takes only the configurations the netlist
// uses and stops the simulation on any other.
`timescale 1ns/1fs

// Block RAM, 1,024 rows of 18 bits. A 9-bit port takes half a row, a 4-bit port
// a quarter with the ninth bits unused, and a 36-bit port two rows, its low half
// on the A pins and its high half on the B pins. At 18 and 36 bits the low
// address pins are the byte enables. Reads are registered (NOREG means no
// second output register), and the other port sees the old data in a collision.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter INITVAL_00 = 320'h0, parameter INITVAL_01 = 320'h0, parameter INITVAL_02 = 320'h0, parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0, parameter INITVAL_05 = 320'h0, parameter INITVAL_06 = 320'h0, parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0, parameter INITVAL_09 = 320'h0, parameter INITVAL_0A = 320'h0, parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0, parameter INITVAL_0D = 320'h0, parameter INITVAL_0E = 320'h0, parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0, parameter INITVAL_11 = 320'h0, parameter INITVAL_12 = 320'h0, parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0, parameter INITVAL_15 = 320'h0, parameter INITVAL_16 = 320'h0, parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0, parameter INITVAL_19 = 320'h0, parameter INITVAL_1A = 320'h0, parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0, parameter INITVAL_1D = 320'h0, parameter INITVAL_1E = 320'h0, parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0, parameter INITVAL_21 = 320'h0, parameter INITVAL_22 = 320'h0, parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0, parameter INITVAL_25 = 320'h0, parameter INITVAL_26 = 320'h0, parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0, parameter INITVAL_29 = 320'h0, parameter INITVAL_2A = 320'h0, parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0, parameter INITVAL_2D = 320'h0, parameter INITVAL_2E = 320'h0, parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0, parameter INITVAL_31 = 320'h0, parameter INITVAL_32 = 320'h0, parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0, parameter INITVAL_35 = 320'h0, parameter INITVAL_36 = 320'h0, parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0, parameter INITVAL_39 = 320'h0, parameter INITVAL_3A = 320'h0, parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0, parameter INITVAL_3D = 320'h0, parameter INITVAL_3E = 320'h0, parameter INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam bit [64 * 320 - 1:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  logic [17:0] rows[1024];

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  logic [17:0] out_a = '0, out_b = '0, out_low = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_low : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // configuration check and initial contents
  function automatic bit supported(input int width);
    return width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!supported(DATA_WIDTH_A) || !supported(DATA_WIDTH_B) ||
        (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36) || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: configuration not modelled (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
    for (int row = 0; row < 1024; row++) rows[row] = INIT[320 * (row / 16) + 20 * (row % 16) +: 18];
  end

  // A narrow word sits at this bit of its row.
  function automatic int offset(input int width, input logic [13:0] address);
    case (width)
      4:       return 9 * int'(address[3]) + 4 * int'(address[2]);
      9:       return 9 * int'(address[3]);
      default: return 0;
    endcase
  endfunction

  // Port A writes, and reads unless it is the write half of a 36-bit pair.
  always @(posedge CLKA) begin
    if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
      int row, bit_at;
      logic [17:0] old_row;
      row = DATA_WIDTH_A == 36 ? 2 * int'(address_a[13:5]) : int'(address_a[13:4]);
      bit_at = offset(DATA_WIDTH_A, address_a);
      old_row = rows[row];
      if (WEA) begin
        case (DATA_WIDTH_A)
          4:  rows[row][bit_at +: 4] <= data_in_a[3:0];
          9:  rows[row][bit_at +: 9] <= data_in_a[8:0];
          18: begin
            if (address_a[0]) rows[row][8:0] <= data_in_a[8:0];
            if (address_a[1]) rows[row][17:9] <= data_in_a[17:9];
          end
          default: begin
            if (address_a[0]) rows[row][8:0] <= data_in_a[8:0];
            if (address_a[1]) rows[row][17:9] <= data_in_a[17:9];
            if (address_a[2]) rows[row + 1][8:0] <= data_in_b[8:0];
            if (address_a[3]) rows[row + 1][17:9] <= data_in_b[17:9];
          end
        endcase
      end
      if (DATA_WIDTH_A != 36 && !(WEA && WRITEMODE_A == "NORMAL")) begin
        logic [17:0] word;
        word = (WEA && WRITEMODE_A == "WRITETHROUGH") ? data_in_a : 18'(old_row >> bit_at);
        case (DATA_WIDTH_A)
          4:       out_a <= {14'd0, word[3:0]};
          9:       out_a <= {9'd0, word[8:0]};
          default: out_a <= word;
        endcase
      end
    end
    if (RSTA) out_a <= '0;
  end

  // Port B reads, and in 36-bit mode drives both output halves.
  always @(posedge CLKB) begin
    if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
      int row, bit_at;
      logic [17:0] old_row;
      if (WEB) $fatal(1, "DP16KD %m: port B write not modelled");
      row = DATA_WIDTH_B == 36 ? 2 * int'(address_b[13:5]) : int'(address_b[13:4]);
      bit_at = offset(DATA_WIDTH_B, address_b);
      old_row = rows[row] >> bit_at;
      case (DATA_WIDTH_B)
        4:  out_b <= {14'd0, old_row[3:0]};
        9:  out_b <= {9'd0, old_row[8:0]};
        18: out_b <= old_row;
        default: begin
          out_low <= rows[row];
          out_b <= rows[row + 1];
        end
      endcase
    end
    if (RSTB) begin
      out_b <= '0;
      out_low <= '0;
    end
  end
endmodule

// Multiplier without registers, the only form synthesis gives here
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE", parameter REG_INPUTA_CE = "CE0", parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE", parameter REG_INPUTB_CE = "CE0", parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE", parameter REG_INPUTC_CE = "CE0", parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE", parameter REG_PIPELINE_CE = "CE0", parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE", parameter REG_OUTPUT_CE = "CE0", parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED", parameter CLK1_DIV = "ENABLED", parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED", parameter HIGHSPEED_CLK = "NONE", parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE", parameter SOURCEB_MODE = "B_SHIFT", parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
         SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
         SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
         SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
         SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
         P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [18:0] a_wide = {SIGNEDA & a[17], a};
  wire signed [18:0] b_wide = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_wide * b_wide;

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || SOURCEB_MODE != "B_SHIFT" ||
        MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: registers or bypass not modelled");

  always @(SOURCEA, SOURCEB)
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0) $fatal(1, "MULT18X18D %m: shift inputs not modelled");

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = '0;
endmodule

// Input DDR register. Q0 is the pin at the previous rising edge and Q1 at the
// falling edge after it, both shown from the rising edge, the latency that
// the eMMC timing budget takes.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D, SCLK, RST,
  output logic Q0, Q1
);
  logic rise = 1'b0, fall = 1'b0;

  always @(posedge SCLK) begin
    rise <= RST ? 1'b0 : D;
    Q0 <= RST ? 1'b0 : rise;
    Q1 <= RST ? 1'b0 : fall;
  end

  always @(negedge SCLK) fall <= RST ? 1'b0 : D;
endmodule

// Output DDR register. Both inputs are taken on the rising edge, D0 is driven
// while SCLK is high and D1 while it is low, as the behavioural stand-in of
// emmc_io assumes. The clock model of tb/models takes D1 at the falling edge
// instead, which moves the eMMC clock by half a clk_mem cycle, so this model
// replaces it for the netlist.
module ODDRX1F (
  input  SCLK, RST, D0, D1,
  output logic Q
);
  logic second = 1'b0;

  always @(posedge SCLK) begin
    Q <= RST ? 1'b0 : D0;
    second <= RST ? 1'b0 : D1;
  end

  always @(negedge SCLK) Q <= second;
endmodule

// The configuration clock pin. The flash model takes its clock from the input.
module USRMCLK (
  input USRMCLKI, USRMCLKTS
);
endmodule

// Tristate buffer that synthesis leaves in front of every bidirectional pin
module \$_TBUF_ (
  input  A, E,
  output Y
);
  assign Y = E ? A : 1'bz;
endmodule
