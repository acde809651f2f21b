// Directed tests of host_system_tb

localparam logic [15:0] HOST_ID = 16'h0000, HOST_VERSION = 16'h0001, HOST_SCRATCH = 16'h0002,
                        RX_PACKETS = 16'h0004, RX_CRC_ERRORS = 16'h0005, RX_FORMAT_ERRORS = 16'h0006,
                        HUB_CONTROL = 16'h0100, HUB_STATUS = 16'h0101, LIVE_DROPS = 16'h0102,
                        LIVE_TAKEN = 16'h0103, CORE_REFUSED = 16'h0104, OFFLOAD_WORDS = 16'h0105,
                        DOMAIN_RESET = 16'h0106, FLASH_STATUS = 16'h0303, FLASH_DIGEST = 16'h0304,
                        BOOT_RECORD = 16'h0305, FLASH_ID = 16'h0306, MEM_UNIT = 16'h1000, CORE_UNIT = 16'h7000;

// ------------------------------------------------------------------ protocol

task automatic check_live(input string what);
  int packet;
  int dropped;
  packet = 0;
  dropped = 0;
  foreach (live_offered[i]) begin
    if (!live_taken[i]) begin
      dropped++;
      continue;
    end
    if (packet >= host.live_records.size()) begin
      check(1'b0, $sformatf("%s: record %0d taken by the hub never arrived", what, i));
      return;
    end
    check(host.live_records[packet] == live_offered[i],
          $sformatf("%s: LIVE packet %0d differs from record %0d", what, packet, i));
    check(host.live_drop_counts[packet] == 16'(dropped),
          $sformatf("%s: LIVE packet %0d counts %0d drops, %0d dropped", what, packet,
                    host.live_drop_counts[packet], dropped));
    packet++;
  end
  check(packet == host.live_records.size(),
        $sformatf("%s: %0d LIVE packets for %0d records taken", what, host.live_records.size(), packet));
endtask

task automatic run_protocol();
  int unsigned values [$];
  int unsigned back [$];
  int          status;
  int          code;
  logic [31:0] value;
  logic [7:0]  payload [$];

  wait_mem_side();

  // the bridge's own registers
  expect_read(HOST_ID, 32'h3148_4741, 0, "identity");
  expect_read(HOST_VERSION, 32'd1, 0, "version");
  expect_write(HOST_SCRATCH, 32'hCAFE_F00D, 0, "scratch");
  expect_read(HOST_SCRATCH, 32'hCAFE_F00D, 0, "scratch");

  // bursts of 64 words to each domain and back
  for (int i = 0; i < 64; i++) values.push_back(32'h1357_0000 + 32'(i * 977));
  host.write_words(MEM_UNIT, values, status);
  check(status == 0 && mem_writes == 64, $sformatf("burst to clk_mem: status %0d, %0d writes", status, mem_writes));
  host.read_words(MEM_UNIT, 64, back, status);
  check(status == 0 && back == values, $sformatf("burst from clk_mem: status %0d, %0d words", status, back.size()));
  foreach (values[i]) values[i] = ~values[i];
  host.write_words(CORE_UNIT, values, status);
  check(status == 0 && core_writes == 64, $sformatf("burst to clk_core: status %0d, %0d writes", status,
                                                     core_writes));
  host.read_words(CORE_UNIT, 64, back, status);
  check(status == 0 && back == values, $sformatf("burst from clk_core: status %0d, %0d words", status, back.size()));
  if (plant == "register") begin
    mem_words[7] = mem_words[7] ^ 32'h8;
    host.read_words(MEM_UNIT, 64, back, status);
    foreach (values[i]) values[i] = ~values[i];
    check(back == values, "planted: clk_mem register changed behind the host");
  end

  // addresses without a unit
  expect_read(16'h3000, 32'h0, 0, "unmapped below 0x8000");
  host.read_words(16'h8000, 4, back, status);
  check(status == 2 && back.size() == 0, $sformatf("read at 0x8000: status %0d, %0d words", status, back.size()));
  expect_write(16'hFFF0, 32'h1, 2, "write at 0xFFF0");

  // packets that cannot be run
  payload = {8'h00, 8'h10, 8'h01, 8'h00};
  host.corrupt_next = 1'b1;
  host.send_packet_raw(8'h02, 8'h71, payload);
  host.await_error(8'h71, code);
  check(code == 1, $sformatf("bad CRC answered with code %0d", code));
  host.send_packet_raw(8'h07, 8'h72, payload);
  host.await_error(8'h72, code);
  check(code == 2, $sformatf("unknown type answered with code %0d", code));
  payload = {8'h00, 8'h10, 8'h00, 8'h00};
  host.send_packet_raw(8'h02, 8'h73, payload);
  host.await_error(8'h73, code);
  check(code == 3, $sformatf("READ of 0 words answered with code %0d", code));
  payload = {8'h00, 8'h10, 8'h02, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04};
  host.send_packet_raw(8'h01, 8'h74, payload);
  host.await_error(8'h74, code);
  check(code == 3, $sformatf("WRITE with a wrong count answered with code %0d", code));
  payload = {8'hA5, 8'h02, 8'h75, 8'h04, 8'h00, 8'h00};
  host.send_raw(payload);
  host.await_error(8'h75, code);
  check(code == 4, $sformatf("cut packet answered with code %0d", code));
  expect_read(RX_CRC_ERRORS, 32'd1, 0, "CRC error count");
  expect_read(RX_FORMAT_ERRORS, 32'd4, 0, "format error count");
  expect_read(HOST_ID, 32'h3148_4741, 0, "identity after bad packets");

  // live records, first with a host that keeps up
  expect_write(HUB_CONTROL, 32'h1, 0, "live enable");
  live_period = 40;
  #(300us);
  live_period = 0;
  #(100us);
  check(host.live_records.size() > 50, $sformatf("only %0d LIVE packets", host.live_records.size()));
  check_live("live records");

  // then with a host that takes few bytes, so the queue fills and records drop
  host.txe_busy_percent = 93;
  live_period = 4;
  #(200us);
  live_period = 0;
  #(100us);
  host.txe_busy_percent = 0;
  #(400us);
  check_live("live records under back pressure");
  begin
    int offered_dropped;
    offered_dropped = 0;
    foreach (live_taken[i]) if (!live_taken[i]) offered_dropped++;
    check(offered_dropped > 0, "no live record dropped under back pressure");
    host.read_word(LIVE_DROPS, value, status);
    check(status == 0 && value == 32'(offered_dropped),
          $sformatf("LIVE_DROPS %0d, %0d records not taken", value, offered_dropped));
  end
  if (plant == "live") begin
    host.live_records[3][9] ^= 1'b1;
    check_live("planted");
  end

  // offload, only while not recording
  recording = 1'b1;
  offload_blocks_to_send = 1;
  #(20us);
  check(!off_ready && offload_sent.size() == 0, "offload taken while recording");
  recording = 1'b0;
  offload_blocks_to_send = 3;
  #(300us);
  check(host.offload_data.size() == 3 * 512, $sformatf("%0d offload bytes for three blocks",
                                                       host.offload_data.size()));
  if (plant == "offload") offload_sent[200] ^= 32'h10;
  foreach (offload_sent[w])
    if (4 * w + 3 < host.offload_data.size()) begin
      logic [31:0] word;
      word = {host.offload_data[4*w + 3], host.offload_data[4*w + 2], host.offload_data[4*w + 1],
              host.offload_data[4*w]};
      if (word != offload_sent[w]) begin
        check(1'b0, $sformatf("offload word %0d is 0x%08h, 0x%08h sent", w, word, offload_sent[w]));
        break;
      end
    end
  check(host.offload_numbers.size() == 3 && host.offload_numbers[2] == host.offload_numbers[0] + 2,
        "offload block numbers do not count up");
  expect_read(OFFLOAD_WORDS, 32'd384, 0, "OFFLOAD_WORDS");
endtask

task automatic wait_mem_side();
  realtime start;
  start = $realtime;
  while (!mem_side_ready && $realtime - start < 100000.0) @(negedge clk_mem);
  #(2us);
endtask

// ------------------------------------------------------------------ resets

// An access meets a reset released at each offset in turn. Each must end either
// done and written or refused with status 1 and nothing written.
task automatic sweep_release(input bit core, input int steps, input real step_ns, input real base_ns);
  int done_count;
  int refused;
  done_count = 0;
  refused = 0;
  for (int k = 0; k < steps; k++) begin
    int          status;
    logic [31:0] value;
    logic [31:0] previous;
    value = 32'h5A00_0000 + 32'(k);
    if (core) rst_core_n = 1'b0;
    else rst_mem_n = 1'b0;
    #(200);
    previous = core ? core_words[5] : mem_words[5];
    fork
      host.write_word(core ? CORE_UNIT + 16'd5 : MEM_UNIT + 16'd5, value, status);
      begin
        if (core) @(posedge hreq_valid);
        else @(negedge usb_rxf_n);
        #(base_ns + step_ns * k);
        if (core) rst_core_n = 1'b1;
        else rst_mem_n = 1'b1;
      end
    join
    if (status == 0) begin
      done_count++;
      check((core ? core_words[5] : mem_words[5]) == value,
            $sformatf("release offset %0d: status 0 but the register was not written", k));
    end else begin
      refused++;
      check(status == 1, $sformatf("release offset %0d: status %0d", k, status));
      check((core ? core_words[5] : mem_words[5]) == previous,
            $sformatf("release offset %0d: refused but the register was written", k));
    end
    #(1us);
    expect_write(core ? CORE_UNIT + 16'd6 : MEM_UNIT + 16'd6, value, 0, "first access after the sweep step");
  end
  $display("%s release sweep: %0d done, %0d refused", core ? "clk_core" : "clk_mem", done_count, refused);
  check(done_count > 0 && refused > 0, "the release sweep did not reach both outcomes");
endtask

task automatic run_resets();
  int          status;
  logic [31:0] value;
  int unsigned back [$];
  int          rx_before;

  wait_mem_side();
  expect_write(HUB_CONTROL, 32'h1, 0, "live enable");
  live_period = 30;

  // a domain in reset refuses the access and nothing is written
  expect_write(CORE_UNIT, 32'h1111_2222, 0, "core before reset");
  rst_core_n = 1'b0;
  expect_write(CORE_UNIT, 32'h3333_4444, 1, "write to clk_core in reset");
  expect_read(CORE_UNIT, 32'h0, 1, "read of clk_core in reset");
  expect_write(MEM_UNIT, 32'h5555_6666, 0, "clk_mem while clk_core is in reset");
  host.read_word(CORE_REFUSED, value, status);
  check(status == 0 && value == 32'd2, $sformatf("CORE_REFUSED %0d after two refusals", value));
  rst_core_n = 1'b1;
  #(1us);
  expect_read(CORE_UNIT, 32'h0, 0, "clk_core register after its reset");

  rst_mem_n = 1'b0;
  expect_write(MEM_UNIT, 32'h7777_8888, 1, "write to clk_mem in reset");
  expect_write(CORE_UNIT, 32'h9999_AAAA, 1, "write to clk_core while clk_mem is in reset");
  check(mem_words[0] == 32'h0 && core_words[0] == 32'h0, "a refused write reached a register");
  rst_mem_n = 1'b1;
  #(2us);
  expect_read(MEM_UNIT, 32'h0, 0, "clk_mem register after its reset");
  expect_read(LIVE_TAKEN, 32'h0, 0, "hub counter after a clk_mem reset");

  // release of each reset across an access
  sweep_release(1'b1, 40, 2.5, 0.0);
  sweep_release(1'b0, 40, 10.0, 100.0);

  // clk_core reset in mid-traffic: a burst to clk_core stops at the reset
  begin
    int unsigned values [$];
    int          writes_before;
    for (int i = 0; i < 64; i++) values.push_back(32'(i + 1));
    writes_before = core_writes;
    fork
      host.write_words(CORE_UNIT, values, status);
      begin
        wait (core_writes >= writes_before + 10);
        rst_core_n = 1'b0;
        #(300);
        rst_core_n = 1'b1;
      end
    join
    check(status == 1, $sformatf("burst cut by a clk_core reset ended with status %0d", status));
  end
  #(1us);
  expect_read(CORE_UNIT, 32'h0, 0, "clk_core register after a reset in a burst");

  // clk_mem reset in mid-traffic, with live records flowing
  begin
    int taken_before;
    fork
      host.read_words(MEM_UNIT, 64, back, status);
      begin
        #(3us);
        rst_mem_n = 1'b0;
        #(160);
        rst_mem_n = 1'b1;
      end
    join
    check(status == 1 || status == 0, $sformatf("read cut by a clk_mem reset: status %0d", status));
    #(200us);
    live_period = 0;
    #(100us);
    check(host.errors == 0, "USB stream damaged by a clk_mem reset");
  end

  // clk_usb reset in mid-traffic: the answer in flight is lost, the next packet
  // right after the reset is served
  live_period = 20;
  #(50us);
  host.read_word(RX_PACKETS, value, status);
  rx_before = int'(value);
  fork
    begin
      int unsigned lost [$];
      int          lost_status;
      host.read_words(MEM_UNIT, 64, lost, lost_status);
    end
    begin
      #(2us);
      @(negedge usb_clk);
      rst_usb_n = 1'b0;
      repeat (20) @(negedge usb_clk);
      host.flush_after_reset();
      rst_usb_n = 1'b1;
    end
  join_any
  disable fork;
  host.errors = 0;
  expect_read(HOST_ID, 32'h3148_4741, 0, "first packet after a clk_usb reset");
  host.read_word(RX_PACKETS, value, status);
  check(status == 0 && value <= 32'd2, $sformatf("RX_PACKETS %0d after a clk_usb reset, %0d before", value,
                                                rx_before));
  live_period = 0;
  #(100us);

  // DOMAIN_RESET of clk_core answers before the domain goes down
  expect_write(CORE_UNIT + 16'd9, 32'h0BAD_CAFE, 0, "core register before DOMAIN_RESET");
  expect_write(DOMAIN_RESET, 32'h1, 0, "DOMAIN_RESET of clk_core");
  #(2us);
  expect_read(CORE_UNIT + 16'd9, 32'h0, 0, "core register after DOMAIN_RESET");

  // for clk_mem and clk_usb the answer may be lost with the hub or the bridge
  begin
    int errors_before;
    expect_write(MEM_UNIT + 16'd9, 32'h0BAD_CAFE, 0, "memory register before DOMAIN_RESET");
    errors_before = host.errors;
    host.write_word(DOMAIN_RESET, 32'h2, status);
    check(status == 0 || status == 1 || status == -1, $sformatf("DOMAIN_RESET of clk_mem: status %0d", status));
    host.errors = errors_before;
    #(5us);
    expect_read(MEM_UNIT + 16'd9, 32'h0, 0, "memory register after DOMAIN_RESET");
    errors_before = host.errors;
    host.write_word(DOMAIN_RESET, 32'h4, status);
    check(status == 0 || status == -1, $sformatf("DOMAIN_RESET of clk_usb: status %0d", status));
    host.errors = errors_before;
    #(5us);
    expect_read(HOST_ID, 32'h3148_4741, 0, "bridge after DOMAIN_RESET of clk_usb");
    host.read_word(RX_PACKETS, value, status);
    check(status == 0 && value <= 32'd2, $sformatf("RX_PACKETS %0d after DOMAIN_RESET of clk_usb", value));
  end
endtask

// ------------------------------------------------------------------ flash updates

function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
  logic [31:0] crc;
  crc = 32'hFFFF_FFFF;
  foreach (bytes[i]) begin
    crc = crc ^ 32'(bytes[i]);
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
  end
  return ~crc;
endfunction

task automatic flash_wait(output logic [31:0] flash_status);
  int      status;
  realtime start;
  start = $realtime;
  forever begin
    host.poll(flash_status, status);
    if (status == 0 && !flash_status[0]) break;
    if ($realtime - start > 50.0e6) begin
      check(1'b0, "flash updater busy for 50 ms");
      break;
    end
    #(20us);
  end
endtask

task automatic flash_do(input logic [3:0] command, input logic [23:0] address, input logic [31:0] argument,
                        input logic [7:0] data [$], input int result, input string what);
  logic [31:0] flash_status;
  int          status;
  host.flash_command(command, address, argument, data, flash_status, status);
  check(status == 0, $sformatf("%s: FLASH packet status %0d", what, status));
  flash_wait(flash_status);
  check(int'(flash_status[7:4]) == result && int'(flash_status[11:8]) == int'(command),
        $sformatf("%s: result %0d of command %0d, result %0d expected", what, flash_status[7:4],
                  flash_status[11:8], result));
endtask

function automatic logic [7:0] image_byte(input int index, input int version);
  return 8'(index * 7 + (index >> 8) * 13 + version * 101);
endfunction

// ERASE, pages outside the first sector, then the first sector
// START reconfigures the device, so its answer may be the last one
task automatic flash_start(input string what);
  logic [7:0]  none [$];
  logic [31:0] flash_status;
  int          status;
  realtime     start;
  host.flash_command(4'd5, 24'h0, 32'h0, none, flash_status, status);
  check(status == 0, $sformatf("%s: FLASH packet status %0d", what, status));
  start = $realtime;
  while (loaded != 1 && $realtime - start < 20.0e6) #(10us);
  check(loaded == 1, $sformatf("%s: the update was not loaded", what));
endtask

task automatic write_update(input int version, input int bytes, input int stop_after_pages);
  logic [7:0] none [$];
  int         pages;
  update_image.delete();
  for (int i = 0; i < bytes; i++) update_image.push_back(image_byte(i, version));
  flash_do(4'd2, 24'h400000, 32'd1, none, 0, "ERASE");
  pages = 0;
  for (int pass = 0; pass < 2; pass++)
    for (int page = 0; page * 256 < bytes; page++) begin
      logic [7:0] data [$];
      bit         first_sector;
      first_sector = page < 16;
      if (first_sector != (pass == 1)) continue;
      if (pages == stop_after_pages) return;
      for (int i = page * 256; i < page * 256 + 256 && i < bytes; i++) data.push_back(update_image[i]);
      flash_do(4'd3, 24'h400000 + 24'(page * 256), 32'(data.size()), data, 0, $sformatf("PROGRAM page %0d", page));
      pages++;
      if (pass == 0 && page == 16) flash_do(4'd4, 24'(bytes), crc32(update_image), none, 3,
                                            "VERIFY before the first sector");
    end
endtask

function automatic logic [1:0] record_state(input logic [31:0] boot_record);
  return boot_record[11:10];
endfunction

task automatic read_boot_record(output logic [31:0] value);
  int status;
  host.read_word(BOOT_RECORD, value, status);
  check(status == 0, "BOOT_RECORD read failed");
endtask

task automatic wait_decided();
  logic [31:0] flash_status;
  wait_mem_side();
  flash_wait(flash_status);
  check(flash_status[19], "power-up decision not made");
endtask

task automatic run_flash();
  logic [7:0]  none [$];
  logic [31:0] value;
  int          status;
  int          pulses_before;
  int          image_bytes;

  image_bytes = 9000;

  // blank flash: the fallback stays up
  wait_decided();
  check(programn_pulses == 0, "PROGRAMN pulsed with a blank boot sector");
  flash_do(4'd8, 24'h0, 32'h0, none, 0, "ID");
  host.read_word(FLASH_ID, value, status);
  check(status == 0 && (value[23:0] == 24'hEF4018 || value[23:0] == 24'h1840EF),
        $sformatf("FLASH_ID 0x%08h, the bytes EF 40 18 expected", value));

  // update written in order, checked against the host digest
  write_update(1, image_bytes, -1);
  begin
    int last_outside;
    int first_inside;
    last_outside = -1;
    first_inside = -1;
    foreach (flash.write_log[i]) begin
      if (flash.write_log[i][31:24] != 8'h02) continue;
      if (flash.write_log[i][23:0] >= 24'h401000 && flash.write_log[i][23:0] < 24'h800000) last_outside = i;
      if (flash.write_log[i][23:0] >= 24'h400000 && flash.write_log[i][23:0] < 24'h401000 && first_inside < 0)
        first_inside = i;
    end
    check(first_inside > last_outside, "the first sector was not programmed last");
  end
  begin
    logic [7:0] four [$];
    four = {8'h1, 8'h2, 8'h3, 8'h4};
    flash_do(4'd3, 24'h402000, 32'd4, four, 3, "PROGRAM outside the first sector after it");
  end
  flash_do(4'd4, 24'(image_bytes), crc32(update_image) ^ 32'h1, none, 4, "VERIFY with a wrong digest");
  flash_do(4'd4, 24'(image_bytes), crc32(update_image), none, 0, "VERIFY");
  expect_read(FLASH_DIGEST, crc32(update_image), 0, "FLASH_DIGEST");
  read_boot_record(value);
  check(record_state(value) == 2'd1 && !value[12], $sformatf("BOOT_RECORD 0x%08h after VERIFY, TRIAL expected", value));

  // trial start, the update comes up and the host confirms it
  flash_start("START");
  wait_decided();
  read_boot_record(value);
  check(record_state(value) == 2'd2 && !value[12], $sformatf("BOOT_RECORD 0x%08h in the update, TRIED expected", value));
  flash_do(4'd5, 24'h0, 32'h0, none, 5, "START refused in the update image");
  flash_do(4'd6, 24'h0, 32'h0, none, 0, "CONFIRM");
  read_boot_record(value);
  check(record_state(value) == 2'd3 && !value[12], $sformatf("BOOT_RECORD 0x%08h, CONFIRMED expected", value));

  // a power cycle runs the confirmed update again, through one PROGRAMN
  pulses_before = programn_pulses;
  power_cycle();
  #(10ms);
  check(loaded == 1 && programn_pulses == pulses_before + 1, "a confirmed update did not start at power-up");
  wait_decided();
  read_boot_record(value);
  check(record_state(value) == 2'd3 && !value[12], $sformatf("BOOT_RECORD 0x%08h, CONFIRMED without the mark expected",
                                                            value));

  // S1, a confirmed slot that goes bad is started once and the fallback stays
  flash.corrupt(32'h40_0000 + 32'd1234, 8'h10);
  pulses_before = programn_pulses;
  nomark_armed = plant == "nomark";
  power_cycle();
  #(30ms);
  nomark_armed = 1'b0;
  $display("after the slot went bad: %0d PROGRAMN pulses, image %0d loaded", programn_pulses - pulses_before, loaded);
  check(programn_pulses - pulses_before == 1 && loaded == 0,
        $sformatf("S1: %0d PROGRAMN pulses after a confirmed slot went bad, the fallback must stay after one",
                  programn_pulses - pulses_before));
  wait_decided();
  expect_read(HOST_ID, 32'h3148_4741, 0, "host port of the fallback after S1");

  // a new update revokes the confirmation before erasing, and is cut by a power loss
  begin
    int log_start;
    int revoke_at;
    int erase_at;
    log_start = flash.write_log.size();
    write_update(2, image_bytes, 10);
    revoke_at = -1;
    erase_at = -1;
    for (int i = log_start; i < flash.write_log.size(); i++) begin
      if (flash.write_log[i][31:24] == 8'h02 && flash.write_log[i][23:0] >= 24'h800000 && revoke_at < 0) revoke_at = i;
      if (flash.write_log[i][31:24] != 8'h02 && flash.write_log[i][23:0] >= 24'h400000 &&
          flash.write_log[i][23:0] < 24'h800000 && erase_at < 0) erase_at = i;
    end
    check(revoke_at >= 0 && revoke_at < erase_at, "the confirmation was not revoked before the slot was erased");
    read_boot_record(value);
    check(record_state(value) == 2'd0, $sformatf("BOOT_RECORD 0x%08h during an update, EMPTY expected", value));
  end
  pulses_before = programn_pulses;
  power_cycle();
  #(10ms);
  check(programn_pulses == pulses_before && loaded == 0, "an interrupted update was started");

  // a trial that is never confirmed runs once only
  wait_decided();
  write_update(3, image_bytes, -1);
  flash_do(4'd4, 24'(image_bytes), crc32(update_image), none, 0, "VERIFY of the third image");
  flash_start("START of the third image");
  wait_decided();
  pulses_before = programn_pulses;
  power_cycle();
  #(10ms);
  check(programn_pulses == pulses_before && loaded == 0, "an unconfirmed trial started again at power-up");
  wait_decided();
  read_boot_record(value);
  check(record_state(value) == 2'd2, $sformatf("BOOT_RECORD 0x%08h after an unconfirmed trial, TRIED expected", value));
  check(flash.protected_writes == 0, "the fallback image was written");
endtask
