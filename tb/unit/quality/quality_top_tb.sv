// Quality monitor against the model: channel, band and event records
`timescale 1ns/1ps
module quality_top_tb;
  import gnss_pkg::*;
  `include "adm_model_dpi.svh"

  import "DPI-C" function chandle qm_create();
  import "DPI-C" function void qm_destroy(input chandle qm);
  import "DPI-C" function void qm_register(input chandle qm, input int offset,
                                           input int unsigned value);
  import "DPI-C" function void qm_dump(input chandle qm, input int unsigned words[21]);
  import "DPI-C" function void qm_status(input chandle qm, input int unsigned words[4]);
  import "DPI-C" function void qm_band(input chandle qm, input longint unsigned tag, input int band,
                                       input int unsigned gain, input int unsigned magnitude,
                                       input int unsigned clipped, input int at_limit);
  import "DPI-C" function void qm_switch(input chandle qm, input longint unsigned stamp,
                                         input int to_tcxo, input int unsigned signs);
  import "DPI-C" function int qm_pop(input chandle qm, output int unsigned out[4]);

  import "DPI-C" function chandle lm_create();
  import "DPI-C" function void lm_table(input chandle engine, input int channel, input int word,
                                        input int unsigned value);
  import "DPI-C" function int lm_detection_start(input chandle engine, input int channel,
                                                 input longint unsigned snapshot,
                                                 input int unsigned phase,
                                                 input int unsigned carrier,
                                                 input longint unsigned now,
                                                 output longint unsigned start_tag,
                                                 output int unsigned code,
                                                 output int unsigned code_phase);

  localparam longint unsigned FIRST_TAG = 64'h0000_0001_0000;
  localparam int unsigned GPS_IF   = 1011464798;
  localparam int unsigned GPS_CODE = 219687577;
  localparam int unsigned GLO_IF   = 892547891;
  localparam int unsigned GLO_CODE = 109736414;
  localparam int unsigned CM_INIT  = 'o742417664;
  localparam int          CHANNELS = 8;

  logic         clk = 1'b0, rst_n = 1'b0;
  logic         dump_valid = 1'b0, dump_ready = 1'b1, dump_first = 1'b0, dump_last = 1'b0;
  logic [31:0]  dump_data = '0;
  logic         chs_valid = 1'b0;
  logic [127:0] chs_data = '0;
  logic         band_stat_valid = 1'b0, band_stat_agc_limit = 1'b0;
  logic [1:0]   band_stat_band = '0;
  logic [47:0]  band_stat_tag = '0;
  logic [15:0]  band_stat_gain = '0, band_stat_mag = '0, band_stat_clip = '0;
  logic         sw_valid = 1'b0, sw_to_tcxo = 1'b1, fail_detect = 1'b0, core_reset_done = 1'b0;
  logic [47:0]  sw_tag = '0, count_now = '0;
  logic [3:0]   fail_signs = '0;
  logic [22:0]  fail_lookback = '0;
  logic         creg_req = 1'b0, creg_we = 1'b0;
  logic [15:0]  creg_addr = '0;
  logic [31:0]  creg_wdata = '0, creg_rdata;
  logic         rec_valid, rec_ready = 1'b1;
  logic [127:0] rec_data;

  always #6.25 clk = ~clk;

  quality_top dut (
    .clk, .rst_n, .dump_valid, .dump_ready, .dump_data, .dump_first, .dump_last,
    .chs_valid, .chs_data,
    .band_stat_valid, .band_stat_band, .band_stat_tag, .band_stat_gain, .band_stat_mag,
    .band_stat_clip, .band_stat_agc_limit,
    .sw_valid, .sw_tag, .sw_to_tcxo, .fail_detect, .fail_signs, .fail_lookback,
    .core_reset_done, .count_now,
    .creg_req, .creg_we, .creg_addr, .creg_wdata, .creg_rdata,
    .rec_valid, .rec_data, .rec_ready
  );

  chandle qm, engine, lanes, scenario, capture;
  bit     wrong;
  int     errors = 0;
  longint unsigned current_tag = FIRST_TAG;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at tag %0d: %s", current_tag, message);
  endfunction

  // ------------------------------------------------------------ records

  // Records are compared type by type in the order of each side, because the
  // order between types depends on when each input arrives.
  logic [127:0] rtl_channel[$], rtl_band[$], rtl_event[$];
  logic [127:0] model_channel[$], model_band[$], model_event[$];
  logic [127:0] rtl_other_events[$];
  int           compared[4];

  function automatic void take_model();
    int unsigned out[4];
    logic [127:0] record;
    while (qm_pop(qm, out) != 0) begin
      record = {out[3], out[2], out[1], out[0]};
      case (record[51:48])
        4'd1: model_channel.push_back(record);
        4'd2: model_band.push_back(record);
        default: model_event.push_back(record);
      endcase
    end
    compare_records();
  endfunction

  function automatic void compare_records();
    logic [127:0] got, want;
    while (rtl_channel.size() != 0 && model_channel.size() != 0) begin
      got = rtl_channel.pop_front();
      want = model_channel.pop_front();
      compared[1]++;
      if (got != want) fail($sformatf("channel record %032x, model %032x", got, want));
    end
    while (rtl_band.size() != 0 && model_band.size() != 0) begin
      got = rtl_band.pop_front();
      want = model_band.pop_front();
      compared[2]++;
      if (got != want) fail($sformatf("band record %032x, model %032x", got, want));
    end
    while (rtl_event.size() != 0 && model_event.size() != 0) begin
      got = rtl_event.pop_front();
      want = model_event.pop_front();
      compared[3]++;
      if (got != want) fail($sformatf("event record %032x, model %032x", got, want));
    end
  endfunction

  always @(posedge clk)
    if (rst_n && rec_valid && rec_ready) begin
      case (rec_data[51:48])
        4'd1: rtl_channel.push_back(rec_data);
        4'd2: rtl_band.push_back(rec_data);
        4'd3: begin
          if (rec_data[63:56] == 8'd3 || rec_data[63:56] == 8'd5) rtl_other_events.push_back(rec_data);
          else rtl_event.push_back(rec_data);
        end
        default: fail($sformatf("record of type %0d", rec_data[51:48]));
      endcase
      compare_records();
    end

  // ------------------------------------------------------------ inputs

  int unsigned dump_queue[$];
  logic [127:0] status_queue[$];
  longint unsigned status_due[$];
  longint unsigned cycle = 0;
  int  dumps_seen[CHANNELS];
  int  verdict_changes = 0;

  // dumps as the collector sends them, each one's status a little later
  int word_index = 0;
  int unsigned words_of_dump[21];
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dump_valid) begin
      words_of_dump[word_index] = dump_data;
      word_index = (word_index == 20) ? 0 : word_index + 1;
      if (word_index == 0) begin
        qm_dump(qm, words_of_dump);
        status_queue.push_back(make_status(words_of_dump));
        status_due.push_back(cycle + 200);
      end
    end
    if (dump_queue.size() != 0) begin
      dump_valid <= 1'b1;
      dump_first <= (word_index == 0);
      dump_last <= (word_index == 20);
      dump_data <= dump_queue.pop_front();
    end else begin
      dump_valid <= 1'b0;
    end
    chs_valid <= 1'b0;
    if (status_due.size() != 0 && status_due[0] <= cycle) begin
      logic [127:0] status;
      int unsigned model_words[4];
      void'(status_due.pop_front());
      status = status_queue.pop_front();
      chs_valid <= 1'b1;
      chs_data <= status;
      for (int k = 0; k < 4; k++) model_words[k] = status[32 * k +: 32];
      qm_status(qm, model_words);
      take_model();
    end
  end

  // The status words stand in for the loop engine: channels 0 to 3 track
  // with both locks after ten dumps, 4 and 5 pull in, 6 and 7 track without
  // locks. Channel 1 has two excluded dumps.
  function automatic logic [127:0] make_status(input int unsigned w[21]);
    logic [127:0] s = '0;
    int channel = int'(w[1][21:16]);
    int count = dumps_seen[channel % CHANNELS];
    int state = (channel == 4 || channel == 5) ? 2 : 3;
    bit locked = (channel < 4) && count >= 10;
    longint dk = longint'($signed(w[19] - ((w[1][23:22] == 2'd1) ? GLO_IF : GPS_IF)));
    dumps_seen[channel % CHANNELS]++;
    s[47:0] = {w[1][15:0], w[0]};
    s[53:48] = 6'(channel);
    s[55:54] = w[1][23:22];
    s[58:56] = 3'(state);
    s[59] = locked;
    s[60] = locked;
    s[61] = (channel < 4);
    s[62] = (channel == 1 && (count == 30 || count == 31));
    s[63] = w[2][0];
    s[79:64] = 16'((dk * 80000000 + 64'sh8000_0000) >>> 32);
    s[95:80] = 16'(w[18] >> 20);
    s[100:96] = 5'(count % 20);
    s[101] = (w[1][23:22] == 2'd2);
    s[102] = w[2][1];
    return s;
  endfunction

  // band statistics go in one band a cycle
  task automatic send_band_stats();
    longint unsigned tag;
    int band, at_limit;
    int unsigned gain, magnitude, clipped;
    while (adm_capture_band_stat(capture, tag, band, gain, magnitude, clipped, at_limit) != 0) begin
      @(posedge clk);
      band_stat_valid <= 1'b1;
      band_stat_band <= 2'(band);
      band_stat_tag <= 48'(tag);
      band_stat_gain <= 16'(gain);
      band_stat_mag <= 16'(magnitude);
      band_stat_clip <= 16'(clipped);
      band_stat_agc_limit <= at_limit[0];
      qm_band(qm, tag, band, wrong ? gain + 1 : gain, magnitude, clipped, at_limit);
      take_model();
      @(posedge clk);
      band_stat_valid <= 1'b0;
    end
  endtask

  // ------------------------------------------------------------ channels

  chandle search;

  task automatic lane_command(input int channel, input int addr, input int unsigned data);
    adm_lanes_command(lanes, current_tag + 1, channel / 2, channel % 2, addr, data);
  endtask

  task automatic start_channel(input int channel, input int unsigned regs[7], input int band,
                               input int unsigned carrier, input int unsigned code,
                               input int unsigned phase, input longint unsigned start);
    for (int k = 0; k < 7; k++) lane_command(channel, 5 + k, regs[k]);
    lane_command(channel, LC_TAPS, 32'h0A24_3210);
    lane_command(channel, LC_NOISE_BAND, {22'd0, 2'(band), 8'h60});
    lane_command(channel, LC_CARRIER_FREQ, carrier);
    lane_command(channel, LC_CODE_FREQ, code);
    lane_command(channel, LC_CARRIER_PHASE, 0);
    lane_command(channel, LC_CODE_PHASE, phase);
    lane_command(channel, LC_START, {16'd0, start[15:0]});
  endtask

  // ------------------------------------------------------------ sequence

  longint unsigned stop_tag = FIRST_TAG + 15900000;
  longint unsigned reset_at = FIRST_TAG + 15000000;
  longint unsigned switch_at = FIRST_TAG + 6000000;
  longint unsigned sign_at = FIRST_TAG + 9000000;
  longint unsigned core_done_tag = 0;
  longint unsigned run_samples;

  initial begin
    int unsigned words[];
    int word;
    int unsigned regs[7];
    int unsigned job[17];
    int unsigned result[10];
    longint unsigned start;
    int unsigned code, phase;

    wrong = $test$plusargs("wrong");
    if ($value$plusargs("samples=%d", run_samples)) begin
      stop_tag = FIRST_TAG + run_samples;
      switch_at = FIRST_TAG + run_samples * 3 / 8;
      sign_at = FIRST_TAG + run_samples * 9 / 16;
      reset_at = FIRST_TAG + run_samples * 15 / 16;
    end
    qm = qm_create();
    qm_register(qm, 1, 262400);
    qm_register(qm, 2, 157440);
    engine = lm_create();
    lanes = adm_lanes_create(1);
    scenario = adm_scenario_open("tests/cases/tb_quality.txt");
    if (scenario == null) $fatal(1, "scenario: %s", adm_last_error());
    capture = adm_capture_open(scenario, FIRST_TAG);
    words = new[60000];

    // detection of the GPS satellite from the first snapshot
    void'(adm_code_gps_ca(1, regs));
    for (int k = 0; k < 7; k++) lm_table(engine, 0, 1 + k, regs[k]);
    lm_table(engine, 0, 10, GPS_IF);
    lm_table(engine, 0, 11, GPS_CODE);
    lm_table(engine, 0, 12, 1427937179);
    lm_table(engine, 0, 13, 660779041);
    job = '{0, 0, 0, regs[0], regs[1], regs[2], regs[3], regs[4], regs[5], regs[6] & 7, 1023,
            GPS_CODE, GPS_IF, 53687, 1, 1, 1190789};

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    for (current_tag = FIRST_TAG; current_tag < stop_tag; current_tag++) begin
      @(posedge clk);
      count_now <= 48'(current_tag);
      word = adm_capture_next(capture);
      if (word < 0) $fatal(1, "scenario ended");
      if (current_tag < FIRST_TAG + 60000) words[current_tag - FIRST_TAG] = word;

      // channels start once the snapshot has been searched
      if (current_tag == FIRST_TAG + 50000) begin
        search = adm_search_create();
        void'(adm_search_job(search, 0, FIRST_TAG, job));
        for (int t = 0; t < 40100; t++) adm_search_sample(search, FIRST_TAG + t, words[t]);
        if (adm_search_pop_result(search, result) == 0 || result[1] == 0)
          fail("the searcher model did not find the satellite");
        void'(lm_detection_start(engine, 0, FIRST_TAG, result[5], result[6], current_tag, start,
                                 code, phase));
        for (int c = 0; c < 4; c++) start_channel(c, regs, 0, result[6], code, phase, start);
        begin
          int unsigned absent[7], glonass[7], cm[7];
          void'(adm_code_gps_ca(2, absent));
          void'(adm_code_glonass(glonass));
          void'(adm_code_gps_l2cm(CM_INIT, cm));
          start_channel(4, absent, 0, GPS_IF, GPS_CODE, 0, start + 300);
          start_channel(5, absent, 0, GPS_IF + 2000, GPS_CODE, 0, start + 600);
          start_channel(6, cm, 2, 32'd1030792151, GPS_CODE, 0, start + 900);
          start_channel(7, glonass, 1, GLO_IF, GLO_CODE, 0, start + 1200);
        end
      end
      adm_lanes_sample(lanes, current_tag, word);
      if (current_tag % 64 == 0) begin
        int unsigned dump[21];
        while (adm_lanes_pop_dump(lanes, dump) != 0)
          foreach (dump[k]) dump_queue.push_back(dump[k]);
      end

      // a switch stamp, a failure sign and a clk_core reset
      if (current_tag == switch_at) begin
        sw_valid <= 1'b1;
        sw_tag <= 48'(switch_at - 20);
        sw_to_tcxo <= 1'b0;
        qm_switch(qm, switch_at - 20, 0, 0);
        take_model();
      end else begin
        sw_valid <= 1'b0;
      end
      if (current_tag == sign_at) begin
        fail_detect <= 1'b1;
        fail_signs <= 4'b0100;
        fail_lookback <= 23'd65000;
      end else begin
        fail_detect <= 1'b0;
      end
      if (current_tag == reset_at) begin
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        dump_queue.delete();
        status_queue.delete();
        status_due.delete();
        rtl_channel.delete();
        rtl_band.delete();
        rtl_event.delete();
        model_channel.delete();
        model_band.delete();
        model_event.delete();
        qm_destroy(qm);
        qm = qm_create();
        qm_register(qm, 1, 262400);
        qm_register(qm, 2, 157440);
        // the lanes restart with the domain, so every channel starts again
        begin
          int unsigned restart_regs[7];
          void'(adm_code_gps_ca(1, restart_regs));
          for (int c = 0; c < CHANNELS; c++) begin
            lane_command(c, LC_STOP, 0);
            start_channel(c, restart_regs, 0, GPS_IF, GPS_CODE, 0, current_tag + 3000 + 200 * c);
          end
        end
        repeat (6) @(posedge clk);
        core_reset_done <= 1'b1;
        core_done_tag = current_tag;
        @(posedge clk);
        core_reset_done <= 1'b0;
      end
      send_band_stats();
      @(posedge clk);
    end
    repeat (4000) @(posedge clk);
    take_model();

    // records that the model does not make, checked against their rules
    foreach (rtl_other_events[i]) begin
      logic [127:0] e = rtl_other_events[i];
      if (e[63:56] == 8'd3 && (e[47:0] != core_done_tag || e[111:64] != core_done_tag))
        fail($sformatf("reset event %032x, expected tags %0d", e, core_done_tag));
      if (e[63:56] == 8'd5 && (e[111:64] < sign_at || e[111:64] > sign_at + 4 ||
                               e[111:64] - e[47:0] != 65000 || e[127:112] != 16'h0004))
        fail($sformatf("failure sign event %032x, sign at %0d", e, sign_at));
    end
    if (rtl_other_events.size() != 2)
      fail($sformatf("%0d reset and failure sign events, expected 2", rtl_other_events.size()));
    if (rtl_channel.size() + model_channel.size() + rtl_band.size() + model_band.size() > 8 ||
        rtl_event.size() + model_event.size() != 0)
      fail($sformatf("left over: channel %0d/%0d, band %0d/%0d, event %0d/%0d", rtl_channel.size(),
                     model_channel.size(), rtl_band.size(), model_band.size(), rtl_event.size(),
                     model_event.size()));

    $display("quality_top_tb: %0d channel, %0d band and %0d event records against the model",
             compared[1], compared[2], compared[3]);
    if (errors != 0) $fatal(1, "quality_top_tb: FAIL, %0d errors", errors);
    $display("quality_top_tb: PASS");
    $finish;
  end
endmodule
