// Small single-clock FIFO with the head always visible
module host_byte_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [WIDTH-1:0]    out_data,
  output logic [DEPTH_BITS:0] free
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [DEPTH_BITS-1:0] wr_ptr, rd_ptr;
  logic [DEPTH_BITS:0]   used;
  logic                  push, pop;

  assign in_ready  = (used != DEPTH[DEPTH_BITS:0]);
  assign out_valid = (used != '0);
  assign out_data  = storage[rd_ptr];
  assign free      = DEPTH[DEPTH_BITS:0] - used;
  assign push      = in_valid & in_ready;
  assign pop       = out_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      used   <= '0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
      used <= used + {{DEPTH_BITS{1'b0}}, push} - {{DEPTH_BITS{1'b0}}, pop};
    end

  always_ff @(posedge clk)
    if (push) storage[wr_ptr] <= in_data;

endmodule
