// Correlator bank: sample tree, 24 tracking lanes and the dump collector
module corr_bank
  import gnss_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        sample_en,
  input  logic [15:0] sample_word,
  input  logic [15:0] sample_tag,
  input  logic [47:0] count_now,

  input  logic        lc_valid,
  input  logic [4:0]  lc_lane,
  input  logic        lc_ctx,
  input  logic [3:0]  lc_addr,
  input  logic [31:0] lc_data,

  output logic [NUM_SEARCHERS-1:0]    srch_sample_en,
  output logic [NUM_SEARCHERS*16-1:0] srch_sample_word,
  output logic [NUM_SEARCHERS*16-1:0] srch_sample_tag,

  output logic        dump_valid,
  output logic [31:0] dump_data,
  output logic        dump_first,
  output logic        dump_last,
  input  logic        dump_ready,

  output logic [15:0] late_count,
  output logic [15:0] overrun_count
);

  localparam int BRANCHES   = 4;
  localparam int PER_BRANCH = NUM_LANES / BRANCHES;

  // ---------------------------------------------------------------------------
  // sample tree

  logic [NUM_LANES-1:0]    lane_sample_en;
  logic [NUM_LANES*16-1:0] lane_sample_word;
  logic [NUM_LANES*16-1:0] lane_sample_tag;

  sample_tree u_tree (
    .clk_core,
    .rst_core_n,
    .sample_en,
    .sample_word,
    .sample_tag,
    .lane_sample_en,
    .lane_sample_word,
    .lane_sample_tag,
    .srch_sample_en,
    .srch_sample_word,
    .srch_sample_tag
  );

  // ---------------------------------------------------------------------------
  // command and read request fan-out, root and one register per branch

  // Equal registers are merged by synthesis unless the always block carries
  // keep, so every copy of the fan-out is marked.
  logic        command_valid_root;
  logic [4:0]  command_lane_root;
  logic        command_ctx_root;
  logic [3:0]  command_addr_root;
  logic [31:0] command_data_root;

  (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) command_valid_root <= 1'b0;
    else             command_valid_root <= lc_valid;

  (* keep *) always_ff @(posedge clk_core) begin
    command_lane_root <= lc_lane;
    command_ctx_root  <= lc_ctx;
    command_addr_root <= lc_addr;
    command_data_root <= lc_data;
  end

  logic       read_valid;
  logic [4:0] read_lane;
  logic       read_ctx;
  logic       read_valid_root;
  logic [4:0] read_lane_root;
  logic       read_ctx_root;

  (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) read_valid_root <= 1'b0;
    else             read_valid_root <= read_valid;

  (* keep *) always_ff @(posedge clk_core) begin
    read_lane_root <= read_lane;
    read_ctx_root  <= read_ctx;
  end

  // branch copies are declared inside the loop, because keep on the elements of
  // an unpacked array did not stop the merge
  logic [BRANCHES-1:0]    command_valid_branch;
  logic [BRANCHES*5-1:0]  command_lane_branch;
  logic [BRANCHES-1:0]    command_ctx_branch;
  logic [BRANCHES*4-1:0]  command_addr_branch;
  logic [BRANCHES*32-1:0] command_data_branch;
  logic [BRANCHES-1:0]    read_valid_branch;
  logic [BRANCHES*5-1:0]  read_lane_branch;
  logic [BRANCHES-1:0]    read_ctx_branch;

  for (genvar b = 0; b < BRANCHES; b++) begin : branch
    logic        command_valid;
    logic [4:0]  command_lane;
    logic        command_ctx;
    logic [3:0]  command_addr;
    logic [31:0] command_data;
    logic        read_valid_copy;
    logic [4:0]  read_lane_copy;
    logic        read_ctx_copy;

    (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        command_valid   <= 1'b0;
        read_valid_copy <= 1'b0;
      end else begin
        command_valid   <= command_valid_root;
        read_valid_copy <= read_valid_root;
      end

    (* keep *) always_ff @(posedge clk_core) begin
      command_lane   <= command_lane_root;
      command_ctx    <= command_ctx_root;
      command_addr   <= command_addr_root;
      command_data   <= command_data_root;
      read_lane_copy <= read_lane_root;
      read_ctx_copy  <= read_ctx_root;
    end

    assign command_valid_branch[b]         = command_valid;
    assign command_lane_branch[5*b +: 5]   = command_lane;
    assign command_ctx_branch[b]           = command_ctx;
    assign command_addr_branch[4*b +: 4]   = command_addr;
    assign command_data_branch[32*b +: 32] = command_data;
    assign read_valid_branch[b]            = read_valid_copy;
    assign read_lane_branch[5*b +: 5]      = read_lane_copy;
    assign read_ctx_branch[b]              = read_ctx_copy;
  end

  // ---------------------------------------------------------------------------
  // lanes, chained for collection from lane 0 towards lane 23

  logic [NUM_LANES:0]      chain_valid;
  logic [15:0]             chain_data [NUM_LANES+1];
  logic [NUM_CHANNELS-1:0] close_mark;
  logic [NUM_CHANNELS-1:0] done_mark;
  logic [NUM_LANES-1:0]    late_pulse;
  logic [NUM_LANES-1:0]    overrun_pulse;

  assign chain_valid[0] = 1'b0;
  assign chain_data[0]  = '0;

  for (genvar i = 0; i < NUM_LANES; i++) begin : lanes
    localparam int B = i / PER_BRANCH;

    logic        link_valid;
    logic [15:0] link_data;

    // extra chain register where the chain enters the next branch
    if (i > 0 && i % PER_BRANCH == 0) begin : link
      always_ff @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) link_valid <= 1'b0;
        else             link_valid <= chain_valid[i];

      always_ff @(posedge clk_core)
        link_data <= chain_data[i];
    end else begin : direct
      assign link_valid = chain_valid[i];
      assign link_data  = chain_data[i];
    end

    lane u_lane (
      .clk_core,
      .rst_core_n,
      .sample_en       (lane_sample_en[i]),
      .sample_word     (lane_sample_word[16*i +: 16]),
      .sample_tag      (lane_sample_tag[16*i +: 16]),
      .cmd_valid       (command_valid_branch[B] & (command_lane_branch[5*B +: 5] == 5'(i))),
      .cmd_ctx         (command_ctx_branch[B]),
      .cmd_addr        (command_addr_branch[4*B +: 4]),
      .cmd_data        (command_data_branch[32*B +: 32]),
      .read_valid      (read_valid_branch[B] & (read_lane_branch[5*B +: 5] == 5'(i))),
      .read_ctx        (read_ctx_branch[B]),
      .chain_in_valid  (link_valid),
      .chain_in_data   (link_data),
      .chain_out_valid (chain_valid[i+1]),
      .chain_out_data  (chain_data[i+1]),
      .close_mark      (close_mark[2*i +: 2]),
      .done_mark       (done_mark[2*i +: 2]),
      .late_pulse      (late_pulse[i]),
      .overrun_pulse   (overrun_pulse[i])
    );
  end

  // ---------------------------------------------------------------------------
  // links back to the collector, one register per branch on the way

  // Marks, chain and pulses pass one more register near their branch. Every
  // mark is delayed alike, so the order of ends and copies is kept.
  localparam int BRANCH_CHANNELS = 2 * PER_BRANCH;

  logic [NUM_CHANNELS-1:0] close_branch;
  logic [NUM_CHANNELS-1:0] done_branch;
  logic [2:0]              late_branch    [BRANCHES];
  logic [2:0]              overrun_branch [BRANCHES];

  function automatic logic [2:0] branch_ones(input logic [PER_BRANCH-1:0] bits);
    branch_ones = '0;
    for (int i = 0; i < PER_BRANCH; i++) branch_ones += 3'(bits[i]);
  endfunction

  for (genvar b = 0; b < BRANCHES; b++) begin : gather
    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        close_branch[BRANCH_CHANNELS*b +: BRANCH_CHANNELS] <= '0;
        done_branch[BRANCH_CHANNELS*b +: BRANCH_CHANNELS]  <= '0;
        late_branch[b]    <= '0;
        overrun_branch[b] <= '0;
      end else begin
        close_branch[BRANCH_CHANNELS*b +: BRANCH_CHANNELS] <= close_mark[BRANCH_CHANNELS*b +: BRANCH_CHANNELS];
        done_branch[BRANCH_CHANNELS*b +: BRANCH_CHANNELS]  <= done_mark[BRANCH_CHANNELS*b +: BRANCH_CHANNELS];
        late_branch[b]    <= branch_ones(late_pulse[PER_BRANCH*b +: PER_BRANCH]);
        overrun_branch[b] <= branch_ones(overrun_pulse[PER_BRANCH*b +: PER_BRANCH]);
      end
  end

  logic        chain_end_valid;
  logic [15:0] chain_end_data;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) chain_end_valid <= 1'b0;
    else             chain_end_valid <= chain_valid[NUM_LANES];

  always_ff @(posedge clk_core)
    chain_end_data <= chain_data[NUM_LANES];

  // ---------------------------------------------------------------------------
  // collector

  logic collector_overrun;

  dump_collector u_collector (
    .clk_core,
    .rst_core_n,
    .count_now,
    .close_mark    (close_branch),
    .done_mark     (done_branch),
    .read_valid,
    .read_lane,
    .read_ctx,
    .chain_valid   (chain_end_valid),
    .chain_data    (chain_end_data),
    .dump_valid,
    .dump_data,
    .dump_first,
    .dump_last,
    .dump_ready,
    .overrun_event (collector_overrun)
  );

  // ---------------------------------------------------------------------------
  // status counters, summed over the branches and saturating

  logic [4:0]  late_step;
  logic [4:0]  overrun_step;
  logic [16:0] late_sum;
  logic [16:0] overrun_sum;
  assign late_sum    = {1'b0, late_count} + {12'd0, late_step};
  assign overrun_sum = {1'b0, overrun_count} + {12'd0, overrun_step};

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      late_step     <= '0;
      overrun_step  <= '0;
      late_count    <= '0;
      overrun_count <= '0;
    end else begin
      late_step     <= 5'(late_branch[0]) + 5'(late_branch[1]) + 5'(late_branch[2]) + 5'(late_branch[3]);
      overrun_step  <= 5'(overrun_branch[0]) + 5'(overrun_branch[1]) + 5'(overrun_branch[2])
                     + 5'(overrun_branch[3]) + 5'(collector_overrun);
      late_count    <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
      overrun_count <= overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
    end

endmodule
