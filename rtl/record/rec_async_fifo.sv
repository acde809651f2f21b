// Gray-coded asynchronous FIFO, flushed while either side is in reset.
// A reset on either side is asserted at once into both sides and released
// through a two-flop synchronizer in each, so both pointers restart together
// and neither port accepts or offers a word until its own side is out again.
module rec_async_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clk_w,
  input  logic             rst_w_n,
  input  logic             w_valid,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_ready,

  input  logic             clk_r,
  input  logic             rst_r_n,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  input  logic             r_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // joint reset, released per side
  logic both_n;
  assign both_n = rst_w_n & rst_r_n;

  logic [1:0] w_rel;
  logic [1:0] r_rel;
  logic       w_live;
  logic       r_live;

  always_ff @(posedge clk_w or negedge both_n)
    if (!both_n) w_rel <= '0;
    else         w_rel <= {w_rel[0], 1'b1};

  always_ff @(posedge clk_r or negedge both_n)
    if (!both_n) r_rel <= '0;
    else         r_rel <= {r_rel[0], 1'b1};

  assign w_live = w_rel[1];
  assign r_live = r_rel[1];

  logic [WIDTH-1:0] mem [DEPTH];

  // write side
  logic [DEPTH_LOG2:0] r_gray;
  logic [DEPTH_LOG2:0] w_bin;
  logic [DEPTH_LOG2:0] w_gray;
  logic [DEPTH_LOG2:0] r_gray_w1;
  logic [DEPTH_LOG2:0] r_gray_w2;
  logic [DEPTH_LOG2:0] w_bin_next;
  logic                w_full;

  assign w_bin_next = w_bin + 1'b1;
  assign w_full = (w_gray == {~r_gray_w2[DEPTH_LOG2:DEPTH_LOG2-1], r_gray_w2[DEPTH_LOG2-2:0]});
  assign w_ready = w_live & ~w_full;

  always_ff @(posedge clk_w)
    if (w_valid && w_ready) mem[w_bin[DEPTH_LOG2-1:0]] <= w_data;

  always_ff @(posedge clk_w or negedge both_n)
    if (!both_n) begin
      w_bin     <= '0;
      w_gray    <= '0;
      r_gray_w1 <= '0;
      r_gray_w2 <= '0;
    end else begin
      r_gray_w1 <= r_gray;
      r_gray_w2 <= r_gray_w1;
      if (w_valid && w_ready) begin
        w_bin  <= w_bin_next;
        w_gray <= w_bin_next ^ (w_bin_next >> 1);
      end
    end

  // read side, registered output word
  logic [DEPTH_LOG2:0] r_bin;
  logic [DEPTH_LOG2:0] w_gray_r1;
  logic [DEPTH_LOG2:0] w_gray_r2;
  logic [DEPTH_LOG2:0] r_bin_next;
  logic                r_empty;
  logic                r_load;

  assign r_bin_next = r_bin + 1'b1;
  assign r_empty = (r_gray == w_gray_r2);
  assign r_load = r_live & ~r_empty & (~r_valid | r_ready);

  always_ff @(posedge clk_r)
    if (r_load) r_data <= mem[r_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk_r or negedge both_n)
    if (!both_n) begin
      r_bin     <= '0;
      r_gray    <= '0;
      w_gray_r1 <= '0;
      w_gray_r2 <= '0;
      r_valid   <= 1'b0;
    end else begin
      w_gray_r1 <= w_gray;
      w_gray_r2 <= w_gray_r1;
      if (r_load) begin
        r_bin   <= r_bin_next;
        r_gray  <= r_bin_next ^ (r_bin_next >> 1);
        r_valid <= 1'b1;
      end else if (r_ready) begin
        r_valid <= 1'b0;
      end
    end

endmodule
