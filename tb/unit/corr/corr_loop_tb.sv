// Correlator bank and loop engine in closed loop against the model
`timescale 1ns/1ps
module corr_loop_tb;
  import gnss_pkg::*;
  `include "adm_model_dpi.svh"

  import "DPI-C" function chandle adm_loop_create();
  import "DPI-C" function void adm_loop_table_write(input chandle loop, input int channel, input int word,
                                                    input int unsigned value);
  import "DPI-C" function int adm_loop_start(input chandle loop, input int channel,
                                             input longint unsigned now, input longint unsigned start_tag,
                                             input int unsigned carrier, input int unsigned code,
                                             input int unsigned phase);
  import "DPI-C" function int adm_loop_dump(input chandle loop, input int unsigned words[21],
                                            input longint unsigned now, output int unsigned status[4]);
  import "DPI-C" function int adm_loop_pop_command(input chandle loop, output int lane, output int ctx,
                                                   output int addr, output int unsigned data);

  // The tags cross 2^32 early in the run, so every 48-bit tag path carries.
  localparam longint unsigned FIRST_TAG  = 64'h0000_FFFF_8000;
  localparam int unsigned     COUNT_LEAD = 6;
  localparam int unsigned     RATE       = 32'h1000_0000;
  localparam real             RF_HZ      = 1575.42e6;
  localparam int              SNAPSHOT   = 40000;
  localparam int              MAX_MS     = 30;

  logic         clk_core = 1'b0, rst_core_n = 1'b0;
  logic         sample_en = 1'b0;
  logic [15:0]  sample_word = '0, sample_tag = '0;
  logic [47:0]  sample_full = '0;
  logic [47:0]  count_now = '0;
  logic         lc_valid, lc_ctx;
  logic [4:0]   lc_lane;
  logic [3:0]   lc_addr;
  logic [31:0]  lc_data;
  logic [3:0]   srch_sample_en;
  logic [63:0]  srch_sample_word, srch_sample_tag;
  logic         dump_valid, dump_first, dump_last, dump_ready;
  logic [31:0]  dump_data;
  logic [15:0]  late_count, overrun_count;
  logic         res_valid = 1'b0, res_ready, res_found = 1'b0;
  logic [5:0]   res_channel = '0;
  logic [1:0]   res_searcher = '0;
  logic [47:0]  res_tag = '0;
  logic [15:0]  res_code_phase = '0;
  logic [31:0]  res_carrier = '0, res_peak = '0, res_noise = '0;
  logic [7:0]   res_bin = '0;
  logic         job_valid, job_ready = 1'b0, job_weak;
  logic [5:0]   job_channel, job_bin_pairs;
  logic [1:0]   job_band;
  logic [26:0]  job_lfsr1_init, job_lfsr1_mask, job_lfsr2_init, job_lfsr2_mask;
  logic [26:0]  job_lfsr1_len, job_lfsr2_len;
  logic [2:0]   job_code_mode;
  logic [15:0]  job_code_len, job_dwells;
  logic [31:0]  job_code_freq, job_carrier_centre, job_bin_step, job_threshold;
  logic         creg_req = 1'b0, creg_we = 1'b0;
  logic [15:0]  creg_addr = '0;
  logic [31:0]  creg_wdata = '0, creg_rdata;
  logic         chs_valid, loop_busy;
  logic [127:0] chs_data;

  always #6.25 clk_core = ~clk_core;

  corr_bank bank (
    .clk_core, .rst_core_n, .sample_en, .sample_word, .sample_tag, .count_now,
    .lc_valid, .lc_lane, .lc_ctx, .lc_addr, .lc_data,
    .srch_sample_en, .srch_sample_word, .srch_sample_tag,
    .dump_valid, .dump_data, .dump_first, .dump_last, .dump_ready,
    .late_count, .overrun_count
  );

  loop_top engine (
    .clk_core, .rst_core_n, .count_now,
    .dump_valid, .dump_data, .dump_first, .dump_last, .dump_ready,
    .res_valid, .res_ready, .res_channel, .res_found, .res_searcher, .res_tag, .res_code_phase,
    .res_carrier, .res_bin, .res_peak, .res_noise,
    .job_valid, .job_ready, .job_channel, .job_band, .job_weak,
    .job_lfsr1_init, .job_lfsr1_mask, .job_lfsr2_init, .job_lfsr2_mask,
    .job_lfsr1_len, .job_lfsr2_len, .job_code_mode, .job_code_len, .job_code_freq,
    .job_carrier_centre, .job_bin_step, .job_bin_pairs, .job_dwells, .job_threshold,
    .sw_valid(1'b0), .sw_tag(48'd0), .sw_to_tcxo(1'b0), .delta(32'd0), .delta_valid(1'b0),
    .creg_req, .creg_we, .creg_addr, .creg_wdata, .creg_rdata,
    .lc_valid, .lc_lane, .lc_ctx, .lc_addr, .lc_data,
    .chs_valid, .chs_data, .loop_busy
  );

  bit     wrong;
  int     errors = 0;
  int     epochs = 24;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at tag %0d: %s", sample_full, message);
  endfunction

  `include "corr/short_code_signal.svh"

  // ------------------------------------------------------------ channels

  real band_if_hz[4] = '{9.42e6, 8.3125e6, 9.60e6, 8.6875e6};

  function automatic int unsigned if_word(input real hz);
    return int'(longint'(hz / 40.0e6 * 4294967296.0 + 0.5));
  endfunction

  // Context 1 alone in six lanes, context 0 alone in two, both in one
  int channels[$] = '{1, 3, 4, 7, 9, 11, 12, 15, 16, 17};
  int unsigned table_words[48][16];
  chandle step_lanes, step_loop, loop_lanes, loop_model;

  task automatic creg_write(input logic [15:0] address, input logic [31:0] value);
    @(posedge clk_core);
    creg_req <= 1'b1;
    creg_we <= 1'b1;
    creg_addr <= address;
    creg_wdata <= value;
    @(posedge clk_core);
    creg_req <= 1'b0;
    creg_we <= 1'b0;
  endtask

  // one or two bin pairs, hold set, the enable written last
  task automatic setup_channel(input int c, input int i, input bit random_taps);
    int unsigned code[7];
    int band = short_satellites[i].band;
    short_code_words(i, code);
    table_words[c][0] = 32'h14A4_8801 | (32'(band) << 1);
    for (int k = 0; k < 7; k++) table_words[c][1 + k] = code[k];
    table_words[c][8] = short_taps(random_taps);
    table_words[c][9] = 32'h60;
    table_words[c][10] = if_word(band_if_hz[band]);
    table_words[c][11] = RATE;
    table_words[c][12] = int'(longint'(2.5e6 / RF_HZ * 1099511627776.0));
    table_words[c][13] = int'(longint'(RF_HZ / 40.0e6 * 16777216.0));
    table_words[c][14] = 32'h0001_0001 + 32'(c % 2);
    table_words[c][15] = 32'd1190789;
    for (int k = 0; k < 16; k++) begin
      adm_loop_table_write(step_loop, c, k, table_words[c][k]);
      adm_loop_table_write(loop_model, c, k, table_words[c][k]);
    end
    for (int k = 1; k < 16; k++) creg_write(16'h5000 + 16'(64 * c + k), table_words[c][k]);
    creg_write(16'h5000 + 16'(64 * c), table_words[c][0]);
  endtask

  // ------------------------------------------------------------ search bank

  // Four searchers, each with one job at a time. The model's searcher runs
  // each job on the samples of its snapshot, and the result goes back some
  // time after the snapshot ends.
  int unsigned     words[];
  int unsigned     job_fields[4][17];
  bit              searcher_busy[4];
  longint unsigned snapshot_tag[4], result_due[4];
  int              results = 0, found = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && job_valid && job_ready) begin
      automatic int s = 0;
      while (s < 3 && searcher_busy[s]) s++;
      job_fields[s] = '{job_channel, job_band, job_weak, job_lfsr1_init, job_lfsr1_mask, job_lfsr2_init,
                        job_lfsr2_mask, job_lfsr1_len, job_lfsr2_len, job_code_mode, job_code_len,
                        job_code_freq, job_carrier_centre, job_bin_step, job_bin_pairs, job_dwells,
                        job_threshold};
      searcher_busy[s] = 1'b1;
      snapshot_tag[s] = sample_full + 4;
      result_due[s] = snapshot_tag[s] + SNAPSHOT + 2000 + $urandom_range(16000);
    end
    job_ready <= !(searcher_busy[0] && searcher_busy[1] && searcher_busy[2] && searcher_busy[3]) &&
                 !(job_valid && job_ready);
  end

  task automatic search_results();
    forever begin
      @(posedge clk_core);
      for (int s = 0; s < 4; s++)
        if (searcher_busy[s] && sample_full >= result_due[s]) begin
          int unsigned result[10];
          chandle search = adm_search_create();
          void'(adm_search_job(search, s, snapshot_tag[s], job_fields[s]));
          for (longint unsigned t = snapshot_tag[s]; t < snapshot_tag[s] + SNAPSHOT + 1000; t++)
            adm_search_sample(search, t, words[t - FIRST_TAG]);
          if (adm_search_pop_result(search, result) == 0)
            fail($sformatf("the model searcher has no result for channel %0d", job_fields[s][0]));
          adm_search_destroy(search);
          res_valid <= 1'b1;
          res_channel <= 6'(result[0]);
          res_found <= result[1][0];
          res_searcher <= 2'(s);
          res_tag <= {result[4][15:0], result[3]};
          res_code_phase <= 16'(result[5]);
          res_carrier <= result[6];
          res_bin <= 8'(result[7]);
          res_peak <= result[8];
          res_noise <= result[9];
          do @(posedge clk_core); while (!res_ready);
          res_valid <= 1'b0;
          searcher_busy[s] = 1'b0;
          results++;
          if (result[1][0]) found++;
        end
    end
  endtask

  // ------------------------------------------------------------ step by step

  // The lanes model takes every lane command of the RTL engine at the first
  // sample whose enable comes after it, and its dumps must equal the bank's.
  // The model engine takes every dump of the bank, and its commands and
  // status words must equal the RTL engine's.
  typedef struct {
    int          lane, ctx, addr;
    int unsigned data;
  } command_t;
  typedef struct {
    int unsigned w[21];
  } dump_t;

  command_t        pending[$];
  longint unsigned rtl_commands[longint], model_commands[longint];
  longint          rtl_head[48], rtl_tail[48], model_head[48], model_tail[48];
  logic [127:0]    step_status[longint];
  int unsigned     burst[48][5];
  int              dumps_checked = 0, commands_checked = 0, statuses_checked = 0, late_flags = 0;
  int              starts = 0;

  // samples from each commit to the first sample of its target epoch
  longint unsigned commit_tag[int];
  longint          least_slack = -1;

  function automatic longint slot(input int channel, input longint index);
    return longint'(channel) * 64'h1_0000_0000 + index;
  endfunction

  function automatic void compare_commands(input int c);
    while (rtl_head[c] != rtl_tail[c] && model_head[c] != model_tail[c]) begin
      longint unsigned r = rtl_commands[slot(c, rtl_head[c])];
      longint unsigned m = model_commands[slot(c, model_head[c])];
      rtl_commands.delete(slot(c, rtl_head[c]));
      model_commands.delete(slot(c, model_head[c]));
      rtl_head[c]++;
      model_head[c]++;
      commands_checked++;
      if (r != m)
        fail($sformatf("channel %0d lane command: rtl address %0d data %08x, model address %0d data %08x", c,
                       r[35:32], r[31:0], m[35:32], m[31:0]));
    end
  endfunction

  function automatic void take_step_commands();
    int lane, ctx, addr;
    int unsigned data;
    while (adm_loop_pop_command(step_loop, lane, ctx, addr, data) != 0) begin
      int c = 2 * lane + ctx;
      model_commands[slot(c, model_tail[c])] = {28'd0, 4'(addr), data};
      model_tail[c]++;
      compare_commands(c);
    end
  endfunction

  // ------------------------------------------------------------ closed loop

  // The pure model loop starts from the design's own starts: the RTL's burst
  // from STOP to START goes to a second lanes model, and every later command
  // comes from a second model engine, a fixed number of samples after the
  // dump left those lanes.
  bit          loop_forward[48];
  command_t    loop_pending[$];
  int          latency = 1000;
  dump_t       loop_dumps[longint], rtl_dumps[longint];
  longint      loop_head[48], loop_tail[48], bank_head[48], bank_tail[48];
  logic [127:0] loop_status[longint], rtl_status[longint];
  int          loop_compared[48];
  int          loop_dumps_compared = 0, loop_statuses_compared = 0, near_edge = 0;

  function automatic void compare_loop_dumps(input int c);
    while (loop_head[c] != loop_tail[c] && bank_head[c] != bank_tail[c]) begin
      dump_t m = loop_dumps[slot(c, loop_head[c])];
      dump_t r = rtl_dumps[slot(c, bank_head[c])];
      loop_dumps.delete(slot(c, loop_head[c]));
      rtl_dumps.delete(slot(c, bank_head[c]));
      loop_head[c]++;
      bank_head[c]++;
      for (int k = 0; k < 21; k++)
        if (m.w[k] != r.w[k])
          fail($sformatf("closed loop, channel %0d dump %0d word %0d: rtl %08x model %08x (rtl tag %0d, model tag %0d)",
                         c, loop_compared[c], k, r.w[k], m.w[k], {r.w[1][15:0], r.w[0]}, {m.w[1][15:0], m.w[0]}));
      loop_compared[c]++;
      loop_dumps_compared++;
    end
  endfunction

  function automatic void match_status(input longint key, input logic [127:0] value, input bit from_model);
    if (from_model ? rtl_status.exists(key) : loop_status.exists(key)) begin
      logic [127:0] other = from_model ? rtl_status[key] : loop_status[key];
      if (other != value)
        fail($sformatf("closed loop, status of channel %0d at %0d: rtl %032h model %032h", key % 64, key / 64,
                       from_model ? other : value, from_model ? value : other));
      if (from_model) rtl_status.delete(key);
      else loop_status.delete(key);
      loop_statuses_compared++;
    end else if (from_model) loop_status[key] = value;
    else rtl_status[key] = value;
  endfunction

  function automatic void collect_loop(input longint unsigned now);
    int unsigned w[21];
    int unsigned status[4];
    int lane, ctx, addr;
    int unsigned data;
    while (adm_lanes_pop_dump(loop_lanes, w) != 0) begin
      int c = int'(w[1][21:16]);
      dump_t d;
      d.w = w;
      loop_dumps[slot(c, loop_tail[c])] = d;
      loop_tail[c]++;
      if (w[18] < 32'd4000000 || w[20] - w[18] < 32'd4000000) near_edge++;
      if (adm_loop_dump(loop_model, w, now, status) != 0)
        match_status(64 * longint'({w[1][15:0], w[0]}) + c, {status[3], status[2], status[1], status[0]}, 1'b1);
      while (adm_loop_pop_command(loop_model, lane, ctx, addr, data) != 0)
        adm_lanes_command(loop_lanes, now + longint'(latency), lane, ctx, addr, data);
      compare_loop_dumps(c);
    end
  endfunction

  // ------------------------------------------------------------ monitor

  int unsigned got[21];
  int          word_index = 0;

  function automatic void check_dump();
    int unsigned want[21];
    int c = int'(got[1][21:16]);
    dump_t d;
    int unsigned status[4];
    if (adm_lanes_pop_dump(step_lanes, want) == 0) fail($sformatf("dump of channel %0d has no model dump", c));
    else
      for (int k = 0; k < 21; k++)
        if (got[k] != want[k])
          fail($sformatf("channel %0d epoch %0d tag %0d word %0d: rtl %08x lanes model %08x", c, got[1][31:24],
                         {got[1][15:0], got[0]}, k, got[k], want[k]));
    dumps_checked++;
    if (got[2][0]) late_flags++;
    if (commit_tag.exists(256 * c + int'(got[1][31:24]))) begin
      longint slack = longint'({got[1][15:0], got[0]}) - longint'(commit_tag[256 * c + int'(got[1][31:24])]);
      if (least_slack < 0 || slack < least_slack) least_slack = slack;
      commit_tag.delete(256 * c + int'(got[1][31:24]));
    end
    if (adm_loop_dump(step_loop, got, count_now, status) != 0)
      step_status[64 * longint'({got[1][15:0], got[0]}) + c] = {status[3], status[2], status[1], status[0]};
    take_step_commands();
    d.w = got;
    rtl_dumps[slot(c, bank_tail[c])] = d;
    bank_tail[c]++;
    compare_loop_dumps(c);
  endfunction

  function automatic void start_models(input int c, input int unsigned tag16);
    longint unsigned now = count_now;
    longint unsigned start = now + longint'(16'(tag16 - now[15:0]));
    int lane, ctx, addr;
    int unsigned data;
    starts++;
    $display("corr_loop_tb: start of channel %0d at tag %0d, carrier word %0d, code word %0d, code phase %0d",
             c, start, burst[c][0], burst[c][1], burst[c][4]);
    if (adm_loop_start(step_loop, c, now, start, burst[c][0], burst[c][1], burst[c][4]) != 0)
      fail($sformatf("the model engine refused the start of channel %0d", c));
    take_step_commands();
    if (adm_loop_start(loop_model, c, now, start, burst[c][0], burst[c][1], burst[c][4]) != 0)
      fail($sformatf("the closed-loop model engine refused the start of channel %0d", c));
    while (adm_loop_pop_command(loop_model, lane, ctx, addr, data) != 0) ;
  endfunction

  always @(posedge clk_core)
    if (rst_core_n) begin
      if (sample_en) begin
        foreach (pending[i])
          adm_lanes_command(step_lanes, sample_full, pending[i].lane, pending[i].ctx, pending[i].addr,
                            pending[i].data);
        pending.delete();
        foreach (loop_pending[i])
          adm_lanes_command(loop_lanes, sample_full, loop_pending[i].lane, loop_pending[i].ctx,
                            loop_pending[i].addr, loop_pending[i].data);
        loop_pending.delete();
        adm_lanes_sample(step_lanes, sample_full, 32'(sample_word));
        adm_lanes_sample(loop_lanes, sample_full, 32'(sample_word));
        if (sample_full % 16 == 0) collect_loop(sample_full);
      end
      if (lc_valid) begin
        automatic command_t command = '{int'(lc_lane), int'(lc_ctx), int'(lc_addr), lc_data};
        automatic int c = 2 * command.lane + command.ctx;
        pending.push_back(command);
        rtl_commands[slot(c, rtl_tail[c])] = {28'd0, lc_addr, lc_data};
        rtl_tail[c]++;
        if (command.addr == LC_STOP) loop_forward[c] = 1'b1;
        if (wrong && c == channels[0] && command.addr == LC_CODE_PHASE) command.data += 32'd3000000;
        if (loop_forward[c]) loop_pending.push_back(command);
        if (command.addr <= 4) burst[c][command.addr] = lc_data;
        if (command.addr == LC_COMMIT) commit_tag[256 * c + int'(lc_data[7:0])] = sample_full;
        if (command.addr == LC_START) begin
          loop_forward[c] = 1'b0;
          start_models(c, lc_data[15:0]);
        end
        compare_commands(c);
      end
      if (dump_valid && dump_ready) begin
        if (dump_first != (word_index == 0)) fail("dump_first out of place");
        if (dump_last != (word_index == 20)) fail("dump_last out of place");
        got[word_index] = dump_data;
        word_index++;
        if (word_index == 21) begin
          word_index = 0;
          check_dump();
        end
      end
      if (chs_valid) begin
        automatic longint key = 64 * longint'(chs_data[47:0]) + longint'(chs_data[53:48]);
        if (!step_status.exists(key))
          fail($sformatf("status of channel %0d at %0d has no model status", chs_data[53:48], chs_data[47:0]));
        else begin
          if (step_status[key] != chs_data)
            fail($sformatf("status of channel %0d at %0d: rtl %032h model engine %032h", chs_data[53:48],
                           chs_data[47:0], chs_data, step_status[key]));
          step_status.delete(key);
          statuses_checked++;
        end
        match_status(key, chs_data, 1'b0);
      end
    end

  // ------------------------------------------------------------ run

  function automatic bit enough();
    foreach (channels[k])
      if (loop_compared[channels[k]] < epochs) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int unsigned masks[8] = '{32'h8E, 32'hB8, 32'hD4, 32'hF3, 32'h95, 32'hE1, 32'hA6, 32'hC6};
    longint unsigned current;
    int unsigned sample;

    wrong = $test$plusargs("wrong");
    void'($value$plusargs("epochs=%d", epochs));
    void'($value$plusargs("latency=%d", latency));
    words = new[MAX_MS * 40000];
    short_origin = FIRST_TAG;
    short_seed();
    for (int i = 0; i < 8; i++) begin
      automatic real doppler = 1400.0 * (short_uniform() - 0.5);
      automatic real amplitude = 1.5 + 2.0 * short_uniform();
      void'(short_add(i % 4, 1'b0, masks[i], 3 + 31 * i, band_if_hz[i % 4], doppler, RF_HZ, amplitude,
                      510.0 * short_uniform()));
    end
    step_lanes = adm_lanes_create(1);
    loop_lanes = adm_lanes_create(1);
    step_loop = adm_loop_create();
    loop_model = adm_loop_create();

    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (400) @(posedge clk_core);
    fork
      search_results();
      foreach (channels[k]) setup_channel(channels[k], k % 8, k % 2 == 1);
    join_none

    // one sample every second cycle
    for (current = FIRST_TAG; !enough(); current++) begin
      if (current >= FIRST_TAG + MAX_MS * 40000) begin
        fail("the channels did not make their epochs in time");
        break;
      end
      sample = short_word(current);
      words[current - FIRST_TAG] = sample;
      @(posedge clk_core);
      sample_en <= 1'b1;
      sample_word <= sample[15:0];
      sample_tag <= current[15:0];
      sample_full <= current[47:0];
      count_now <= 48'(current + COUNT_LEAD);
      @(posedge clk_core);
      sample_en <= 1'b0;
    end

    foreach (channels[k])
      $display("corr_loop_tb: channel %0d: %0d dumps against the closed-loop model", channels[k],
               loop_compared[channels[k]]);
    if (starts != channels.size()) fail($sformatf("%0d starts for %0d channels", starts, channels.size()));
    if (late_flags != 0 || late_count != 0) fail($sformatf("%0d late flags, late_count %0d", late_flags, late_count));
    if (overrun_count != 0) fail($sformatf("overrun_count %0d", overrun_count));
    if (loop_statuses_compared == 0) fail("no status word against the closed-loop model");
    if (near_edge == 0) fail("no epoch opened by a carry near a sample edge");
    $display("corr_loop_tb: %0d searches, %0d found, %0d starts, commits at least %0d samples ahead of their target epoch",
             results, found, starts, least_slack);
    $display("corr_loop_tb: %0d dumps, %0d lane commands and %0d status words step by step against the model",
             dumps_checked, commands_checked, statuses_checked);
    $display("corr_loop_tb: %0d dumps and %0d status words against the closed-loop model, %0d epochs opened by a carry within 4,000,000 LSB of a sample edge",
             loop_dumps_compared, loop_statuses_compared, near_edge);
    if (errors != 0) $fatal(1, "corr_loop_tb: FAIL, %0d errors", errors);
    $display("corr_loop_tb: PASS");
    $finish;
  end
endmodule
