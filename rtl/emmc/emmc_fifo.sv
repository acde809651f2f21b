// Block RAM FIFO whose written words become readable only when committed
module emmc_fifo #(
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk_mem,
  input  logic                 rst_mem_n,
  input  logic                 flush,

  input  logic                 push,
  input  logic [31:0]          push_data,
  input  logic                 commit,
  input  logic                 rollback,
  output logic [ADDR_BITS:0]   free_words,
  output logic                 full,

  output logic                 out_valid,
  output logic [31:0]          out_data,
  input  logic                 out_ready,
  output logic [ADDR_BITS:0]   ready_words,
  output logic                 empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [31:0]        memory [DEPTH];
  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] commit_ptr;
  logic [ADDR_BITS:0] read_ptr;
  logic [31:0]        ram_data;
  logic               ram_valid;
  logic               take;
  logic               move;
  logic               fetch;

  // The RAM output is copied into a fabric register before use, because its
  // clock-to-output delay alone is close to half the clk_mem period.
  assign take  = out_valid && out_ready;
  assign move  = ram_valid && (!out_valid || take);
  assign fetch = read_ptr != commit_ptr && (!ram_valid || move);

  // storage
  always_ff @(posedge clk_mem) begin
    if (push)  memory[write_ptr[ADDR_BITS-1:0]] <= push_data;
    if (fetch) ram_data <= memory[read_ptr[ADDR_BITS-1:0]];
  end

  always_ff @(posedge clk_mem) begin
    if (move) out_data <= ram_data;
  end

  // pointers
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      write_ptr  <= '0;
      commit_ptr <= '0;
      read_ptr   <= '0;
      ram_valid  <= 1'b0;
      out_valid  <= 1'b0;
    end else if (flush) begin
      write_ptr  <= '0;
      commit_ptr <= '0;
      read_ptr   <= '0;
      ram_valid  <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      if (rollback) write_ptr <= commit_ptr;
      else if (push) write_ptr <= write_ptr + 1'b1;

      if (commit) commit_ptr <= push ? write_ptr + 1'b1 : write_ptr;

      if (fetch) read_ptr <= read_ptr + 1'b1;

      if (fetch)     ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;

      if (move)      out_valid <= 1'b1;
      else if (take) out_valid <= 1'b0;
    end
  end

  // Committed words not yet taken, counting the two output registers. The
  // RAM holds at most DEPTH words, so it is full when the pointers differ by
  // exactly DEPTH.
  assign free_words  = (ADDR_BITS+1)'(DEPTH) - (write_ptr - read_ptr);
  assign full        = write_ptr == {~read_ptr[ADDR_BITS], read_ptr[ADDR_BITS-1:0]};
  assign ready_words = (commit_ptr - read_ptr) + {{ADDR_BITS{1'b0}}, ram_valid} + {{ADDR_BITS{1'b0}}, out_valid};
  assign empty       = commit_ptr == read_ptr && !ram_valid && !out_valid;

endmodule
