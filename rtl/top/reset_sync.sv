// Reset asserted at once, released on the second edge of its own clock
module reset_sync (
  input  logic clk,
  input  logic async_n,
  output logic sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_n)
    if (!async_n) stages <= 2'b00;
    else          stages <= {stages[0], 1'b1};

  assign sync_n = stages[1];

endmodule
