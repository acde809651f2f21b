// Top-level testbench of the recorder image
`timescale 1ns/1fs
module tb_top #(
  // short frames, so that many frames pass in a short run
  parameter int FRAME_BYTES = 4096
);
  import gnss_pkg::*;
  `include "adm_model_dpi.svh"

  // the model's loop engine, one dump at a time
  import "DPI-C" function chandle adm_loop_create();
  import "DPI-C" function void adm_loop_table_write(input chandle loop, input int channel, input int word,
                                                    input int unsigned value);
  import "DPI-C" function void adm_loop_clock(input chandle loop, input int to_tcxo, input int delta,
                                              input int delta_valid);
  import "DPI-C" function void adm_loop_stamp(input chandle loop, input longint unsigned tag,
                                              input int to_tcxo, input int delta, input int delta_valid);
  import "DPI-C" function int adm_loop_start(input chandle loop, input int channel,
                                             input longint unsigned now, input longint unsigned start_tag,
                                             input int unsigned carrier, input int unsigned code,
                                             input int unsigned phase);
  import "DPI-C" function int adm_loop_dump(input chandle loop, input int unsigned words[21],
                                            input longint unsigned now, output int unsigned status[4]);
  import "DPI-C" function int adm_loop_pop_command(input chandle loop, output int lane, output int ctx,
                                                   output int addr, output int unsigned data);

  // pins
  wire  [15:0] adc_a_data, adc_b_data;
  wire  [1:0]  adc_a_otr, adc_b_otr, adc_a_enc, adc_b_enc;
  wire         adc_a_mode, adc_b_mode;
  wire  [3:0]  vga_sd;
  wire         vga_en, ref_in, tcxo_in, ref_out;
  logic        pps_in;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         emmc0_clk, emmc0_cmd, emmc0_rst_n, emmc1_clk, emmc1_cmd, emmc1_rst_n;
  wire  [7:0]  emmc0_dat, emmc1_dat;
  wire         usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_data;
  wire         flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, programn_n;
  wire  [3:0]  led;

  pullup (emmc0_cmd);
  pullup (emmc1_cmd);
  for (genvar line = 0; line < 8; line++) begin : emmc_pullups
    pullup (emmc0_dat[line]);
    pullup (emmc1_dat[line]);
  end

  adamello_top #(.FRAME_BYTES(FRAME_BYTES)) dut (
    .adc_a_data, .adc_a_otr, .adc_a_enc, .adc_a_mode,
    .adc_b_data, .adc_b_otr, .adc_b_enc, .adc_b_mode,
    .vga_sd, .vga_en, .ref_in, .tcxo_in, .pps_in, .ref_out,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .emmc0_clk, .emmc0_cmd, .emmc0_dat, .emmc0_rst_n,
    .emmc1_clk, .emmc1_cmd, .emmc1_dat, .emmc1_rst_n,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n,
    .programn_n, .led
  );

  // device models
  // The reference runs 0.7 ppm fast and the TCXO drifts at 5 ppm/s, so
  // clk_core and clk_mem move against each other through the run. Tags and
  // words count samples, so the model comparison does not depend on them.
  clock_source_model #(.NOMINAL_HZ(10.0e6), .OFFSET_PPM(0.7)) reference (.clk(ref_in));
  clock_source_model #(.NOMINAL_HZ(20.0e6)) tcxo (.clk(tcxo_in));
  initial tcxo.set_drift(5.0);
  pps_model pps (.pps(pps_in));

  adc_model adc (
    .enc({adc_b_enc, adc_a_enc}), .vga_sd,
    .a_data(adc_a_data), .a_otr(adc_a_otr), .b_data(adc_b_data), .b_otr(adc_b_otr)
  );

  sdram_model sdram (
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  emmc_model #(.DEVICE(0)) emmc0 (.emmc_clk(emmc0_clk), .emmc_rst_n(emmc0_rst_n),
                                  .emmc_cmd(emmc0_cmd), .emmc_dat(emmc0_dat));
  emmc_model #(.DEVICE(1)) emmc1 (.emmc_clk(emmc1_clk), .emmc_rst_n(emmc1_rst_n),
                                  .emmc_cmd(emmc1_cmd), .emmc_dat(emmc1_dat));

  usb_host_model host (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // The flash clock leaves through USRMCLK, which has no pin in simulation.
  spi_flash_model flash (
    .flash_sck(dut.flash.flash_sck), .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n,
    .flash_hold_n
  );

  bit wrong;
  int errors = 0;
  initial wrong = $test$plusargs("wrong");

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // ------------------------------------------------------------ capture stage

  // Every sample word is checked against the model's capture stage, fed with
  // the codes that the ADC model converted at the encode edge of the word's
  // tag. A tag one sample off shows up here.
  chandle frontend = null;
  localparam int CAPTURE_SLOTS = 1 << 20;
  logic [15:0]     capture_words[CAPTURE_SLOTS];
  longint unsigned capture_tags[CAPTURE_SLOTS];
  longint unsigned samples_checked = 0;
  longint unsigned last_tag = 0;
  bit              have_tag = 1'b0;

  typedef struct {
    longint unsigned tag;
    int              band;
    int unsigned     gain, magnitude, clipped;
    int              at_limit;
  } band_stat_t;

  band_stat_t rtl_stats[$];
  band_stat_t seen_stats[$];
  int         stats_checked = 0;

  function automatic void compare_stats();
    band_stat_t model;
    while (rtl_stats.size() != 0 &&
           adm_frontend_band_stat(frontend, model.tag, model.band, model.gain, model.magnitude,
                                  model.clipped, model.at_limit) != 0) begin
      band_stat_t rtl = rtl_stats.pop_front();
      if (rtl != model)
        fail($sformatf("band %0d statistic at %0d: gain %0d mag %0d clip %0d limit %0d, model band %0d at %0d gain %0d mag %0d clip %0d limit %0d",
                       rtl.band, rtl.tag, rtl.gain, rtl.magnitude, rtl.clipped, rtl.at_limit,
                       model.band, model.tag, model.gain, model.magnitude, model.clipped, model.at_limit));
      stats_checked++;
    end
  endfunction

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      frontend = null;
      have_tag = 1'b0;
      rtl_stats.delete();
    end else begin
      if (dut.band_stat_valid) begin
        band_stat_t stat;
        stat.tag = dut.band_stat_tag;
        stat.band = int'(dut.band_stat_band);
        stat.gain = dut.band_stat_gain;
        stat.magnitude = dut.band_stat_mag;
        stat.clipped = dut.band_stat_clip;
        stat.at_limit = int'(dut.band_stat_agc_limit);
        rtl_stats.push_back(stat);
        seen_stats.push_back(stat);
      end
      if (dut.sample_en) begin
        longint unsigned tag;
        int unsigned codes[4], overs[4];
        int unsigned want;
        int slot;
        tag = dut.rec_tag;
        slot = int'((wrong ? tag + 1 : tag) % 65536);
        if (have_tag && tag != last_tag + 1)
          fail($sformatf("tag %0d follows %0d", tag, last_tag));
        if (dut.sample_tag != tag[15:0]) fail("sample_tag differs from rec_tag");
        if (frontend == null) frontend = adm_frontend_create(tag);
        for (int b = 0; b < 4; b++) begin
          codes[b] = adc.code_history[slot][8 * b +: 8];
          overs[b] = adc.over_history[slot][b];
        end
        want = adm_frontend_sample(frontend, tag, codes, overs);
        capture_words[tag % CAPTURE_SLOTS] = want[15:0];
        capture_tags[tag % CAPTURE_SLOTS] = tag;
        if (want[15:0] != dut.sample_word)
          fail($sformatf("sample word of tag %0d is %04x, model %04x", tag, dut.sample_word,
                         want[15:0]));
        last_tag = tag;
        have_tag = 1'b1;
        samples_checked++;
      end
      if (frontend != null) compare_stats();
    end
  end

  // ------------------------------------------------------------ dumps

  // The lanes model sees the sample words at the corr_bank inputs and every
  // lane command with the tag of the first sample that it reaches.
  typedef struct {
    int          lane, ctx, addr;
    int unsigned data;
  } command_t;

  chandle   lanes = null;
  command_t pending[$];

  // state of the loop engine comparison below
  chandle          loop_model = null;
  int unsigned     table_words[48][16];
  logic [127:0]    model_status[longint];
  longint unsigned model_words[longint];
  int unsigned     model_carrier[48], model_code[48];
  int              loop_statuses_checked = 0, loop_words_checked = 0;

  int unsigned dump_words[21];
  int       dump_index = 0;
  int       dumps_checked = 0;
  int       late_flags = 0;
  int       first_dumps[48];
  longint unsigned start_issued[48];
  int unsigned start_words[48][5];

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      lanes = null;
      loop_model = null;
      model_status.delete();
      model_words.delete();
      pending.delete();
      dump_index = 0;
    end else begin
      if (lanes == null) lanes = adm_lanes_create(1);
      if (loop_model == null) create_loop_model();
      if (dut.sw_valid)
        adm_loop_stamp(loop_model, dut.sw_tag, int'(dut.sw_to_tcxo), int'(dut.delta), int'(dut.delta_valid));
      if (dut.sample_en) begin
        foreach (pending[i])
          adm_lanes_command(lanes, dut.rec_tag, pending[i].lane, pending[i].ctx, pending[i].addr,
                            pending[i].data);
        pending.delete();
        adm_lanes_sample(lanes, dut.rec_tag, 32'(dut.sample_word));
      end
      if (dut.lc_valid) begin
        command_t command;
        command.lane = int'(dut.lc_lane);
        command.ctx = int'(dut.lc_ctx);
        command.addr = int'(dut.lc_addr);
        command.data = dut.lc_data;
        pending.push_back(command);
        if (command.addr <= 4) start_words[2 * command.lane + command.ctx][command.addr] = command.data;
        if (command.addr == 14) begin
          check_start(2 * command.lane + command.ctx, command.data[15:0]);
          if (short_codes) check_detection_start(2 * command.lane + command.ctx, command.data[15:0]);
          start_loop_model(2 * command.lane + command.ctx, command.data[15:0]);
        end
      end
      if (dut.dump_valid && dut.dump_ready) begin
        if (dut.dump_first != (dump_index == 0)) fail("dump_first out of place");
        if (dut.dump_last != (dump_index == 20)) fail("dump_last out of place");
        dump_words[dump_index] = dut.dump_data;
        dump_index++;
        if (dump_index == 21) begin
          dump_index = 0;
          check_dump();
        end
      end
    end
  end

  // optional log of every dump, for the same comparison
  int dump_log = 0;
  initial begin
    string path;
    if ($value$plusargs("dump_log=%s", path)) dump_log = $fopen(path, "w");
  end

  task automatic check_dump();
    int unsigned want[21];
    int channel = int'(dump_words[1][21:16]);
    longint unsigned tag = {dump_words[1][15:0], dump_words[0]};
    if (dump_log != 0) begin
      $fwrite(dump_log, "%0d %0d", tag, channel);
      for (int k = 0; k < 21; k++) $fwrite(dump_log, " %08h", dump_words[k]);
      $fwrite(dump_log, "\n");
      $fflush(dump_log);
    end
    if (adm_lanes_pop_dump(lanes, want) == 0) begin
      fail($sformatf("dump of channel %0d at %0d has no model dump", channel, tag));
      return;
    end
    for (int k = 0; k < 21; k++)
      if (dump_words[k] !== want[k])
        fail($sformatf("dump of channel %0d at %0d, word %0d: rtl %08x model %08x", channel, tag, k,
                       dump_words[k], want[k]));
    dumps_checked++;
    loop_model_dump(channel);
    if (dump_words[2][0]) late_flags++;
    if (dump_words[2][1]) first_dumps[channel]++;
  endtask

  // A start tag must lie 64 to 32,767 samples ahead of the count when the
  // START command is issued.
  int starts_seen = 0;
  longint unsigned snapshot_of[48];
  longint unsigned snapshot_to_start[48];

  always @(posedge dut.clk_core)
    if (dut.rst_core_n && dut.res_valid && dut.res_ready && dut.res_found)
      snapshot_of[dut.res_channel] = dut.res_tag;

  function automatic void check_start(input int channel, input logic [15:0] tag16);
    longint unsigned now = dut.count_now;
    longint unsigned ahead = longint'(16'(tag16 - now[15:0]));
    starts_seen++;
    start_issued[channel] = now;
    if (snapshot_of[channel] != 0) snapshot_to_start[channel] = now + ahead - snapshot_of[channel];
    $display("tb_top: start of channel %0d at tag %0d, carrier word %0d, code word %0d, code phase %0d",
             channel, now + ahead, start_words[channel][0], start_words[channel][1],
             start_words[channel][4]);
    if (ahead < 64)
      fail($sformatf("start of channel %0d only %0d samples ahead", channel, ahead));
  endfunction

  // ------------------------------------------------------------ loop engine against the model

  // The model's loop engine takes every dump that the RTL's engine takes, with
  // the channel table the bench wrote and the starts the RTL issued. Its status
  // words, and the frequency words it commits for each epoch, must equal the
  // RTL's. Its own search and hand-over decisions are not used.
  function automatic void create_loop_model();
    loop_model = adm_loop_create();
    adm_loop_clock(loop_model, int'(dut.sw_to_tcxo), int'(dut.delta), int'(dut.delta_valid));
    for (int c = 0; c < 48; c++)
      for (int k = 0; k < 16; k++) adm_loop_table_write(loop_model, c, k, table_words[c][k]);
  endfunction

  function automatic void take_model_commands();
    int lane, ctx, addr;
    int unsigned data;
    while (adm_loop_pop_command(loop_model, lane, ctx, addr, data) != 0) begin
      int channel = 2 * lane + ctx;
      if (addr == 0) model_carrier[channel] = data;
      if (addr == 1) model_code[channel] = data;
      if (addr == 2)
        model_words[64 * longint'(data[7:0]) + channel] = {model_carrier[channel], model_code[channel]};
    end
  endfunction

  function automatic void start_loop_model(input int channel, input logic [15:0] tag16);
    longint unsigned now = dut.count_now;
    longint unsigned start = now + longint'(16'(tag16 - now[15:0]));
    if (adm_loop_start(loop_model, channel, now, start, start_words[channel][0], start_words[channel][1],
                       start_words[channel][4]) != 0)
      fail($sformatf("model loop engine refused the start of channel %0d at %0d", channel, start));
    take_model_commands();
    for (int epoch = 0; epoch < 256; epoch++) model_words.delete(64 * epoch + channel);
  endfunction

  // The words of epoch e are those committed for it, unless the dump says
  // they came late.
  function automatic void loop_model_dump(input int channel);
    int unsigned status[4];
    longint key = 64 * longint'(dump_words[1][31:24]) + channel;
    if (model_words.exists(key)) begin
      if (!dump_words[2][0] && {dump_words[19], dump_words[20]} != model_words[key])
        fail($sformatf("channel %0d epoch %0d: carrier word %08x code word %08x, model loop engine %08x %08x",
                       channel, dump_words[1][31:24], dump_words[19], dump_words[20],
                       model_words[key][63:32], model_words[key][31:0]));
      loop_words_checked++;
      model_words.delete(key);
    end
    if (adm_loop_dump(loop_model, dump_words, dut.count_now, status) != 0)
      model_status[64 * longint'({dump_words[1][15:0], dump_words[0]}) + channel] =
        {status[3], status[2], status[1], status[0]};
    take_model_commands();
  endfunction

  function automatic void check_loop_status(input logic [127:0] data);
    longint key = 64 * longint'(data[47:0]) + longint'(data[53:48]);
    if (!model_status.exists(key))
      fail($sformatf("status of channel %0d at %0d, none from the model loop engine", data[53:48], data[47:0]));
    else begin
      if (model_status[key] != data)
        fail($sformatf("status of channel %0d at %0d: %032h, model loop engine %032h", data[53:48],
                       data[47:0], data, model_status[key]));
      model_status.delete(key);
      loop_statuses_checked++;
    end
  endfunction

  // ------------------------------------------------------------ loop engine

  typedef struct {
    longint unsigned tag;
    int              channel, band, state;
    logic [127:0]    data;
  } status_t;

  status_t statuses[$];
  int      state_reached[48][5];
  int      locked_dumps[48];
  int      code_locked_dumps[48];
  longint unsigned busy_run = 0, busy_longest = 0;

  // optional log of every status word, for comparison with the closed-loop model
  int status_log = 0;
  initial begin
    string path;
    if ($value$plusargs("status_log=%s", path)) status_log = $fopen(path, "w");
  end

  always @(posedge dut.clk_core)
    if (dut.rst_core_n) begin
      if (dut.chs_valid && status_log != 0) begin
        $fdisplay(status_log, "%0d %0d %032h", dut.chs_data[47:0], dut.chs_data[53:48], dut.chs_data);
        $fflush(status_log);
      end
      if (dut.loop_busy) busy_run++;
      else busy_run = 0;
      if (busy_run > busy_longest) busy_longest = busy_run;
      if (dut.chs_valid) begin
        status_t status;
        status.data = dut.chs_data;
        status.tag = dut.chs_data[47:0];
        status.channel = int'(dut.chs_data[53:48]);
        status.band = int'(dut.chs_data[55:54]);
        status.state = int'(dut.chs_data[58:56]);
        statuses.push_back(status);
        if (status.state <= 4) state_reached[status.channel][status.state]++;
        if (dut.chs_data[59] && dut.chs_data[60]) locked_dumps[status.channel]++;
        if (dut.chs_data[60]) code_locked_dumps[status.channel]++;
        check_loop_status(dut.chs_data);
      end
    end

  // ------------------------------------------------------------ live records

  int live_channel_records = 0, live_band_records = 0, live_event_records = 0;

  function automatic void check_live(input logic [127:0] record);
    logic [7:0] bytes[16];
    longint unsigned tag;
    int kind;
    bit matched = 1'b0;
    for (int i = 0; i < 16; i++) bytes[i] = record[8 * i +: 8];
    tag = record[47:0];
    kind = int'(bytes[6][3:0]);
    case (kind)
      1: begin
        live_channel_records++;
        foreach (statuses[i])
          if (statuses[i].tag == tag && statuses[i].channel == int'(bytes[7])) begin
            logic [127:0] s = statuses[i].data;
            matched = 1'b1;
            if (bytes[6][5:4] != s[55:54]) fail("live channel record band");
            if (bytes[10] != {s[63:59], s[58:56]}) fail($sformatf("live channel record state %02x, status %02x", bytes[10], {s[63:59], s[58:56]}));
            if (bytes[11] != {3'd0, s[100:96]}) fail("live channel record decision count");
            if ({bytes[13], bytes[12]} != s[79:64]) fail("live channel record Doppler");
            if ({bytes[15], bytes[14]} != s[95:80]) fail("live channel record code phase");
          end
        if (!matched) fail($sformatf("live channel record of channel %0d at %0d has no status", bytes[7], tag));
      end
      2: begin
        live_band_records++;
        foreach (seen_stats[i])
          if (seen_stats[i].tag == tag && seen_stats[i].band == int'(bytes[6][5:4])) begin
            matched = 1'b1;
            if ({bytes[9], bytes[8]} != 16'(seen_stats[i].gain)) fail("live band record gain");
            if ({bytes[11], bytes[10]} != 16'(seen_stats[i].magnitude)) fail("live band record magnitude");
            if ({bytes[13], bytes[12]} != 16'(seen_stats[i].clipped)) fail("live band record clipping");
          end
        if (!matched) fail($sformatf("live band record of band %0d at %0d has no statistic", bytes[6][5:4], tag));
      end
      3: live_event_records++;
      default: fail($sformatf("live record of type %0d", kind));
    endcase
  endfunction

  always @(posedge usb_clk)
    while (host.live_records.size() != 0) check_live(host.live_records.pop_front());

  // ------------------------------------------------------------ clk_core resets

  // The phase of a reset's end is the encode pin level at the first clk_core
  // edge with rst_core_n high. Both phases must be seen.
  int  core_resets = 0;
  int  release_phase[2];
  logic core_reset_before = 1'b0;

  always @(posedge dut.clk_core) begin
    if (dut.rst_core_n && !core_reset_before && dut.por_core_n && samples_checked != 0) begin
      release_phase[adc_a_enc[0]]++;
      core_resets++;
    end
    core_reset_before <= dut.rst_core_n;
  end

  // ------------------------------------------------------------ recording

  // The scoreboard watches the inputs of the recording unit from power-up. The
  // bench bounds the stream that must be on the devices by the tags and the
  // record counts seen when the start and the stop were written.
  rec_scoreboard #(.FRAME_BYTES(FRAME_BYTES)) scoreboard (
    .clk_core(dut.clk_core), .sample_en(dut.sample_en), .sample_word(dut.sample_word),
    .rec_tag(dut.rec_tag), .sw_valid(dut.sw_valid), .rec_valid(dut.rec_valid),
    .rec_ready(dut.rec_ready), .rec_data(dut.rec_data),
    .clk_mem(dut.clk_mem), .live_valid(dut.live_valid), .live_ready(dut.live_ready),
    .live_data(dut.live_data)
  );

  localparam int FRAME_BLOCKS = FRAME_BYTES / 512;
  localparam logic [15:0] REC_CONTROL = 16'h1000, REC_STATUS = 16'h1001, REC_SEQ_NEXT = 16'h1002,
                          REC_SAMPLE_DROPS = 16'h1005, REC_RECORD_DROPS = 16'h1006,
                          REC_LIVE_DROPS = 16'h1007, REC_RING_FILL = 16'h1008,
                          REC_WRITTEN = 16'h1009, REC_HELD = 16'h100B, REC_PROTOCOL = 16'h100C,
                          REC_LBA_START0 = 16'h1010, REC_LBA_NEXT0 = 16'h1012;

  int unsigned     lba_start[2] = '{32'd0, 32'd65536};
  longint unsigned tag_start_written, tag_open, tag_stop_written;
  longint          records_at_open, records_at_stop;
  bit              recorded = 1'b0;
  int              recording_errors = 0;

  // reference state at the recording unit, in the order it changed
  longint reference_states[$];
  always @(posedge dut.clk_mem) begin
    longint state;
    state = {24'd0, 2'b00, dut.ref_delta_valid, dut.dcsc_sel_tcxo, 4'd0, dut.ref_delta};
    if (reference_states.size() == 0 || reference_states[$] != state) reference_states.push_back(state);
  end

  // live records the recording unit offered while the hub could not take them
  longint live_refused = 0;
  always @(posedge dut.clk_mem)
    if (dut.rst_mem_n && dut.live_valid && !dut.live_ready) live_refused++;

  task automatic recording_start();
    int unsigned status;
    realtime     begun = $realtime;
    forever begin
      read_register(REC_STATUS, status);
      if (status[2] && status[3] && status[9:8] == 2'b11 && !status[0]) break;
      if ($realtime - begun > 15.0e6) begin
        fail($sformatf("recording unit not ready after 15 ms, STATUS 0x%08h", status));
        return;
      end
      #(20000.0);
    end
    $display("tb_top: recording unit and both devices ready at %0.3f ms", $realtime / 1.0e6);
    write_register(REC_LBA_START0, lba_start[0]);
    write_register(REC_LBA_START0 + 16'd1, lba_start[1]);
    tag_start_written = dut.rec_tag;
    write_register(REC_CONTROL, 1);
    read_register(REC_STATUS, status);
    if (status[5] || !status[1]) fail($sformatf("recording start refused, STATUS 0x%08h", status));

    // Samples and records before the builders open their first frames are
    // not recorded. The crossings add a few cycles on top.
    wait (dut.record.s_open && dut.record.r_open);
    #(1000.0);
    tag_open = dut.rec_tag;
    records_at_open = scoreboard.records_in.size();
    recorded = 1'b1;
  endtask

  task automatic recording_stop();
    realtime begun;
    tag_stop_written = dut.rec_tag;
    records_at_stop = scoreboard.records_in.size();
    write_register(REC_CONTROL, 0);
    begun = $realtime;
    while (dut.recording && $realtime - begun < 5.0e6) #(1000.0);
    if (dut.recording) fail("recording still running 5 ms after the stop");
    else $display("tb_top: recording drained %0.3f ms after the stop", ($realtime - begun) / 1.0e6);
  endtask

  // The planted fault flips one sample bit of the first sample frame on
  // device 0 in the device model, after the device took it.
  task automatic plant_frame_fault();
    for (longint unsigned lba = lba_start[0]; lba < lba_start[0] + 64 * FRAME_BLOCKS; lba += FRAME_BLOCKS)
      if (emmc0.read_byte(32'(lba), 8) == 8'd1 && emmc0.read_byte(32'(lba), 13) != 8'd0) begin
        emmc0.store[32'(lba)][8 * (64 + 2 * 100) + 5] ^= 1'b1;
        $display("tb_top: planted a flipped sample bit in the frame at LBA %0d of device 0", lba);
        return;
      end
    fail("no sample frame on device 0 to plant the fault in");
  endtask

  task automatic recording_check();
    int unsigned value, lba_next[2], status;
    longint      first_tag;
    read_register(REC_STATUS, status);
    for (int d = 0; d < 2; d++) read_register(REC_LBA_NEXT0 + 16'(d), lba_next[d]);
    if (status[11:10] != 2'b00) fail($sformatf("device left out after the recording, STATUS 0x%08h", status));
    if ($test$plusargs("plant_frame")) plant_frame_fault();

    scoreboard.clear_frames();
    for (int d = 0; d < 2; d++)
      for (longint unsigned lba = lba_start[d]; lba < lba_next[d]; lba += FRAME_BLOCKS) begin
        scoreboard.begin_frame(d, longint'(lba));
        for (int b = 0; b < FRAME_BLOCKS; b++) begin
          logic [4095:0] block;
          block = d == 0 ? emmc0.read_block(32'(lba) + 32'(b)) : emmc1.read_block(32'(lba) + 32'(b));
          for (int i = 0; i < 512; i++) scoreboard.put_byte(block[8 * i +: 8]);
        end
        scoreboard.end_frame();
      end

    // The first sample frame starts between the start write and the open
    // builders, and the samples up to the stop write are recorded.
    first_tag = -1;
    foreach (scoreboard.frames[i])
      if (scoreboard.frames[i].kind == 1 && scoreboard.frames[i].payload > 0 &&
          (first_tag < 0 || scoreboard.frames[i].tag < first_tag))
        first_tag = scoreboard.frames[i].tag;
    if (first_tag < longint'(tag_start_written) || first_tag > longint'(tag_open))
      fail($sformatf("first recorded sample %0d outside the start window %0d to %0d", first_tag,
                     tag_start_written, tag_open));

    read_register(REC_SAMPLE_DROPS, value);
    scoreboard.exp_sample_drops = value;
    read_register(REC_RECORD_DROPS, value);
    scoreboard.exp_record_drops = value;
    read_register(REC_HELD, value);
    scoreboard.exp_frames_held = value;
    read_register(REC_SEQ_NEXT, value);
    scoreboard.exp_seq_first = 0;
    scoreboard.exp_seq_next = value;
    scoreboard.exp_reference = reference_states;
    scoreboard.allow_resets = 1'b0;
    scoreboard.allow_record_loss = 1'b0;
    scoreboard.records_first_limit = records_at_open;
    scoreboard.records_last_min = records_at_stop;

    // Records keep flowing to the host port, so a few may be on their way.
    read_register(REC_LIVE_DROPS, value);
    if (value > live_refused)
      fail($sformatf("LIVE_DROPS %0d, %0d live records refused by the hub", value, live_refused));
    scoreboard.exp_live_drops = live_refused;
    scoreboard.live_slack = 8;
    scoreboard.errors = 0;
    if (first_tag >= 0) scoreboard.first_driven = first_tag;
    // Words still in the 512-word sample crossing when the stop arrives may be
    // lost, because the builder closes its frame at once. The interface leaves
    // this open, so only the samples older than that are required.
    scoreboard.last_driven = longint'(tag_stop_written) - 520;
    scoreboard.check_all();
    recording_errors = scoreboard.errors;
    if (recording_errors != 0) fail($sformatf("recording scoreboard: %0d errors", recording_errors));

    read_register(REC_RING_FILL, value);
    $display("tb_top: recording of %0d sample frames of %0d bytes, tags %0d to %0d, ring peak %0d slots",
             scoreboard.frames.find() with (item.kind == 1).size(), FRAME_BYTES, first_tag,
             tag_stop_written, value[31:16]);
    read_register(REC_WRITTEN, value);
    $display("tb_top: %0d frames written, devices 0 and 1 hold %0d and %0d blocks", value,
             lba_next[0] - lba_start[0], lba_next[1] - lba_start[1]);
    read_register(REC_PROTOCOL, value);
    if (value != 0) fail($sformatf("PROTOCOL_ERRORS %0d", value));
  endtask

  // ------------------------------------------------------------ host access

  task automatic write_register(input logic [15:0] address, input int unsigned value);
    int unsigned values[$];
    int status;
    values = '{value};
    host.write_words(address, values, status);
    if (status != 0) fail($sformatf("write of 0x%04x: status %0d", address, status));
  endtask

  task automatic read_register(input logic [15:0] address, output int unsigned value);
    int unsigned values[$];
    int status;
    host.read_words(address, 1, values, status);
    value = (values.size() != 0) ? values[0] : 32'hDEAD_BEEF;
    if (status != 0) fail($sformatf("read of 0x%04x: status %0d", address, status));
  endtask

  // channel table of one channel
  task automatic setup_channel(input int channel, input int system, input int band,
                               input int prn, input real intermediate, input real carrier_hz,
                               input int bit_period, input int unsigned control_extra);
    int unsigned regs[7];
    int unsigned words[16];
    int unsigned values[$];
    int status;
    real chip_rate = (system == 1) ? 0.511e6 : 1.023e6;
    if (system == 0) void'(adm_code_gps_ca(prn, regs));
    else if (system == 1) void'(adm_code_glonass(regs));
    else void'(adm_code_gps_l2cm('o742417664, regs));
    words[0] = 32'h0000_0801 | (band << 1) | (2 << 17) | (1 << 15) | (bit_period << 19) | (20 << 24) |
               control_extra;
    for (int k = 0; k < 7; k++) words[1 + k] = regs[k];
    words[8] = 32'h0A24_3210;
    words[9] = 32'h60;
    // A cast from real rounds to the nearest integer already, so no half is
    // added. The words then equal those the model's receiver writes.
    words[10] = int'(longint'(intermediate / 40.0e6 * 4294967296.0));
    words[11] = int'(longint'(2.0 * chip_rate / 40.0e6 * 4294967296.0));
    words[12] = int'(longint'(2.0 * chip_rate / carrier_hz * 1099511627776.0));
    words[13] = int'(longint'(carrier_hz / 40.0e6 * 16777216.0));
    words[14] = 1 | (1 << 16);
    words[15] = 1190789;
    for (int k = 0; k < 16; k++) table_words[channel][k] = words[k];
    if ($test$plusargs("plant_loop") && channel == 2) table_words[channel][11]++;  // planted fault
    if (loop_model != null)
      for (int k = 0; k < 16; k++) adm_loop_table_write(loop_model, channel, k, table_words[channel][k]);

    // enable last, once the other words are in
    values = {};
    for (int k = 1; k < 16; k++) values.push_back(words[k]);
    host.write_words(16'h5000 + 16'(64 * channel) + 16'd1, values, status);
    if (status != 0) fail($sformatf("channel table %0d: status %0d", channel, status));
    write_register(16'h5000 + 16'(64 * channel), words[0]);
  endtask

  // ------------------------------------------------------------ searches with short codes

  // Codes of 255 chips, or 254 interleaved, at a code word of exactly 2^28
  // (+short_codes) give near ties between the two bins of a pair and between
  // neighbouring phases, so a search result changes when its snapshot moves
  // by one sample. Every sample that reaches a searcher leaf and every word
  // written into a snapshot must be the capture word of its tag, every job
  // must carry its channel's words, every result must equal the model's
  // search on the captured words from the searcher's own tag, and every start
  // must follow from the channel's last detection.
  bit              short_codes = 1'b0;
  bit              plant_search = 1'b0;
  int              short_channels = 16;
  int unsigned     short_masks[4] = '{32'h8E, 32'h60, 32'hD4, 32'h77};
  real             short_if_hz[4] = '{9.42e6, 8.3125e6, 9.60e6, 8.6875e6};
  real             short_rf_hz[4] = '{1575.42e6, 1602.0e6, 1227.6e6, 1246.0e6};
  int unsigned     job_fields[4][17];
  longint unsigned job_count_at[4];
  bit              job_running[4];
  longint unsigned leaf_last[4];
  bit              leaf_seen[4];
  longint unsigned detection_tag[48];
  int unsigned     detection_phase[48], detection_carrier[48];
  bit              detection_seen[48];
  int              searches = 0, search_errors = 0, found_count = 0, detection_starts = 0;
  longint unsigned leaf_samples = 0, snapshot_words = 0;

  function automatic void short_channel(input int channel, input int band, input int unsigned threshold);
    int unsigned words[16];
    bit interleave = band % 2 == 1;
    words[0] = 32'h14A4_8001 | (band << 1);
    words[1] = 1 + 29 * band;
    words[2] = short_masks[band];
    words[3] = 0;
    words[4] = 0;
    words[5] = interleave ? 127 : 255;
    words[6] = 0;
    words[7] = (interleave ? 32'd5 : 32'd1) | ((interleave ? 32'd254 : 32'd255) << 16);
    words[8] = 32'h0A24_3210;
    words[9] = 32'h60;
    words[10] = int'(longint'(short_if_hz[band] / 40.0e6 * 4294967296.0));
    words[11] = 32'h1000_0000;
    words[12] = int'(longint'(2.5e6 / short_rf_hz[band] * 1099511627776.0));
    words[13] = int'(longint'(short_rf_hz[band] / 40.0e6 * 16777216.0));
    words[14] = 1 | (1 << 16);
    words[15] = threshold;
    for (int k = 0; k < 16; k++) table_words[channel][k] = words[k];
  endfunction

  task automatic short_setup();
    int unsigned values[$];
    int status;
    for (int band = 0; band < 4; band++) begin
      real doppler, amplitude;
      doppler = (200.0 + 100.0 * adc.short_uniform()) * (adc.short_uniform() < 0.5 ? -1.0 : 1.0);
      amplitude = 256.0 / 6.0 * (1.5 + 2.0 * adc.short_uniform());
      adc.short_band(band, band % 2 == 1, short_masks[band], 1 + 29 * band, short_if_hz[band], doppler,
                     short_rf_hz[band], amplitude, 510.0 * adc.short_uniform());
      $display("tb_top: band %0d code of %0d chips, %0.1f Hz from the centre, amplitude %0.1f", band,
               adc.short_chips[band], doppler, amplitude);
    end

    // The first half of the channels start from their detections, and the
    // others never pass the threshold, so they are searched again and again.
    for (int c = 0; c < short_channels; c++)
      short_channel(c, c % 4, (c < short_channels / 2) ? 32'd1190789 : 32'hFFFF_FFFF);
    for (int c = 0; c < short_channels; c++) begin
      if (loop_model != null)
        for (int k = 0; k < 16; k++) adm_loop_table_write(loop_model, c, k, table_words[c][k]);
      values = {};
      for (int k = 1; k < 16; k++) values.push_back(table_words[c][k]);
      host.write_words(16'h5000 + 16'(64 * c) + 16'd1, values, status);
      if (status != 0) fail($sformatf("channel table %0d: status %0d", c, status));
      write_register(16'h5000 + 16'(64 * c), table_words[c][0]);
    end
  endtask

  // leaf samples
  always @(posedge dut.clk_core)
    if (!dut.rst_core_n) begin
      leaf_seen = '{0, 0, 0, 0};
      job_running = '{0, 0, 0, 0};
    end else if (short_codes)
      for (int s = 0; s < 4; s++)
        if (dut.srch_sample_en[s]) begin
          longint unsigned now, tag;
          logic [15:0] word;
          now = dut.count_now;
          tag = now - longint'(16'(now[15:0] - dut.srch_sample_tag[16 * s +: 16]));
          word = dut.srch_sample_word[16 * s +: 16];
          if (leaf_seen[s] && tag != leaf_last[s] + 1)
            fail($sformatf("leaf %0d: tag %0d follows %0d", s, tag, leaf_last[s]));
          if (capture_tags[tag % CAPTURE_SLOTS] == tag && capture_words[tag % CAPTURE_SLOTS] != word)
            fail($sformatf("leaf %0d: word of tag %0d is %04x, capture word %04x", s, tag, word,
                           capture_words[tag % CAPTURE_SLOTS]));
          leaf_last[s] = tag;
          leaf_seen[s] = 1'b1;
          leaf_samples++;
        end

  // Snapshot writes, read inside each searcher because the snapshot RAM has
  // no port. The tag is the searcher's own, extended as the searcher section
  // states.
  for (genvar u = 0; u < 4; u++) begin : snapshot_check
    always @(posedge dut.clk_core)
      if (short_codes && dut.rst_core_n && dut.search.unit[u].searcher.snap_we) begin
        longint unsigned count, tag;
        logic [3:0] want;
        count = dut.search.unit[u].searcher.tag_count;
        tag = count - longint'(16'(count[15:0] - dut.search.unit[u].searcher.tag_low)) +
              longint'(dut.search.unit[u].searcher.snap_waddr);
        want = capture_words[tag % CAPTURE_SLOTS][4 * dut.search.unit[u].searcher.band_q +: 4];
        if (capture_tags[tag % CAPTURE_SLOTS] != tag || want != dut.search.unit[u].searcher.snap_wdata)
          fail($sformatf("searcher %0d: snapshot word %0d (tag %0d) is %0d, capture %0d", u,
                         dut.search.unit[u].searcher.snap_waddr, tag,
                         dut.search.unit[u].searcher.snap_wdata, want));
        snapshot_words++;
      end
  end

  // job fields from the channel table (sequencer section)
  function automatic void table_job(input int channel, output int unsigned job[17]);
    int unsigned w[16];
    longint centre = 0;
    int unsigned pairs;
    for (int k = 0; k < 16; k++) w[k] = table_words[channel][k];
    if (dut.sw_to_tcxo && dut.delta_valid)
      centre = (longint'($signed(dut.delta)) * longint'({32'd0, w[13]})) >>> 32;
    pairs = w[14] & 63;
    if (dut.sw_to_tcxo && !dut.delta_valid) pairs = pairs + ((w[14] >> 6) & 63);
    if (pairs > 63) pairs = 63;
    job = '{channel, (w[0] >> 1) & 3, (w[0] >> 3) & 1, w[1] & 27'h7FF_FFFF, w[2] & 27'h7FF_FFFF,
            w[3] & 27'h7FF_FFFF, w[4] & 27'h7FF_FFFF, w[5] & 27'h7FF_FFFF, w[6] & 27'h7FF_FFFF,
            w[7] & 7, w[7] >> 16, 32'(w[11] + 32'((longint'({32'd0, w[12]}) * centre) >>> 40)),
            32'(w[10] + 32'(centre)), 53687, pairs, w[14] >> 16, w[15]};
  endfunction

  // A job goes to the lowest searcher that is free.
  always @(posedge dut.clk_core)
    if (short_codes && dut.rst_core_n && dut.job_valid && dut.job_ready) begin
      int unsigned job[17], want[17];
      int s;
      s = -1;
      for (int k = 3; k >= 0; k--)
        if (!dut.search_busy[k]) s = k;
      job = '{dut.job_channel, dut.job_band, dut.job_weak, dut.job_lfsr1_init, dut.job_lfsr1_mask,
              dut.job_lfsr2_init, dut.job_lfsr2_mask, dut.job_lfsr1_len, dut.job_lfsr2_len,
              dut.job_code_mode, dut.job_code_len, dut.job_code_freq, dut.job_carrier_centre,
              dut.job_bin_step, dut.job_bin_pairs, dut.job_dwells, dut.job_threshold};
      table_job(int'(dut.job_channel), want);
      for (int k = 0; k < 17; k++)
        if (job[k] != want[k])
          fail($sformatf("job of channel %0d, field %0d: %0d, channel words give %0d", dut.job_channel,
                         k, job[k], want[k]));
      if (s < 0) fail("job taken while every searcher is busy");
      else begin
        job_fields[s] = job;
        job_count_at[s] = dut.count_now;
        job_running[s] = 1'b1;
      end
    end

  always @(posedge dut.clk_core)
    if (short_codes && dut.rst_core_n && dut.res_valid && dut.res_ready) check_search();

  task automatic check_search();
    int unsigned got[10], want[10], job[17];
    int s = int'(dut.res_searcher);
    longint unsigned tag = dut.res_tag;
    chandle search;
    bit differs = 1'b0;
    got = '{dut.res_channel, dut.res_found, dut.res_searcher, dut.res_tag[31:0], dut.res_tag[47:32],
            dut.res_code_phase, dut.res_carrier, {24'd0, dut.res_bin}, dut.res_peak, dut.res_noise};
    if (!job_running[s]) begin
      fail($sformatf("result of searcher %0d without a job", s));
      return;
    end
    job_running[s] = 1'b0;
    searches++;
    job = job_fields[s];
    if (got[0] != job[0]) fail($sformatf("result of channel %0d for a job of channel %0d", got[0], job[0]));
    if (tag + 4 < job_count_at[s] || tag > job_count_at[s] + 72)
      fail($sformatf("searcher %0d: snapshot at %0d for a job taken at count %0d", s, tag, job_count_at[s]));

    if (plant_search) job[12] = job[12] + 53687 / 4;  // planted fault
    search = adm_search_create();
    void'(adm_search_job(search, s, tag, job));
    for (longint unsigned t = tag; t < tag + 40000; t++) begin
      if (capture_tags[t % CAPTURE_SLOTS] != t) begin
        fail($sformatf("searcher %0d: capture word of tag %0d gone", s, t));
        break;
      end
      adm_search_sample(search, t, 32'(capture_words[t % CAPTURE_SLOTS]));
    end
    if (adm_search_pop_result(search, want) == 0) fail("the model gave no search result");
    else for (int k = 0; k < 10; k++) if (got[k] != want[k]) differs = 1'b1;
    adm_search_destroy(search);
    if (differs) begin
      search_errors++;
      fail($sformatf("search %0d of channel %0d at %0d: rtl found %0d, phase %0d, bin %0d, peak %0d, noise %0d, model %0d, %0d, %0d, %0d, %0d",
                     searches, got[0], tag, got[1], got[5], $signed(8'(got[7])), got[8], got[9], want[1],
                     want[5], $signed(8'(want[7])), want[8], want[9]));
    end
    if (got[1] != 0) begin
      found_count++;
      detection_seen[got[0]] = 1'b1;
      detection_tag[got[0]] = tag;
      detection_phase[got[0]] = got[5];
      detection_carrier[got[0]] = got[6];
    end
  endtask

  // A start must be the first sample at or after the prompt tap's lead
  // before a code period start of the last detection (sequencer section).
  function automatic void check_detection_start(input int channel, input logic [15:0] tag16);
    longint unsigned now = dut.count_now;
    longint unsigned start = now + longint'(16'(tag16 - now[15:0]));
    int unsigned w[16];
    int unsigned code;
    longint n, half_chips, phase, periods;
    for (int k = 0; k < 16; k++) w[k] = table_words[channel][k];
    detection_starts++;
    if (!detection_seen[channel]) begin
      fail($sformatf("start of channel %0d without a detection", channel));
      return;
    end
    code = 32'(w[11] + 32'((longint'({32'd0, w[12]}) *
                            longint'($signed(32'(detection_carrier[channel] - w[10])))) >>> 40));
    n = longint'(start - detection_tag[channel]);
    half_chips = (n * longint'({32'd0, code})) >>> 32;
    phase = n * longint'({32'd0, code}) - (half_chips <<< 32);
    periods = half_chips + longint'((w[8] >> 8) & 15) - longint'(detection_phase[channel]);
    if (start_words[channel][0] != detection_carrier[channel] || start_words[channel][1] != code ||
        start_words[channel][4] != 32'(phase) || periods < 0 || periods % (2 * (w[7] >> 16)) != 0)
      fail($sformatf("start of channel %0d at %0d: carrier %0d, code %0d, phase %0d, from a detection at %0d, phase %0d, carrier %0d",
                     channel, start, start_words[channel][0], start_words[channel][1],
                     start_words[channel][4], detection_tag[channel], detection_phase[channel],
                     detection_carrier[channel]));
  endfunction

  // ------------------------------------------------------------ sequence

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // a wait that never ends is a failure, not a hang
  initial begin
    #(1.0e6);
    forever begin
      #(1.0e6);
      $display("tb_top: %0.0f ms, %0d samples, %0d dumps, %0d status words", $realtime / 1.0e6,
               samples_checked, dumps_checked, statuses.size());
      $fflush();
      if ($realtime > (real'(run_ms) + 2.0) * 1.0e6) $fatal(1, "tb_top: FAIL, time-out");
    end
  end

  string scenario = "tests/cases/tb_top_short.txt";
  int    run_ms = 16;
  int    resets = 4;
  bit    long_run = 1'b0;
  bit    burst_run = 1'b0;
  real   stall_us = 1500.0;
  real   stall_armed = 0.0;

  initial begin
    int unsigned value, pps_lo, pps_hi, live_drops, record_drops, monitor_records;
    int          live_total;
    longint unsigned pps_expected;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("ms=%d", run_ms));
    void'($value$plusargs("resets=%d", resets));
    long_run = $test$plusargs("long");
    burst_run = $test$plusargs("burst");
    void'($value$plusargs("stall_us=%f", stall_us));
    if (long_run || burst_run) resets = 0;
    adc.open(scenario);
    short_codes = $test$plusargs("short_codes");
    plant_search = $test$plusargs("plant_search");
    void'($value$plusargs("short_channels=%d", short_channels));
    $display("tb_top: scenario %s, %0d ms", scenario, run_ms);

    // power-on and the first samples
    wait (dut.rst_core_n && dut.rst_mem_n && dut.rst_usb_n);
    #(20000.0);
    write_register(16'h0100, 1);

    // PPS between two clk_core edges, latched as the last sample before it
    @(posedge dut.clk_core);
    #(3.0);
    fork pps.pulse_at($realtime); join_none
    #(0.001);
    pps_expected = adc.conversions - 1;
    #(2000.0);
    read_register(16'h4004, pps_lo);
    read_register(16'h4005, pps_hi);
    if ({pps_hi[15:0], pps_lo} != (wrong ? pps_expected + 1 : pps_expected))
      fail($sformatf("PPS tag %0d, the last sample before the edge is %0d", {pps_hi[15:0], pps_lo},
                     pps_expected));
    else
      $display("tb_top: PPS latched tag %0d", {pps_hi[15:0], pps_lo});

    // The reference monitor needs 1.78 s to qualify δ, far beyond these runs,
    // so the search stays at zero Doppler. The scenarios give their clocks no
    // offset, which puts the satellites there as well.
    // The long run starts the detectors at once (sync at start), so lock can
    // come within its length, and adds GPS L2 linked to the L1 channel. The
    // signals carry no data, so sync at start stands in for bit
    // synchronization. The hand-over takes the L1 start for a bit edge, so
    // the scenario puts that start on a 20 ms edge of GPS time.
    // Without it the CM code starts whole milliseconds off and never correlates.
    if (short_codes) short_setup();
    else setup_channel(0, 0, 0, 1, 9.42e6, 1575.42e6, 20, long_run ? 32'h1000 : 32'h0);
    if (!burst_run && !short_codes)
      setup_channel(2, 1, 1, 0, 10.0e6 - 3 * 0.5625e6, 1602.0e6 - 3 * 0.5625e6, 10,
                    long_run ? 32'h1000 : 32'h0);
    if (long_run) setup_channel(1, 2, 2, 0, 9.60e6, 1227.60e6, 20, 32'h1010);

    // The burst run puts all 48 channels on the GPS satellite. Every start
    // then falls on one of its code period starts, so all 48 epochs end
    // within a few samples of each other.
    if (burst_run)
      for (int c = 1; c < 48; c++) setup_channel(c, 0, 0, 1, 9.42e6, 1575.42e6, 20, 32'h0);

    // A recording ends before the clk_core resets. Device 1 stalls on a
    // frame write 1 ms in, and device 0 takes the frames meanwhile. Runs
    // shorter than 10 ms record nothing.
    if (!long_run && !burst_run && !short_codes && run_ms >= 10) begin
      recording_start();
      #(1.0e6);
      emmc1.stall_next_write(stall_us);
      stall_armed = $realtime;
      wait_until(real'(run_ms - resets - 4) * 1.0e6);
      wait_until(stall_armed + stall_us * 1000.0 + 1.0e6);
      recording_stop();
      if (emmc1.fault_stall_ns != 0.0) fail("device 1 never took its stall");
      recording_check();
    end

    // clk_core resets from the host, each one clk_core cycle later in its
    // millisecond than the one before
    wait_until(real'(run_ms - resets - 1) * 1.0e6);
    read_register(16'h6132, value);

    // Every record that the monitor wrote reached the USB port or was counted
    // as dropped on its way, apart from the few still in flight. This is taken
    // before the clk_core resets, which clear the monitor's count.
    read_register(16'h700B, monitor_records);
    // The recording unit restarts its count at every start, so the bench
    // count from power-up stands in for it.
    read_register(16'h1007, record_drops);
    if (recorded) record_drops = int'(live_refused);
    read_register(16'h0102, live_drops);
    live_total = live_channel_records + live_band_records + live_event_records;
    for (int i = 0; i < resets; i++) begin
      wait_until(real'(run_ms - resets + i) * 1.0e6 + 12.5 * i);
      write_register(16'h0106, 1);
    end
    wait_until(real'(run_ms) * 1.0e6);

    // results
    if (samples_checked < 1000) fail($sformatf("only %0d samples checked", samples_checked));
    if (stats_checked < 4) fail($sformatf("only %0d band statistics checked", stats_checked));
    for (int c = 0; c <= 2 && !short_codes; c += 2) begin
      if (first_dumps[c] == 0) fail($sformatf("channel %0d never started", c));
      if (state_reached[c][2] == 0) fail($sformatf("channel %0d never in pull-in", c));
    end
    if (loop_statuses_checked == 0 || loop_words_checked == 0)
      fail($sformatf("%0d status words and %0d word pairs against the model loop engine",
                     loop_statuses_checked, loop_words_checked));
    if (late_flags != 0 || dut.late_count != 0)
      fail($sformatf("%0d late flags, late_count %0d", late_flags, dut.late_count));
    if (dut.overrun_count != 0) fail($sformatf("overrun_count %0d", dut.overrun_count));
    if (live_channel_records == 0) fail("no live channel record");
    if (live_total + int'(live_drops + record_drops) + 16 < int'(monitor_records) ||
        live_total + int'(live_drops + record_drops) > int'(monitor_records) + 16)
      fail($sformatf("%0d live records and %0d + %0d drops for %0d records written", live_total,
                     record_drops, live_drops, monitor_records));
    if (long_run) begin
      if (state_reached[0][3] == 0) fail("GPS L1 channel 0 never in track");
      if (state_reached[2][3] == 0) fail("GLONASS L1 channel 2 never in track");
      if (first_dumps[1] == 0) fail("GPS L2 channel 1 was never handed over");

      // Code lock shows that the hand-over found the CM code period.
      if (code_locked_dumps[1] == 0) fail("GPS L2 channel 1 never reached code lock");
      if (locked_dumps[0] == 0 || locked_dumps[2] == 0)
        fail($sformatf("carrier and code lock on %0d and %0d dumps of channels 0 and 2",
                       locked_dumps[0], locked_dumps[2]));
    end
    if (burst_run) begin
      longint unsigned tags[$];
      int widest = 0;
      foreach (statuses[i]) tags.push_back(statuses[i].tag);
      tags.sort();
      for (int i = 0, j = 0; i < tags.size(); i++) begin
        while (tags[i] - tags[j] > 128) j++;
        if (i - j + 1 > widest) widest = i - j + 1;
      end
      $display("tb_top: at most %0d dumps within 128 samples, longest loop busy %0d cycles", widest,
               busy_longest);
      if (widest < 48) fail($sformatf("only %0d dumps end together", widest));
      if (busy_longest > 68000) fail($sformatf("loop busy for %0d cycles", busy_longest));
    end
    if (core_resets != resets) fail($sformatf("%0d clk_core resets seen, %0d made", core_resets, resets));
    if (resets >= 2 && (release_phase[0] == 0 || release_phase[1] == 0))
      fail($sformatf("clk_core resets ended %0d times on phase 0 and %0d times on phase 1",
                     release_phase[0], release_phase[1]));
    if (live_band_records == 0) fail("no live band record");
    if (adc.errors != 0 || host.errors != 0 || sdram.errors != 0 || emmc0.errors != 0 ||
        emmc1.errors != 0 || flash.errors != 0)
      fail($sformatf("model errors: adc %0d host %0d sdram %0d emmc %0d %0d flash %0d", adc.errors,
                     host.errors, sdram.errors, emmc0.errors, emmc1.errors, flash.errors));

    if (short_codes) begin
      if (searches < 8 || found_count < 4 || detection_starts < 4 || snapshot_words == 0)
        fail($sformatf("%0d searches, %0d detections, %0d starts, %0d snapshot words", searches,
                       found_count, detection_starts, snapshot_words));
      $display("tb_top: %0d searches with short codes against the model, %0d differ, %0d detections, %0d starts from them, %0d leaf samples, %0d snapshot words",
               searches, search_errors, found_count, detection_starts, leaf_samples, snapshot_words);
    end
    $display("tb_top: %0d samples and %0d band statistics against the model", samples_checked,
             stats_checked);
    $display("tb_top: %0d dumps against the model, %0d starts, %0d status words", dumps_checked,
             starts_seen, statuses.size());
    $display("tb_top: %0d status words and %0d carrier and code word pairs against the model loop engine",
             loop_statuses_checked, loop_words_checked);
    $display("tb_top: dumps per state (idle, search, pull-in, track, lost): channel 0 %p, channel 1 %p, channel 2 %p",
             state_reached[0], state_reached[1], state_reached[2]);
    $display("tb_top: locked dumps: channel 0 %0d, channel 1 %0d, channel 2 %0d", locked_dumps[0],
             locked_dumps[1], locked_dumps[2]);
    $display("tb_top: code-locked dumps: channel 0 %0d, channel 1 %0d, channel 2 %0d", code_locked_dumps[0],
             code_locked_dumps[1], code_locked_dumps[2]);
    foreach (snapshot_to_start[c])
      if (snapshot_to_start[c] != 0)
        $display("tb_top: channel %0d started %0d samples (%0.1f wraps of the 16-bit tag) after its snapshot",
                 c, snapshot_to_start[c], real'(snapshot_to_start[c]) / 65536.0);
    $display("tb_top: live records %0d channel, %0d band, %0d event; before the resets %0d of %0d records written reached the port, %0d + %0d dropped",
             live_channel_records, live_band_records, live_event_records, live_total,
             monitor_records, record_drops, live_drops);
    $display("tb_top: longest loop busy %0d cycles (register 0x6132 reads %0d)", busy_longest, value);
    $display("tb_top: %0d clk_core resets, ending %0d times on phase 0 and %0d on phase 1", core_resets,
             release_phase[0], release_phase[1]);
    if (errors != 0) $fatal(1, "tb_top: FAIL, %0d errors", errors);
    $display("tb_top: PASS");
    $finish;
  end
endmodule
