// record_top for timing alone: the SDRAM data bus becomes an input and a
// monitor output, because nextpnr takes no inout port out of context
module record_ooc (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          sample_en,
  input  logic [15:0]   sample_word,
  input  logic [47:0]   rec_tag,
  input  logic          sw_valid,
  input  logic          rec_valid,
  input  logic [127:0]  rec_data,
  output logic          rec_ready,
  input  logic          clk_mem,
  input  logic          rst_mem_n,
  input  logic          por_mem_n,
  input  logic          ref_tcxo,
  input  logic [31:0]   ref_delta,
  input  logic          ref_delta_valid,
  output logic          sdram_cke,
  output logic          sdram_cs_n,
  output logic          sdram_ras_n,
  output logic          sdram_cas_n,
  output logic          sdram_we_n,
  output logic [1:0]    sdram_ba,
  output logic [12:0]   sdram_a,
  output logic [3:0]    sdram_dqm,
  input  logic [31:0]   dq_in,
  input  logic          dq_in_enable,
  output logic [31:0]   dq_monitor,
  output logic [1:0]    emmc_cmd_valid,
  input  logic [1:0]    emmc_cmd_ready,
  output logic [1:0]    emmc_cmd_write,
  output logic [31:0]   emmc_cmd_slot,
  output logic [63:0]   emmc_cmd_lba,
  output logic [31:0]   emmc_cmd_blocks,
  output logic [1:0]    frame_valid,
  output logic [63:0]   frame_data,
  input  logic [1:0]    frame_ready,
  input  logic [1:0]    emmc_done_valid,
  input  logic [1:0]    emmc_done_ok,
  input  logic [31:0]   emmc_done_slot,
  input  logic [1:0]    emmc_rd_valid,
  input  logic [63:0]   emmc_rd_data,
  output logic [1:0]    emmc_rd_ready,
  input  logic [1:0]    emmc_ready,
  input  logic [1:0]    emmc_dead,
  output logic          live_valid,
  output logic [127:0]  live_data,
  input  logic          live_ready,
  output logic          off_valid,
  output logic [31:0]   off_data,
  output logic          off_last,
  input  logic          off_ready,
  output logic          recording,
  input  logic          mreg_req,
  input  logic          mreg_we,
  input  logic [15:0]   mreg_addr,
  input  logic [31:0]   mreg_wdata,
  output logic [31:0]   mreg_rdata
);

  wire [31:0] dq;
  assign dq = dq_in_enable ? dq_in : 32'bz;
  assign dq_monitor = dq;

  record_top unit (.sdram_dq (dq), .*);

endmodule
