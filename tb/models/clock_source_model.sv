// Oscillator with offset, drift, steps, stops, halving, doubling and glitches
`timescale 1ns/1fs
module clock_source_model #(
  parameter real NOMINAL_HZ = 10.0e6,
  parameter real OFFSET_PPM = 0.0
) (
  output logic clk
);

  real ppm = OFFSET_PPM;
  real drift_ppm_per_s = 0.0;
  real multiplier = 1.0;
  bit  running = 1'b1;
  int  glitches = 0;
  realtime last_rise = 0.0;

  function automatic void set_offset(input real value);
    ppm = value;
  endfunction

  function automatic void step_ppm(input real value);
    ppm = ppm + value;
  endfunction

  function automatic void set_drift(input real ppm_per_second);
    drift_ppm_per_s = ppm_per_second;
  endfunction

  function automatic void stop();
    running = 1'b0;
  endfunction

  function automatic void restart();
    running = 1'b1;
  endfunction

  function automatic void set_multiplier(input real value);
    multiplier = value;
  endfunction

  // each glitch adds a 2 ns pulse a quarter period after a rising edge
  function automatic void glitch(input int count);
    glitches = glitches + count;
  endfunction

  initial begin
    realtime next;
    real half;
    next = 0.0;
    clk = 1'b0;
    forever begin
      half = 0.5e9 / (NOMINAL_HZ * multiplier * (1.0 + ppm * 1.0e-6));
      next = next + half;
      #(next - $realtime);
      ppm = ppm + drift_ppm_per_s * half * 1.0e-9;
      if (!running) begin
        clk = 1'b0;
        continue;
      end
      clk = ~clk;
      if (clk) last_rise = $realtime;
      if (clk && glitches > 0) begin
        glitches--;
        fork
          begin
            #(half / 2.0);
            clk = 1'b0;
            #(2.0);
            clk = 1'b1;
          end
        join_none
      end
    end
  end
endmodule
