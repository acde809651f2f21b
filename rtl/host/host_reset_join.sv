// Crossing reset: low while either side is in reset, released in clk after both
module host_reset_join (
  input  logic clk,
  input  logic rst_local_n,
  input  logic rst_remote_n,
  output logic joined_n,
  output logic ready
);

  logic       both_n;
  logic [1:0] chain;

  assign both_n = rst_local_n & rst_remote_n;

  // Two copies of the last stage, one to reset the crossing flops and one to
  // read in logic, so no net is used both ways.
  always_ff @(posedge clk or negedge both_n)
    if (!both_n) begin
      chain    <= 2'b00;
      joined_n <= 1'b0;
      ready    <= 1'b0;
    end else begin
      chain    <= {chain[0], 1'b1};
      joined_n <= chain[1];
      ready    <= chain[1];
    end

endmodule
