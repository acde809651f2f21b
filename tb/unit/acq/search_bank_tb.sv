// Search bank against the bit-exact model, result for result
`timescale 1ns/1ps
module search_bank_tb;
  import gnss_pkg::*;
  `include "adm_model_dpi.svh"

  localparam longint unsigned FIRST_TAG  = 64'h0000_1234_5000;
  localparam int unsigned COUNT_LEAD     = 6;
  localparam int unsigned GPS_CODE       = 219687577;
  localparam int unsigned GLO_CODE       = 109736414;
  localparam int unsigned BIN_STEP       = 53687;
  localparam int unsigned STRONG_RATIO   = 1190789;
  localparam int unsigned WEAK_RATIO     = 6 << 16;
  localparam int          SETUP_SAMPLES  = 71;
  localparam int          JOBS           = 9;
  localparam int          SHORT_JOBS     = 30;
  localparam longint unsigned LAST_TAG   = FIRST_TAG + 2300000;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [47:0] count_now = '0;
  logic [3:0]  srch_sample_en = '0;
  logic [63:0] srch_sample_word = '0, srch_sample_tag = '0;
  logic        job_valid = 1'b0, job_ready;
  logic [5:0]  job_channel = '0;
  logic [1:0]  job_band = '0;
  logic        job_weak = 1'b0;
  logic [26:0] job_lfsr1_init = '0, job_lfsr1_mask = '0, job_lfsr2_init = '0, job_lfsr2_mask = '0;
  logic [26:0] job_lfsr1_len = '0, job_lfsr2_len = '0;
  logic [2:0]  job_code_mode = '0;
  logic [15:0] job_code_len = '0;
  logic [31:0] job_code_freq = '0, job_carrier_centre = '0, job_bin_step = '0;
  logic [5:0]  job_bin_pairs = '0;
  logic [15:0] job_dwells = '0;
  logic [31:0] job_threshold = '0;
  logic        res_valid, res_ready = 1'b1;
  logic [5:0]  res_channel;
  logic        res_found;
  logic [1:0]  res_searcher;
  logic [47:0] res_tag;
  logic [15:0] res_code_phase;
  logic [31:0] res_carrier;
  logic [7:0]  res_bin;
  logic [31:0] res_peak, res_noise;
  logic        creg_req = 1'b0, creg_we = 1'b0;
  logic [15:0] creg_addr = '0;
  logic [31:0] creg_wdata = '0;
  logic [31:0] creg_rdata;
  logic [3:0]  search_busy;

  always #6.25 clk_core = ~clk_core;

  search_bank dut (
    .clk_core, .rst_core_n, .count_now, .srch_sample_en, .srch_sample_word, .srch_sample_tag,
    .job_valid, .job_ready, .job_channel, .job_band, .job_weak,
    .job_lfsr1_init, .job_lfsr1_mask, .job_lfsr2_init, .job_lfsr2_mask,
    .job_lfsr1_len, .job_lfsr2_len, .job_code_mode, .job_code_len, .job_code_freq,
    .job_carrier_centre, .job_bin_step, .job_bin_pairs, .job_dwells, .job_threshold,
    .res_valid, .res_ready, .res_channel, .res_found, .res_searcher, .res_tag,
    .res_code_phase, .res_carrier, .res_bin, .res_peak, .res_noise,
    .creg_req, .creg_we, .creg_addr, .creg_wdata, .creg_rdata, .search_busy
  );

  // what each job expects of its result
  typedef struct {
    int unsigned     fields[17];
    bit              expect_found;
    int              expect_bin;
    int              satellite;
    int              searcher;
    longint unsigned accepted;
    bit              done;
  } job_t;

  job_t   jobs[SHORT_JOBS];
  int     job_count = JOBS;
  bit     short_codes;
  chandle scenario, capture;
  bit     wrong;
  bit     snapshot_shift;
  int     errors = 0;
  int     results = 0;
  int     found_count = 0;
  longint unsigned current_tag = FIRST_TAG;
  int unsigned words[];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at tag %0d: %s", current_tag, message);
  endtask

  // system 0 GPS C/A, 1 GLONASS
  function automatic void make_job(input int index, input int channel, input int band,
                                   input int system, input int prn, input bit weak_mode,
                                   input int unsigned centre, input int pairs, input int dwells,
                                   input bit expect_found, input int expect_bin);
    int unsigned regs[7];
    if (system == 0) void'(adm_code_gps_ca(prn, regs));
    else void'(adm_code_glonass(regs));
    jobs[index].fields = '{channel, band, weak_mode, regs[0], regs[1], regs[2], regs[3], regs[4], regs[5],
                           regs[6] & 7, (system == 0) ? 1023 : 511,
                           (system == 0) ? GPS_CODE : GLO_CODE, centre, BIN_STEP, pairs, dwells,
                           weak_mode ? WEAK_RATIO : STRONG_RATIO};
    jobs[index].expect_found = expect_found;
    jobs[index].expect_bin = expect_bin;
    jobs[index].satellite = -1;
    jobs[index].done = 1'b0;
  endfunction

  task automatic offer(input int index);
    int unsigned f[17];
    f = jobs[index].fields;
    job_valid <= 1'b1;
    job_channel <= 6'(f[0]);
    job_band <= 2'(f[1]);
    job_weak <= f[2][0];
    job_lfsr1_init <= 27'(f[3]);
    job_lfsr1_mask <= 27'(f[4]);
    job_lfsr2_init <= 27'(f[5]);
    job_lfsr2_mask <= 27'(f[6]);
    job_lfsr1_len <= 27'(f[7]);
    job_lfsr2_len <= 27'(f[8]);
    job_code_mode <= 3'(f[9]);
    job_code_len <= 16'(f[10]);
    job_code_freq <= f[11];
    job_carrier_centre <= f[12];
    job_bin_step <= f[13];
    job_bin_pairs <= 6'(f[14]);
    job_dwells <= 16'(f[15]);
    job_threshold <= f[16];
    offered = index;
    taken = 1'b0;
    wait (taken);
    job_valid <= 1'b0;
  endtask

  // the job goes to the lowest searcher that is free at the transfer
  int offered = 0;
  bit taken = 1'b0;
  always @(posedge clk_core)
    if (job_valid && job_ready && !taken) begin
      jobs[offered].searcher = -1;
      for (int s = 3; s >= 0; s--)
        if (!search_busy[s]) jobs[offered].searcher = s;
      jobs[offered].accepted = current_tag;
      taken <= 1'b1;
    end

  // ------------------------------------------------------------ short codes

  // Codes shorter than the snapshot (+short_codes): 255 chips of one 8-bit
  // LFSR, and 254 chips interleaved from one 7-bit LFSR, at a code word of
  // exactly 2^28, so a half-chip is exactly 16 samples and only 510 or 508 of
  // the snapshot's half-chips are used. Each band carries one strong
  // satellite 200 to 300 Hz from the search centre. A second one would add
  // the cross correlation of two short codes, which lies far above the noise.
  `include "corr/short_code_signal.svh"

  localparam int unsigned SHORT_CODE_WORD = 32'h1000_0000;
  real band_if_hz[4] = '{9.42e6, 8.3125e6, 9.60e6, 8.6875e6};

  function automatic int unsigned if_word(input real hz);
    return int'(longint'(hz / 40.0e6 * 4294967296.0 + 0.5));
  endfunction

  function automatic void short_setup();
    int unsigned masks[4] = '{32'h8E, 32'h60, 32'hD4, 32'h77};
    short_origin = FIRST_TAG;
    short_seed();
    for (int b = 0; b < 4; b++) begin
      real doppler = (200.0 + 100.0 * short_uniform()) * ((b % 3 == 0) ? -1.0 : 1.0);
      real amplitude = 1.5 + 2.0 * short_uniform();
      real first = 510.0 * short_uniform();
      void'(short_add(b, b % 2 == 1, masks[b], 1 + 29 * b, band_if_hz[b], doppler, 1.5e9,
                      amplitude, first));
    end
  endfunction

  // Each result's code phase must lie within one half-chip of the next start
  // of the satellite's code period after the snapshot tag.
  task automatic check_short_phase(input int index);
    int   i = jobs[index].satellite;
    real  period = 2.0 * short_satellites[i].chips;
    real  truth = period - short_half_chip(i, res_tag);
    real  miss = real'(res_code_phase) - truth;
    miss = miss - period * $floor(miss / period + 0.5);
    if (!res_found) fail($sformatf("job %0d: satellite %0d not found", index, i));
    else if (miss > 1.0 || miss < -1.0)
      fail($sformatf("job %0d: code phase %0d, satellite %0d at %0.2f", index, res_code_phase, i,
                     truth));
  endtask

  // Jobs go out as searchers come free, each on a channel of its own. Every
  // third job searches a GPS C/A code in the same bands, so the searchers
  // also run short codes after long ones.
  task automatic short_code_jobs();
    for (int j = 0; j < SHORT_JOBS; j++) begin
      automatic int i = j % 4;
      automatic int unsigned centre = if_word(band_if_hz[i]);
      automatic int unsigned code[7];
      short_code_words(i, code);
      jobs[j].fields = '{j % 48, i, 0, code[0], code[1], code[2], code[3], code[4], code[5],
                         code[6] & 7, code[6] >> 16, SHORT_CODE_WORD, centre, BIN_STEP, 1, 1,
                         STRONG_RATIO};
      jobs[j].expect_found = 1'b1;
      jobs[j].expect_bin = 0;
      jobs[j].satellite = i;
      jobs[j].done = 1'b0;
      jobs[j].accepted = 0;
      if (j % 3 == 2) begin
        void'(adm_code_gps_ca(1 + j % 32, code));
        for (int k = 0; k < 6; k++) jobs[j].fields[3 + k] = code[k];
        jobs[j].fields[9] = code[6] & 7;
        jobs[j].fields[10] = 1023;
        jobs[j].fields[11] = GPS_CODE;
        jobs[j].expect_found = 1'b0;
        jobs[j].satellite = -1;
      end
    end
    for (int j = 0; j < SHORT_JOBS; j++) offer(j);
  endtask

  // the model runs the job from the tag that the RTL reports, after the
  // tag itself has been checked against the setup bound
  task automatic check_result();
    int unsigned got[10];
    int unsigned want[10];
    int unsigned job[17];
    chandle search;
    int index = -1;
    int bin = int'($signed(res_bin));
    int pair = (bin >= 0) ? bin : -bin - 1;
    longint unsigned first_tag;
    longint unsigned delta;

    got = '{res_channel, res_found, res_searcher, res_tag[31:0], res_tag[47:32], res_code_phase,
            res_carrier, {24'd0, res_bin}, res_peak, res_noise};
    for (int j = 0; j < job_count; j++)
      if (!jobs[j].done && jobs[j].accepted != 0 && jobs[j].fields[0] == res_channel &&
          jobs[j].searcher == int'(res_searcher))
        index = j;
    if (index < 0) begin
      fail($sformatf("result of channel %0d on searcher %0d matches no job", res_channel,
                     res_searcher));
      return;
    end
    jobs[index].done = 1'b1;
    results++;
    if (res_found) found_count++;

    job = jobs[index].fields;
    first_tag = res_tag;
    if (job[2] != 0) begin
      delta = 20480 + ((2 * job[10] + 19) / 20 * (2 * job[10] + 32) > 40960 ?
                       (2 * job[10] + 19) / 20 * (2 * job[10] + 32) : 40960);
      first_tag = res_tag - longint'(pair) * job[15] * delta;
    end
    if (first_tag <= jobs[index].accepted || first_tag > jobs[index].accepted + SETUP_SAMPLES)
      fail($sformatf("job %0d: first snapshot at %0d, taken at %0d", index, first_tag,
                     jobs[index].accepted));
    if (!short_codes && index == 7 && jobs[7].searcher != jobs[6].searcher)
      fail("the strong job did not follow the weak one on its searcher");
    if (res_found != jobs[index].expect_found)
      fail($sformatf("job %0d: found %0d", index, res_found));
    if (jobs[index].satellite >= 0) check_short_phase(index);
    else if (jobs[index].expect_found && bin != jobs[index].expect_bin)
      fail($sformatf("job %0d: bin %0d, the satellite is in bin %0d", index, bin,
                     jobs[index].expect_bin));

    if (wrong) job[12] = job[12] + BIN_STEP / 4;
    search = adm_search_create();
    void'(adm_search_job(search, int'(res_searcher), first_tag, job));
    for (longint unsigned t = first_tag; t <= current_tag; t++)
      adm_search_sample(search, t, words[t - FIRST_TAG]);
    if (adm_search_pop_result(search, want) == 0)
      fail($sformatf("job %0d: the model has no result", index));
    else begin
      // the C interface gives the bin as its 8-bit code
      want[7] = want[7] & 32'hff;
      for (int k = 0; k < 10; k++)
        if (got[k] != want[k])
          fail($sformatf("job %0d field %0d: rtl %0d model %0d", index, k, got[k], want[k]));
    end
    adm_search_destroy(search);
    $display("search_bank_tb: job %0d on searcher %0d, found %0d, bin %0d, tag %0d, phase %0d, peak %0d, noise %0d",
             index, res_searcher, res_found, bin, res_tag, res_code_phase, res_peak, res_noise);
  endtask

  always @(posedge clk_core)
    if (res_valid && res_ready) check_result();

  // Every word written into a snapshot must be the band's code at the tag
  // that the searcher latched plus the write address. The snapshot RAM has no
  // port, so the write is read inside each searcher. A snapshot one sample off
  // its tag also changes the peak of nearly every result, but only this check
  // names the word.
  longint unsigned snapshot_words = 0;
  for (genvar u = 0; u < 4; u++) begin : snapshot_check
    always @(posedge clk_core)
      if (rst_core_n && dut.unit[u].searcher.snap_we) begin
        longint unsigned count, tag;
        int unsigned word;
        logic [3:0] want;
        count = dut.unit[u].searcher.tag_count;
        tag = count - longint'(16'(count[15:0] - dut.unit[u].searcher.tag_low)) +
              longint'(dut.unit[u].searcher.snap_waddr);
        if (snapshot_shift) tag++;
        if (tag < FIRST_TAG || tag > current_tag)
          fail($sformatf("searcher %0d: snapshot word %0d at tag %0d, outside the samples sent", u,
                         dut.unit[u].searcher.snap_waddr, tag));
        else begin
          word = words[tag - FIRST_TAG];
          want = word[4 * dut.unit[u].searcher.band_q +: 4];
          if (dut.unit[u].searcher.snap_wdata != want)
            fail($sformatf("searcher %0d: snapshot word %0d (tag %0d) is %0d, sample %0d", u,
                           dut.unit[u].searcher.snap_waddr, tag, dut.unit[u].searcher.snap_wdata,
                           want));
        end
        snapshot_words++;
      end
  end

  // one sample every second cycle, the same on every leaf
  initial begin
    int word;
    wrong = $test$plusargs("wrong");
    snapshot_shift = $test$plusargs("snapshot_shift");
    short_codes = $test$plusargs("short_codes");
    if (short_codes) begin
      job_count = SHORT_JOBS;
      short_setup();
    end
    scenario = adm_scenario_open("tests/cases/tb_search.txt");
    if (scenario == null) $fatal(1, "scenario: %s", adm_last_error());
    capture = adm_capture_open(scenario, FIRST_TAG);
    words = new[int'(LAST_TAG - FIRST_TAG) + 1];

    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    for (current_tag = FIRST_TAG; current_tag <= LAST_TAG && results < job_count; current_tag++) begin
      word = short_codes ? int'(short_word(current_tag)) : adm_capture_next(capture);
      if (word < 0) $fatal(1, "scenario ended at tag %0d", current_tag);
      words[current_tag - FIRST_TAG] = word;
      @(posedge clk_core);
      srch_sample_en <= 4'hF;
      srch_sample_word <= {4{word[15:0]}};
      srch_sample_tag <= {4{current_tag[15:0]}};
      count_now <= 48'(current_tag + COUNT_LEAD);
      @(posedge clk_core);
      srch_sample_en <= 4'h0;
    end
    if (results != job_count) fail($sformatf("%0d of %0d results", results, job_count));
    if (snapshot_words == 0) fail("no snapshot word written");
    $display("search_bank_tb: %0d results compared, %0d found, %0d snapshot words checked", results,
             found_count, snapshot_words);
    if (errors != 0) $fatal(1, "search_bank_tb: FAIL, %0d errors", errors);
    $display("search_bank_tb: PASS");
    $finish;
  end

  initial begin
    wait (rst_core_n);
    repeat (400) @(posedge clk_core);
    if (short_codes) short_code_jobs();
    else directed_jobs();
  end

  // jobs: four at once, then two more on whichever searchers come free
  task automatic directed_jobs();
    make_job(0, 1, BAND_GPS_L1, 0, 3, 1'b0, 1011464798, 2, 1, 1'b1, 1);
    make_job(1, 2, BAND_GLO_L1, 1, 0, 1'b0, 1194537779, 2, 1, 1'b1, -1);
    make_job(2, 3, BAND_GPS_L1, 0, 7, 1'b1, 1011464798, 1, 4, 1'b1, -1);
    make_job(3, 4, BAND_GLO_L2, 1, 0, 1'b0, 1167694234, 1, 1, 1'b1, -1);
    make_job(4, 5, BAND_GPS_L1, 0, 3, 1'b0, 1011464798, 2, 1, 1'b1, 1);
    make_job(5, 6, BAND_GPS_L1, 0, 20, 1'b0, 1011464798, 1, 1, 1'b0, 0);
    make_job(6, 7, BAND_GLO_L1, 1, 0, 1'b1, 1194537779, 1, 2, 1'b1, -1);
    make_job(7, 8, BAND_GPS_L1, 0, 3, 1'b0, 1011464798, 2, 1, 1'b1, 1);
    make_job(8, 9, BAND_GPS_L1, 0, 1, 1'b0, 1011464798, 1, 1, 1'b0, 0);

    // a six-chip interleaved code, whose cells all stay zero
    jobs[8].fields[9] = 5;
    jobs[8].fields[10] = 6;
    for (int j = 0; j < 4; j++) offer(j);
    wait (jobs[3].done);
    offer(5);
    wait (jobs[1].done);
    offer(4);

    // a strong job on the searcher that has just run a weak one, alone
    wait (jobs[0].done && jobs[2].done && jobs[3].done && jobs[4].done && jobs[5].done);
    offer(6);
    wait (jobs[6].done);
    offer(7);
    wait (jobs[7].done);
    offer(8);
  endtask
endmodule
