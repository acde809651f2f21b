// Four acquisition searchers behind one job queue and one result stream
module search_bank (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [47:0] count_now,

  // sample leaves
  input  logic [3:0]  srch_sample_en,
  input  logic [63:0] srch_sample_word,
  input  logic [63:0] srch_sample_tag,

  // job queue
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [5:0]  job_channel,
  input  logic [1:0]  job_band,
  input  logic        job_weak,
  input  logic [26:0] job_lfsr1_init,
  input  logic [26:0] job_lfsr1_mask,
  input  logic [26:0] job_lfsr2_init,
  input  logic [26:0] job_lfsr2_mask,
  input  logic [26:0] job_lfsr1_len,
  input  logic [26:0] job_lfsr2_len,
  input  logic [2:0]  job_code_mode,
  input  logic [15:0] job_code_len,
  input  logic [31:0] job_code_freq,
  input  logic [31:0] job_carrier_centre,
  input  logic [31:0] job_bin_step,
  input  logic [5:0]  job_bin_pairs,
  input  logic [15:0] job_dwells,
  input  logic [31:0] job_threshold,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_channel,
  output logic        res_found,
  output logic [1:0]  res_searcher,
  output logic [47:0] res_tag,
  output logic [15:0] res_code_phase,
  output logic [31:0] res_carrier,
  output logic [7:0]  res_bin,
  output logic [31:0] res_peak,
  output logic [31:0] res_noise,

  // core register bus
  input  logic        creg_req,
  input  logic        creg_we,
  input  logic [15:0] creg_addr,
  input  logic [31:0] creg_wdata,
  output logic [31:0] creg_rdata,

  output logic [3:0]  search_busy
);

  localparam int COUNT = 4;

  logic [COUNT-1:0] free, take, done, taken;
  logic [5:0]  channel   [COUNT];
  logic        found     [COUNT];
  logic [47:0] tag       [COUNT];
  logic [15:0] phase     [COUNT];
  logic [31:0] carrier   [COUNT];
  logic [7:0]  bin       [COUNT];
  logic [31:0] peak      [COUNT];
  logic [31:0] noise     [COUNT];
  logic        weak_mode      [COUNT];
  logic [1:0]  band      [COUNT];
  logic [5:0]  pair      [COUNT];
  logic [15:0] dwell     [COUNT];

  // job values derived once for all searchers

  function automatic logic [9:0] clamp_code_len(input logic [15:0] len);
    if (len[15:10] != '0) return 10'd1023;
    if (len[9:4] == '0 && (len[3] == 1'b0 || len[2:1] == 2'b00)) return 10'd10;
    return len[9:0];
  endfunction

  // A period has at most 1,023 chips, so an LFSR steps at most 1,022 times
  // before the period restarts it. A length above 1,023 can never be reached
  // and is kept as 2,047, which an 11-bit step count never reaches either.
  function automatic logic [10:0] short_length(input logic [26:0] len);
    return (len[26:10] != '0) ? 11'h7ff : {1'b0, len[9:0]};
  endfunction

  function automatic logic [14:0] ratio_of_band(input logic [1:0] band_select);
    case (band_select)
      2'd0:    return 15'd21789;
      2'd1:    return 15'd10703;
      2'd2:    return 15'd27962;
      default: return 15'd13761;
    endcase
  endfunction

  // The searchers keep each LFSR as its state XOR its initial state, which
  // steps with this constant feed.
  function automatic logic [26:0] lfsr_feed(input logic [26:0] init, input logic [26:0] mask);
    return (init >> 1) ^ (init[0] ? mask : 27'd0) ^ init;
  endfunction

  // smallest L with 2^L >= 4N, from N - 1, which is at least 9
  function automatic logic [3:0] noise_shift_of(input logic [9:0] last);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 10; b++)
      if (last[b]) length = 4'(b + 3);
    return length;
  endfunction

  wire [9:0]  job_chips       = clamp_code_len(job_code_len);
  wire [9:0]  job_chips_last  = job_chips - 10'd1;
  wire [11:0] job_group_work  = {1'b0, job_chips, 1'b0} + 12'd32;
  wire [5:0]  job_pairs       = (job_bin_pairs == 6'd0) ? 6'd1 : job_bin_pairs;
  wire [15:0] job_dwell_count = (!job_weak || job_dwells == 16'd0) ? 16'd1 : job_dwells;

  // lowest free searcher takes the job
  logic [1:0] take_index;
  always_comb begin
    take_index = 2'd0;
    for (int i = COUNT - 1; i >= 0; i--)
      if (free[i]) take_index = 2'(i);
  end

  assign job_ready = |free;
  always_comb
    for (int i = 0; i < COUNT; i++) take[i] = job_valid && free[i] && take_index == 2'(i);

  genvar s;
  generate
    for (s = 0; s < COUNT; s++) begin : unit
      searcher searcher (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .sample_en          (srch_sample_en[s]),
        .sample_word        (srch_sample_word[16*s +: 16]),
        .sample_tag         (srch_sample_tag[16*s +: 16]),
        .count_now          (count_now),
        .job_valid          (take[s]),
        .job_ready          (free[s]),
        .job_channel        (job_channel),
        .job_band           (job_band),
        .job_weak           (job_weak),
        .job_lfsr1_first    (job_lfsr1_init[0]),
        .job_lfsr1_feed     (lfsr_feed(job_lfsr1_init, job_lfsr1_mask)),
        .job_lfsr1_mask     (job_lfsr1_mask),
        .job_lfsr2_first    (job_lfsr2_init[0]),
        .job_lfsr2_feed     (lfsr_feed(job_lfsr2_init, job_lfsr2_mask)),
        .job_lfsr2_mask     (job_lfsr2_mask),
        .job_lfsr1_steps    (short_length(job_lfsr1_len)),
        .job_lfsr2_steps    (short_length(job_lfsr2_len)),
        .job_code_mode      (job_code_mode),
        .job_chips          (job_chips),
        .job_chips_last     (job_chips_last),
        .job_group_work     (job_group_work),
        .job_noise_shift    (noise_shift_of(job_chips_last)),
        .job_code_freq      (job_code_freq),
        .job_carrier_centre (job_carrier_centre),
        .job_bin_step       (job_bin_step),
        .job_pairs          (job_pairs),
        .job_dwell_count    (job_dwell_count),
        .job_ratio          (ratio_of_band(job_band)),
        .job_threshold      (job_threshold),
        .res_valid          (done[s]),
        .res_ready          (taken[s]),
        .res_channel        (channel[s]),
        .res_found          (found[s]),
        .res_tag            (tag[s]),
        .res_code_phase     (phase[s]),
        .res_carrier        (carrier[s]),
        .res_bin            (bin[s]),
        .res_peak           (peak[s]),
        .res_noise          (noise[s]),
        .stat_busy          (search_busy[s]),
        .stat_weak          (weak_mode[s]),
        .stat_band          (band[s]),
        .stat_pair          (pair[s]),
        .stat_dwell         (dwell[s])
      );
    end
  endgenerate

  // Round-robin result select. The select moves only when the offered
  // result is taken or none is offered, so an offer is held until taken.
  logic [1:0] select;
  logic [1:0] next_select;
  wire        transfer = res_valid && res_ready;

  always_comb begin
    logic [COUNT-1:0] waiting;
    waiting = done;
    if (transfer) waiting[select] = 1'b0;
    next_select = select;
    for (int k = COUNT; k >= 1; k--)
      if (waiting[2'(32'(select) + k)]) next_select = 2'(32'(select) + k);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) select <= '0;
    else if (transfer || !res_valid) select <= next_select;
  end

  always_comb begin
    taken = '0;
    taken[select] = res_ready;
  end

  assign res_valid      = done[select];
  assign res_channel    = channel[select];
  assign res_found      = found[select];
  assign res_searcher   = select;
  assign res_tag        = tag[select];
  assign res_code_phase = phase[select];
  assign res_carrier    = carrier[select];
  assign res_bin        = bin[select];
  assign res_peak       = peak[select];
  assign res_noise      = noise[select];

  // counters
  logic [31:0] jobs_taken, results_found, results_missed;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      jobs_taken     <= '0;
      results_found  <= '0;
      results_missed <= '0;
    end else begin
      if (job_valid && job_ready) jobs_taken <= jobs_taken + 32'd1;
      if (transfer && res_found) results_found <= results_found + 32'd1;
      if (transfer && !res_found) results_missed <= results_missed + 32'd1;
    end
  end

  // registers, read-only
  logic [31:0] read_value;
  wire  [7:0]  reg_offset = creg_addr[7:0];
  wire  [1:0]  reg_unit   = creg_addr[1:0];

  always_comb begin
    read_value = '0;
    case (reg_offset)
      8'h00: read_value = {20'd0, weak_mode[3], weak_mode[2], weak_mode[1], weak_mode[0], done, search_busy};
      8'h01: read_value = jobs_taken;
      8'h02: read_value = results_found;
      8'h03: read_value = results_missed;
      8'h10, 8'h11, 8'h12, 8'h13:
        read_value = {dwell[reg_unit], pair[reg_unit], band[reg_unit], 2'd0, channel[reg_unit]};
      default: ;
    endcase
  end

  // Read data is held until the next request, so the hub may sample it late.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) creg_rdata <= '0;
    else if (creg_req) creg_rdata <= (!creg_we && creg_addr[15:8] == 8'h60) ? read_value : '0;
  end

  wire unused_wdata = ^creg_wdata;

endmodule
