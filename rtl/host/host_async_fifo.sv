// Gray-pointer FIFO between two clocks, flushed while either side is in reset
module host_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_BITS = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,
  output logic [DEPTH_BITS:0] rd_count
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] from_gray(input logic [DEPTH_BITS:0] value);
    logic [DEPTH_BITS:0] result;
    result[DEPTH_BITS] = value[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // crossing resets
  // Both sides start again from pointer zero whenever either side is in reset,
  // so a reset of one clock alone empties the FIFO on both sides.
  logic wr_side_reset_n, wr_side_ok, rd_side_reset_n;

  host_reset_join wr_join (
    .clk(wr_clk), .rst_local_n(wr_rst_n), .rst_remote_n(rd_rst_n),
    .joined_n(wr_side_reset_n), .ready(wr_side_ok)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  host_reset_join rd_join (
    .clk(rd_clk), .rst_local_n(rd_rst_n), .rst_remote_n(wr_rst_n),
    .joined_n(rd_side_reset_n), .ready()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // write side
  logic [DEPTH_BITS:0] wr_bin, wr_gray, rd_gray, rd_gray_meta, rd_gray_sync;
  logic                full;

  assign full     = (wr_gray == {~rd_gray_sync[DEPTH_BITS -: 2], rd_gray_sync[DEPTH_BITS-2:0]});
  assign wr_ready = wr_side_ok & ~full;

  always_ff @(posedge wr_clk or negedge wr_side_reset_n)
    if (!wr_side_reset_n) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      if (wr_valid && wr_ready) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready) storage[wr_bin[DEPTH_BITS-1:0]] <= wr_data;

  // read side
  logic [DEPTH_BITS:0] rd_bin, wr_gray_meta, wr_gray_sync;
  logic                empty, fetch;

  assign empty = (rd_gray == wr_gray_sync);
  assign fetch = ~empty & (~rd_valid | rd_ready);

  always_ff @(posedge rd_clk or negedge rd_side_reset_n)
    if (!rd_side_reset_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      rd_valid     <= 1'b0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      if (fetch) begin
        rd_bin   <= rd_bin + 1'b1;
        rd_gray  <= to_gray(rd_bin + 1'b1);
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= storage[rd_bin[DEPTH_BITS-1:0]];

  assign rd_count = from_gray(wr_gray_sync) - rd_bin + {{DEPTH_BITS{1'b0}}, rd_valid};

endmodule
