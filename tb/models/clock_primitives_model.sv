// Simulation models of the ECP5 clock primitives used by the top level
`timescale 1ns/1fs

// The PLL follows the average of its last eight input periods, so it carries
// a ppm offset or a slow drift of its input exactly. An input period more than
// 1% away from that average drops LOCK and holds the output frequency, as a
// VCO does when it loses its reference. After 32 steady periods at a new rate
// the output moves there, clamped to the VCO range, and LOCK returns.
module EHXPLLL #(
  parameter int    CLKI_DIV     = 1,
  parameter int    CLKFB_DIV    = 1,
  parameter int    CLKOP_DIV    = 8,
  parameter int    CLKOS_DIV    = 8,
  parameter int    CLKOS2_DIV   = 8,
  parameter int    CLKOS3_DIV   = 8,
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string FEEDBK_PATH  = "CLKOP"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic RST,
  input  logic STDBY,
  input  logic PHASESEL0,
  input  logic PHASESEL1,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic PLLWAKESYNC,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  localparam real VCO_MIN_NS = 1.0 / 0.8;
  localparam real VCO_MAX_NS = 1.0 / 0.4;

  realtime edges[9];
  int      edge_count = 0;
  real     average = 0.0;
  real     output_period = 0.0;
  int      steady = 0;
  bit      holding = 1'b0;

  initial begin
    CLKOP = 1'b0;
    LOCK = 1'b0;
  end

  assign CLKOS = 1'b0;
  assign CLKOS2 = 1'b0;
  assign CLKOS3 = 1'b0;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  function automatic real clamp_period(input real period);
    real vco = period / CLKOP_DIV;
    if (vco < VCO_MIN_NS) return VCO_MIN_NS * CLKOP_DIV;
    if (vco > VCO_MAX_NS) return VCO_MAX_NS * CLKOP_DIV;
    return period;
  endfunction

  // input period measurement over the last eight periods
  always @(posedge CLKI) begin
    realtime now;
    real period, target;
    now = $realtime;
    if (edge_count >= 9) begin
      period = now - edges[(edge_count - 1) % 9];
      if (period > average * 1.01 || period < average * 0.99) begin
        LOCK <= 1'b0;
        holding = 1'b1;
        steady = 0;
      end else begin
        steady++;
      end
    end
    edges[edge_count % 9] = now;
    edge_count++;
    if (edge_count >= 9) begin
      average = (now - edges[edge_count % 9]) / 8.0;
      if (!holding || steady >= 32) begin
        holding = 1'b0;
        target = average * CLKI_DIV / CLKFB_DIV;
        output_period = clamp_period(target);
        if (steady >= 32) LOCK <= (output_period == target);
      end
    end
  end

  // a stopped input drops LOCK, and the output keeps its last frequency
  always begin
    #(1000.0);
    if (edge_count > 0 && average > 0.0 && $realtime - edges[(edge_count - 1) % 9] > 3.0 * average) begin
      LOCK = 1'b0;
      holding = 1'b1;
      steady = 0;
    end
  end

  // output edges on absolute times, so the period carries sub-ps offsets
  initial begin
    realtime next;
    wait (output_period > 0.0);
    next = $realtime;
    forever begin
      next = next + output_period / 2.0;
      #(next - $realtime);
      CLKOP = ~CLKOP;
    end
  end
endmodule

// Global clock buffer with its enable
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// Glitch-free clock switch. The output is held low from the falling edge of
// the clock in use to the falling edge of the new one. Both clocks must run.
module DCSC #(
  parameter string DCSMODE = "POS"
) (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL0,
  input  logic SEL1,
  input  logic MODESEL,
  output logic DCSOUT
);

  logic active = 1'b1;
  logic gate = 1'b1;

  assign DCSOUT = gate & (active ? CLK1 : CLK0);

  always begin
    wait (SEL1 !== active && SEL1 === SEL0);
    if (active) @(negedge CLK1);
    else @(negedge CLK0);
    gate = 1'b0;
    if (active) @(negedge CLK0);
    else @(negedge CLK1);
    active = ~active;
    gate = 1'b1;
  end
endmodule

// Output DDR register: D0 on the rising edge, D1 on the falling edge
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  always @(posedge SCLK) Q <= RST ? 1'b0 : D0;
  always @(negedge SCLK) Q <= RST ? 1'b0 : D1;
endmodule

// Fixed delay of an I/O cell, DEL_VALUE steps of 25 ps in either direction
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  assign #(DEL_VALUE * 0.025) Z = A;
endmodule
