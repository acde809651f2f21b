`timescale 1ns/1ps
// Recording path with its SDRAM and two eMMC devices, driven by scenario files
module mem_record_tb #(
  parameter int FRAME_BYTES    = 4096,
  parameter int RING_SLOTS     = 4,
  parameter int REFRESH_CYCLES = 750
);

  localparam int FRAME_BLOCKS      = FRAME_BYTES / 512;
  localparam int SAMPLES_PER_FRAME = (FRAME_BYTES - 64) / 2;
  localparam int RECORD_EVERY      = 1024;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  always #6.25 clk_core = ~clk_core;
  always #5    clk_mem  = ~clk_mem;
  wire  sdram_clk = ~clk_mem;
  logic por_mem_n  = 1'b0;
  logic rst_mem_n  = 1'b0;
  logic rst_core_n = 1'b0;

  // core side stimulus
  logic         sample_en = 1'b0;
  logic [15:0]  sample_word = '0;
  logic [47:0]  rec_tag = '0;
  logic         sw_valid = 1'b0;
  logic         rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic         rec_ready;

  // reference state
  logic         ref_tcxo = 1'b1;
  logic [31:0]  ref_delta = 32'hFFF0_1234;
  logic         ref_delta_valid = 1'b1;

  // SDRAM
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // ring to controllers
  logic [1:0]  emmc_cmd_valid, emmc_cmd_ready, emmc_cmd_write;
  logic [31:0] emmc_cmd_slot, emmc_cmd_blocks;
  logic [63:0] emmc_cmd_lba;
  logic [1:0]  frame_valid, frame_ready;
  logic [63:0] frame_data;
  logic [1:0]  emmc_done_valid, emmc_done_ok;
  logic [31:0] emmc_done_slot;
  logic [1:0]  emmc_rd_valid, emmc_rd_ready;
  logic [63:0] emmc_rd_data;
  logic [1:0]  emmc_ready, emmc_dead;

  // host side
  logic         live_valid;
  logic [127:0] live_data;
  logic         live_ready = 1'b1;
  logic         off_valid, off_last;
  logic [31:0]  off_data;
  logic         off_ready = 1'b1;
  logic         recording;
  logic         mreg_req = 1'b0;
  logic         mreg_we = 1'b0;
  logic [15:0]  mreg_addr = '0;
  logic [31:0]  mreg_wdata = '0;
  logic [31:0]  record_rdata;
  logic [31:0]  emmc_rdata [2];
  wire  [31:0]  mreg_rdata = record_rdata | emmc_rdata[0] | emmc_rdata[1];

  // board
  wire [1:0] emmc_clk, emmc_rst_n;

  record_top #(
    .FRAME_BYTES(FRAME_BYTES), .RING_SLOTS(RING_SLOTS), .REFRESH_CYCLES(REFRESH_CYCLES)
  ) dut (
    .clk_core, .rst_core_n, .sample_en, .sample_word, .rec_tag, .sw_valid, .rec_valid, .rec_data, .rec_ready,
    .clk_mem, .rst_mem_n, .por_mem_n, .ref_tcxo, .ref_delta, .ref_delta_valid,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq,
    .emmc_cmd_valid, .emmc_cmd_ready, .emmc_cmd_write, .emmc_cmd_slot, .emmc_cmd_lba, .emmc_cmd_blocks,
    .frame_valid, .frame_data, .frame_ready, .emmc_done_valid, .emmc_done_ok, .emmc_done_slot,
    .emmc_rd_valid, .emmc_rd_data, .emmc_rd_ready, .emmc_ready, .emmc_dead,
    .live_valid, .live_data, .live_ready, .off_valid, .off_data, .off_last, .off_ready, .recording,
    .mreg_req, .mreg_we, .mreg_addr, .mreg_wdata, .mreg_rdata(record_rdata)
  );

  sdram_model sdram (
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq
  );

  for (genvar d = 0; d < 2; d++) begin : g_emmc
    wire       emmc_cmd;
    wire [7:0] emmc_dat;
    pullup (emmc_cmd);
    for (genvar line = 0; line < 8; line++) begin : g_pull
      pullup (emmc_dat[line]);
    end

    emmc_ctrl #(.DEVICE(d)) controller (
      .clk_mem, .rst_mem_n,
      .emmc_cmd_valid(emmc_cmd_valid[d]), .emmc_cmd_ready(emmc_cmd_ready[d]),
      .emmc_cmd_write(emmc_cmd_write[d]), .emmc_cmd_slot(emmc_cmd_slot[16*d +: 16]),
      .emmc_cmd_lba(emmc_cmd_lba[32*d +: 32]), .emmc_cmd_blocks(emmc_cmd_blocks[16*d +: 16]),
      .frame_valid(frame_valid[d]), .frame_data(frame_data[32*d +: 32]), .frame_ready(frame_ready[d]),
      .emmc_done_valid(emmc_done_valid[d]), .emmc_done_ok(emmc_done_ok[d]),
      .emmc_done_slot(emmc_done_slot[16*d +: 16]),
      .emmc_rd_valid(emmc_rd_valid[d]), .emmc_rd_data(emmc_rd_data[32*d +: 32]),
      .emmc_rd_ready(emmc_rd_ready[d]),
      .emmc_ready(emmc_ready[d]), .emmc_dead(emmc_dead[d]),
      .mreg_req, .mreg_we, .mreg_addr, .mreg_wdata, .mreg_rdata(emmc_rdata[d]),
      .emmc_clk(emmc_clk[d]), .emmc_cmd, .emmc_dat, .emmc_rst_n(emmc_rst_n[d])
    );

    emmc_model #(.DEVICE(d)) device (
      .emmc_clk(emmc_clk[d]), .emmc_rst_n(emmc_rst_n[d]), .emmc_cmd, .emmc_dat
    );
  end

  rec_scoreboard #(.FRAME_BYTES(FRAME_BYTES)) scoreboard (
    .clk_core, .sample_en, .sample_word, .rec_tag, .sw_valid, .rec_valid, .rec_ready, .rec_data,
    .clk_mem, .live_valid, .live_ready, .live_data
  );

  int failures = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------- core side drivers

  longint       samples_to_drive = 0;
  longint       samples_driven = 0;
  longint       tag_next = 64'h0000_FFFF_F000;
  logic [31:0]  noise = 32'h1234_5678;
  int           sample_divider = 2;
  int           sample_phase = 0;
  longint       stamp_at = -1;
  logic [127:0] records_pending [$];

  // Samples offered while either side of the crossing is in reset, or in the first
  // clk_core cycle after, must never be recorded.
  longint refused_tags [$];
  int     core_cycles_since_reset = 100;
  always @(posedge clk_core) begin
    core_cycles_since_reset <= !rst_core_n ? 0 : core_cycles_since_reset + 1;
    if (sample_en && (!rst_core_n || !rst_mem_n || core_cycles_since_reset == 0))
      refused_tags.push_back(longint'(rec_tag));
  end

  always @(posedge clk_core) begin
    sample_en <= 1'b0;
    sw_valid  <= 1'b0;
    sample_phase <= sample_phase + 1 == sample_divider ? 0 : sample_phase + 1;
    if (samples_to_drive > 0 && sample_phase == 0) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      sample_en   <= 1'b1;
      sample_word <= noise[15:0] ^ 16'(tag_next);
      rec_tag     <= 48'(tag_next);
      if (tag_next % RECORD_EVERY == 0)
        records_pending.push_back({noise, 32'(tag_next) ^ 32'hA5A5_0000, 8'd0, 8'(tag_next % 48), 8'h01,
                                   8'd0, 48'(tag_next)});
      tag_next++;
      samples_driven++;
      samples_to_drive--;
    end
    if (samples_to_drive > 0 && sample_phase == 1 && samples_driven == stamp_at) sw_valid <= 1'b1;

    // a record waits until the crossing takes it, and is lost with clk_core
    if (!rst_core_n) records_pending.delete();
    else if (rec_valid && rec_ready) void'(records_pending.pop_front());
    rec_valid <= rst_core_n && records_pending.size() > 0;
    if (records_pending.size() > 0) rec_data <= records_pending[0];
  end

  // ---------------------------------------------------------------- register bus

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    @(negedge clk_mem);
    mreg_req   = 1'b1;
    mreg_we    = 1'b1;
    mreg_addr  = address;
    mreg_wdata = value;
    @(negedge clk_mem);
    mreg_req   = 1'b0;
    mreg_we    = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge clk_mem);
    mreg_req  = 1'b1;
    mreg_we   = 1'b0;
    mreg_addr = address;
    @(negedge clk_mem);
    mreg_req  = 1'b0;
    value = mreg_rdata;
  endtask

  localparam logic [15:0] CONTROL = 16'h1000, STATUS = 16'h1001, SEQ_NEXT = 16'h1002,
                          SAMPLE_BUILT = 16'h1003, RECORD_BUILT = 16'h1004, SAMPLE_DROPS = 16'h1005,
                          RECORD_DROPS = 16'h1006, LIVE_DROPS = 16'h1007,
                          RING_FILL = 16'h1008, FRAMES_WRITTEN = 16'h1009, FRAMES_MOVED = 16'h100A,
                          FRAMES_HELD = 16'h100B, PROTOCOL_ERRORS = 16'h100C, MAX_ATTEMPTS = 16'h100D,
                          LBA_START0 = 16'h1010, LBA_NEXT0 = 16'h1012, FAILED_LBA0 = 16'h1014;

  // ---------------------------------------------------------------- resets in mid-traffic

  longint reset_core_at = -1;
  int     reset_core_cycles = 0;
  longint reset_mem_at = -1;
  int     reset_mem_cycles = 0;
  int     core_resets = 0;
  int     mem_resets = 0;

  // The crossing must refuse a record in the cycle the reset ends and the one after.
  always begin
    wait (reset_core_at >= 0 && samples_driven >= reset_core_at);
    reset_core_at = -1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_resets++;
    $display("%t clk_core reset asserted", $realtime);
    repeat (reset_core_cycles) @(negedge clk_core);
    check(!rec_ready, "rec_ready high during a clk_core reset");
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #1 check(!rec_ready, "rec_ready high in the first clk_core cycle after reset");
  end

  always begin
    wait (reset_mem_at >= 0 && samples_driven >= reset_mem_at);
    reset_mem_at = -1;
    @(negedge clk_mem);
    rst_mem_n = 1'b0;
    mem_resets++;
    $display("%t clk_mem reset asserted", $realtime);
    repeat (reset_mem_cycles) @(negedge clk_mem);
    check(!rec_ready, "rec_ready high during a clk_mem reset");
    rst_mem_n = 1'b1;

    // The crossing offers nothing for two cycles. The register hub releases its
    // own crossing three cycles after the reset, so a write there must be taken.
    repeat (2) begin
      @(posedge clk_mem);
      #1 check(!live_valid, "live record offered in the first two clk_mem cycles after reset");
    end
    @(negedge clk_mem);
    mreg_req   = 1'b1;
    mreg_we    = 1'b1;
    mreg_addr  = MAX_ATTEMPTS;
    mreg_wdata = 32'd7;
    @(negedge clk_mem);
    mreg_req   = 1'b0;
    mreg_we    = 1'b0;
    begin
      logic [31:0] value;
      reg_read(MAX_ATTEMPTS, value);
      check(value == 32'd7, $sformatf("MAX_ATTEMPTS %0d after a write in the first cycle after reset", value));
      reg_write(MAX_ATTEMPTS, 32'd3);
    end
  end

  // ---------------------------------------------------------------- scenario steps

  longint reference_states [$];

  function automatic longint reference_state();
    return {24'd0, 2'b00, ref_delta_valid, ref_tcxo, 4'd0, ref_delta};
  endfunction

  task automatic set_reference(input bit tcxo, input bit valid, input int delta);
    @(negedge clk_mem);
    ref_tcxo        = tcxo;
    ref_delta_valid = valid;
    ref_delta       = 32'(delta);
    reference_states.push_back(reference_state());
  endtask

  logic [31:0] seq_before = '0;
  logic [31:0] lba_start [2] = '{32'd0, 32'd4096};
  bit          stopped_in_time = 1'b1;

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic record_start();
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    forever begin
      reg_read(STATUS, status);
      if (status[2] && status[3] && status[9:8] != 2'b00 && !status[0]) break;
      if ($realtime - start > 20.0e6) begin
        check(1'b0, $sformatf("not ready to record after 20 ms, STATUS 0x%08h", status));
        break;
      end
      wait_us(10.0);
    end
    reg_write(LBA_START0, lba_start[0]);
    reg_write(LBA_START0 + 16'd1, lba_start[1]);
    reg_read(SEQ_NEXT, seq_before);
    reg_write(CONTROL, 32'h1);
    reg_read(STATUS, status);
    check(!status[5], $sformatf("start refused, STATUS 0x%08h", status));

    // Samples and records that arrive before the builders have opened their first
    // frames are not recorded, so the stimulus starts once the unit records.
    start = $realtime;
    while (!recording && $realtime - start < 100000.0) @(negedge clk_mem);
    wait_us(2.0);
  endtask

  // A stop while samples still flow ends the stimulus 200 samples later. The
  // records taken up to the stop must be recorded, the samples from 520 before
  // the stop on may be lost in the crossing.
  task automatic record_stop();
    if (samples_to_drive > 0) begin
      scoreboard.stop_tag = tag_next;
      scoreboard.records_last_min = scoreboard.records_in.size();
    end
    reg_write(CONTROL, 32'h0);
    if (samples_to_drive > 200) samples_to_drive = 200;
  endtask

  task automatic run_frames(input int frames);
    samples_to_drive = longint'(frames) * SAMPLES_PER_FRAME;
    stamp_at = samples_driven + longint'(frames) * SAMPLES_PER_FRAME / 3 + 17;
    wait (samples_to_drive == 0);
    wait_us(5.0);
  endtask

  // until SAMPLE_BUILT or RECORD_BUILT reaches a count
  task automatic wait_built(input bit records, input int count);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      reg_read(records ? RECORD_BUILT : SAMPLE_BUILT, value);
      if (value >= 32'(count)) break;
      if ($realtime - start > 20.0e6) begin
        check(1'b0, $sformatf("%0d frames built after 20 ms, %0d awaited", value, count));
        break;
      end
    end
  endtask

  task automatic drain(input real limit_us);
    realtime start;
    start = $realtime;
    @(negedge clk_mem);
    while (recording && $realtime - start < limit_us * 1000.0) @(negedge clk_mem);
    stopped_in_time = !recording;
    check(stopped_in_time, $sformatf("recording still high %0.0f us after stop", limit_us));
  endtask

  // An absent device stays busy in its CMD1 loop, so it is never ready.
  bit absent [2] = '{1'b0, 1'b0};
  always @(posedge clk_mem) begin
    if (absent[0]) g_emmc[0].device.ocr_tries = 1000;
    if (absent[1]) g_emmc[1].device.ocr_tries = 1000;
  end

  // last write command the ring gave each controller
  longint last_command_lba [2] = '{-1, -1};
  always @(posedge clk_mem)
    for (int d = 0; d < 2; d++)
      if (emmc_cmd_valid[d] && emmc_cmd_ready[d] && emmc_cmd_write[d])
        last_command_lba[d] = longint'(emmc_cmd_lba[32*d +: 32]);

  // A frame write taken within 1 us of the device's previous good completion
  // found its frame already queued, and the time between the two completions
  // is then what the device sustains while the ring keeps it busy. The rate
  // check uses only those.
  localparam real RECORDING_MBPS = 80.911;
  localparam int  QUEUED_FRAMES  = 4;
  realtime last_done [2] = '{-1.0, -1.0};
  bit      queued [2] = '{1'b0, 1'b0};
  int      write_count [2] = '{0, 0};
  real     queued_time_ns [2] = '{0.0, 0.0};
  int      queued_count [2] = '{0, 0};
  always @(posedge clk_mem)
    for (int d = 0; d < 2; d++) begin
      if (emmc_cmd_valid[d] && emmc_cmd_ready[d] && emmc_cmd_write[d])
        queued[d] = last_done[d] >= 0.0 && $realtime - last_done[d] <= 1000.0;
      if (emmc_done_valid[d] && emmc_done_slot[16*d +: 16] != 16'hFFFF) begin
        if (emmc_done_ok[d]) begin
          write_count[d]++;
          if (queued[d]) begin
            queued_time_ns[d] += $realtime - last_done[d];
            queued_count[d]++;
          end
          last_done[d] = $realtime;
        end else last_done[d] = -1.0;
        queued[d] = 1'b0;
      end
    end

  // One block takes both, so that the word count of a last flag never depends
  // on the order in which the simulator runs two processes of one edge.
  logic [31:0] offload_words [$];
  int          offload_lasts [$];
  always @(posedge clk_mem)
    if (off_valid && off_ready) begin
      offload_words.push_back(off_data);
      if (off_last) offload_lasts.push_back(offload_words.size());
    end

  // offload of ring slots, for the frames held when both devices were out
  task automatic offload_ring(input longint first, input longint next);
    logic [31:0] value;
    for (int slot = 0; slot < RING_SLOTS; slot++) begin
      realtime start;
      offload_words.delete();
      reg_write(16'h1021, 32'(slot));
      reg_write(16'h1020, 32'h5);
      start = $realtime;
      forever begin
        reg_read(16'h1020, value);
        if (!value[0] || $realtime - start > 2.0e6) break;
      end
      check(!value[0] && !value[1] && !value[2] && offload_words.size() == FRAME_BYTES / 4,
            $sformatf("offload of slot %0d: OFF_CONTROL 0x%0h, %0d words", slot, value, offload_words.size()));
      scoreboard.begin_frame(-1, slot);
      foreach (offload_words[w]) for (int b = 0; b < 4; b++) scoreboard.put_byte(offload_words[w][8*b +: 8]);
      if (scoreboard.buffer_valid() && scoreboard.buffer_number() >= first &&
          scoreboard.buffer_number() < next && !scoreboard.has_number(scoreboard.buffer_number()))
        scoreboard.end_frame();
    end
  endtask

  // offload read of one device through its controller and the recording unit

  task automatic offload_device(input int d, input int blocks);
    logic [31:0] value;
    realtime     start;
    int          wrong;
    offload_words.delete();
    offload_lasts.delete();
    reg_write(16'h1021, lba_start[d]);
    reg_write(16'h1022, 32'(blocks));
    reg_write(16'h1020, 32'(1 + 2 * d));
    start = $realtime;
    forever begin
      reg_read(16'h1020, value);
      if (!value[0] || $realtime - start > 5.0e6) break;
    end
    check(!value[0] && !value[1] && !value[2] && offload_words.size() == blocks * 128,
          $sformatf("offload of %0d blocks from device %0d: OFF_CONTROL 0x%0h, %0d words", blocks, d, value,
                    offload_words.size()));
    if (plant == "offload") offload_words[5] ^= 32'h1;
    wrong = 0;
    foreach (offload_words[w]) begin
      logic [4095:0] block;
      block = d == 0 ? g_emmc[0].device.read_block(lba_start[d] + 32'(w / 128))
                     : g_emmc[1].device.read_block(lba_start[d] + 32'(w / 128));
      if (offload_words[w] != block[32*(w % 128) +: 32]) wrong++;
    end
    check(wrong == 0, $sformatf("offload from device %0d: %0d words differ from the device", d, wrong));
    check(offload_lasts.size() == blocks, $sformatf("offload from device %0d: off_last %0d times for %0d blocks", d,
                                                   offload_lasts.size(), blocks));
    foreach (offload_lasts[i])
      check(offload_lasts[i] == 128 * (i + 1), $sformatf("off_last after word %0d", offload_lasts[i]));
  endtask

  task automatic read_back();
    logic [31:0] status, value, lba_next [2], failed_lba [2];
    reg_read(STATUS, status);
    for (int d = 0; d < 2; d++) begin
      reg_read(LBA_NEXT0 + 16'(d), lba_next[d]);
      reg_read(FAILED_LBA0 + 16'(d), failed_lba[d]);
    end
    scoreboard.clear_frames();
    for (int d = 0; d < 2; d++) begin
      for (longint lba = lba_start[d]; lba < longint'(lba_next[d]); lba += FRAME_BLOCKS) begin
        if (status[10 + d] && status[12 + d] && lba == longint'(failed_lba[d])) continue;
        if (plant == "lost" && d == 1 && lba == lba_start[d]) continue;
        scoreboard.begin_frame(d, lba);
        for (int b = 0; b < FRAME_BLOCKS; b++) begin
          logic [4095:0] block;
          block = d == 0 ? g_emmc[0].device.read_block(32'(lba) + 32'(b))
                         : g_emmc[1].device.read_block(32'(lba) + 32'(b));
          for (int i = 0; i < 512; i++) scoreboard.put_byte(block[8*i +: 8]);
        end
        scoreboard.end_frame();
      end
    end
    reg_read(FRAMES_HELD, value);
    if (value != 0) begin
      logic [31:0] next;
      reg_read(SEQ_NEXT, next);
      offload_ring(longint'(seq_before), longint'(next));
    end
    reg_read(SAMPLE_DROPS, value);
    scoreboard.exp_sample_drops = longint'(value);
    reg_read(RECORD_DROPS, value);
    scoreboard.exp_record_drops = longint'(value);
    reg_read(FRAMES_HELD, value);
    scoreboard.exp_frames_held = longint'(value);
    reg_read(SEQ_NEXT, value);
    scoreboard.exp_seq_first = longint'(seq_before);
    scoreboard.exp_seq_next = longint'(value);
    scoreboard.exp_reference = reference_states;
    scoreboard.allow_resets = core_resets + mem_resets > 0;
    scoreboard.allow_record_loss = core_resets + mem_resets > 0;
    reg_read(LIVE_DROPS, value);
    scoreboard.exp_live_drops = longint'(value);
    // planted faults in what the scoreboard expects
    if (plant == "sample") scoreboard.driven[scoreboard.first_driven + 3000] ^= 16'h0100;
    if (plant == "record" && scoreboard.records_in.size() > 2) scoreboard.records_in[2][77] ^= 1'b1;
    if (plant == "gap")
      foreach (scoreboard.frames[i]) if (scoreboard.frames[i].dropped != 0) scoreboard.frames[i].flags &= ~8'h01;
    if (plant == "refused") refused_tags.push_back(scoreboard.first_driven + 5000);
    if (plant == "reference") void'(scoreboard.exp_reference.pop_back());
    if (plant == "order") begin
      scoreboard.frames[1].lba = scoreboard.frames[0].lba - 8;
      scoreboard.frames[1].device = scoreboard.frames[0].device;
    end
    scoreboard.errors = 0;
    scoreboard.gap_errors = 0;
    scoreboard.order_errors = 0;
    scoreboard.check_all();
    foreach (refused_tags[i])
      foreach (scoreboard.frames[f])
        if (scoreboard.frames[f].kind == 1 && refused_tags[i] >= scoreboard.frames[f].tag &&
            refused_tags[i] < scoreboard.frames[f].tag + scoreboard.frames[f].payload / 2) begin
          scoreboard.errors++;
          $display("%t sample at tag %0d was offered while the crossing was in reset and is in seq %0d",
                   $realtime, refused_tags[i], scoreboard.frames[f].number);
        end
    $display("%0d samples offered in reset, none may be recorded", refused_tags.size());
  endtask

  function automatic int flag_count(input int mask);
    int count;
    count = 0;
    foreach (scoreboard.frames[i]) if ((scoreboard.frames[i].flags & mask) != 0) count++;
    return count;
  endfunction

  task automatic expect_counter(input logic [15:0] address, input string name, input string rule);
    logic [31:0] value;
    reg_read(address, value);
    if (rule == "nonzero") check(value != 0, $sformatf("%s is 0, nonzero expected", name));
    else check(value == 32'(rule.atoi()), $sformatf("%s is %0d, %s expected", name, value, rule));
  endtask

  // ---------------------------------------------------------------- scenario file

  string scenario_name = "built-in";
  string plant = "";
  bit    read_back_done = 1'b0;

  task automatic do_line(input string line);
    string word [$];
    string rest;
    int    position;
    rest = line;
    position = 0;
    for (int i = 0; i < rest.len(); i++) if (rest[i] == "#") begin
      rest = rest.substr(0, i - 1);
      break;
    end
    begin
      string current;
      current = "";
      for (int i = 0; i < rest.len(); i++) begin
        if (rest[i] == " " || rest[i] == "\t" || rest[i] == "\n" || rest[i] == "\r") begin
          if (current.len() > 0) word.push_back(current);
          current = "";
        end else current = {current, string'(rest[i])};
      end
      if (current.len() > 0) word.push_back(current);
    end
    if (word.size() == 0) return;
    $display("%t step: %s", $realtime, rest);

    case (word[0])
      "name": scenario_name = word[1];
      "origin": ;
      "config":
        case (word[1])
          "ring_slots": check(word[2].atoi() == RING_SLOTS,
                              $sformatf("scenario needs RING_SLOTS %s, the build has %0d", word[2], RING_SLOTS));
          "refresh_interval": check(word[2].atoi() == REFRESH_CYCLES,
                                    $sformatf("scenario needs REFRESH_CYCLES %s, the build has %0d", word[2],
                                              REFRESH_CYCLES));
          "frame_bytes": check(word[2].atoi() == FRAME_BYTES,
                               $sformatf("scenario needs FRAME_BYTES %s, the build has %0d", word[2], FRAME_BYTES));
          "sample_divider": sample_divider = word[2].atoi();
          "max_attempts": reg_write(MAX_ATTEMPTS, 32'(word[2].atoi()));
          "device_rate": begin
            g_emmc[0].device.write_rate_mbps = word[2].atoreal();
            g_emmc[1].device.write_rate_mbps = word[2].atoreal();
          end
          default: check(1'b0, $sformatf("unknown config %s", word[1]));
        endcase
      "step":
        case (word[1])
          "record": if (word[2] == "start") record_start();
                    else record_stop();
          "run": run_frames(word[3].atoi());
          "drive": samples_to_drive += longint'(word[3].atoi());
          "wait_built": wait_built(word[2] == "record", word[3].atoi());
          "drain": drain(200000.0);
          "wait": wait_us(word[2].atoreal());
          "reset": begin
            if (word[2] == "core") begin
              reset_core_cycles = word[4].atoi();
              reset_core_at = samples_driven + longint'(word[3].atoi());
            end else begin
              reset_mem_cycles = word[4].atoi();
              reset_mem_at = samples_driven + longint'(word[3].atoi());
            end
          end
          "live_ready": live_ready = word[2] == "1";
          "reference": set_reference(word[2] == "tcxo", word[3] == "valid", word[4].atoi());
          "emmc": begin
            int d;
            d = word[2].atoi();
            case (word[3])
              "fail": if (d == 0) g_emmc[0].device.fail_writes(word[4].atoi(), word[6].atoi());
                      else g_emmc[1].device.fail_writes(word[4].atoi(), word[6].atoi());
              "stall": if (d == 0) g_emmc[0].device.stall_next_write(word[4].atoreal());
                       else g_emmc[1].device.stall_next_write(word[4].atoreal());
              "dead": if (d == 0) g_emmc[0].device.set_dead(1'b1);
                      else g_emmc[1].device.set_dead(1'b1);
              "absent": absent[d] = 1'b1;
              default: check(1'b0, $sformatf("unknown eMMC step %s", word[3]));
            endcase
          end
          default: check(1'b0, $sformatf("unknown step %s", word[1]));
        endcase
      "expect": begin
        if (!read_back_done && word[1] inside {"readback", "gaps_marked", "device_order", "flag", "attempts"}) begin
          read_back();
          read_back_done = 1'b1;
        end
        case (word[1])
          "readback": check(scoreboard.errors == 0, $sformatf("read-back: %0d errors", scoreboard.errors));
          "gaps_marked": check(scoreboard.gap_errors == 0, $sformatf("%0d gaps not marked", scoreboard.gap_errors));
          "device_order": check(scoreboard.order_errors == 0,
                                $sformatf("%0d frames out of order on a device", scoreboard.order_errors));
          "dead": begin
            logic [31:0] status;
            int          d;
            d = word[2].atoi();
            reg_read(STATUS, status);
            check(status[10 + d] == (word[3] == "yes"),
                  $sformatf("device %0d left out %0d, %s expected", d, status[10 + d], word[3]));
          end
          "moved": expect_counter(FRAMES_MOVED, "FRAMES_MOVED", word[2]);
          "held_frames": expect_counter(FRAMES_HELD, "FRAMES_HELD", word[2]);
          "protocol_errors": expect_counter(PROTOCOL_ERRORS, "PROTOCOL_ERRORS", word[2]);
          "dropped": begin
            logic [31:0] samples, records;
            reg_read(SAMPLE_DROPS, samples);
            reg_read(RECORD_DROPS, records);
            if (word[2] == "0") check(samples + records == 0,
                                      $sformatf("%0d sample and %0d record frames dropped", samples, records));
            else check(samples + records != 0, "nothing dropped, drops expected");
          end
          "failed_lba": begin
            logic [31:0] value;
            longint      last;
            int          d;
            d = word[2].atoi();
            reg_read(FAILED_LBA0 + 16'(d), value);
            last = last_command_lba[d];
            check(longint'(value) == last, $sformatf("FAILED_LBA%0d is %0d, last write at %0d", d, value, last));
          end
          "stop_completes": check(stopped_in_time, "recording did not finish after stop");
          "offload": offload_device(word[2].atoi(), word[3].atoi());
          "live_drops": expect_counter(LIVE_DROPS, "LIVE_DROPS", word[2]);
          "attempts": begin
            int most;
            most = 0;
            foreach (scoreboard.frames[i]) if (scoreboard.frames[i].attempts > most) most = scoreboard.frames[i].attempts;
            check(most == word[2].atoi(), $sformatf("most write attempts in a header %0d, %s expected", most, word[2]));
          end
          "frame_write_rate": begin
            real pair;
            bit  holds;
            pair = 0.0;
            for (int d = 0; d < 2; d++) begin
              real queued_us;
              queued_us = queued_count[d] > 0 ? queued_time_ns[d] / queued_count[d] / 1000.0 : 0.0;
              $display("device %0d: %0d frame writes, %0d of them queued, %0.2f us apart, %0.3f MB/s", d,
                       write_count[d], queued_count[d], queued_us, queued_us > 0.0 ? real'(FRAME_BYTES) / queued_us : 0.0);
              $display("device %0d: least spare ahead of a busy end %0.2f us", d,
                       (d == 0 ? g_emmc[0].device.least_spare_ns : g_emmc[1].device.least_spare_ns) / 1000.0);
              check(queued_count[d] >= QUEUED_FRAMES, $sformatf("device %0d: %0d frames queued, the rate needs %0d",
                                                                d, queued_count[d], QUEUED_FRAMES));
              if (queued_us > 0.0) pair += real'(FRAME_BYTES) / queued_us;
            end
            holds = pair >= RECORDING_MBPS;
            $display("pair %0.3f MB/s against %0.3f MB/s of recording at %0.2f MB/s per device: %s", pair,
                     RECORDING_MBPS, g_emmc[0].device.write_rate_mbps, holds ? "holds" : "short");
            check(word.size() < 3 || (word[2] == "holds") == holds,
                  $sformatf("storage %s, %s expected", holds ? "holds" : "is short", word[2]));
          end
          "flag": begin
            int mask;
            mask = word[2] == "core_reset" ? 8'h04 : word[2] == "mem_reset" ? 8'h08 :
                   word[2] == "moved" ? 8'h40 : word[2] == "gap" ? 8'h01 : 8'h02;
            check(flag_count(mask) >= word[3].atoi(),
                  $sformatf("%0d frames with the %s flag, at least %s expected", flag_count(mask), word[2],
                            word[3]));
          end
          default: check(1'b0, $sformatf("unknown expectation %s", word[1]));
        endcase
      end
      default: check(1'b0, $sformatf("unknown directive %s", word[0]));
    endcase
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    string path;
    int    file;
    real   rate;
    if ($value$plusargs("rate=%f", rate)) begin
      g_emmc[0].device.write_rate_mbps = rate;
      g_emmc[1].device.write_rate_mbps = rate;
    end
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("sample_divider=%d", sample_divider));
    reference_states.push_back(reference_state());

    repeat (10) @(negedge clk_mem);
    por_mem_n = 1'b1;
    rst_mem_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    if ($value$plusargs("scenario=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("mem_record_tb FAIL cannot open %s", path);
        $finish;
      end
      while (!$feof(file)) begin
        string line;
        if ($fgets(line, file) == 0) break;
        do_line(line);
      end
      $fclose(file);
    end else begin
      do_line("step record start");
      do_line("step run sample_frames 8");
      do_line("step record stop");
      do_line("step drain");
      do_line("expect readback exact");
      do_line("expect dropped 0");
    end

    // rules that hold in every scenario
    begin
      logic [31:0] value;
      reg_read(PROTOCOL_ERRORS, value);
      check(value == 0, $sformatf("PROTOCOL_ERRORS %0d", value));
    end
    check(sdram.errors == 0, $sformatf("%0d SDRAM timing errors, last: %s", sdram.errors, sdram.last_error));
    for (int d = 0; d < 2; d++) begin
      int rules, crcs;
      rules = d == 0 ? g_emmc[0].device.rule_errors : g_emmc[1].device.rule_errors;
      crcs  = d == 0 ? g_emmc[0].device.command_crc_errors + g_emmc[0].device.data_crc_errors
                     : g_emmc[1].device.command_crc_errors + g_emmc[1].device.data_crc_errors;

      // a clk_mem reset cuts the block on the bus, which the device sees as a bad CRC
      crcs = crcs > mem_resets ? crcs - mem_resets : 0;
      check(rules == 0 && crcs == 0, $sformatf("eMMC %0d: %0d bus rule and %0d CRC errors", d, rules, crcs));
    end
    $display("%s: %0d samples driven, %0d frames read back, SDRAM %0d writes %0d reads %0d refreshes, eMMC %0d/%0d blocks",
             scenario_name, samples_driven, scoreboard.frames.size(), sdram.writes, sdram.reads, sdram.refreshes,
             g_emmc[0].device.blocks_written, g_emmc[1].device.blocks_written);
    if (failures == 0) $display("mem_record_tb %s PASS", scenario_name);
    else $display("mem_record_tb %s FAIL %0d", scenario_name, failures);
    $finish;
  end

  initial begin
    #2s;
    $display("mem_record_tb FAIL time-out");
    $finish;
  end

endmodule
