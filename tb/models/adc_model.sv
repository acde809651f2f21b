// The two dual ADCs and their VGAs, driven from a model scenario
`timescale 1ns/1fs
module adc_model #(
  parameter int  LATENCY         = 5,
  parameter real OUTPUT_DELAY_NS = 5.0
) (
  input  logic [3:0]  enc,
  input  logic [3:0]  vga_sd,
  output logic [15:0] a_data,
  output logic [1:0]  a_otr,
  output logic [15:0] b_data,
  output logic [1:0]  b_otr
);
  `include "adm_model_dpi.svh"

  chandle scenario = null;
  chandle vga = null;
  longint unsigned conversions = 0;
  int      errors = 0;
  bit      ended = 1'b0;

  // codes and over-range bits of the last 65,536 samples, by tag
  logic [31:0] code_history[65536];
  logic [3:0]  over_history[65536];
  logic [3:0]  gain_pins[65536];

  initial begin
    a_data = 16'h8080;
    b_data = 16'h8080;
    a_otr = '0;
    b_otr = '0;
  end

  function automatic void open(input string path);
    scenario = adm_scenario_open(path);
    if (scenario == null) $fatal(1, "adc_model: %s", adm_last_error());
    vga = adm_vga_create();
  endfunction

  // The VGA sees the pin as it was just before the encode edge, because a
  // pin that changes on that clk_core edge reaches the VGA filter later.
  logic [3:0] vga_sd_before;
  assign #(0.001) vga_sd_before = vga_sd;

  always @(posedge enc[0]) begin
    shortint x[4];
    int unsigned gain;
    int over;
    int code;
    logic [31:0] codes;
    logic [3:0]  overs;
    longint unsigned n;
    int slot;
    n = conversions;
    slot = int'(n % 65536);

    if (scenario != null && !ended)
      if (adm_scenario_next(scenario, x) == 0) ended = 1'b1;
    if (scenario == null || ended) x = '{0, 0, 0, 0};
    for (int b = 0; b < 4; b++) begin
      gain = (vga != null) ? adm_vga_step(vga, b, int'(vga_sd_before[b])) : 16384;
      code = adm_adc_convert(int'(x[b]), gain, over);
      codes[8 * b +: 8] = 8'(code);
      overs[b] = (over != 0);
    end
    code_history[slot] = codes;
    over_history[slot] = overs;
    gain_pins[slot] = vga_sd_before;
    conversions = n + 1;

    #(0.5);
    if (enc !== 4'hF) begin
      errors++;
      $display("adc_model: encode clocks out of step at sample %0d (%b)", n, enc);
    end

    // sample n - L leaves after the output delay
    #(OUTPUT_DELAY_NS - 0.5);
    if (n >= LATENCY) begin
      slot = int'((n - LATENCY) % 65536);
      a_data = code_history[slot][15:0];
      b_data = code_history[slot][31:16];
      a_otr = over_history[slot][1:0];
      b_otr = over_history[slot][3:2];
    end
  end
endmodule
