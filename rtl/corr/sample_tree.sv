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
  // attributes stop synthesis from merging the copies back into one register.

  // root
  (* keep *) logic        root_en;
  (* keep *) logic [15:0] root_word;
  (* keep *) logic [15:0] root_tag;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) root_en <= 1'b0;
    else             root_en <= sample_en;

  always_ff @(posedge clk_core)
    if (sample_en) begin
      root_word <= sample_word;
      root_tag  <= sample_tag;
    end

  // branches
  (* keep *) logic [BRANCHES-1:0] branch_en;
  (* keep *) logic [15:0]         branch_word [BRANCHES];
  (* keep *) logic [15:0]         branch_tag  [BRANCHES];

  for (genvar b = 0; b < BRANCHES; b++) begin : branch
    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) branch_en[b] <= 1'b0;
      else             branch_en[b] <= root_en;

    always_ff @(posedge clk_core)
      if (root_en) begin
        branch_word[b] <= root_word;
        branch_tag[b]  <= root_tag;
      end
  end

  // lane leaves
  for (genvar i = 0; i < LANES; i++) begin : lane_leaf
    localparam int B = i / PER_BRANCH;

    (* keep *) logic        leaf_en;
    (* keep *) logic [15:0] leaf_word;
    (* keep *) logic [15:0] leaf_tag;

    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) leaf_en <= 1'b0;
      else             leaf_en <= branch_en[B];

    always_ff @(posedge clk_core)
      if (branch_en[B]) begin
        leaf_word <= branch_word[B];
        leaf_tag  <= branch_tag[B];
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

    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) leaf_en <= 1'b0;
      else             leaf_en <= branch_en[s];

    always_ff @(posedge clk_core)
      if (branch_en[s]) begin
        leaf_word <= branch_word[s];
        leaf_tag  <= branch_tag[s];
      end

    assign srch_sample_en[s]            = leaf_en;
    assign srch_sample_word[16*s +: 16] = leaf_word;
    assign srch_sample_tag[16*s +: 16]  = leaf_tag;
  end

endmodule
