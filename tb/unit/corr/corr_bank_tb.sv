// Correlator bank against the bit-exact model, dump for dump
`timescale 1ns/1ps
module corr_bank_tb;
  import gnss_pkg::*;
  `include "adm_model_dpi.svh"

  // The first tag sits 65,536 below 2^33, so dump tags cross a 32-bit word
  // boundary. Channel 0 restarts at 2^33 + 100,000, whose dump is collected
  // about 40,000 samples later, where a window of ±32,768 would pick the tag
  // 65,536 ahead.
  localparam longint unsigned FIRST_TAG   = 64'h0001_FFFF_0000;
  localparam longint unsigned EXAMPLE_TAG = 64'h0002_0000_0000 + 100000;
  localparam int unsigned COUNT_LEAD   = 6;
  localparam int unsigned GPS_CODE     = 219687577;
  localparam int unsigned GLO_CODE     = 109736414;
  localparam int unsigned PHASE1_PSI   = 32'h4000_0000;
  localparam int unsigned CM_INIT      = 'o742417664;
  localparam int          COLLECT_LIMIT = 3873 + 3;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        sample_en = 1'b0;
  logic [15:0] sample_word = '0;
  logic [15:0] sample_tag = '0;
  logic [47:0] count_now = '0;
  logic        lc_valid = 1'b0;
  logic [4:0]  lc_lane = '0;
  logic        lc_ctx = 1'b0;
  logic [3:0]  lc_addr = '0;
  logic [31:0] lc_data = '0;
  logic [3:0]  srch_sample_en;
  logic [63:0] srch_sample_word, srch_sample_tag;
  logic        dump_valid, dump_first, dump_last;
  logic [31:0] dump_data;
  logic        dump_ready = 1'b1;
  logic [15:0] late_count, overrun_count;

  always #6.25 clk_core = ~clk_core;

  corr_bank dut (
    .clk_core, .rst_core_n, .sample_en, .sample_word, .sample_tag, .count_now,
    .lc_valid, .lc_lane, .lc_ctx, .lc_addr, .lc_data,
    .srch_sample_en, .srch_sample_word, .srch_sample_tag,
    .dump_valid, .dump_data, .dump_first, .dump_last, .dump_ready,
    .late_count, .overrun_count
  );

  typedef struct {
    longint unsigned tag;
    bit              slot_b;
    int              channel;
    int              addr;
    int unsigned     data;
  } command_t;

  // general commands go out in order once their tag allows; directed ones
  // must leave in exactly the named slot
  command_t general[$];
  command_t directed[$];

  chandle scenario, capture, lanes;
  bit     wrong;
  bit     edge_commands;
  bit     short_loop;
  int     wrong_channel = 9;
  int     errors = 0;
  longint unsigned cycle = 0;
  longint unsigned current_tag;
  longint unsigned drive_cycle[longint unsigned];
  longint unsigned epoch_start[16];
  bit     stall = 1'b0;

  int unsigned code_regs[48][7];
  int unsigned channel_carrier[48];

  int     dumps_checked = 0;
  int     late_seen = 0;
  int     group_count[16];
  int     group_last_channel[16];
  int     group_latency[16];
  int     restart_dumps = 0;
  int     quick_restarts = 0;
  int     interleaved_dumps = 0;
  int     period_flags = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at tag %0d: %s", current_tag, message);
  endtask

  function automatic int unsigned if_word(input real hz);
    return int'(longint'(hz / 40.0e6 * 4294967296.0 + 0.5));
  endfunction

  // first sample of epoch e of a context started at tag start with code
  // phase psi and a fixed code word
  function automatic longint unsigned epoch_first(input longint unsigned start,
                                                  input int unsigned psi, input int unsigned word,
                                                  input int chips, input int e);
    longint unsigned need = longint'(2 * chips * e) << 32;
    if (e == 0) return start;
    return start + (need - longint'(psi) + longint'(word) - 1) / longint'(word);
  endfunction

  // directed commands must be pushed in tag and slot order
  function automatic void push(input bit is_directed, input longint unsigned tag, input bit slot_b,
                               input int channel, input int addr, input int unsigned data);
    command_t command;
    command.tag = tag;
    command.slot_b = slot_b;
    command.channel = channel;
    command.addr = addr;
    command.data = data;
    if (is_directed) directed.push_back(command);
    else general.push_back(command);
  endfunction

  function automatic void configure(input longint unsigned after, input int channel, input int kind,
                                    input int band, input int unsigned code_word, input int unsigned psi,
                                    input int unsigned phi, input longint unsigned start,
                                    input bit phase1_epoch);
    int unsigned regs[7];
    case (kind)
      0: void'(adm_code_gps_ca(channel / 4 + 1, regs));
      1: void'(adm_code_glonass(regs));
      default: void'(adm_code_gps_l2cm(CM_INIT, regs));
    endcase
    if (phase1_epoch)
      regs[6] = {16'd1023, regs[6][15:0]};
    for (int k = 0; k < 7; k++)
      push(0, after, 0, channel, 5 + k, regs[k]);
    push(0, after, 0, channel, LC_CARRIER_FREQ, channel_carrier[channel]);
    push(0, after, 0, channel, LC_CODE_FREQ, code_word);
    push(0, after, 0, channel, LC_CARRIER_PHASE, phi);
    push(0, after, 0, channel, LC_CODE_PHASE, psi);
    push(0, after, 0, channel, LC_TAPS, 32'h0A24_3210);
    push(0, after, 0, channel, LC_NOISE_BAND, {22'd0, 2'(band), 8'h60});
    push(0, after, 0, channel, LC_START, {16'd0, start[15:0]});
  endfunction

  // commands that leave in this slot, applied to the sample with next_tag
  task automatic issue(input longint unsigned next_tag, input bit slot_b);
    command_t command;
    bit       send = 1'b0;
    int unsigned model_data;
    if (directed.size() != 0 && directed[0].tag < next_tag) begin
      fail($sformatf("directed command for tag %0d missed its slot", directed[0].tag));
      void'(directed.pop_front());
    end
    if (directed.size() != 0 && directed[0].tag == next_tag && directed[0].slot_b == slot_b) begin
      command = directed.pop_front();
      send = 1'b1;
    end else if (general.size() != 0 && general[0].tag <= next_tag) begin
      command = general.pop_front();
      send = 1'b1;
    end
    lc_valid <= send;
    if (send) begin
      lc_lane <= 5'(command.channel / 2);
      lc_ctx <= 1'(command.channel % 2);
      lc_addr <= 4'(command.addr);
      lc_data <= command.data;
      model_data = command.data;
      if (wrong && command.channel == wrong_channel && command.addr == LC_CODE_PHASE)
        model_data = model_data + 1;
      // The lane checks a commit's target a cycle after its command register,
      // so a commit for context 0 in the cycle before an enable counts from
      // the sample after that enable.
      adm_lanes_command(lanes, (command.addr == LC_COMMIT && command.channel % 2 == 0 && slot_b) ?
                        next_tag + 1 : next_tag, command.channel / 2, command.channel % 2, command.addr,
                        model_data);
    end
  endtask

  // dumps leaving the bank
  int unsigned got[21];
  int          word_index = 0;
  longint unsigned dump_tag;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    dump_ready <= stall ? ($urandom_range(3) != 0) : 1'b1;
    if (rst_core_n && dump_valid && dump_ready) begin
      if (dump_first != (word_index == 0)) fail("dump_first out of place");
      if (dump_last != (word_index == 20)) fail("dump_last out of place");
      got[word_index] = dump_data;
      word_index = word_index + 1;
      if (word_index == 21) begin
        word_index = 0;
        check_dump();
      end
    end
  end

  task automatic check_dump();
    int unsigned want[21];
    int channel = int'(got[1][21:16]);
    int epoch = int'(got[1][31:24]);
    dump_tag = {got[1][15:0], got[0]};
    if (adm_lanes_pop_dump(lanes, want) == 0) begin
      fail($sformatf("dump of channel %0d tag %0d has no model dump", channel, dump_tag));
      return;
    end
    for (int k = 0; k < 21; k++)
      if (got[k] !== want[k])
        fail($sformatf("channel %0d epoch %0d tag %0d word %0d: rtl %08x model %08x",
                       channel, epoch, dump_tag, k, got[k], want[k]));
    dumps_checked++;
    if (got[2][0]) late_seen++;
    if (short_loop) begin
      short_dump(channel);
      return;
    end
    if (got[2][2]) period_flags++;
    if (channel % 4 == 2) interleaved_dumps++;
    if (dump_tag == EXAMPLE_TAG) restart_dumps++;
    if (dump_tag >= epoch_start[7] + 36 && dump_tag <= epoch_start[7] + 51 && got[2][1])
      quick_restarts++;
    if (channel == 45 && got[2][1] && dump_tag != epoch_start[0])
      fail("start sent to a running context was taken");

    // groups of phase 1, all contexts ending on one sample
    for (int e = 0; e < 4; e++)
      if (dump_tag == epoch_start[e]) begin
        if (group_count[e] != 0 && channel <= group_last_channel[e])
          fail($sformatf("channel %0d after channel %0d in one group", channel,
                         group_last_channel[e]));
        group_last_channel[e] = channel;
        group_count[e]++;
        if (group_count[e] == 48)
          group_latency[e] = int'(cycle - drive_cycle[epoch_start[e + 1]]);
      end

    // loop-like updates, k+2 commits on every dump
    if (channel >= 2 && channel <= 5 && dump_tag >= epoch_start[3]) begin
      push(0, 0, 0, channel, LC_CARRIER_FREQ, got[19] + 32'h0001_0000 * 32'(epoch % 3));
      push(0, 0, 0, channel, LC_CODE_FREQ, got[20] + ((epoch % 2) != 0 ? 32'd4000 : -32'd2500));
      push(0, 0, 0, channel, LC_COMMIT, 32'(epoch + 2) & 32'hff);
    end
  endtask

  // ------------------------------------------------------------ short codes in closed loop

  // Codes of 255 chips at a code word near 2^28 (+short_loop). A half-chip is
  // then 16 samples, so the carries of the code NCO fall close to sample edges
  // and a code phase a few million LSB off moves a dump tag by one sample.
  // The model's loop engine closes the loop over the bank's own dumps, and its
  // lane commands go to the bank and to the lanes model alike, so every dump
  // (tag, sums, phases and both words in effect) is held against the lanes
  // model through 30 epochs of tracking (+short_epochs=N). Eight strong satellites, two per
  // band, are tracked by 32 channels: eight lanes with one context running
  // (context 1 in four of them) and twelve lanes with both, half of them on
  // random taps. Each dump's commands leave up to 5,000 samples after it, as
  // the engine's would behind other dumps.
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

  `include "corr/short_code_signal.svh"

  localparam int unsigned SHORT_RATE   = 32'h1000_0000;
  localparam real         SHORT_RF_HZ  = 1575.42e6;

  chandle          loop_model;
  int              short_epochs = 30;
  int              short_channels[$];
  longint unsigned short_start_at[48], short_start_tag[48];
  int unsigned     short_start_carrier[48], short_start_code[48], short_start_phase[48];
  int unsigned     short_taps_of[48];
  int              short_dumps[48] = '{default: 0};
  real             band_if_hz[4] = '{9.42e6, 8.3125e6, 9.60e6, 8.6875e6};

  // Commands wait in tag order, so that each dump's answer can leave after
  // a delay of its own, as the engine's would behind other dumps.
  function automatic void take_loop_commands(input longint unsigned at);
    int lane, ctx, addr;
    int unsigned data;
    while (adm_loop_pop_command(loop_model, lane, ctx, addr, data) != 0) begin
      command_t command = '{at, 1'b0, 2 * lane + ctx, addr, data};
      int k = general.size();
      while (k > 0 && general[k - 1].tag > at) k--;
      general.insert(k, command);
    end
  endfunction

  // The start that a detection of satellite i would give, with a code error
  // of up to a quarter chip and a carrier error of up to 150 Hz. The channel
  // starts t half-chips before a code period of its satellite, t being its
  // prompt tap, as the sequencer places the prompt, and its code word follows
  // the carrier by the code aiding of the channel table.
  function automatic void short_plan(input int c, input int i, input longint unsigned after);
    real rate = short_satellites[i].half_chips_per_sample;
    real target = 510.0 - real'(short_taps_of[c][11:8]) + (short_uniform() - 0.5);
    real ahead = target - short_half_chip(i, after);
    longint unsigned n;
    real frac;
    int unsigned aid = int'(longint'(2.5e6 / SHORT_RF_HZ * 1099511627776.0));
    int          doppler_word;
    ahead = ahead - 510.0 * $floor(ahead / 510.0);
    n = longint'($ceil(ahead / rate));
    frac = short_half_chip(i, after + n) - target;
    frac = frac - 510.0 * $floor(frac / 510.0 + 0.5);
    if (frac < 0.0) frac = 0.0;
    short_start_at[c] = after - 3000;
    short_start_tag[c] = after + n;
    short_start_phase[c] = int'(longint'(frac * 4294967296.0));
    short_start_carrier[c] = if_word(short_satellites[i].carrier_hz + 300.0 * (short_uniform() - 0.5));

    // The two channels of satellite 0 in the first lanes start with a code word
    // of exactly 2^28 and a code phase of 0, so that every carry of their first
    // epochs falls exactly on a sample.
    if (i == 0 && c < 16) begin
      short_start_carrier[c] = if_word(band_if_hz[short_satellites[i].band]);
      short_start_phase[c] = 0;
    end
    doppler_word = int'(short_start_carrier[c] - if_word(band_if_hz[short_satellites[i].band]));
    short_start_code[c] = SHORT_RATE + int'((longint'(aid) * longint'(doppler_word)) >>> 40);
  endfunction

  function automatic void short_table(input int c, input int i);
    int unsigned words[16];
    int unsigned code[7];
    short_code_words(i, code);
    words[0] = 32'h14A4_8801 | (32'(short_satellites[i].band) << 1);
    for (int k = 0; k < 7; k++) words[1 + k] = code[k];
    words[8] = short_taps_of[c];
    words[9] = 32'h60;
    words[10] = if_word(band_if_hz[short_satellites[i].band]);
    words[11] = SHORT_RATE;
    words[12] = int'(longint'(2.5e6 / SHORT_RF_HZ * 1099511627776.0));
    words[13] = int'(longint'(SHORT_RF_HZ / 40.0e6 * 16777216.0));
    words[14] = 32'h0001_0001;
    words[15] = 32'd1190789;
    for (int k = 0; k < 16; k++) adm_loop_table_write(loop_model, c, k, words[k]);
  endfunction

  function automatic void short_dump(input int channel);
    int unsigned status[4];
    longint unsigned at = current_tag + longint'($urandom_range(5000));
    short_dumps[channel]++;
    void'(adm_loop_dump(loop_model, got, at, status));
    take_loop_commands(at);
  endfunction

  task automatic short_loop_run();
    int unsigned masks[8] = '{32'h8E, 32'hB8, 32'hD4, 32'hF3, 32'h95, 32'hE1, 32'hA6, 32'hC6};
    longint unsigned last_start = 0;
    longint unsigned end_tag;
    int unsigned sample;
    int started = 0;

    short_origin = FIRST_TAG;
    short_seed();
    void'($value$plusargs("short_epochs=%d", short_epochs));
    for (int i = 0; i < 8; i++) begin
      automatic real doppler = 4000.0 * (short_uniform() - 0.5);
      automatic real amplitude = 1.5 + 2.0 * short_uniform();
      if (i == 0) doppler = 30.0;  // near the centre, for the starts at exactly 2^28
      void'(short_add(i % 4, 1'b0, masks[i], 3 + 31 * i, band_if_hz[i % 4], doppler, SHORT_RF_HZ,
                      amplitude, 510.0 * short_uniform()));
    end
    for (int lane = 0; lane < 8; lane++) short_channels.push_back(2 * lane + int'(lane < 4));
    for (int c = 16; c < 40; c++) short_channels.push_back(c);
    wrong_channel = short_channels[0];

    loop_model = adm_loop_create();
    foreach (short_channels[k]) begin
      automatic int c = short_channels[k];
      automatic int i = k % 8;
      short_taps_of[c] = short_taps(k >= 16);
      short_table(c, i);
      short_plan(c, i, FIRST_TAG + 6000 + 64 * k);
      if (short_start_tag[c] > last_start) last_start = short_start_tag[c];
    end
    end_tag = last_start + longint'(short_epochs) * 8160 + 4000;

    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    for (current_tag = FIRST_TAG; current_tag < end_tag + 12000; current_tag++) begin
      foreach (short_channels[k]) begin
        automatic int c = short_channels[k];
        if (current_tag == short_start_at[c]) begin
          if (adm_loop_start(loop_model, c, current_tag, short_start_tag[c], short_start_carrier[c],
                             short_start_code[c], short_start_phase[c]) != 0)
            fail($sformatf("the model loop engine refused the start of channel %0d", c));
          take_loop_commands(current_tag);
          started++;
        end
      end
      if (current_tag == end_tag)
        foreach (short_channels[k]) push(0, 0, 0, short_channels[k], LC_STOP, 0);
      sample = short_word(current_tag);
      @(posedge clk_core);
      sample_en <= 1'b1;
      sample_word <= sample[15:0];
      sample_tag <= current_tag[15:0];
      count_now <= 48'(current_tag + COUNT_LEAD);
      drive_cycle[current_tag] = cycle;
      adm_lanes_sample(lanes, current_tag, sample);
      issue(current_tag + 1, 1'b0);
      @(posedge clk_core);
      sample_en <= 1'b0;
      issue(current_tag + 1, 1'b1);
    end
    repeat (20000) @(posedge clk_core);

    // closing checks
    begin
      int unsigned want[21];
      int left = 0;
      while (adm_lanes_pop_dump(lanes, want) != 0) left++;
      if (left != 0) fail($sformatf("%0d model dumps never left the bank", left));
    end
    if (general.size() != 0) fail("commands left unsent");
    foreach (short_channels[k])
      if (short_dumps[short_channels[k]] < short_epochs)
        fail($sformatf("channel %0d made %0d dumps", short_channels[k], short_dumps[short_channels[k]]));
    if (overrun_count != 0) fail($sformatf("overrun_count %0d", overrun_count));
    if (late_seen != 0) fail($sformatf("%0d late commits", late_seen));
    $display("corr_bank_tb: %0d channels on codes of 255 chips started, %0d dumps against the model in closed loop, %0d late",
             started, dumps_checked, late_seen);
    if (errors != 0) $fatal(1, "corr_bank_tb: FAIL, %0d errors", errors);
    $display("corr_bank_tb: PASS");
    $finish;
  endtask

  longint unsigned end_tag;
  int unsigned word;

  initial begin
    wrong = $test$plusargs("wrong");
    edge_commands = $test$plusargs("edge_commands");
    short_loop = $test$plusargs("short_loop");
    if (short_loop) begin
      lanes = adm_lanes_create(1);
      short_loop_run();
    end
    scenario = adm_scenario_open("tests/cases/tb_lanes.txt");
    if (scenario == null) $fatal(1, "scenario: %s", adm_last_error());
    capture = adm_capture_open(scenario, FIRST_TAG);
    lanes = adm_lanes_create(1);

    // carrier words by band, GLONASS at k = -3
    for (int c = 0; c < 48; c++)
      case (c % 4)
        0: channel_carrier[c] = if_word(9.42e6 + 25.0 * c);
        1: channel_carrier[c] = if_word(10.0e6 - 3 * 0.5625e6);
        2: channel_carrier[c] = if_word(9.60e6);
        default: channel_carrier[c] = if_word(10.0e6 - 3 * 0.4375e6);
      endcase

    // phase 1: every context on one code word and 1023-chip epochs
    epoch_start[0] = FIRST_TAG + 2000;
    for (int e = 1; e < 16; e++)
      epoch_start[e] = epoch_first(epoch_start[0], PHASE1_PSI, GPS_CODE, 1023, e);
    for (int c = 0; c < 48; c++)
      configure(0, c, (c % 2 == 1) ? 1 : ((c % 4 == 2) ? 2 : 0), c % 4, GPS_CODE, PHASE1_PSI,
                32'h0512_3457 * c, epoch_start[0], 1'b1);

    // Commits of both contexts in each of the six cycles from the enable of
    // the sample two before the first sample of their target epoch to the
    // cycle after that first sample's enable, channels 22 to 27 for epoch 2
    // and 28 to 33 for epoch 3.
    // Channels 34 and 35 have an on-time commit for epoch 4 and get new words
    // and a commit for epoch 5 in the last slots before epoch 4 begins, where
    // the apply of the first must not clear the second.
    if (edge_commands) begin
      int sweep_ctx[2][6] = '{'{0, 1, 0, 1, 1, 0}, '{1, 0, 1, 0, 0, 1}};
      for (int e = 2; e <= 3; e++)
        for (int o = 0; o < 6; o++) begin
          automatic int c = 22 + 6 * (e - 2) + 2 * (o / 2) + sweep_ctx[e - 2][o];
          push(0, epoch_start[e - 1] + 1000 + 4 * o, 0, c, LC_CARRIER_FREQ,
               channel_carrier[c] + 32'd7000 * o + 32'd100);
        end
      for (int c = 34; c <= 35; c++) begin
        push(0, epoch_start[3] + 2000 + c, 0, c, LC_CARRIER_FREQ, channel_carrier[c] + 32'd11000);
        push(0, epoch_start[3] + 2000 + c, 0, c, LC_COMMIT, 4);
      end
      for (int e = 2; e <= 3; e++)
        for (int o = 0; o < 6; o++) begin
          automatic int c = 22 + 6 * (e - 2) + 2 * (o / 2) + sweep_ctx[e - 2][o];
          push(1, epoch_start[e] + longint'(o / 2) - 1, 1'(o % 2), c, LC_COMMIT, e);
        end
      push(1, epoch_start[4] - 1, 0, 34, LC_CARRIER_FREQ, channel_carrier[34] + 32'd23000);
      push(1, epoch_start[4] - 1, 1, 35, LC_CARRIER_FREQ, channel_carrier[35] + 32'd23000);
      push(1, epoch_start[4], 1, 34, LC_COMMIT, 5);
      push(1, epoch_start[4] + 1, 0, 35, LC_COMMIT, 5);
      push(1, epoch_start[4] + 2, 0, 34, LC_CARRIER_FREQ, channel_carrier[34] + 32'd31000);
      push(1, epoch_start[4] + 2, 1, 35, LC_CARRIER_FREQ, channel_carrier[35] + 32'd31000);
    end

    // stopped and started again on the example tag
    push(0, EXAMPLE_TAG - 3000, 0, 0, LC_STOP, 0);
    push(0, EXAMPLE_TAG - 3000, 0, 0, LC_CARRIER_PHASE, 32'h7700_0000);
    push(0, EXAMPLE_TAG - 3000, 0, 0, LC_CODE_PHASE, 32'h1234_5678);
    push(0, EXAMPLE_TAG - 3000, 0, 0, LC_START, {16'd0, EXAMPLE_TAG[15:0]});

    // commits of epoch 5 around its first sample, on both slots
    for (int c = 6; c <= 11; c++) begin
      push(0, epoch_start[4] + 1000, 0, c, LC_CARRIER_FREQ, channel_carrier[c] + 32'd5000 * c);
      push(0, epoch_start[4] + 1000, 0, c, LC_CODE_FREQ, GPS_CODE + 32'd700 * c);
    end
    push(1, epoch_start[5] - 1, 0, 6, LC_COMMIT, 5);
    push(1, epoch_start[5], 0, 9, LC_COMMIT, 5);
    push(1, epoch_start[5], 1, 7, LC_COMMIT, 5);
    push(1, epoch_start[5] + 1, 0, 8, LC_COMMIT, 5);
    push(1, epoch_start[5] + 1, 1, 10, LC_COMMIT, 5);
    push(0, epoch_start[4] + 5000, 0, 11, LC_COMMIT, 3);

    // stops: mid-epoch, on the first sample of an epoch (13), one sample after
    // it (1), and on the last sample of an epoch (20) with a start three
    // samples after that epoch's end
    push(0, epoch_start[4] + 20000, 0, 12, LC_STOP, 0);
    push(1, epoch_start[6] - 1, 0, 20, LC_STOP, 0);
    push(1, epoch_start[6] - 1, 1, 20, LC_CARRIER_PHASE, 32'h2000_0000);
    push(1, epoch_start[6], 0, 13, LC_STOP, 0);
    push(1, epoch_start[6], 1, 20, LC_CODE_PHASE, PHASE1_PSI);
    push(1, epoch_start[6] + 1, 0, 20, LC_START, {16'd0, 16'(epoch_start[6] + 3)});
    push(1, epoch_start[6] + 1, 1, 1, LC_STOP, 0);

    // channel 12 back as GLONASS at its own rate
    channel_carrier[12] = if_word(10.0e6 - 3 * 0.5625e6);
    configure(epoch_start[5] + 1000, 12, 1, 1, GLO_CODE, 32'h0, 32'h1000_0000,
              epoch_start[5] + 3000, 1'b0);

    // channels 14 and 15 stopped and started again as GLONASS
    for (int c = 14; c <= 15; c++) begin
      push(0, epoch_start[6] + 2, 0, c, LC_STOP, 0);
      configure(epoch_start[6] + 2, c, 1, 2 * c - 27, GLO_CODE, 32'h8000_0000, 32'h0, epoch_start[6] + 10000, 1'b0);
    end

    // a phase write and a start sent to running contexts change nothing
    push(0, epoch_start[6] + 500, 0, 44, LC_CARRIER_PHASE, 32'h5555_0000);
    push(0, epoch_start[6] + 500, 0, 44, LC_CODE_PHASE, 32'h0123_0000);
    push(0, epoch_start[6] + 500, 0, 45, LC_START, {16'd0, 16'(epoch_start[6] + 4000)});

    // starts whose first half-chip step comes 1 to 7 samples after the start
    for (int c = 37; c <= 43; c++) begin
      push(0, epoch_start[6] + 2000, 0, c, LC_STOP, 0);
      push(0, epoch_start[6] + 2000, 0, c, LC_CODE_PHASE,
           32'(64'h1_0000_0000 - longint'(c - 36) * longint'(GPS_CODE) + 5));
      push(0, epoch_start[6] + 2000, 0, c, LC_CARRIER_PHASE, 32'h0400_0000 * c);
      push(0, epoch_start[6] + 2000, 0, c, LC_START, {16'd0, 16'(epoch_start[6] + 5000 + c)});
    end

    // sixteen stops right after the end of epoch 7 and starts 36 to 51
    // samples later, while the other contexts' dumps are being collected
    for (int c = 21; c <= 36; c++) begin
      push(0, epoch_start[7] + 2, 0, c, LC_STOP, 0);
      push(0, epoch_start[7] + 2, 0, c, LC_CARRIER_PHASE, 32'h3000_0000 + c);
      push(0, epoch_start[7] + 2, 0, c, LC_CODE_PHASE, PHASE1_PSI);
      push(0, epoch_start[7] + 2, 0, c, LC_START, {16'd0, 16'(epoch_start[7] + c + 15)});
    end

    // Commands on the bus in the enable cycle of the sample that ends an epoch
    // of a context 1: a stop there keeps that epoch's dump, and a commit for
    // the epoch that begins there is late.
    if (edge_commands) begin
      push(1, epoch_start[7] + 1, 0, 19, LC_STOP, 0);
      push(0, epoch_start[7] + 3000, 0, 47, LC_CARRIER_FREQ, channel_carrier[47] + 32'd9000);
      push(1, epoch_start[8] + 1, 0, 47, LC_COMMIT, 8);
    end

    // stop everything at the end, where the late commit above has its dump
    end_tag = epoch_start[edge_commands ? 10 : 9] + 5000;
    for (int c = 0; c < 48; c++)
      push(0, end_tag, 0, c, LC_STOP, 0);
    end_tag = end_tag + 8000;

    // reset, then one sample every second cycle
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    for (current_tag = FIRST_TAG; current_tag < end_tag; current_tag++) begin
      if (current_tag == epoch_start[4]) stall = 1'b1;
      word = int'(adm_capture_next(capture));
      if (int'(word) < 0) $fatal(1, "scenario ended at tag %0d", current_tag);
      @(posedge clk_core);
      sample_en <= 1'b1;
      sample_word <= word[15:0];
      sample_tag <= current_tag[15:0];
      count_now <= 48'(current_tag + COUNT_LEAD);
      drive_cycle[current_tag] = cycle;
      adm_lanes_sample(lanes, current_tag, word);
      issue(current_tag + 1, 1'b0);
      @(posedge clk_core);
      sample_en <= 1'b0;
      issue(current_tag + 1, 1'b1);
    end
    stall = 1'b0;
    repeat (20000) @(posedge clk_core);

    // closing checks
    begin
      int unsigned want[21];
      int left = 0;
      while (adm_lanes_pop_dump(lanes, want) != 0) begin
        left++;
        if (left <= 5)
          fail($sformatf("model dump of channel %0d tag %0d never left the bank",
                         int'(want[1][21:16]), {want[1][15:0], want[0]}));
      end
    end
    if (general.size() != 0 || directed.size() != 0) fail("commands left unsent");
    for (int e = 0; e < 3; e++) begin
      if (group_count[e] != 48) fail($sformatf("group %0d has %0d dumps", e, group_count[e]));
      else if (group_latency[e] > COLLECT_LIMIT)
        fail($sformatf("group %0d took %0d cycles", e, group_latency[e]));
    end
    if (late_seen != (edge_commands ? 9 : 3))
      fail($sformatf("%0d late flags, expected %0d", late_seen, edge_commands ? 9 : 3));
    if (int'(late_count) != late_seen) fail($sformatf("late_count %0d", late_count));
    if (overrun_count != 0) fail($sformatf("overrun_count %0d", overrun_count));
    if (restart_dumps != 1) fail("no dump from the restart on the example tag");
    if (quick_restarts != 16)
      fail($sformatf("%0d first dumps of the 16 starts after epoch 7", quick_restarts));

    $display("corr_bank_tb: %0d dumps compared, %0d interleaved, %0d with the period flag, %0d late",
             dumps_checked, interleaved_dumps, period_flags, late_seen);
    $display("corr_bank_tb: 48-dump groups left in %0d, %0d, %0d cycles (limit %0d)",
             group_latency[0], group_latency[1], group_latency[2], COLLECT_LIMIT);
    if (errors != 0) $fatal(1, "corr_bank_tb: FAIL, %0d errors", errors);
    $display("corr_bank_tb: PASS");
    $finish;
  end
endmodule
