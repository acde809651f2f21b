// Self-check of the oscillator, PLL and clock switch models
`timescale 1ns/1fs
module clock_models_tb;

  wire ref_clk, tcxo_clk, core_from_ref, core_from_tcxo, core_clk;
  wire ref_lock, tcxo_lock;
  logic select_tcxo = 1'b0;

  clock_source_model #(.NOMINAL_HZ(10.0e6), .OFFSET_PPM(2.0)) reference (.clk(ref_clk));
  clock_source_model #(.NOMINAL_HZ(20.0e6), .OFFSET_PPM(-1.5)) tcxo (.clk(tcxo_clk));

  /* verilator lint_off PINMISSING */
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(8), .CLKOP_DIV(9)) pll_r (
    .CLKI(ref_clk), .CLKFB(core_from_ref), .CLKOP(core_from_ref), .LOCK(ref_lock)
  );
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(7)) pll_t (
    .CLKI(tcxo_clk), .CLKFB(core_from_tcxo), .CLKOP(core_from_tcxo), .LOCK(tcxo_lock)
  );
  /* verilator lint_on PINMISSING */

  DCSC core_switch (
    .CLK0(core_from_ref), .CLK1(core_from_tcxo), .SEL0(select_tcxo), .SEL1(select_tcxo),
    .MODESEL(1'b0), .DCSOUT(core_clk)
  );

  int  errors = 0;
  bit  wrong;

  function automatic void check(input string what, input real got, input real low, input real high);
    if (wrong) begin
      low = low + (high - low) * 10.0 + 1.0;
      high = high + (high - low) * 10.0 + 1.0;
    end
    if (got < low || got > high) begin
      errors++;
      $display("ERROR: %s is %0.4f, expected %0.4f to %0.4f", what, got, low, high);
    end else begin
      $display("clock_models_tb: %s %0.4f", what, got);
    end
  endfunction

  // rising edges of each clock, and the shortest pulse of the switch output
  int      ref_edges = 0, core_edges = 0, pll_edges = 0;
  realtime core_rise = 0.0, core_fall = 0.0;
  real     shortest_pulse = 1.0e9;
  always @(posedge ref_clk) ref_edges++;
  always @(posedge core_from_ref) pll_edges++;
  always @(posedge core_clk) begin
    core_edges++;
    if (core_fall > 0.0 && $realtime - core_fall < shortest_pulse) shortest_pulse = $realtime - core_fall;
    core_rise = $realtime;
  end
  always @(negedge core_clk) begin
    if (core_rise > 0.0 && $realtime - core_rise < shortest_pulse) shortest_pulse = $realtime - core_rise;
    core_fall = $realtime;
  end

  // offset in ppm of a clock against its nominal frequency, from the time
  // that a number of its periods take
  task automatic measure(input int which, input real nominal_hz, input real window_ns,
                         output real ppm);
    int periods = int'(window_ns * 1.0e-9 * nominal_hz);
    realtime start;
    if (which == 0) @(posedge ref_clk);
    else @(posedge core_from_ref);
    start = $realtime;
    repeat (periods) begin
      if (which == 0) @(posedge ref_clk);
      else @(posedge core_from_ref);
    end
    ppm = (real'(periods) / (($realtime - start) * 1.0e-9) / nominal_hz - 1.0) * 1.0e6;
  endtask

  initial begin
    real ppm, first;
    int  edges_before;
    wrong = $test$plusargs("wrong");

    // lock and the offset carried through the PLL
    #(20000.0);
    check("PLL_R lock", real'(ref_lock), 1.0, 1.0);
    check("PLL_T lock", real'(tcxo_lock), 1.0, 1.0);
    measure(1, 80.0e6, 100000.0, ppm);
    check("PLL_R output offset in ppm", ppm, 1.8, 2.2);

    // a 1 ppm step
    reference.step_ppm(1.0);
    #(2000.0);
    measure(1, 80.0e6, 100000.0, ppm);
    check("offset after a 1 ppm step", ppm, 2.8, 3.2);

    // drift of 100 ppm/s for 10 ms adds 1 ppm
    measure(1, 80.0e6, 100000.0, first);
    reference.set_drift(100.0);
    #(10.0e6);
    reference.set_drift(0.0);
    #(2000.0);
    measure(1, 80.0e6, 100000.0, ppm);
    check("offset change after 10 ms of 100 ppm/s", ppm - first, 0.8, 1.2);

    // a stopped reference drops LOCK and the VCO keeps its frequency
    reference.stop();
    #(2000.0);
    check("PLL_R lock with the reference stopped", real'(ref_lock), 0.0, 0.0);
    measure(1, 80.0e6, 100000.0, ppm);
    check("PLL_R offset with the reference stopped", ppm, 3.7, 4.3);
    edges_before = ref_edges;
    #(1000.0);
    check("reference edges while stopped", real'(ref_edges - edges_before), 0.0, 0.0);
    reference.restart();

    // halved and doubled reference; a doubled one runs the VCO into its limit
    reference.set_multiplier(0.5);
    #(20000.0);
    check("PLL_R lock on a halved reference", real'(ref_lock), 0.0, 0.0);
    measure(0, 5.0e6, 100000.0, ppm);
    check("halved reference offset in ppm", ppm, 3.7, 4.3);
    reference.set_multiplier(2.0);
    #(20000.0);
    measure(1, 80.0e6, 100000.0, ppm);
    check("PLL_R output on a doubled reference, MHz", 80.0 * (1.0 + ppm * 1.0e-6), 88.8, 88.9);
    check("PLL_R lock on a doubled reference", real'(ref_lock), 0.0, 0.0);
    reference.set_multiplier(1.0);
    #(20000.0);
    check("PLL_R lock once the reference is back", real'(ref_lock), 1.0, 1.0);

    // glitches add rising edges
    edges_before = ref_edges;
    reference.glitch(3);
    #(10000.0);
    check("reference edges in 10 us with 3 glitches", real'(ref_edges - edges_before), 102.0, 104.0);

    // the switch never makes a pulse shorter than the clocks' own
    shortest_pulse = 1.0e9;
    repeat (20) begin
      #(1234.5);
      select_tcxo = ~select_tcxo;
    end
    #(2000.0);
    check("shortest pulse of the switch output over 20 switches, ns", shortest_pulse, 5.6, 6.3);

    if (errors != 0) $fatal(1, "clock_models_tb: FAIL, %0d errors", errors);
    $display("clock_models_tb: PASS");
    $finish;
  end
endmodule
