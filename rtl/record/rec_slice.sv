// One-entry register slice for streams that move at most every second cycle
module rec_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // A word that has just been taken stays in out_data for one more cycle.
  assign in_ready = !out_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         out_valid <= 1'b0;
    else if (clear)     out_valid <= 1'b0;
    else if (out_valid) out_valid <= !out_ready;
    else                out_valid <= in_valid;

  always_ff @(posedge clk)
    if (!out_valid) out_data <= in_data;

endmodule
