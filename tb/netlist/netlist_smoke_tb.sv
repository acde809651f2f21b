// Smoke test of the synthesized netlist. It checks the pins only: registers
// over the USB port, the PPS tag, live band records against the model's
// capture stage, and a recording read back from both eMMC models against the
// samples that the ADC model drove.
`timescale 1ns/1fs
module netlist_smoke_tb;
  `include "adm_model_dpi.svh"

  // pins
  wire  [15:0] adc_a_data, adc_b_data;
  wire  [1:0]  adc_a_otr, adc_b_otr, adc_a_enc, adc_b_enc;
  wire         adc_a_mode, adc_b_mode;
  wire  [3:0]  vga_sd;
  wire         vga_en, ref_in, tcxo_in, ref_out, pps_in;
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

  // the netlist, with its own frame size of 65,536 bytes
  adamello_top dut (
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
  clock_source_model #(.NOMINAL_HZ(10.0e6), .OFFSET_PPM(0.7)) reference (.clk(ref_in));
  clock_source_model #(.NOMINAL_HZ(20.0e6)) tcxo (.clk(tcxo_in));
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

  // The flash clock is the configuration clock pin, driven through USRMCLK.
  spi_flash_model flash (
    .flash_sck(dut.\flash.configuration_clock .USRMCLKI), .flash_cs_n, .flash_mosi, .flash_miso,
    .flash_wp_n, .flash_hold_n
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // ------------------------------------------------------------ expected samples

  // The model's capture stage turns the codes of every conversion into the
  // sample word of its tag. A tag counts encode edges from the first one after
  // power-up, so it equals the ADC model's conversion number, which the PPS
  // check below confirms at the pins.
  localparam int SLOTS = 1 << 20;
  logic [15:0]     expected_words[SLOTS];
  longint unsigned conversions_seen = 0;
  chandle          frontend = null;

  typedef struct {
    longint unsigned tag;
    int              band;
    int unsigned     gain, magnitude, clipped;
  } band_stat_t;

  band_stat_t model_stats[$];

  always @(posedge adc_a_enc[0]) begin
    longint unsigned tag;
    int unsigned codes[4], overs[4], word;
    band_stat_t stat;
    int at_limit;
    #(1.0);
    tag = adc.conversions - 1;
    if (frontend == null) frontend = adm_frontend_create(tag);
    for (int b = 0; b < 4; b++) begin
      codes[b] = adc.code_history[tag % 65536][8 * b +: 8];
      overs[b] = adc.over_history[tag % 65536][b];
    end
    word = adm_frontend_sample(frontend, tag, codes, overs);
    expected_words[tag % SLOTS] = word[15:0];
    conversions_seen = tag + 1;
    while (adm_frontend_band_stat(frontend, stat.tag, stat.band, stat.gain, stat.magnitude, stat.clipped,
                                  at_limit) != 0)
      model_stats.push_back(stat);
  end

  // ------------------------------------------------------------ live band records

  int band_records = 0, other_records = 0;

  function automatic void check_band_record(input logic [127:0] record);
    longint unsigned tag = record[47:0];
    int band = int'(record[53:52]);
    bit found = 1'b0;
    foreach (model_stats[i])
      if (model_stats[i].tag == tag && model_stats[i].band == band) begin
        found = 1'b1;
        if (record[79:64] != 16'(model_stats[i].gain) || record[95:80] != 16'(model_stats[i].magnitude) ||
            record[111:96] != 16'(model_stats[i].clipped))
          fail($sformatf("band %0d record at %0d: gain %0d magnitude %0d clipped %0d, model %0d %0d %0d",
                         band, tag, record[79:64], record[95:80], record[111:96], model_stats[i].gain,
                         model_stats[i].magnitude, model_stats[i].clipped));
      end
    if (!found) fail($sformatf("band %0d record at %0d has no model statistic", band, tag));
    band_records++;
  endfunction

  always @(posedge usb_clk)
    while (host.live_records.size() != 0) begin
      logic [127:0] record;
      record = host.live_records.pop_front();
      if (record[51:48] == 4'd2) check_band_record(record);
      else other_records++;
    end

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

  // ------------------------------------------------------------ recording read-back

  localparam int FRAME_BYTES = 65536;
  localparam int FRAME_BLOCKS = FRAME_BYTES / 512;
  localparam logic [15:0] REC_CONTROL = 16'h1000, REC_STATUS = 16'h1001, REC_SEQ_NEXT = 16'h1002,
                          REC_SAMPLE_DROPS = 16'h1005, REC_MAX_ATTEMPTS = 16'h100D,
                          REC_LBA_START0 = 16'h1010, REC_LBA_NEXT0 = 16'h1012;

  function automatic logic [31:0] crc32(input logic [7:0] bytes[], input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'd0, bytes[i]};
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic longint unsigned field(input logic [7:0] bytes[], input int first, input int count);
    longint unsigned value = 0;
    for (int i = count - 1; i >= 0; i--) value = (value << 8) | longint'(bytes[first + i]);
    return value;
  endfunction

  typedef struct {
    int              device, lba, kind, flags;
    longint unsigned number, tag, words;
  } frame_t;

  frame_t frames[$];
  longint unsigned words_checked = 0;

  task automatic read_frame(input int device, input int lba);
    logic [7:0] bytes[] = new[FRAME_BYTES];
    frame_t frame;
    for (int b = 0; b < FRAME_BLOCKS; b++) begin
      logic [4095:0] block = device == 0 ? emmc0.read_block(32'(lba + b)) : emmc1.read_block(32'(lba + b));
      for (int i = 0; i < 512; i++) bytes[512 * b + i] = block[8 * i +: 8];
    end
    frame.device = device;
    frame.lba = lba;
    frame.number = field(bytes, 4, 4);
    frame.kind = int'(bytes[8]);
    frame.flags = int'(bytes[9]);
    frame.tag = field(bytes, 16, 6);
    frame.words = field(bytes, 12, 4) / 2;
    if (field(bytes, 0, 4) != 64'h3146_4741 || field(bytes, 10, 2) != 1 ||
        field(bytes, 60, 4) != longint'(crc32(bytes, 32))) begin
      fail($sformatf("device %0d LBA %0d: bad frame header", device, lba));
      return;
    end
    if ((field(bytes, 32, 4) & 1) != longint'(device))
      fail($sformatf("device %0d LBA %0d: header names device %0d", device, lba, bytes[32][0]));
    frames.push_back(frame);
    if (frame.kind != 1) return;

    // every sample word against the one the model made from the driven codes
    if (frame.tag + frame.words > conversions_seen || conversions_seen - frame.tag > SLOTS) begin
      fail($sformatf("sample frame %0d at tag %0d is outside the samples driven", frame.number, frame.tag));
      return;
    end
    for (int i = 0; i < int'(frame.words); i++) begin
      logic [15:0] word = {bytes[64 + 2 * i + 1], bytes[64 + 2 * i]};
      logic [15:0] want = expected_words[(frame.tag + longint'(i)) % SLOTS];
      if (word != want)
        fail($sformatf("sample frame %0d word %0d (tag %0d) is %04h, driven %04h", frame.number, i,
                       frame.tag + longint'(i), word, want));
      words_checked++;
    end
  endtask

  // ------------------------------------------------------------ sequence

  string           scenario = "tests/cases/tb_top_short.txt";
  real             record_ms = 2.5;
  longint unsigned tag_at_start, tag_at_stop;

  // progress, and a wait that never ends is a failure, not a hang
  initial begin
    repeat (30) begin
      #(1.0e6);
      $display("netlist_smoke_tb: %0.0f ms, %0d conversions, %0d band records", $realtime / 1.0e6,
               conversions_seen, band_records);
      $fflush();
    end
    $fatal(1, "netlist_smoke_tb: FAIL, time-out");
  end

  initial begin
    int unsigned value, status, lba_next[2], pps_low, pps_high, sequence_next;
    int unsigned lba_start[2] = '{32'd0, 32'd65536};
    longint unsigned pps_expected, next_tag;
    frame_t samples[$];
    realtime begun;
    int on_device[2];

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("record_ms=%f", record_ms));
    adc.open(scenario);

    // The host port answers once clk_usb is out of reset.
    begun = $realtime;
    do begin
      #(20000.0);
      host.read_word(16'h0000, value, status);
    end while (status != 0 && $realtime - begun < 1.0e6);
    $display("netlist_smoke_tb: host port answers at %0.3f ms", $realtime / 1.0e6);

    // registers in clk_usb, clk_mem and clk_core
    read_register(16'h0000, value);
    if (value != 32'h3148_4741) fail($sformatf("HOST_ID 0x%08h", value));
    write_register(16'h0002, 32'hA5C3_0F69);
    read_register(16'h0002, value);
    if (value != 32'hA5C3_0F69) fail($sformatf("HOST_SCRATCH reads 0x%08h after 0xA5C30F69", value));
    read_register(REC_MAX_ATTEMPTS, value);
    if (value[7:0] != 8'd3) fail($sformatf("MAX_ATTEMPTS 0x%08h after power-up", value));
    write_register(16'h0100, 1);

    // PPS between two clk_core edges latches the last sample before it
    @(posedge adc_a_enc[0]);
    #(3.0);
    fork pps.pulse_at($realtime); join_none
    #(0.001);
    pps_expected = adc.conversions - 1;
    #(2000.0);
    read_register(16'h4004, pps_low);
    read_register(16'h4005, pps_high);
    if ({pps_high[15:0], pps_low} != pps_expected)
      fail($sformatf("PPS tag %0d, the last sample before the edge is %0d", {pps_high[15:0], pps_low},
                     pps_expected));
    else
      $display("netlist_smoke_tb: PPS latched tag %0d", pps_expected);

    // recording
    begun = $realtime;
    forever begin
      read_register(REC_STATUS, status);
      if (status[2] && status[3] && status[9:8] == 2'b11 && !status[0]) break;
      if ($realtime - begun > 15.0e6) begin
        fail($sformatf("recording unit not ready after 15 ms, STATUS 0x%08h", status));
        break;
      end
      #(20000.0);
    end
    $display("netlist_smoke_tb: recording unit and both devices ready at %0.3f ms", $realtime / 1.0e6);
    write_register(REC_LBA_START0, lba_start[0]);
    write_register(REC_LBA_START0 + 16'd1, lba_start[1]);
    tag_at_start = adc.conversions;
    write_register(REC_CONTROL, 1);
    #(record_ms * 1.0e6);
    tag_at_stop = adc.conversions;
    write_register(REC_CONTROL, 0);
    begun = $realtime;
    do begin
      #(20000.0);
      read_register(REC_STATUS, status);
    end while (status[0] && $realtime - begun < 8.0e6);
    if (status[0]) fail("recording still running 8 ms after the stop");
    $display("netlist_smoke_tb: recording drained %0.3f ms after the stop", ($realtime - begun) / 1.0e6);

    // read back
    for (int d = 0; d < 2; d++) read_register(REC_LBA_NEXT0 + 16'(d), lba_next[d]);
    read_register(REC_SEQ_NEXT, sequence_next);
    read_register(REC_SAMPLE_DROPS, value);
    if (value != 0) fail($sformatf("%0d sample frames dropped", value));
    for (int d = 0; d < 2; d++) begin
      on_device[d] = 0;
      for (int lba = int'(lba_start[d]); lba < int'(lba_next[d]); lba += FRAME_BLOCKS) begin
        read_frame(d, lba);
        on_device[d]++;
      end
    end

    // one frame for every sequence number, the sample frames back to back
    if (frames.size() != int'(sequence_next))
      fail($sformatf("%0d frames on the devices, SEQ_NEXT %0d", frames.size(), sequence_next));
    samples = frames.find() with (item.kind == 1);
    samples.sort() with (item.number);
    foreach (samples[i]) begin
      if (i > 0 && samples[i].tag != next_tag)
        fail($sformatf("sample frame %0d starts at tag %0d, the one before ends at %0d", samples[i].number,
                       samples[i].tag, next_tag));
      next_tag = samples[i].tag + samples[i].words;
    end
    if (samples.size() < 3 || on_device[0] == 0 || on_device[1] == 0)
      fail($sformatf("%0d sample frames, %0d and %0d frames on the devices", samples.size(), on_device[0],
                     on_device[1]));
    else begin
      if (samples[0].tag < tag_at_start || samples[0].tag > tag_at_start + 2000)
        fail($sformatf("first recorded sample %0d, start written at %0d", samples[0].tag, tag_at_start));
      if (next_tag + 520 < tag_at_stop)
        fail($sformatf("last recorded sample %0d, stop written at %0d", next_tag - 1, tag_at_stop));
    end

    if (band_records < 4) fail($sformatf("only %0d live band records", band_records));
    if (adc.errors != 0 || host.errors != 0 || sdram.errors != 0 || emmc0.errors != 0 ||
        emmc1.errors != 0 || flash.errors != 0)
      fail($sformatf("model errors: adc %0d host %0d sdram %0d emmc %0d %0d flash %0d", adc.errors,
                     host.errors, sdram.errors, emmc0.errors, emmc1.errors, flash.errors));

    $display("netlist_smoke_tb: %0d frames (%0d sample frames) on devices 0 and 1 (%0d and %0d), %0d words against the driven samples",
             frames.size(), samples.size(), on_device[0], on_device[1], words_checked);
    $display("netlist_smoke_tb: %0d live band records against the model, %0d other records", band_records,
             other_records);
    if (errors != 0) $fatal(1, "netlist_smoke_tb: FAIL, %0d errors", errors);
    $display("netlist_smoke_tb: PASS");
    $finish;
  end
endmodule
