`timescale 1ns/1ps
// One eMMC controller against the device model: bring-up, writes, faults, reads, dead, restart, reset
module mem_emmc_tb;

  localparam int DEVICE = 1;
  localparam logic [15:0] PAGE = 16'h2000 + 16'h0100 * DEVICE;

  logic clk_mem = 1'b0;
  always #5 clk_mem = ~clk_mem;
  logic rst_mem_n = 1'b0;

  // ring side
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic        cmd_write = 1'b1;
  logic [15:0] cmd_slot = '0;
  logic [31:0] cmd_lba = '0;
  logic [15:0] cmd_blocks = '0;
  logic        frame_valid = 1'b0;
  logic [31:0] frame_data = '0;
  logic        frame_ready;
  logic        done_valid;
  logic        done_ok;
  logic [15:0] done_slot;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_ready = 1'b1;
  logic        emmc_ready;
  logic        emmc_dead;
  logic        mreg_req = 1'b0;
  logic        mreg_we = 1'b0;
  logic [15:0] mreg_addr = '0;
  logic [31:0] mreg_wdata = '0;
  logic [31:0] mreg_rdata;

  // board
  wire       emmc_clk;
  wire       emmc_cmd;
  wire [7:0] emmc_dat;
  wire       emmc_rst_n;
  pullup (emmc_cmd);
  for (genvar line = 0; line < 8; line++) begin : g_pull
    pullup (emmc_dat[line]);
  end

  emmc_ctrl #(.DEVICE(DEVICE)) dut (
    .clk_mem, .rst_mem_n,
    .emmc_cmd_valid(cmd_valid), .emmc_cmd_ready(cmd_ready), .emmc_cmd_write(cmd_write),
    .emmc_cmd_slot(cmd_slot), .emmc_cmd_lba(cmd_lba), .emmc_cmd_blocks(cmd_blocks),
    .frame_valid, .frame_data, .frame_ready,
    .emmc_done_valid(done_valid), .emmc_done_ok(done_ok), .emmc_done_slot(done_slot),
    .emmc_rd_valid(rd_valid), .emmc_rd_data(rd_data), .emmc_rd_ready(rd_ready),
    .emmc_ready, .emmc_dead,
    .mreg_req, .mreg_we, .mreg_addr, .mreg_wdata, .mreg_rdata,
    .emmc_clk, .emmc_cmd, .emmc_dat, .emmc_rst_n
  );

  emmc_model #(.DEVICE(DEVICE), .OCR_BUSY_TRIES(1)) device (
    .emmc_clk, .emmc_rst_n, .emmc_cmd, .emmc_dat
  );

  // faults planted on the wires, to show that the model and this bench catch them
  string plant = "";
  logic  plant_dat_flip = 1'b0;

  int failures = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%t FAIL: %s", $realtime, message);
    end
  endtask

  // Every stimulus changes at a falling edge, so a ready seen there is the one
  // sampled at the next rising edge.
  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value);
    @(negedge clk_mem);
    mreg_req   = 1'b1;
    mreg_we    = 1'b1;
    mreg_addr  = PAGE + 16'(offset);
    mreg_wdata = value;
    @(negedge clk_mem);
    mreg_req   = 1'b0;
    mreg_we    = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value);
    @(negedge clk_mem);
    mreg_req  = 1'b1;
    mreg_we   = 1'b0;
    mreg_addr = PAGE + 16'(offset);
    @(negedge clk_mem);
    mreg_req  = 1'b0;
    value = mreg_rdata;
  endtask

  function automatic logic [31:0] pattern(input logic [15:0] slot, input int word);
    return {slot, 16'(word)} ^ 32'h9E37_79B9 ^ (32'(word) << 19);
  endfunction

  logic [31:0] read_words [$];
  always @(posedge clk_mem) if (rd_valid && rd_ready) read_words.push_back(rd_data);

  int          done_count = 0;
  logic        last_ok;
  logic [15:0] last_slot;
  always @(posedge clk_mem) begin
    if (done_valid) begin
      done_count <= done_count + 1;
      last_ok    <= done_ok;
      last_slot  <= done_slot;
    end
  end

  // one command, with the frame words sent as fast as the controller takes them
  task automatic run_command(input bit write, input logic [15:0] slot, input logic [31:0] lba,
                             input logic [15:0] blocks, output bit ok);
    int words;
    int done_before;
    @(negedge clk_mem);
    done_before = done_count;
    cmd_valid  = 1'b1;
    cmd_write  = write;
    cmd_slot   = slot;
    cmd_lba    = lba;
    cmd_blocks = blocks;
    while (!cmd_ready) @(negedge clk_mem);
    @(negedge clk_mem);
    cmd_valid = 1'b0;
    words = 0;
    if (write && blocks != 0) begin
      frame_valid = 1'b1;
      frame_data  = pattern(slot, 0);
      while (words < int'(blocks) * 128) begin
        if (frame_ready) begin
          @(negedge clk_mem);
          words++;
          frame_data = pattern(slot, words);
          if (words == int'(blocks) * 128) frame_valid = 1'b0;
        end else @(negedge clk_mem);
      end
    end
    while (done_count == done_before) @(negedge clk_mem);
    check(last_slot == slot, $sformatf("completion slot %0d, %0d sent", last_slot, slot));
    ok = last_ok;
  endtask

  task automatic check_blocks(input logic [15:0] slot, input logic [31:0] lba, input int blocks,
                              input int attempts);
    for (int b = 0; b < blocks; b++) begin
      logic [4095:0] block;
      int            wrong;
      block = device.read_block(lba + b);
      wrong = 0;
      for (int w = 0; w < 128; w++) begin
        logic [31:0] expected;
        expected = pattern(slot, b * 128 + w);
        if (b == 0 && w == 8) expected = {16'd0, 8'(attempts), 7'd0, 1'(DEVICE)};
        if (plant == "expect" && b == 1 && w == 3) expected = ~expected;
        if (block[32*w +: 32] != expected) wrong++;
      end
      check(device.block_exists(lba + b) && wrong == 0,
            $sformatf("block %0d of slot %0d: %0d words differ", lba + b, slot, wrong));
    end
  endtask

  // A fault armed once the write's first block is in, so that it hits the
  // response of the CMD13 after the last block.
  task automatic write_with_status_fault(input bit silent, input logic [15:0] slot, input logic [31:0] lba,
                                         output bit ok);
    int blocks_before;
    blocks_before = device.blocks_written;
    fork
      run_command(1'b1, slot, lba, 16'd1, ok);
      begin
        wait (device.blocks_written == blocks_before + 1);
        if (silent) device.fault_no_response = 1;
        else        device.fault_response_crc = 1;
      end
    join
  endtask

  // the device's command log from entry first on
  task automatic check_commands(input int first, input logic [37:0] expected [$], input string what);
    check(device.command_log.size() - first == expected.size(),
          $sformatf("%s: %0d commands, %0d expected", what, device.command_log.size() - first, expected.size()));
    foreach (expected[i])
      if (first + i < device.command_log.size())
        check(device.command_log[first + i] == expected[i],
              $sformatf("%s: command %0d is CMD%0d 0x%08h, CMD%0d 0x%08h expected", what, i,
                        device.command_log[first + i][37:32], device.command_log[first + i][31:0],
                        expected[i][37:32], expected[i][31:0]));
  endtask

  task automatic wait_ready(input realtime limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (!emmc_ready && $realtime - start < limit_ns) @(posedge clk_mem);
    check(emmc_ready, $sformatf("%s: not ready within %0.0f us", what, limit_ns / 1000.0));
  endtask

  logic [37:0] expected_bring_up [$];

  initial begin
    bit          ok;
    logic [31:0] value;
    realtime     first_fail;

    void'($value$plusargs("plant=%s", plant));
    case (plant)
      "reset": device.reset_clocks = 100;
      "slow":  device.slow_period_ns = 3000.0;
      "fast":  device.fast_period_ns = 25.0;
      "ncc":   device.ncc_clocks = 12;
      "nwr":   device.nwr_clocks = 6;
      default: ;
    endcase
    expected_bring_up = '{{6'd0, 32'h0}, {6'd1, 32'h40FF_8080}, {6'd1, 32'h40FF_8080}, {6'd2, 32'h0},
                          {6'd3, 32'h0001_0000}, {6'd7, 32'h0001_0000}, {6'd6, 32'h03B9_0100},
                          {6'd13, 32'h0001_0000}, {6'd8, 32'h0}, {6'd6, 32'h03B7_0600},
                          {6'd13, 32'h0001_0000}};

    // bring-up
    repeat (20) @(posedge clk_mem);
    rst_mem_n = 1'b1;
    wait_ready(6.0e6, "bring-up");
    check(device.command_log.size() == expected_bring_up.size(),
          $sformatf("bring-up sent %0d commands, %0d expected", device.command_log.size(),
                    expected_bring_up.size()));
    foreach (expected_bring_up[i])
      if (i < device.command_log.size())
        check(device.command_log[i] == expected_bring_up[i],
              $sformatf("bring-up command %0d is CMD%0d 0x%08h, CMD%0d 0x%08h expected", i,
                        device.command_log[i][37:32], device.command_log[i][31:0],
                        expected_bring_up[i][37:32], expected_bring_up[i][31:0]));
    check(device.hs_timing && device.bus_width == 8'd6, "device not in HS DDR 8-bit mode");
    reg_read(8'h00, value);
    check(value[0] && !value[1] && value[4] && value[12:8] == 5'd16,
          $sformatf("STATUS 0x%08h after bring-up", value));
    reg_read(8'h07, value);
    check(value == device.SEC_COUNT, $sformatf("SEC_COUNT reads 0x%08h", value));
    reg_read(8'h06, value);
    check(value[15:0] == 16'h5708, $sformatf("EXT_CSD register reads 0x%08h", value));
    reg_read(8'h04, value);
    check(value == 32'hC0FF_8080, $sformatf("OCR reads 0x%08h", value));
    reg_write(8'h03, 32'd2000);
    if (plant == "width") device.bus_width = 8'd0;

    // plain writes of 1 to 4 blocks and one whole frame
    for (int blocks = 1; blocks <= 4; blocks++) begin
      run_command(1'b1, 16'(blocks), 32'(blocks * 16), 16'(blocks), ok);
      check(ok, $sformatf("write of %0d blocks failed", blocks));
      check_blocks(16'(blocks), 32'(blocks * 16), blocks, 1);
    end
    if (plant == "dat") plant_dat_flip = 1'b1;
    run_command(1'b1, 16'd9, 32'd1024, 16'd128, ok);
    check(ok, "write of a whole frame failed");
    check_blocks(16'd9, 32'd1024, 128, 1);
    reg_read(8'h08, value);
    check(value == 32'd5, $sformatf("WRITES_OK %0d after five writes", value));

    // Writes at following LBAs share one CMD25. The second fails on its
    // second block, which is block 5 of the device's write, and its repeat
    // opens a new write that the third one continues.
    begin
      int          first;
      logic [37:0] stream [$];
      first = device.command_log.size();
      device.fault_token_commands = 1;
      device.fault_token_block = 5;
      run_command(1'b1, 16'd40, 32'd3000, 16'd4, ok);
      check(ok, "first write of a stream failed");
      run_command(1'b1, 16'd41, 32'd3004, 16'd4, ok);
      check(!ok, "continued write with a negative CRC token reported ok");
      run_command(1'b1, 16'd41, 32'd3004, 16'd4, ok);
      check(ok, "repeat of a continued write failed");
      run_command(1'b1, 16'd42, 32'd3008, 16'd4, ok);
      check(ok, "continued write after a repeat failed");
      repeat (1000) @(negedge clk_mem);
      stream = '{{6'd12, 32'h0001_0000}, {6'd13, 32'h0001_0000}, {6'd25, 32'd3000}, {6'd13, 32'h0001_0000},
                 {6'd12, 32'h0001_0000}, {6'd13, 32'h0001_0000}, {6'd25, 32'd3004}, {6'd13, 32'h0001_0000},
                 {6'd13, 32'h0001_0000}, {6'd12, 32'h0001_0000}, {6'd13, 32'h0001_0000}};
      check_commands(first, stream, "stream of writes");
      check(device.state == 4'd4, $sformatf("device in state %0d after the stream, tran expected", device.state));
      check_blocks(16'd40, 32'd3000, 4, 1);
      check_blocks(16'd41, 32'd3004, 4, 2);
      check_blocks(16'd42, 32'd3008, 4, 1);
    end

    // negative CRC token on block 2, then the same slot again
    device.fault_token_commands = 1;
    device.fault_token_block = 2;
    run_command(1'b1, 16'd20, 32'd2048, 16'd4, ok);
    check(!ok, "write with a negative CRC token reported ok");
    run_command(1'b1, 16'd20, 32'd2048, 16'd4, ok);
    check(ok, "repeat of slot 20 failed");
    check_blocks(16'd20, 32'd2048, 4, 2);

    // lost token
    device.fault_lost_token_block = 0;
    run_command(1'b1, 16'd21, 32'd2100, 16'd2, ok);
    check(!ok, "write with a lost token reported ok");
    wait_ready(1.0e6, "after a lost token");
    run_command(1'b1, 16'd22, 32'd2100, 16'd2, ok);
    check(ok && device.block_exists(2101), "write after a lost token failed");
    check_blocks(16'd22, 32'd2100, 2, 1);

    // a bad CRC7 and a missing response of the CMD13 after the blocks are
    // retried, the second in a continued write
    reg_read(8'h0D, value);
    write_with_status_fault(1'b0, 16'd23, 32'd2200, ok);
    check(ok, "write with a bad CRC7 on its status failed");
    write_with_status_fault(1'b1, 16'd24, 32'd2201, ok);
    check(ok, "write with a missing status response failed");
    begin
      logic [31:0] retries;
      reg_read(8'h0D, retries);
      check(retries == value + 2, $sformatf("RETRIES went from %0d to %0d, two expected", value, retries));
    end

    // busy that never ends: failure, bring-up, then usable again
    reg_read(8'h0F, value);
    device.fault_busy_stuck_block = 0;
    run_command(1'b1, 16'd25, 32'd2300, 16'd2, ok);
    check(!ok, "write with a stuck busy reported ok");
    wait_ready(20.0e6, "after a stuck busy");
    begin
      logic [31:0] bring_ups;
      reg_read(8'h0F, bring_ups);
      check(bring_ups == value + 1, $sformatf("BRING_UPS %0d after a stuck busy, %0d before", bring_ups, value));
    end
    run_command(1'b1, 16'd26, 32'd2300, 16'd2, ok);
    check(ok, "write after a stuck busy failed");

    // offload read, good and with a bad CRC on block 1
    read_words.delete();
    run_command(1'b0, 16'hFFFF, 32'd16 * 4, 16'd4, ok);
    check(ok && read_words.size() == 512, $sformatf("read of 4 blocks: ok %0d, %0d words", ok,
                                                    read_words.size()));
    foreach (read_words[w]) begin
      logic [31:0] expected;
      expected = pattern(16'd4, w);
      if (w == 8) expected = {16'd0, 8'd1, 7'd0, 1'(DEVICE)};
      if (read_words[w] != expected) begin
        check(1'b0, $sformatf("read word %0d is 0x%08h, 0x%08h expected", w, read_words[w], expected));
        break;
      end
    end
    // a 50 MHz read with the sample point moved, as on a board whose delays are known
    reg_write(8'h02, 32'h3346_0101);
    read_words.delete();
    run_command(1'b0, 16'hFFFF, 32'd16 * 4, 16'd4, ok);
    check(ok && read_words.size() == 512, $sformatf("50 MHz read of 4 blocks: ok %0d, %0d words", ok,
                                                    read_words.size()));
    foreach (read_words[w])
      if (w != 8 && read_words[w] != pattern(16'd4, w)) begin
        check(1'b0, $sformatf("50 MHz read word %0d is 0x%08h", w, read_words[w]));
        break;
      end
    reg_write(8'h02, 32'h3356_0201);
    reg_read(8'h02, value);
    check(value == 32'h3356_0201, $sformatf("CONFIG reads 0x%08h after restoring the defaults", value));

    read_words.delete();
    device.fault_read_crc_block = 1;
    run_command(1'b0, 16'hFFFF, 32'd16 * 4, 16'd4, ok);
    check(!ok && read_words.size() % 128 == 0 && read_words.size() <= 128,
          $sformatf("read with a bad CRC on block 1: ok %0d, %0d words", ok, read_words.size()));
    wait_ready(1.0e6, "after a read CRC error");

    // error counters so far
    reg_read(8'h0B, value);
    check(value == 32'd4, $sformatf("CRC_ERRORS %0d, 4 expected", value));
    reg_read(8'h0C, value);
    check(value == 32'd3, $sformatf("TIMEOUTS %0d, 3 expected", value));
    reg_read(8'h0A, value);
    check(value == 32'd5, $sformatf("FAILED %0d, 5 expected", value));
    reg_read(8'h09, value);
    check(value == 32'd2, $sformatf("READS_OK %0d, 2 expected", value));
    reg_read(8'h05, value);
    check(value[12:9] == 4'd4, $sformatf("CARD_STATUS 0x%08h, state tran expected", value));

    // a command without blocks fails at once and is not a device failure
    run_command(1'b1, 16'd27, 32'd0, 16'd0, ok);
    check(!ok, "command with zero blocks reported ok");

    // the model must have seen no rule broken so far
    check(device.rule_errors == 0, $sformatf("%0d bus rule errors, last: %s", device.rule_errors,
                                             device.last_rule_error));
    check(device.command_crc_errors == 0, $sformatf("%0d commands with a bad CRC7",
                                                    device.command_crc_errors));

    // a silent device is dead after three failures within its bound
    run_command(1'b1, 16'd28, 32'd2400, 16'd1, ok);
    check(ok, "write before the dead device failed");
    device.set_dead(1'b1);
    first_fail = $realtime;
    run_command(1'b1, 16'd28, 32'd2400, 16'd1, ok);
    check(!ok, "write to a dead device reported ok");
    while (!emmc_dead && $realtime - first_fail < 4.0e6) @(posedge clk_mem);
    check(emmc_dead, "emmc_dead not raised within 4 ms of the first failure");
    $display("dead after %0.2f ms", ($realtime - first_fail) / 1.0e6);
    reg_read(8'h00, value);
    check(value[1] && !value[0] && value[31:24] == 8'd3, $sformatf("STATUS 0x%08h when dead", value));
    check(!cmd_ready, "commands taken while dead");

    // restart
    device.set_dead(1'b0);
    reg_write(8'h01, 32'h1);
    wait_ready(6.0e6, "restart");
    check(!emmc_dead, "still dead after a restart");
    run_command(1'b1, 16'd29, 32'd2400, 16'd1, ok);
    check(ok, "write after a restart failed");

    // clk_mem reset in the middle of a write, command in the first ready cycle after it
    fork
      begin
        bit ignored;
        run_command(1'b1, 16'd30, 32'd2500, 16'd8, ignored);
      end
      begin
        repeat (3000) @(negedge clk_mem);
        rst_mem_n = 1'b0;
      end
    join_any
    disable fork;
    cmd_valid   = 1'b0;
    frame_valid = 1'b0;
    repeat (5) @(negedge clk_mem);
    check(!cmd_ready && !frame_ready && !done_valid && !rd_valid && !emmc_ready, "ports active in reset");
    rst_mem_n = 1'b1;
    @(posedge emmc_ready);
    @(negedge clk_mem);
    check(cmd_ready, "command not taken in the first cycle of emmc_ready");
    run_command(1'b1, 16'd31, 32'd2500, 16'd8, ok);
    check(ok, "write after a clk_mem reset failed");
    check_blocks(16'd31, 32'd2500, 8, 1);

    // planted command fault: one argument bit inverted on the way to the device
    if (plant == "cmd") begin
      fork
        begin
          bit ignored;
          run_command(1'b1, 16'd32, 32'd2600, 16'd1, ignored);
        end
        begin
          @(negedge emmc_cmd);
          repeat (20) @(posedge clk_mem);
          device.board_flip_cmd = 1'b1;
          repeat (2) @(posedge clk_mem);
          device.board_flip_cmd = 1'b0;
        end
      join
    end

    check(device.rule_errors == 0, $sformatf("%0d bus rule errors, last: %s", device.rule_errors,
                                             device.last_rule_error));
    check(device.command_crc_errors == 0, $sformatf("%0d commands with a bad CRC7",
                                                    device.command_crc_errors));
    check(device.data_crc_errors == 0, $sformatf("%0d blocks with a bad CRC16", device.data_crc_errors));

    $display("model: %0d commands, %0d writes, %0d blocks written, %0d read, %0d responses",
             device.commands, device.write_commands, device.blocks_written, device.blocks_read,
             device.responses);
    if (failures == 0) $display("mem_emmc_tb PASS");
    else $display("mem_emmc_tb FAIL %0d", failures);
    $finish;
  end

  // Planted data fault: one bit of one byte inverted on the way to the
  // device. DAT1 falls first at a block's start bit, because busy and the CRC
  // status use DAT0 alone.
  initial begin
    wait (plant_dat_flip);
    @(negedge emmc_dat[1]);
    repeat (200) @(posedge clk_mem);
    device.board_flip_dat = 8'h20;
    @(posedge clk_mem);
    device.board_flip_dat = 8'h00;
  end

  initial begin
    #200ms;
    $display("mem_emmc_tb FAIL time-out");
    $finish;
  end

endmodule
