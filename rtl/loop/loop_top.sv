// Loop engine and channel sequencer with their buffer, table and registers
module loop_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [47:0]  count_now,

  // dump stream
  input  logic         dump_valid,
  input  logic [31:0]  dump_data,
  input  logic         dump_first,
  input  logic         dump_last,
  output logic         dump_ready,

  // search results
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [5:0]   res_channel,
  input  logic         res_found,
  input  logic [1:0]   res_searcher,
  input  logic [47:0]  res_tag,
  input  logic [15:0]  res_code_phase,
  input  logic [31:0]  res_carrier,
  input  logic [7:0]   res_bin,
  input  logic [31:0]  res_peak,
  input  logic [31:0]  res_noise,

  // search jobs
  output logic         job_valid,
  input  logic         job_ready,
  output logic [5:0]   job_channel,
  output logic [1:0]   job_band,
  output logic         job_weak,
  output logic [26:0]  job_lfsr1_init,
  output logic [26:0]  job_lfsr1_mask,
  output logic [26:0]  job_lfsr2_init,
  output logic [26:0]  job_lfsr2_mask,
  output logic [26:0]  job_lfsr1_len,
  output logic [26:0]  job_lfsr2_len,
  output logic [2:0]   job_code_mode,
  output logic [15:0]  job_code_len,
  output logic [31:0]  job_code_freq,
  output logic [31:0]  job_carrier_centre,
  output logic [31:0]  job_bin_step,
  output logic [5:0]   job_bin_pairs,
  output logic [15:0]  job_dwells,
  output logic [31:0]  job_threshold,

  // switch stamp
  input  logic         sw_valid,
  input  logic [47:0]  sw_tag,
  input  logic         sw_to_tcxo,
  input  logic [31:0]  delta,
  input  logic         delta_valid,

  // core register bus
  input  logic         creg_req,
  input  logic         creg_we,
  input  logic [15:0]  creg_addr,
  input  logic [31:0]  creg_wdata,
  output logic [31:0]  creg_rdata,

  // lane command bus
  output logic         lc_valid,
  output logic [4:0]   lc_lane,
  output logic         lc_ctx,
  output logic [3:0]   lc_addr,
  output logic [31:0]  lc_data,

  // channel status to the quality monitor
  output logic         chs_valid,
  output logic [127:0] chs_data,

  output logic         loop_busy
);

  logic        record_ready, release_record;
  logic [4:0]  read_word;
  logic [31:0] read_data;

  loop_dump_buffer dump_buffer (
    .clk(clk_core), .rst_n(rst_core_n),
    .dump_valid(dump_valid), .dump_data(dump_data), .dump_last(dump_last),
    .dump_ready(dump_ready),
    .record_ready(record_ready), .read_word(read_word), .read_data(read_data),
    .release_record(release_record)
  );

  logic        host_enable, host_write;
  logic [9:0]  host_address, table_address;
  logic [31:0] host_wdata, host_rdata, table_data;
  logic        control_cleared;
  logic [5:0]  cleared_channel;

  loop_table channel_table (
    .clk(clk_core),
    .host_enable(host_enable), .host_write(host_write), .host_address(host_address),
    .host_wdata(host_wdata), .host_rdata(host_rdata),
    .engine_address(table_address), .engine_rdata(table_data)
  );

  logic [5:0]   register_select;
  logic [31:0]  register_value;
  logic [15:0]  pullin_limit;
  logic [7:0]   loss_limit, settle_length, settle_fll;
  logic [31:0]  handover_ratio;
  logic [5:0]   status_chan;
  logic [8:0]   status_flags;
  logic         dump_done, start_rejected, stamp_to_tcxo, in_dump;
  logic [3:0]   stamp_number;

  loop_registers registers (
    .clk(clk_core), .rst_n(rst_core_n),
    .creg_req(creg_req), .creg_we(creg_we), .creg_addr(creg_addr),
    .creg_wdata(creg_wdata), .creg_rdata(creg_rdata),
    .host_enable(host_enable), .host_write(host_write), .host_address(host_address),
    .host_wdata(host_wdata), .host_rdata(host_rdata),
    .control_cleared(control_cleared), .cleared_channel(cleared_channel),
    .engine_select(register_select), .engine_value(register_value),
    .pullin_limit(pullin_limit), .loss_limit(loss_limit),
    .settle_length(settle_length), .settle_fll(settle_fll), .handover_ratio(handover_ratio),
    .status_chan(status_chan), .status_flags(status_flags), .dump_done(dump_done),
    .start_rejected(start_rejected), .stamp_number(stamp_number),
    .stamp_to_tcxo(stamp_to_tcxo), .busy(loop_busy)
  );

  loop_engine engine (
    .clk(clk_core), .rst_n(rst_core_n), .count_now(count_now),
    .record_ready(record_ready), .read_word(read_word), .read_data(read_data),
    .release_record(release_record),
    .table_address(table_address), .table_data(table_data),
    .register_select(register_select), .register_value(register_value),
    .pullin_limit(pullin_limit), .loss_limit(loss_limit),
    .settle_length(settle_length), .settle_fll(settle_fll), .handover_ratio(handover_ratio),
    .sw_valid(sw_valid), .sw_tag(sw_tag), .sw_to_tcxo(sw_to_tcxo),
    .delta(delta), .delta_valid(delta_valid),
    .res_valid(res_valid), .res_ready(res_ready), .res_channel(res_channel),
    .res_found(res_found), .res_tag(res_tag), .res_code_phase(res_code_phase),
    .res_carrier(res_carrier),
    .job_valid(job_valid), .job_ready(job_ready), .job_channel(job_channel),
    .job_band(job_band), .job_weak(job_weak),
    .job_lfsr1_init(job_lfsr1_init), .job_lfsr1_mask(job_lfsr1_mask),
    .job_lfsr2_init(job_lfsr2_init), .job_lfsr2_mask(job_lfsr2_mask),
    .job_lfsr1_len(job_lfsr1_len), .job_lfsr2_len(job_lfsr2_len),
    .job_code_mode(job_code_mode), .job_code_len(job_code_len),
    .job_code_freq(job_code_freq), .job_carrier_centre(job_carrier_centre),
    .job_bin_step(job_bin_step), .job_bin_pairs(job_bin_pairs),
    .job_dwells(job_dwells), .job_threshold(job_threshold),
    .lc_valid(lc_valid), .lc_lane(lc_lane), .lc_ctx(lc_ctx), .lc_addr(lc_addr),
    .lc_data(lc_data),
    .chs_valid(chs_valid), .chs_data(chs_data),
    .status_chan(status_chan), .status_flags(status_flags),
    .control_cleared(control_cleared), .cleared_channel(cleared_channel),
    .dump_done(dump_done), .start_rejected(start_rejected), .stamp_number(stamp_number),
    .stamp_to_tcxo(stamp_to_tcxo), .in_dump(in_dump)
  );

  assign loop_busy = record_ready || in_dump;

  // The searcher index, bin, peak and noise of a result are for the quality
  // monitor and the host, and the collector's first-word marker is implied
  // by the fixed record length.
  wire unused = &{1'b0, dump_first, res_searcher, res_bin, res_peak, res_noise};

endmodule
