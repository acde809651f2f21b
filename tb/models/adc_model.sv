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

  // Satellites with short LFSR codes, one per band, in place of the
  // scenario. A scenario file describes only GPS and GLONASS codes.
  bit  short_codes = 1'b0;
  int  short_chips[4], short_values[4][255];
  bit  short_interleave[4];
  real short_carrier_hz[4], short_rate[4], short_amplitude[4], short_first[4], short_phase[4];
  longint unsigned short_state = 64'h2545_F491_4F6C_DD1D;

  function automatic real short_uniform();
    short_state ^= short_state << 13;
    short_state ^= short_state >> 7;
    short_state ^= short_state << 17;
    return (real'(short_state >> 11) + 1.0) / 9007199254740993.0;
  endfunction

  // 255 chips of an 8-bit Galois LFSR, or 254 chips interleaved from a 7-bit
  // one, chip 0 being S[0] of the initial state as in the lanes
  function automatic void short_band(input int band, input bit interleave, input int unsigned mask,
                                     input int unsigned init, input real carrier_hz,
                                     input real doppler_hz, input real rf_hz, input real amplitude,
                                     input real first_half_chip);
    int unsigned state = init;
    short_interleave[band] = interleave;
    short_chips[band] = interleave ? 254 : 255;
    short_carrier_hz[band] = carrier_hz + doppler_hz;
    short_rate[band] = (1.0 + doppler_hz / rf_hz) / 16.0;
    short_amplitude[band] = amplitude;
    short_first[band] = first_half_chip;
    short_phase[band] = short_uniform();
    for (int k = 0; k < (interleave ? 127 : 255); k++) begin
      short_values[band][k] = state[0] ? -1 : 1;
      state = state[0] ? ((state >> 1) ^ mask) : (state >> 1);
    end
    short_codes = 1'b1;
  endfunction

  // input level of sample n, noise of rms 256 as the scenarios' default
  function automatic void short_next(input longint unsigned n, output shortint x[4]);
    for (int b = 0; b < 4; b++) begin
      real period = 2.0 * short_chips[b];
      real h = short_first[b] + real'(n) * short_rate[b];
      real cycles = real'(n) * short_carrier_hz[b] / 40.0e6 + short_phase[b];
      real noise = $sqrt(-2.0 * $ln(short_uniform())) * $cos(6.283185307179586 * short_uniform());
      real level;
      int chip, value;
      h = h - period * $floor(h / period);
      chip = int'($floor(h / 2.0));
      if (short_interleave[b]) value = chip[0] ? 0 : short_values[b][chip / 2];
      else value = short_values[b][chip];
      level = 256.0 * noise +
              short_amplitude[b] * real'(value) * $cos(6.283185307179586 * (cycles - $floor(cycles)));
      x[b] = shortint'($rtoi(level >= 0.0 ? level + 0.5 : level - 0.5));
    end
  endfunction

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

    if (short_codes) short_next(n, x);
    else begin
      if (scenario != null && !ended)
        if (adm_scenario_next(scenario, x) == 0) ended = 1'b1;
      if (scenario == null || ended) x = '{0, 0, 0, 0};
    end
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
