// One lane with its share of the sample tree and registered I/O, for timing alone
module lane_ooc (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        sample_en,
  input  logic [15:0] sample_word,
  input  logic [15:0] sample_tag,
  input  logic        cmd_valid,
  input  logic        cmd_ctx,
  input  logic [3:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  input  logic        read_valid,
  input  logic        read_ctx,
  input  logic        chain_in_valid,
  input  logic [15:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [15:0] chain_out_data,
  output logic [1:0]  close_mark,
  output logic [1:0]  done_mark,
  output logic        late_pulse,
  output logic        overrun_pulse
);

  // root, branch and leaf, as in the sample tree
  logic [2:0]  en_q;
  logic [15:0] word_q [3];
  logic [15:0] tag_q  [3];
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) en_q <= '0;
    else             en_q <= {en_q[1:0], sample_en};
  always_ff @(posedge clk_core) begin
    if (sample_en) begin word_q[0] <= sample_word;  tag_q[0] <= sample_tag;  end
    if (en_q[0])   begin word_q[1] <= word_q[0];    tag_q[1] <= tag_q[0];    end
    if (en_q[1])   begin word_q[2] <= word_q[1];    tag_q[2] <= tag_q[1];    end
  end

  // command and read request, root and branch registers
  logic [1:0]  cmd_valid_q, read_valid_q;
  logic        cmd_ctx_q [2];
  logic [3:0]  cmd_addr_q [2];
  logic [31:0] cmd_data_q [2];
  logic        read_ctx_q [2];
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      cmd_valid_q  <= '0;
      read_valid_q <= '0;
    end else begin
      cmd_valid_q  <= {cmd_valid_q[0], cmd_valid};
      read_valid_q <= {read_valid_q[0], read_valid};
    end
  always_ff @(posedge clk_core) begin
    cmd_ctx_q  <= '{cmd_ctx, cmd_ctx_q[0]};
    cmd_addr_q <= '{cmd_addr, cmd_addr_q[0]};
    cmd_data_q <= '{cmd_data, cmd_data_q[0]};
    read_ctx_q <= '{read_ctx, read_ctx_q[0]};
  end

  // chain input from the previous lane and marks to the collector
  logic        chain_valid_q;
  logic [15:0] chain_data_q;
  logic        chain_valid_lane;
  logic [15:0] chain_data_lane;
  logic [1:0]  close_lane, done_lane;
  logic        late_lane, overrun_lane;
  always_ff @(posedge clk_core) begin
    chain_valid_q   <= chain_in_valid;
    chain_data_q    <= chain_in_data;
    chain_out_valid <= chain_valid_lane;
    chain_out_data  <= chain_data_lane;
    close_mark      <= close_lane;
    done_mark       <= done_lane;
    late_pulse      <= late_lane;
    overrun_pulse   <= overrun_lane;
  end

  lane u_lane (
    .clk_core,
    .rst_core_n,
    .sample_en       (en_q[2]),
    .sample_word     (word_q[2]),
    .sample_tag      (tag_q[2]),
    .cmd_valid       (cmd_valid_q[1]),
    .cmd_ctx         (cmd_ctx_q[1]),
    .cmd_addr        (cmd_addr_q[1]),
    .cmd_data        (cmd_data_q[1]),
    .read_valid      (read_valid_q[1]),
    .read_ctx        (read_ctx_q[1]),
    .chain_in_valid  (chain_valid_q),
    .chain_in_data   (chain_data_q),
    .chain_out_valid (chain_valid_lane),
    .chain_out_data  (chain_data_lane),
    .close_mark      (close_lane),
    .done_mark       (done_lane),
    .late_pulse      (late_lane),
    .overrun_pulse   (overrun_lane)
  );

endmodule
