// Loop engine against the model: jobs, starts, lane commands and status words
`timescale 1ns/1ps
module loop_top_tb;
  import gnss_pkg::*;
  `include "adm_model_dpi.svh"

  import "DPI-C" function chandle lm_create();
  import "DPI-C" function void lm_table(input chandle engine, input int channel, input int word,
                                        input int unsigned value);
  import "DPI-C" function void lm_clock(input chandle engine, input int to_tcxo, input int delta,
                                        input int delta_valid);
  import "DPI-C" function void lm_stamp(input chandle engine, input longint unsigned tag,
                                        input int to_tcxo, input int delta, input int delta_valid);
  import "DPI-C" function void lm_job(input chandle engine, input int channel,
                                      output int unsigned job[17]);
  import "DPI-C" function int lm_detection_start(input chandle engine, input int channel,
                                                 input longint unsigned snapshot,
                                                 input int unsigned phase,
                                                 input int unsigned carrier,
                                                 input longint unsigned now,
                                                 output longint unsigned start_tag,
                                                 output int unsigned code,
                                                 output int unsigned code_phase);
  import "DPI-C" function int lm_force_start(input chandle engine, input int channel,
                                             input longint unsigned now,
                                             input longint unsigned start_tag,
                                             input int unsigned carrier, input int unsigned code,
                                             input int unsigned phase, output int unsigned out[64]);
  import "DPI-C" function int lm_process(input chandle engine, input int unsigned words[21],
                                         input longint unsigned now, output int unsigned out[32],
                                         output int unsigned status[4]);

  localparam longint unsigned FIRST_TAG = 64'h0000_7FFF_0000;
  localparam int unsigned GPS_IF      = 1011464798;
  localparam int unsigned GPS_CODE    = 219687577;
  localparam int unsigned GPS_AID     = 1427937179;
  localparam int unsigned GPS_RF      = 660779041;
  localparam int unsigned DELTA_PLUS  = 2748779;
  localparam int          BUSY_LIMIT  = 68000;
  localparam int          WINDOW_JUMP = 32500;

  logic         clk_core = 1'b0, rst_core_n = 1'b0;
  logic [47:0]  count_now = '0;
  logic         dump_valid = 1'b0, dump_first = 1'b0, dump_last = 1'b0, dump_ready;
  logic [31:0]  dump_data = '0;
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
  logic         sw_valid = 1'b0, sw_to_tcxo = 1'b0, delta_valid = 1'b0;
  logic [47:0]  sw_tag = '0;
  logic [31:0]  delta = '0;
  logic         creg_req = 1'b0, creg_we = 1'b0;
  logic [15:0]  creg_addr = '0;
  logic [31:0]  creg_wdata = '0, creg_rdata;
  logic         lc_valid, lc_ctx;
  logic [4:0]   lc_lane;
  logic [3:0]   lc_addr;
  logic [31:0]  lc_data;
  logic         chs_valid, loop_busy;
  logic [127:0] chs_data;

  always #6.25 clk_core = ~clk_core;

  loop_top dut (
    .clk_core, .rst_core_n, .count_now,
    .dump_valid, .dump_data, .dump_first, .dump_last, .dump_ready,
    .res_valid, .res_ready, .res_channel, .res_found, .res_searcher, .res_tag, .res_code_phase,
    .res_carrier, .res_bin, .res_peak, .res_noise,
    .job_valid, .job_ready, .job_channel, .job_band, .job_weak,
    .job_lfsr1_init, .job_lfsr1_mask, .job_lfsr2_init, .job_lfsr2_mask,
    .job_lfsr1_len, .job_lfsr2_len, .job_code_mode, .job_code_len, .job_code_freq,
    .job_carrier_centre, .job_bin_step, .job_bin_pairs, .job_dwells, .job_threshold,
    .sw_valid, .sw_tag, .sw_to_tcxo, .delta, .delta_valid,
    .creg_req, .creg_we, .creg_addr, .creg_wdata, .creg_rdata,
    .lc_valid, .lc_lane, .lc_ctx, .lc_addr, .lc_data,
    .chs_valid, .chs_data, .loop_busy
  );

  chandle engine, lanes, scenario, capture;
  bit     wrong;
  bit     short_loop = 1'b0;
  int     wrong_channel = 0;
  int     errors = 0;
  bit     settle_case = $test$plusargs("settle");
  int     switch_epoch = 21, last_epoch = 27;
  int     statuses_at_switch = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at tag %0d: %s", count_now, message);
  endfunction

  // ------------------------------------------------------------ samples

  // One sample every second cycle. The lanes model runs from the moment the
  // loop phase begins and takes each lane command at the next sample.
  longint unsigned current_tag = FIRST_TAG;
  longint unsigned tag_jump = 0;
  bit              lanes_on = 1'b0;
  longint unsigned lanes_first = 0;
  int unsigned     words[];

  typedef struct {
    int          lane, ctx, addr;
    int unsigned data;
  } command_t;
  command_t for_lanes[$];

  int unsigned dump_queue[$];
  int          dumps_fed = 0;

  initial begin
    int word;
    words = new[settle_case ? 22000000 : 3000000];
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    forever begin
      @(posedge clk_core);
      current_tag = current_tag + 1 + tag_jump;
      tag_jump = 0;
      count_now <= 48'(current_tag);
      if (lanes_on) begin
        word = short_loop ? int'(short_word(current_tag)) : adm_capture_next(capture);
        if (word < 0) $fatal(1, "scenario ended");
        words[current_tag - lanes_first] = word;
        foreach (for_lanes[i])
          adm_lanes_command(lanes, current_tag, for_lanes[i].lane, for_lanes[i].ctx,
                            for_lanes[i].addr, for_lanes[i].data);
        for_lanes.delete();
        adm_lanes_sample(lanes, current_tag, word);
        if (current_tag % 32 == 0) begin
          int unsigned dump[21];
          while (adm_lanes_pop_dump(lanes, dump) != 0)
            foreach (dump[k]) dump_queue.push_back(dump[k]);
        end
      end
      @(posedge clk_core);
    end
  end

  // dumps into the engine, back to back while it has room
  int feed_index = 0;
  int unsigned fed[21];
  always @(posedge clk_core) begin
    if (dump_valid && dump_ready) begin
      fed[feed_index] = dump_data;
      feed_index = (feed_index == 20) ? 0 : feed_index + 1;
      if (feed_index == 0) model_dump();
    end
    if (!dump_valid || dump_ready) begin
      if (dump_queue.size() != 0) begin
        dump_valid <= 1'b1;
        dump_first <= (feed_index == 0);
        dump_last <= (feed_index == 20);
        dump_data <= dump_queue.pop_front();
      end else begin
        dump_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------ model side

  // Commands are compared channel by channel in the order of each side. The
  // model's come from its force_start with the start the RTL sent (checked
  // apart) and from its dump processing.
  // Per-channel FIFOs are kept in associative arrays with head and tail
  // counts, because Verilator 5.046 mishandles pop_front() on an element of
  // an array of queues.
  int unsigned expected_words[longint];
  int unsigned issued_words[longint];
  int unsigned status_words[longint];
  longint      expected_head[48], expected_tail[48];
  longint      issued_head[48], issued_tail[48];
  longint      status_head[48], status_tail[48];

  function automatic longint slot(input int channel, input longint index);
    return longint'(channel) * 64'h1_0000_0000 + index;
  endfunction

  function automatic void expect_word(input int channel, input int unsigned value);
    expected_words[slot(channel, expected_tail[channel])] = value;
    expected_tail[channel]++;
  endfunction

  function automatic void issue_word(input int channel, input int unsigned value);
    issued_words[slot(channel, issued_tail[channel])] = value;
    issued_tail[channel]++;
  endfunction
  bit          compare_commands[48];
  int          statuses = 0, excluded[48], late_status = 0, commands_compared = 0;
  longint unsigned first_excluded[48], last_excluded[48];

  function automatic void model_dump();
    int unsigned out[32];
    int unsigned status[4];
    int result, channel;
    dumps_fed++;
    channel = int'(fed[1][21:16]);
    group_arrival(channel, {fed[1][15:0], fed[0]});
    if (fed[2][0]) fail($sformatf("late flag in a dump of channel %0d", channel));
    result = lm_process(engine, fed, count_now, out, status);
    for (int k = 0; k < (result & 255); k++) begin
      expect_word(channel, out[2 * k]);
      expect_word(channel, out[2 * k + 1]);
    end
    if (result >= 256)
      for (int k = 0; k < 4; k++) begin
        status_words[slot(channel, status_tail[channel])] = status[k];
        status_tail[channel]++;
      end
    match_commands(channel);
  endfunction

  function automatic void match_commands(input int channel);
    if (!compare_commands[channel]) return;
    while (expected_tail[channel] - expected_head[channel] >= 2 &&
           issued_tail[channel] - issued_head[channel] >= 2) begin
      int unsigned want_head, want_data, got_head, got_data;
      want_head = expected_words[slot(channel, expected_head[channel])];
      want_data = expected_words[slot(channel, expected_head[channel] + 1)];
      got_head = issued_words[slot(channel, issued_head[channel])];
      got_data = issued_words[slot(channel, issued_head[channel] + 1)];
      expected_head[channel] += 2;
      issued_head[channel] += 2;
      commands_compared++;
      if (want_head != got_head || want_data != got_data)
        fail($sformatf("channel %0d command %03x %08x, model %03x %08x", channel, got_head,
                       got_data, want_head, want_data));
    end
  endfunction

  // lane commands, and the start bursts that the rules must explain
  typedef struct {
    longint unsigned snapshot;
    int unsigned     phase, carrier;
    longint unsigned taken;
    bit              valid;
  } detection_t;
  detection_t detections[48];
  int unsigned burst_phase[48], burst_carrier[48], burst_code[48];
  int          starts_checked = 0;
  int          starts_missing = 0;
  int          stops_seen[48];
  longint unsigned start_tag_of[48];
  int unsigned burst_code_words[48][7];

  always @(posedge clk_core)
    if (rst_core_n && lc_valid) begin
      automatic int channel = 2 * int'(lc_lane) + int'(lc_ctx);
      command_t command;
      command.lane = int'(lc_lane);
      command.ctx = int'(lc_ctx);
      command.addr = int'(lc_addr);
      command.data = lc_data;
      for_lanes.push_back(command);
      issue_word(channel, {19'd0, lc_lane, 3'd0, lc_ctx, lc_addr});
      issue_word(channel, lc_data);
      case (lc_addr)
        LC_STOP: begin
          stops_seen[channel]++;
          if (channel == 46 && r2_armed) begin
            tag_jump = WINDOW_JUMP;
            r2_armed = 1'b0;
            r2_jumped = 1'b1;
          end
        end
        LC_CARRIER_FREQ: burst_carrier[channel] = lc_data;
        LC_CODE_FREQ: burst_code[channel] = lc_data;
        LC_CODE_PHASE: burst_phase[channel] = lc_data;
        LC_START: check_start(channel, lc_data[15:0]);
        LC_LFSR1_INIT, LC_LFSR1_MASK, LC_LFSR2_INIT, LC_LFSR2_MASK, LC_LFSR1_LEN, LC_LFSR2_LEN,
        LC_CODE_MODE: burst_code_words[channel][int'(lc_addr) - int'(LC_LFSR1_INIT)] = lc_data;
        default: ;
      endcase
      match_commands(channel);
    end

  // A start must follow from the detection for a count at which its
  // computation could have begun, from the result's transfer to now.
  function automatic void check_start(input int channel, input logic [15:0] tag16);
    longint unsigned now = count_now;
    longint unsigned start = now + longint'(16'(tag16 - now[15:0]));
    longint unsigned want_tag;
    int unsigned want_code, want_phase;
    int unsigned out[64];
    int n;
    bit explained = 1'b0;
    if (start - now < 64 || start - now >= 32768)
      fail($sformatf("channel %0d start %0d sent at %0d, outside the window", channel, start, now));
    if (!detections[channel].valid) begin
      fail($sformatf("channel %0d started without a detection", channel));
      return;
    end
    for (longint unsigned c0 = detections[channel].taken; c0 <= now && !explained; c0++)
      if (lm_detection_start(engine, channel, detections[channel].snapshot,
                             detections[channel].phase, detections[channel].carrier, c0,
                             want_tag, want_code, want_phase) != 0)
        explained = (want_tag == start && want_code == burst_code[channel] &&
                     want_phase == burst_phase[channel] &&
                     burst_carrier[channel] == detections[channel].carrier);
    if (!explained)
      fail($sformatf("channel %0d start %0d, code %0d, phase %0d follows from no count", channel,
                     start, burst_code[channel], burst_phase[channel]));
    starts_checked++;
    start_tag_of[channel] = start;
    n = lm_force_start(engine, channel, now, start, burst_carrier[channel], burst_code[channel],
                       burst_phase[channel], out);
    for (int k = 0; k < n; k++) begin
      expect_word(channel, out[2 * k]);
      expect_word(channel, out[2 * k + 1]);
    end
  endfunction

  // status words against the model
  logic [127:0] want_status;
  int           statuses_compared = 0;
  logic [31:0]  want_low, want_mid, want_high, want_top;
  always @(posedge clk_core)
    if (rst_core_n && chs_valid) begin
      automatic int channel = int'(chs_data[53:48]);
      statuses++;
      group_done(channel, chs_data[47:0]);
      if (chs_data[62]) begin
        if (excluded[channel] == 0) first_excluded[channel] = chs_data[47:0];
        last_excluded[channel] = chs_data[47:0];
        excluded[channel]++;
      end
      if (chs_data[63]) late_status++;
      if (status_tail[channel] - status_head[channel] < 4)
        fail($sformatf("status word of channel %0d at %0d without a model status", channel,
                       chs_data[47:0]));
      else begin
        want_low = status_words[slot(channel, status_head[channel])];
        want_mid = status_words[slot(channel, status_head[channel] + 1)];
        want_high = status_words[slot(channel, status_head[channel] + 2)];
        want_top = status_words[slot(channel, status_head[channel] + 3)];
        status_head[channel] += 4;
        statuses_compared++;
        want_status = {want_top, want_high, want_mid, want_low};
        if (want_status != chs_data)
          fail($sformatf("channel %0d status %032x, model %032x", channel, chs_data, want_status));
      end
    end

  // ------------------------------------------------------------ busy time

  // All 48 dumps of one sample share a tag. The group's time runs from the
  // first word of its first dump to the status word of its last one.
  longint unsigned cycle = 0;
  longint unsigned group_tag = 0, group_start = 0;
  int              group_in = 0, group_out = 0, groups_full = 0;
  longint unsigned group_longest = 0, busy_run = 0, busy_longest = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (loop_busy) busy_run++;
    else busy_run = 0;
    if (busy_run > busy_longest) busy_longest = busy_run;
  end

  function automatic void group_arrival(input int channel, input longint unsigned tag);
    if (tag != group_tag) begin
      group_tag = tag;
      group_start = cycle - 21;
      group_in = 0;
      group_out = 0;
    end
    group_in++;
  endfunction

  function automatic void group_done(input int channel, input longint unsigned tag);
    if (tag != group_tag) return;
    group_out++;
    if (group_out == 48 && group_in == 48) begin
      groups_full++;
      if (cycle - group_start > group_longest) group_longest = cycle - group_start;
      if (cycle - group_start > BUSY_LIMIT)
        fail($sformatf("48 dumps at %0d took %0d cycles", tag, cycle - group_start));
    end
  endfunction

  // ------------------------------------------------------------ search bank side

  typedef struct {
    int unsigned fields[17];
    bit          taken;
  } job_seen_t;
  job_seen_t jobs[48];
  bit r2_armed = 1'b0, r2_jumped = 1'b0;

  always @(posedge clk_core)
    if (rst_core_n && job_valid && job_ready) begin
      automatic int channel = int'(job_channel);
      jobs[channel].fields = '{job_channel, job_band, job_weak, job_lfsr1_init, job_lfsr1_mask,
                               job_lfsr2_init, job_lfsr2_mask, job_lfsr1_len, job_lfsr2_len,
                               job_code_mode, job_code_len, job_code_freq, job_carrier_centre,
                               job_bin_step, job_bin_pairs, job_dwells, job_threshold};
      jobs[channel].taken = 1'b1;
    end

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

  // read data is valid in the one cycle after the request
  logic        read_seen = 1'b0;
  logic [31:0] read_value;
  always @(posedge clk_core) begin
    if (read_seen) read_value <= creg_rdata;
    read_seen <= creg_req && !creg_we;
  end

  task automatic creg_read(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk_core);
    creg_req <= 1'b1;
    creg_we <= 1'b0;
    creg_addr <= address;
    @(posedge clk_core);
    creg_req <= 1'b0;
    repeat (4) @(posedge clk_core);
    value = read_value;
  endtask

  task automatic table_write(input int channel, input int word, input int unsigned value);
    int unsigned model_value = value;
    if (wrong && channel == wrong_channel && word == 11) model_value = value + 1;
    lm_table(engine, channel, word, model_value);
    creg_write(16'h5000 + 16'(64 * channel + word), value);
  endtask

  // a GPS L1 C/A channel on the band and carrier given, enabled or not
  task automatic configure(input int channel, input int prn, input int band, input int unsigned rf,
                           input bit enable, input bit sync_at_start);
    int unsigned regs[7];
    void'(adm_code_gps_ca(prn, regs));
    for (int k = 0; k < 7; k++) table_write(channel, 1 + k, regs[k]);
    table_write(channel, 8, 32'h0A24_3210);
    table_write(channel, 9, 32'h60);
    table_write(channel, 10, GPS_IF);
    table_write(channel, 11, GPS_CODE);
    table_write(channel, 12, GPS_AID);
    table_write(channel, 13, rf);
    table_write(channel, 14, 11 | (8 << 6) | (1 << 16));
    table_write(channel, 15, 1190789);
    table_write(channel, 0, 32'h14A4_8800 | (32'(sync_at_start) << 12) | (32'(band) << 1) |
                            32'(enable));
  endtask

  task automatic set_clock(input bit to_tcxo, input int value, input bit valid);
    @(posedge clk_core);
    sw_to_tcxo <= to_tcxo;
    delta <= value;
    delta_valid <= valid;
    lm_clock(engine, to_tcxo, value, valid);
  endtask

  task automatic wait_job(input int channel, input int limit);
    int cycles = 0;
    job_ready <= 1'b1;
    while (!jobs[channel].taken && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    job_ready <= 1'b0;
    if (!jobs[channel].taken) fail($sformatf("no job for channel %0d", channel));
  endtask

  task automatic send_result(input int channel, input longint unsigned snapshot,
                             input int unsigned phase, input int unsigned carrier);
    @(posedge clk_core);
    res_valid <= 1'b1;
    res_channel <= 6'(channel);
    res_found <= 1'b1;
    res_searcher <= 2'(channel % 4);
    res_tag <= 48'(snapshot);
    res_code_phase <= 16'(phase);
    res_carrier <= carrier;
    res_peak <= 32'd5000;
    res_noise <= 32'd50;
    do @(posedge clk_core); while (!res_ready);
    detections[channel] = '{snapshot, phase, carrier, count_now, 1'b1};
    res_valid <= 1'b0;
  endtask

  // ------------------------------------------------------------ search bank stand-in

  // Four searchers for the sequencer cases (+sequencer). A job stays on the
  // lowest free searcher for the time its channel's plan gives, and results
  // leave in the order their searches end. The plan also says whether the
  // search finds its satellite: a plan of two codes has a detection in the
  // upper bin of pair 0 for the first and in the lower bin for the second.
  localparam int SEARCHERS = 4;

  typedef struct {
    bit              busy, queued;
    int              channel;
    int unsigned     fields[17];
    longint unsigned taken_tag, due;
  } searcher_t;

  typedef struct {
    int unsigned     second_code[7];
    bit              finds;
    longint unsigned first_cycles, second_cycles;
  } plan_t;

  searcher_t searchers[SEARCHERS];
  plan_t     plans[48];
  bit        bank_on = 1'b0;
  bit        bank_log = 1'b0;
  bit        offering = 1'b0;
  int        result_queue[$];
  int        transfers = 0;
  int        transfers_of[48];

  // job fields against channel table words 1 to 7
  function automatic bit same_code(input int unsigned fields[17], input int unsigned code[7]);
    for (int k = 0; k < 6; k++)
      if (fields[3 + k] != (code[k] & 32'h07FF_FFFF)) return 1'b0;
    return fields[9] == (code[6] & 7) && fields[10] == (code[6] >> 16);
  endfunction

  // code words of a channel's last start burst against channel table words 1 to 7
  function automatic bit burst_has_code(input int channel, input int unsigned code[7]);
    for (int k = 0; k < 6; k++)
      if (burst_code_words[channel][k] != (code[k] & 32'h07FF_FFFF)) return 1'b0;
    return burst_code_words[channel][6] == code[6];
  endfunction

  always @(posedge clk_core)
    if (bank_on) begin
      int free;
      if (offering && res_ready) begin
        automatic int s = result_queue.pop_front();
        searchers[s].busy = 1'b0;
        if (bank_log)
          $display("loop_top_tb: tag %0d result of channel %0d taken from searcher %0d", current_tag,
                   searchers[s].channel, s);
        result_taken(s);
        res_valid <= 1'b0;
        offering = 1'b0;
      end
      if (job_valid && job_ready) begin
        automatic int channel = int'(job_channel);
        automatic int s = 0;
        while (s < SEARCHERS && searchers[s].busy) s++;
        for (int other = 0; other < SEARCHERS; other++)
          if (searchers[other].busy && searchers[other].channel == channel)
            fail($sformatf("channel %0d has a job on searcher %0d and gets another", channel, other));
        if (s == SEARCHERS) fail("a job was taken with every searcher busy");
        else begin
          searchers[s].busy = 1'b1;
          searchers[s].queued = 1'b0;
          searchers[s].channel = channel;
          searchers[s].fields = '{job_channel, job_band, job_weak, job_lfsr1_init, job_lfsr1_mask,
                                  job_lfsr2_init, job_lfsr2_mask, job_lfsr1_len, job_lfsr2_len,
                                  job_code_mode, job_code_len, job_code_freq, job_carrier_centre,
                                  job_bin_step, job_bin_pairs, job_dwells, job_threshold};
          searchers[s].taken_tag = current_tag;
          searchers[s].due = cycle + (same_code(searchers[s].fields, plans[channel].second_code) ?
                                      plans[channel].second_cycles : plans[channel].first_cycles);
          transfers++;
          transfers_of[channel]++;
          if (bank_log)
            $display("loop_top_tb: tag %0d job %0d of channel %0d on searcher %0d, code %0s", current_tag,
                     transfers, channel, s,
                     same_code(searchers[s].fields, plans[channel].second_code) ? "second" : "first");
          job_transferred(s);
        end
      end
      for (int s = 0; s < SEARCHERS; s++)
        if (searchers[s].busy && !searchers[s].queued && cycle >= searchers[s].due) begin
          searchers[s].queued = 1'b1;
          result_queue.push_back(s);
        end
      if (!offering && result_queue.size() != 0) begin
        automatic int s = result_queue[0];
        automatic bit second = same_code(searchers[s].fields, plans[searchers[s].channel].second_code);
        automatic int unsigned half_step = searchers[s].fields[13] >> 1;
        res_valid <= 1'b1;
        res_channel <= 6'(searchers[s].channel);
        res_found <= plans[searchers[s].channel].finds;
        res_searcher <= 2'(s);
        res_tag <= 48'(searchers[s].taken_tag + 100);
        res_code_phase <= 16'(second ? 700 + searchers[s].channel : 100 + searchers[s].channel);
        res_carrier <= second ? searchers[s].fields[12] - half_step : searchers[s].fields[12] + half_step;
        res_bin <= second ? 8'hFF : 8'h00;
        res_peak <= 32'd5000;
        res_noise <= 32'd50;
        offering = 1'b1;
      end
      free = 0;
      for (int s = 0; s < SEARCHERS; s++) free += int'(!searchers[s].busy);
      job_ready <= (free != 0);
    end

  // ------------------------------------------------------------ sequencer cases

  // Re-enable with a new code (+sequencer): the channel gets code A and is
  // enabled, and while A's search runs the host disables it, writes code B
  // and enables it again, three writes some microseconds apart. A's result
  // must start nothing, B gets exactly one search, the start follows from
  // B's detection, and no channel ever has two jobs out.
  typedef struct {
    int  channel, band, prn_a, prn_b;
    real delay_us, gap_us, search_a_us;
  } reenable_t;

  // The last two searches end between the host writes.
  localparam int REENABLES = 8;
  reenable_t reenables[REENABLES] = '{
    '{3, 0, 5, 9, 10.0, 1.0, 3000.0},
    '{17, 1, 12, 2, 300.0, 0.0, 3000.0},
    '{30, 2, 21, 30, 1200.0, 5.0, 3000.0},
    '{47, 3, 7, 14, 2700.0, 2.0, 3000.0},
    '{21, 0, 3, 6, 800.0, 100.0, 3000.0},
    '{44, 1, 15, 27, 1500.0, 300.0, 3000.0},
    '{8, 2, 19, 4, 2000.0, 20.0, 2030.0},
    '{0, 3, 11, 24, 2000.0, 50.0, 2025.0}
  };

  int case_channel = -1;
  bit disabled_seen = 1'b0;
  int stops_at_disable = 0;
  int              jobs_after_disable = 0, second_jobs = 0, first_results = 0;

  function automatic void job_transferred(input int s);
    int channel = searchers[s].channel;
    int unsigned want[17];
    if (channel == case_channel && disabled_seen) begin
      jobs_after_disable++;
      if (!same_code(searchers[s].fields, plans[channel].second_code))
        fail($sformatf("channel %0d: a job with the old code after the disable", channel));
      else begin
        second_jobs++;
        // the visit that acts on the disable stops the channel, which was in search
        if (stops_seen[channel] == stops_at_disable)
          fail($sformatf("channel %0d: a job of the new code without a STOP after the disable", channel));
        lm_job(engine, channel, want);
        if (searchers[s].fields != want)
          fail($sformatf("channel %0d: the job of the new code differs from the model's", channel));
      end
    end
    fairness_transfer(channel);
  endfunction

  function automatic void result_taken(input int s);
    int channel = searchers[s].channel;
    if (same_code(searchers[s].fields, plans[channel].second_code) && plans[channel].finds)
      detections[channel] = '{searchers[s].taken_tag + 100, 700 + channel,
                              searchers[s].fields[12] - (searchers[s].fields[13] >> 1), count_now,
                              1'b1};
    else if (channel == case_channel)
      first_results++;
    fairness_result(channel);
  endfunction

  task automatic delay_us(input real us);
    repeat (int'(us * 80.0)) @(posedge clk_core);
  endtask

  // words 1 to 15 of a GPS L1 C/A channel with a strong search of one pair
  task automatic channel_words(input int channel, input int prn);
    int unsigned code[7];
    void'(adm_code_gps_ca(prn, code));
    for (int k = 0; k < 7; k++) table_write(channel, 1 + k, code[k]);
    table_write(channel, 8, 32'h0A24_3210);
    table_write(channel, 9, 32'h60);
    table_write(channel, 10, GPS_IF);
    table_write(channel, 11, GPS_CODE);
    table_write(channel, 12, GPS_AID);
    table_write(channel, 13, GPS_RF);
    table_write(channel, 14, 32'h0001_0001);
    table_write(channel, 15, 32'd1190789);
  endtask

  task automatic reenable_case(input reenable_t r);
    int c = r.channel;
    int unsigned control = 32'h14A4_8800 | (32'(r.band) << 1);
    longint unsigned enabled;
    int starts_before = starts_checked;
    bit started;
    void'(adm_code_gps_ca(r.prn_b, plans[c].second_code));
    plans[c].finds = 1'b1;
    plans[c].first_cycles = longint'(r.search_a_us * 80.0);
    plans[c].second_cycles = 80000;
    detections[c].valid = 1'b0;
    case_channel = c;
    disabled_seen = 1'b0;
    jobs_after_disable = 0;
    second_jobs = 0;
    first_results = 0;

    channel_words(c, r.prn_a);
    table_write(c, 0, control | 32'd1);
    enabled = cycle;
    while (transfers_of[c] == 0 && cycle < enabled + 20000) @(posedge clk_core);
    if (transfers_of[c] == 0) fail($sformatf("channel %0d: no job after the enable", c));
    while (cycle < enabled + longint'(r.delay_us * 80.0)) @(posedge clk_core);
    if (first_results != 0) fail($sformatf("channel %0d: the first search ended too early", c));

    // three host writes, each after the one before has been answered
    if (bank_log) $display("loop_top_tb: tag %0d disable of channel %0d", current_tag, c);
    disabled_seen = 1'b1;
    stops_at_disable = stops_seen[c];
    table_write(c, 0, control);
    delay_us(r.gap_us);
    channel_words(c, r.prn_b);
    delay_us(r.gap_us);
    table_write(c, 0, control | 32'd1);

    // the old search ends, the new one runs and its detection starts the channel
    started = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 640000 && !started; wait_cycles += 8) begin
      repeat (8) @(posedge clk_core);
      started = (starts_checked > starts_before);
    end
    repeat (8000) @(posedge clk_core);
    if (!started) fail($sformatf("channel %0d never started", c));
    if (starts_checked - starts_before > 1)
      fail($sformatf("channel %0d started %0d times", c, starts_checked - starts_before));
    if (started && !burst_has_code(c, plans[c].second_code))
      fail($sformatf("channel %0d started with the code of its first search", c));
    if (second_jobs != 1 || jobs_after_disable != 1)
      fail($sformatf("channel %0d: %0d jobs of the new code and %0d jobs in all after the disable",
                     c, second_jobs, jobs_after_disable));
    $display("loop_top_tb: re-enable of channel %0d %0.0f us after the enable, writes %0.0f us apart: %0d jobs after the disable, %0s",
             c, r.delay_us, r.gap_us, jobs_after_disable,
             started ? $sformatf("start at %0d", start_tag_of[c]) : "no start");

    // leave the channel idle with no search out
    table_write(c, 0, control);
    case_channel = -1;
    begin
      automatic longint unsigned limit = cycle + 400000;
      automatic bit out = 1'b1;
      while (out && cycle < limit) begin
        @(posedge clk_core);
        out = 1'b0;
        for (int s = 0; s < SEARCHERS; s++) out |= searchers[s].busy && searchers[s].channel == c;
      end
    end
  endtask

  // More missing channels than searchers (+sequencer): six channels whose
  // searches all miss share four searchers. Every channel that wants a search
  // must get one within two rounds, that is before the bank has taken eight
  // jobs of other channels since it began to want one.
  localparam int FAIR_ROUNDS_LIMIT = 2;
  localparam int FAIR_TRANSFERS = 32;
  int  fair_channels[6] = '{5, 23, 24, 28, 30, 37};
  bit  fair_on = 1'b0;
  bit  wants[48];
  int  wanted_since[48];
  int  longest_wait = 0;

  function automatic void fairness_transfer(input int channel);
    if (!fair_on) return;
    if (!wants[channel]) fail($sformatf("channel %0d got a job it did not want", channel));
    if (transfers - 1 - wanted_since[channel] > longest_wait)
      longest_wait = transfers - 1 - wanted_since[channel];
    if (transfers - 1 - wanted_since[channel] >= FAIR_ROUNDS_LIMIT * SEARCHERS)
      fail($sformatf("channel %0d waited through %0d jobs of other channels", channel,
                     transfers - 1 - wanted_since[channel]));
    wants[channel] = 1'b0;
  endfunction

  function automatic void fairness_result(input int channel);
    if (!fair_on) return;
    wants[channel] = 1'b1;
    wanted_since[channel] = transfers;
  endfunction

  task automatic fairness_case();
    int unsigned mask_9 = 32'h110;
    int unsigned bands[6];
    foreach (fair_channels[i]) begin
      automatic int c = fair_channels[i];
      plans[c].finds = 1'b0;
      plans[c].first_cycles = 128000 + 8 * c;
      plans[c].second_cycles = plans[c].first_cycles;
      // a second code that no job can carry
      plans[c].second_code = '{32'hFFFF_FFFF, 0, 0, 0, 0, 0, 0};
      bands[i] = $urandom_range(3);
      table_write(c, 1, 1 + 37 * i);
      table_write(c, 2, mask_9);
      for (int k = 3; k <= 6; k++) table_write(c, k, (k == 5) ? 511 : 0);
      table_write(c, 7, 32'h01FF_0001);
      table_write(c, 8, 32'h0A24_3210);
      table_write(c, 9, 32'h60);
      table_write(c, 10, GPS_IF);
      table_write(c, 11, 32'd109_736_414);
      table_write(c, 12, GPS_AID);
      table_write(c, 13, GPS_RF);
      table_write(c, 14, 32'h0001_0001);
      table_write(c, 15, 32'd1190789);
    end
    fair_on = 1'b1;
    foreach (fair_channels[i]) begin
      automatic int c = fair_channels[i];
      transfers_of[c] = 0;
      wants[c] = 1'b1;
      wanted_since[c] = transfers;
      table_write(c, 0, 32'h14A4_8801 | (bands[i] << 1));
    end
    begin
      automatic longint unsigned limit = cycle + 80 * 20000;
      automatic int first = transfers;
      while (transfers < first + FAIR_TRANSFERS && cycle < limit) @(posedge clk_core);
      if (transfers < first + FAIR_TRANSFERS)
        fail($sformatf("only %0d jobs in 20 ms", transfers - first));
    end
    foreach (fair_channels[i]) begin
      automatic int c = fair_channels[i];
      if (wants[c] && transfers - wanted_since[c] >= FAIR_ROUNDS_LIMIT * SEARCHERS)
        fail($sformatf("channel %0d has waited through %0d jobs of other channels", c,
                       transfers - wanted_since[c]));
    end
    $display("loop_top_tb: six missing channels on four searchers: jobs %0d %0d %0d %0d %0d %0d, longest wait %0d jobs of other channels",
             transfers_of[5], transfers_of[23], transfers_of[24], transfers_of[28], transfers_of[30],
             transfers_of[37], longest_wait);
    fair_on = 1'b0;
    foreach (fair_channels[i]) table_write(fair_channels[i], 0, 32'h14A4_8800);
  endtask

  task automatic sequencer_cases();
    for (int c = 0; c < 48; c++) compare_commands[c] = 1'b0;
    bank_log = $test$plusargs("bank_log");
    bank_on = 1'b1;
    foreach (reenables[i]) reenable_case(reenables[i]);
    fairness_case();
    repeat (400000) @(posedge clk_core);
    bank_on = 1'b0;
    $display("loop_top_tb: %0d re-enable cases and the fairness case, %0d jobs, %0d starts checked",
             REENABLES, transfers, starts_checked);
    if (errors != 0) $fatal(1, "loop_top_tb: FAIL, %0d errors", errors);
    $display("loop_top_tb: PASS");
    $finish;
  endtask

  // ------------------------------------------------------------ short codes in closed loop

  // Codes of 255 chips at a code word near 2^28 (+short_loop). A half-chip is
  // then 16 samples, so the carries of the code NCO fall close to sample edges
  // and a code word a few hundred LSB off for one epoch moves a dump tag by a
  // sample. The engine starts twelve channels from detections of eight strong
  // satellites, two per band, and tracks them through 60 epochs with the
  // lanes model closing the loop: every start, lane command (carrier and code
  // words and commits) and status word is held against the model's engine.
  // Eight lanes run one context (context 1 in four of them), two run both,
  // and half the channels have random taps. Epochs of 204 us leave the
  // engine time for about fourteen channels.
  `include "corr/short_code_signal.svh"

  localparam int          SHORT_EPOCHS = 60;
  localparam int unsigned SHORT_RATE   = 32'h1000_0000;
  localparam real         SHORT_RF_HZ  = 1575.42e6;

  real band_if_hz[4] = '{9.42e6, 8.3125e6, 9.60e6, 8.6875e6};

  function automatic int unsigned if_word(input real hz);
    return int'(longint'(hz / 40.0e6 * 4294967296.0 + 0.5));
  endfunction

  task automatic short_table(input int c, input int i, input bit random_taps);
    int unsigned code[7];
    short_code_words(i, code);
    for (int k = 0; k < 7; k++) table_write(c, 1 + k, code[k]);
    table_write(c, 8, short_taps(random_taps));
    table_write(c, 9, 32'h60);
    table_write(c, 10, if_word(band_if_hz[short_satellites[i].band]));
    table_write(c, 11, SHORT_RATE);
    table_write(c, 12, int'(longint'(2.5e6 / SHORT_RF_HZ * 1099511627776.0)));
    table_write(c, 13, int'(longint'(SHORT_RF_HZ / 40.0e6 * 16777216.0)));
    table_write(c, 14, 32'h0001_0001);
    table_write(c, 15, 32'd1190789);
    table_write(c, 0, 32'h14A4_8801 | (32'(short_satellites[i].band) << 1));
  endtask

  task automatic short_loop_run();
    int unsigned masks[8] = '{32'h8E, 32'hB8, 32'hD4, 32'hF3, 32'h95, 32'hE1, 32'hA6, 32'hC6};
    int channels[$];
    int last_dumps;

    lanes_first = current_tag + 1;
    short_origin = lanes_first;
    short_seed();
    for (int i = 0; i < 8; i++) begin
      automatic real doppler = 4000.0 * (short_uniform() - 0.5);
      automatic real amplitude = 1.5 + 2.0 * short_uniform();
      if (i == 0) doppler = 30.0;  // near the centre, for the starts at exactly 2^28
      void'(short_add(i % 4, 1'b0, masks[i], 3 + 31 * i, band_if_hz[i % 4], doppler, SHORT_RF_HZ,
                      amplitude, 510.0 * short_uniform()));
    end
    for (int lane = 0; lane < 8; lane++) channels.push_back(2 * lane + int'(lane < 4));
    for (int c = 16; c < 20; c++) channels.push_back(c);
    wrong_channel = channels[0];
    lanes_on = 1'b1;

    foreach (channels[k]) begin
      jobs[channels[k]].taken = 1'b0;
      short_table(channels[k], k % 8, k >= 6);
      wait_job(channels[k], 40000);
    end

    // detections from snapshots 1.2 ms old, a half-chip and 150 Hz at most
    // from the satellite, as a search of 500 Hz bins leaves them
    wait (current_tag > lanes_first + 60000);
    foreach (channels[k]) begin
      automatic int i = k % 8;
      automatic longint unsigned snapshot = current_tag - 48000;
      automatic real to_period = 510.0 - short_half_chip(i, snapshot);
      automatic int unsigned phase = int'($floor(to_period + short_uniform())) % 510;
      automatic int unsigned carrier = if_word(short_satellites[i].carrier_hz +
                                               300.0 * (short_uniform() - 0.5));
      // satellite 0 detected at the centre, which gives a code word of exactly 2^28
      if (i == 0) carrier = if_word(band_if_hz[short_satellites[i].band]);
      send_result(channels[k], snapshot, phase, carrier);
      repeat (200) @(posedge clk_core);
    end
    wait (starts_checked == channels.size());

    // Tracking, then the samples stop and every channel is disabled once the
    // engine has answered the last dumps, so that each STOP follows them.
    last_dumps = dumps_fed;
    wait (dumps_fed >= last_dumps + SHORT_EPOCHS * channels.size());
    lanes_on = 1'b0;
    wait (dump_queue.size() == 0);
    repeat (40000) @(posedge clk_core);
    foreach (channels[k]) disable_channel(channels[k]);
    repeat (20000) @(posedge clk_core);

    foreach (channels[k]) begin
      automatic int c = channels[k];
      if (expected_tail[c] != expected_head[c] || issued_tail[c] != issued_head[c])
        fail($sformatf("channel %0d: %0d model and %0d RTL command words left", c,
                       expected_tail[c] - expected_head[c], issued_tail[c] - issued_head[c]));
      if (status_tail[c] != status_head[c])
        fail($sformatf("channel %0d: %0d model status words left", c,
                       (status_tail[c] - status_head[c]) / 4));
    end
    if (late_status != 0) fail($sformatf("%0d status words with the late flag", late_status));
    $display("loop_top_tb: %0d channels on codes of 255 chips, %0d starts checked, %0d dumps, %0d status words and %0d lane commands against the model",
             channels.size(), starts_checked, dumps_fed, statuses_compared, commands_compared);
    if (errors != 0) $fatal(1, "loop_top_tb: FAIL, %0d errors", errors);
    $display("loop_top_tb: PASS");
    $finish;
  endtask

  task automatic send_miss(input int channel);
    @(posedge clk_core);
    res_valid <= 1'b1;
    res_channel <= 6'(channel);
    res_found <= 1'b0;
    res_searcher <= 2'(channel % 4);
    res_tag <= 48'(count_now - 45000);
    do @(posedge clk_core); while (!res_ready);
    res_valid <= 1'b0;
  endtask

  // ------------------------------------------------------------ sequence

  task automatic disable_channel(input int channel);
    table_write(channel, 0, 32'h14A4_8800);
    expect_word(channel, {19'd0, 5'(channel / 2), 3'd0, 1'(channel % 2), LC_STOP});
    expect_word(channel, 32'd0);
  endtask

  initial begin
    int unsigned want[17];
    int unsigned value;
    int unsigned search_job[17];
    int unsigned result[10];
    chandle search;
    longint unsigned snapshot, period_start, deliver_at, stamp_at;
    int unsigned phase, carrier;
    int cases_passed = 0;

    wrong = $test$plusargs("wrong");
    engine = lm_create();
    lanes = adm_lanes_create(1);
    scenario = adm_scenario_open(settle_case ? "tests/cases/tb_loop_settle.txt"
                                             : "tests/cases/tb_loop.txt");
    if (scenario == null) $fatal(1, "scenario: %s", adm_last_error());
    capture = adm_capture_open(scenario, 0);
    for (int c = 0; c < 48; c++) compare_commands[c] = (c != 46);
    wait (rst_core_n);
    repeat (400) @(posedge clk_core);
    if ($test$plusargs("sequencer")) sequencer_cases();
    if ($test$plusargs("short_loop")) begin
      short_loop = 1'b1;
      short_loop_run();
    end

    // search centre on each clock and each sign of δ
    for (int i = 0; i < 5; i++) begin
      automatic int channel = 40 + i;
      automatic int unsigned rf = (i == 4) ? 32'd514_926_182 : GPS_RF;
      automatic bit to_tcxo = (i == 1 || i == 2 || i == 3);
      automatic int value_delta = (i == 2 || i == 4) ? -int'(DELTA_PLUS) : int'(DELTA_PLUS);
      automatic bit valid = (i != 3);
      int offset;
      set_clock(to_tcxo, value_delta, valid);
      configure(channel, 1 + i, (i == 4) ? 2 : 0, rf, 1'b1, 1'b0);
      wait_job(channel, 20000);
      lm_job(engine, channel, want);
      offset = (to_tcxo && valid) ? int'((longint'(value_delta) * longint'(rf)) >>> 32) : 0;
      if (jobs[channel].fields != want)
        fail($sformatf("search job %0d differs from the model: centre %0d, model %0d", i,
                       jobs[channel].fields[12], want[12]));
      else if (jobs[channel].fields[12] != GPS_IF + 32'(offset) ||
               jobs[channel].fields[14] != ((to_tcxo && !valid) ? 19 : 11))
        fail($sformatf("search job %0d: centre %0d, pairs %0d", i, jobs[channel].fields[12],
                       jobs[channel].fields[14]));
      else
        cases_passed++;
      $display("loop_top_tb: search centre case %0d (%s, delta %0d, valid %0d): %0.1f Hz, %0d pairs",
               i, to_tcxo ? "PLL_T" : "PLL_R", value_delta, valid,
               real'(int'(jobs[channel].fields[12] - GPS_IF)) / 107.374, jobs[channel].fields[14]);
      // every job gets its result, here a miss after the disable
      disable_channel(channel);
      repeat (400) @(posedge clk_core);
      send_miss(channel);
    end
    set_clock(1'b0, 0, 1'b0);

    // a start outside the window after the count jumps past it, from a
    // snapshot more than three wraps old
    configure(46, 7, 0, GPS_RF, 1'b1, 1'b0);
    wait_job(46, 20000);
    r2_armed = 1'b1;
    send_result(46, count_now - 200000, 100, GPS_IF);
    wait (r2_jumped);
    repeat (4000) @(posedge clk_core);
    creg_read(16'h6131, value);
    if (value != 1) fail($sformatf("%0d starts rejected, expected 1", value));
    creg_read(16'h6140 + 46, value);
    if (!value[8]) fail($sformatf("channel 46 status %03x without the rejected bit", value));
    if (starts_checked != 0) fail("the START of the rejected burst was sent");
    wait (starts_checked == 1);
    begin
      automatic int stops_before = stops_seen[46];
      disable_channel(46);
      wait (stops_seen[46] > stops_before);
    end
    repeat (200) @(posedge clk_core);

    // 48 channels on one satellite, all started on one sample from one
    // detection that the searcher model makes from a snapshot
    expected_head[46] = expected_tail[46];
    issued_head[46] = issued_tail[46];
    compare_commands[46] = 1'b1;
    lanes_first = current_tag + 1;
    lanes_on = 1'b1;
    for (int c = 0; c < 48; c++) configure(c, 1, 0, GPS_RF, 1'b0, 1'b1);
    for (int c = 0; c < 48; c++) jobs[c].taken = 1'b0;
    // The settle case pulls in with the track set from a carrier 40 Hz nearer
    // the signal, so that every channel is in track before the switch.
    for (int c = 0; c < 48; c++) begin
      table_write(c, 0, settle_case ? 32'h14A4_B801 : 32'h14A4_9801);
      wait_job(c, 40000);
    end
    snapshot = lanes_first + 100;
    wait (current_tag > snapshot + 40100);
    search = adm_search_create();
    search_job = jobs[0].fields;
    search_job[14] = 1;
    void'(adm_search_job(search, 0, snapshot, search_job));
    for (longint unsigned t = snapshot; t < snapshot + 40100; t++)
      adm_search_sample(search, t, words[t - lanes_first]);
    if (adm_search_pop_result(search, result) == 0) fail("the searcher model found nothing");
    phase = result[5];
    carrier = result[6];
    $display("loop_top_tb: detection at %0d, phase %0d, carrier %0d, found %0d", snapshot, phase,
             carrier, result[1]);

    // results once the snapshot is over 300,000 samples old, just after the
    // start of a code period, so every channel picks the same later one
    period_start = snapshot + (longint'(phase) * 4294967296 + GPS_CODE - 1) / GPS_CODE;
    while (period_start < snapshot + 300000) period_start += 40000;
    deliver_at = period_start - 2048 + 300;
    wait (current_tag >= deliver_at);
    if (settle_case) carrier -= 32'd4349;
    for (int c = 0; c < 48; c++) send_result(c, snapshot, phase, carrier);

    // the reference switch lands ten samples before the end of epoch 21
    wait (starts_checked == 49);
    if (settle_case) begin
      switch_epoch = 400;
      last_epoch = 530;
    end
    wait (dumps_fed >= 48 * switch_epoch);
    if (settle_case) begin
      automatic int tracking = 0;
      for (int c = 0; c < 48; c++) begin
        creg_read(16'h6140 + 16'(c), value);
        tracking += int'(value[2:0] == 3'd3);
      end
      if (tracking != 48) fail($sformatf("%0d of 48 channels in track at the switch", tracking));
      statuses_at_switch = statuses_compared;
    end
    begin
      automatic longint unsigned span = (longint'(2046) << 32) - longint'(fed[18]);
      automatic longint unsigned next_epoch = {fed[1][15:0], fed[0]} + (span + fed[20] - 1) / fed[20];
      stamp_at = next_epoch + (longint'(2046) << 32) / fed[20] - 10;
    end
    wait (current_tag >= stamp_at + 6);
    @(posedge clk_core);
    sw_valid <= 1'b1;
    sw_tag <= 48'(stamp_at);
    sw_to_tcxo <= 1'b1;
    delta <= DELTA_PLUS;
    delta_valid <= 1'b1;
    lm_stamp(engine, stamp_at, 1, int'(DELTA_PLUS), 1);
    @(posedge clk_core);
    sw_valid <= 1'b0;
    wait (dumps_fed >= 48 * last_epoch);
    lanes_on = 1'b0;
    wait (dump_queue.size() == 0);
    repeat (100000) @(posedge clk_core);

    // closing checks
    for (int c = 0; c < 48; c++) begin
      if ((expected_tail[c] != expected_head[c] || issued_tail[c] != issued_head[c]))
        fail($sformatf("channel %0d: %0d model and %0d RTL command words left", c,
                       expected_tail[c] - expected_head[c], issued_tail[c] - issued_head[c]));
      if (status_tail[c] != status_head[c])
        fail($sformatf("channel %0d: %0d model status words left", c,
                       (status_tail[c] - status_head[c]) / 4));
      if (excluded[c] != 2 || last_excluded[c] == first_excluded[c])
        fail($sformatf("channel %0d: %0d excluded dumps", c, excluded[c]));
    end
    if (groups_full < 20) fail($sformatf("only %0d groups of 48 dumps", groups_full));
    if (late_status != 0) fail($sformatf("%0d status words with the late flag", late_status));

    $display("loop_top_tb: %0d of 5 search centre cases, %0d starts checked, %0d dumps, %0d status words and %0d lane commands against the model",
             cases_passed, starts_checked, dumps_fed, statuses_compared, commands_compared);
    $display("loop_top_tb: %0d groups of 48 dumps on one sample, longest %0d cycles (limit %0d), longest busy run %0d",
             groups_full, group_longest, BUSY_LIMIT, busy_longest);
    if (settle_case)
      $display("loop_top_tb: all 48 channels in track at the switch, %0d status words after it",
               statuses_compared - statuses_at_switch);
    if (errors != 0) $fatal(1, "loop_top_tb: FAIL, %0d errors", errors);
    $display("loop_top_tb: PASS");
    $finish;
  end

  // time-out
  initial begin
    if (settle_case) #(1000.0e6);
    else #(100.0e6);
    $fatal(1, "loop_top_tb: FAIL, time-out at dump %0d", dumps_fed);
  end
endmodule
