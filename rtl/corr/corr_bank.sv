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

  (* keep *) logic        command_valid_root;
  (* keep *) logic [4:0]  command_lane_root;
  (* keep *) logic        command_ctx_root;
  (* keep *) logic [3:0]  command_addr_root;
  (* keep *) logic [31:0] command_data_root;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) command_valid_root <= 1'b0;
    else             command_valid_root <= lc_valid;

  always_ff @(posedge clk_core) begin
    command_lane_root <= lc_lane;
    command_ctx_root  <= lc_ctx;
    command_addr_root <= lc_addr;
    command_data_root <= lc_data;
  end

  logic       read_valid;
  logic [4:0] read_lane;
  logic       read_ctx;

  (* keep *) logic [BRANCHES-1:0] command_valid_branch;
  (* keep *) logic [4:0]          command_lane_branch [BRANCHES];
  (* keep *) logic                command_ctx_branch  [BRANCHES];
  (* keep *) logic [3:0]          command_addr_branch [BRANCHES];
  (* keep *) logic [31:0]         command_data_branch [BRANCHES];
  (* keep *) logic [BRANCHES-1:0] read_valid_branch;
  (* keep *) logic [4:0]          read_lane_branch [BRANCHES];
  (* keep *) logic                read_ctx_branch  [BRANCHES];

  for (genvar b = 0; b < BRANCHES; b++) begin : branch
    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        command_valid_branch[b] <= 1'b0;
        read_valid_branch[b]    <= 1'b0;
      end else begin
        command_valid_branch[b] <= command_valid_root;
        read_valid_branch[b]    <= read_valid;
      end

    always_ff @(posedge clk_core) begin
      command_lane_branch[b] <= command_lane_root;
      command_ctx_branch[b]  <= command_ctx_root;
      command_addr_branch[b] <= command_addr_root;
      command_data_branch[b] <= command_data_root;
      read_lane_branch[b]    <= read_lane;
      read_ctx_branch[b]     <= read_ctx;
    end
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

    lane u_lane (
      .clk_core,
      .rst_core_n,
      .sample_en       (lane_sample_en[i]),
      .sample_word     (lane_sample_word[16*i +: 16]),
      .sample_tag      (lane_sample_tag[16*i +: 16]),
      .cmd_valid       (command_valid_branch[B] & (command_lane_branch[B] == 5'(i))),
      .cmd_ctx         (command_ctx_branch[B]),
      .cmd_addr        (command_addr_branch[B]),
      .cmd_data        (command_data_branch[B]),
      .read_valid      (read_valid_branch[B] & (read_lane_branch[B] == 5'(i))),
      .read_ctx        (read_ctx_branch[B]),
      .chain_in_valid  (chain_valid[i]),
      .chain_in_data   (chain_data[i]),
      .chain_out_valid (chain_valid[i+1]),
      .chain_out_data  (chain_data[i+1]),
      .close_mark      (close_mark[2*i +: 2]),
      .done_mark       (done_mark[2*i +: 2]),
      .late_pulse      (late_pulse[i]),
      .overrun_pulse   (overrun_pulse[i])
    );
  end

  // ---------------------------------------------------------------------------
  // collector

  logic collector_overrun;

  dump_collector u_collector (
    .clk_core,
    .rst_core_n,
    .count_now,
    .close_mark,
    .done_mark,
    .read_valid,
    .read_lane,
    .read_ctx,
    .chain_valid   (chain_valid[NUM_LANES]),
    .chain_data    (chain_data[NUM_LANES]),
    .dump_valid,
    .dump_data,
    .dump_first,
    .dump_last,
    .dump_ready,
    .overrun_event (collector_overrun)
  );

  // ---------------------------------------------------------------------------
  // status counters, summed over the lanes and saturating

  function automatic logic [5:0] count_ones(input logic [NUM_LANES:0] bits);
    count_ones = '0;
    for (int i = 0; i <= NUM_LANES; i++) count_ones += 6'(bits[i]);
  endfunction

  logic [5:0]  late_step;
  logic [5:0]  overrun_step;
  logic [16:0] late_sum;
  logic [16:0] overrun_sum;
  assign late_sum    = {1'b0, late_count} + {11'd0, late_step};
  assign overrun_sum = {1'b0, overrun_count} + {11'd0, overrun_step};

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      late_step     <= '0;
      overrun_step  <= '0;
      late_count    <= '0;
      overrun_count <= '0;
    end else begin
      late_step     <= count_ones({1'b0, late_pulse});
      overrun_step  <= count_ones({collector_overrun, overrun_pulse});
      late_count    <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
      overrun_count <= overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
    end

endmodule
