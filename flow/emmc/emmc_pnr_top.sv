// Place-and-route harness for one eMMC controller on its own pins
module emmc_pnr_top (
  input  logic       clk_mem,
  input  logic       rst_mem_n,
  input  logic       scan_in,
  output logic       scan_out,
  output logic       emmc_clk,
  inout  wire        emmc_cmd,
  inout  wire  [7:0] emmc_dat,
  output logic       emmc_rst_n
);

  // The ring-side inputs come from a shift register and the outputs are
  // folded into one flip-flop, so every port of the unit starts or ends at a
  // flip-flop as it does in the full design.
  localparam int IN_BITS  = 150;
  localparam int OUT_BITS = 87;

  logic [IN_BITS-1:0]  chain;
  logic [OUT_BITS-1:0] captured;
  logic [OUT_BITS-1:0] outputs;

  always_ff @(posedge clk_mem) begin
    chain    <= {chain[IN_BITS-2:0], scan_in};
    captured <= outputs;
    scan_out <= ^captured;
  end

  emmc_ctrl #(.DEVICE(0)) unit (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .emmc_cmd_valid  (chain[0]),
    .emmc_cmd_ready  (outputs[0]),
    .emmc_cmd_write  (chain[1]),
    .emmc_cmd_slot   (chain[17:2]),
    .emmc_cmd_lba    (chain[49:18]),
    .emmc_cmd_blocks (chain[65:50]),
    .frame_valid     (chain[66]),
    .frame_data      (chain[98:67]),
    .frame_ready     (outputs[1]),
    .emmc_done_valid (outputs[2]),
    .emmc_done_ok    (outputs[3]),
    .emmc_done_slot  (outputs[19:4]),
    .emmc_rd_valid   (outputs[20]),
    .emmc_rd_data    (outputs[52:21]),
    .emmc_rd_ready   (chain[99]),
    .emmc_ready      (outputs[53]),
    .emmc_dead       (outputs[54]),
    .mreg_req        (chain[100]),
    .mreg_we         (chain[101]),
    .mreg_addr       (chain[117:102]),
    .mreg_wdata      (chain[149:118]),
    .mreg_rdata      (outputs[86:55]),
    .emmc_clk        (emmc_clk),
    .emmc_cmd        (emmc_cmd),
    .emmc_dat        (emmc_dat),
    .emmc_rst_n      (emmc_rst_n)
  );

endmodule
