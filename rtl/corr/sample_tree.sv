// Register tree from the capture stage to the lane and searcher leaves
module sample_tree
  import gnss_pkg::*;
#(
  parameter int LANES     = NUM_LANES,
  parameter int SEARCHERS = NUM_SEARCHERS
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  input  logic                    sample_en,
  input  logic [15:0]             sample_word,
  input  logic [15:0]             sample_tag,

  output logic [LANES-1:0]        lane_sample_en,
  output logic [LANES*16-1:0]     lane_sample_word,
  output logic [LANES*16-1:0]     lane_sample_tag,

  output logic [SEARCHERS-1:0]    srch_sample_en,
  output logic [SEARCHERS*16-1:0] srch_sample_word,
  output logic [SEARCHERS*16-1:0] srch_sample_tag
);

  // one branch per searcher, each branch feeding its share of the lanes
  localparam int BRANCHES = SEARCHERS;
  localparam int PER_BRANCH = (LANES + BRANCHES - 1) / BRANCHES;

  // Word and tag load only on the enable of the level above, so every level
  // holds them for the two cycles a lane serves its contexts. The keep
  // attributes go on the always blocks, because Yosys merges equal flip-flops
  // unless the cell itself carries keep, and one merged leaf drove all 24 lanes.

  // root
  (* keep *) logic        root_en;
  (* keep *) logic [15:0] root_word;
  (* keep *) logic [15:0] root_tag;

  (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) root_en <= 1'b0;
    else             root_en <= sample_en;

  (* keep *) always_ff @(posedge clk_core)
    if (sample_en) begin
      root_word <= sample_word;
      root_tag  <= sample_tag;
    end

  // branches, declared inside the loop because keep is lost on array elements
  logic [BRANCHES-1:0]    branch_en;
  logic [BRANCHES*16-1:0] branch_word;
  logic [BRANCHES*16-1:0] branch_tag;

  for (genvar b = 0; b < BRANCHES; b++) begin : branch
    logic        en;
    logic [15:0] word;
    logic [15:0] tag;

    (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) en <= 1'b0;
      else             en <= root_en;

    (* keep *) always_ff @(posedge clk_core)
      if (root_en) begin
        word <= root_word;
        tag  <= root_tag;
      end

    assign branch_en[b]            = en;
    assign branch_word[16*b +: 16] = word;
    assign branch_tag[16*b +: 16]  = tag;
  end

  // lane leaves
  for (genvar i = 0; i < LANES; i++) begin : lane_leaf
    localparam int B = i / PER_BRANCH;

    (* keep *) logic        leaf_en;
    (* keep *) logic [15:0] leaf_word;
    (* keep *) logic [15:0] leaf_tag;

    (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) leaf_en <= 1'b0;
      else             leaf_en <= branch_en[B];

    (* keep *) always_ff @(posedge clk_core)
      if (branch_en[B]) begin
        leaf_word <= branch_word[16*B +: 16];
        leaf_tag  <= branch_tag[16*B +: 16];
      end

    assign lane_sample_en[i]            = leaf_en;
    assign lane_sample_word[16*i +: 16] = leaf_word;
    assign lane_sample_tag[16*i +: 16]  = leaf_tag;
  end

  // searcher leaves, same depth
  for (genvar s = 0; s < SEARCHERS; s++) begin : search_leaf
    (* keep *) logic        leaf_en;
    (* keep *) logic [15:0] leaf_word;
    (* keep *) logic [15:0] leaf_tag;

    (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) leaf_en <= 1'b0;
      else             leaf_en <= branch_en[s];

    (* keep *) always_ff @(posedge clk_core)
      if (branch_en[s]) begin
        leaf_word <= branch_word[16*s +: 16];
        leaf_tag  <= branch_tag[16*s +: 16];
      end

    assign srch_sample_en[s]            = leaf_en;
    assign srch_sample_word[16*s +: 16] = leaf_word;
    assign srch_sample_tag[16*s +: 16]  = leaf_tag;
  end

endmodule
