// PPS source: a 100 us pulse at a chosen time
`timescale 1ns/1fs
module pps_model (
  output logic pps
);

  realtime last_edge = -1.0;
  int      edges = 0;

  initial pps = 1'b0;

  task automatic pulse_at(input realtime when);
    #(when - $realtime);
    pps = 1'b1;
    last_edge = $realtime;
    edges++;
    #(100000.0);
    pps = 1'b0;
  endtask
endmodule
