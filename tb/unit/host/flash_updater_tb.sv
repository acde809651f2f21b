// Flash updater testbench: SPI NOR flash model shared by a fallback and an
// update instance, the update flow, trial, confirmation and the attempt mark.
`timescale 1ns / 1ps

module flash_updater_tb;

  logic clk_mem = 1'b0;
  always #5 clk_mem = ~clk_mem;

  int errors = 0;
  bit debug_commands = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t FAIL %s", $time, message);
  endtask

  // ---------------------------------------------------------------- two images

  // Only one image runs at a time; the other is held in power-on reset.
  logic        update_running = 1'b0;
  logic        por_fallback_n = 1'b0, por_update_n = 1'b0, rst_mem_n = 1'b0;
  logic        mreg_req = 1'b0, mreg_we = 1'b0;
  logic [15:0] mreg_addr = '0;
  logic [31:0] mreg_wdata = '0;
  logic [31:0] rdata_fallback, rdata_update, mreg_rdata;
  logic        sck_f, cs_f, mosi_f, programn_f, sck_u, cs_u, mosi_u, programn_u;
  logic        flash_miso;

  flash_updater #(.IS_FALLBACK(1'b1)) fallback (
    .clk_mem, .rst_mem_n(rst_mem_n & por_fallback_n), .por_n(por_fallback_n),
    .flash_sck(sck_f), .flash_cs_n(cs_f), .flash_mosi(mosi_f), .flash_miso,
    .programn_n(programn_f),
    .mreg_req(mreg_req & !update_running), .mreg_we, .mreg_addr, .mreg_wdata, .mreg_rdata(rdata_fallback)
  );

  flash_updater #(.IS_FALLBACK(1'b0)) update (
    .clk_mem, .rst_mem_n(rst_mem_n & por_update_n), .por_n(por_update_n),
    .flash_sck(sck_u), .flash_cs_n(cs_u), .flash_mosi(mosi_u), .flash_miso,
    .programn_n(programn_u),
    .mreg_req(mreg_req & update_running), .mreg_we, .mreg_addr, .mreg_wdata, .mreg_rdata(rdata_update)
  );

  assign mreg_rdata = rdata_fallback | rdata_update;

  wire flash_sck  = update_running ? sck_u  : sck_f;
  wire flash_cs_n = update_running ? cs_u   : cs_f;
  wire flash_mosi = update_running ? mosi_u : mosi_f;

  int programn_pulses = 0;
  always @(negedge programn_f) programn_pulses++;
  always @(negedge programn_u) fail("update image pulsed PROGRAMN");

  // ---------------------------------------------------------------- flash model

  // 16 MB SPI NOR, mode 0: bytes 0xFF when erased, programming clears bits.
  byte unsigned memory [int];
  bit           write_enabled = 1'b0;
  bit           write_busy = 1'b0;
  int           command_bits;
  logic [7:0]   shift_in_byte, shift_out_byte;
  byte unsigned command_bytes[$];
  int           boot_writes = 0, slot_erases = 0, sector_erases = 0;
  int           drop_boot_writes = 0;
  int           first_slot_erase_after = -1;
  string        log_line;

  function automatic byte unsigned flash_byte(input int address);
    return memory.exists(address) ? memory[address] : 8'hFF;
  endfunction

  int          read_address;
  bit          reading;

  initial flash_miso = 1'b0;

  always @(negedge flash_cs_n) begin
    command_bits = 0;
    command_bytes = {};
    reading = 1'b0;
  end

  always @(posedge flash_sck) if (!flash_cs_n) begin
    shift_in_byte = {shift_in_byte[6:0], flash_mosi};
    command_bits++;
    if (command_bits % 8 == 0) begin
      command_bytes.push_back(shift_in_byte);
      if (command_bytes.size() == 4 && command_bytes[0] == 8'h03) begin
        reading = 1'b1;
        read_address = {command_bytes[1], command_bytes[2], command_bytes[3]};
      end
    end
  end

  // output changes after the falling edge, as a real part does
  always @(negedge flash_sck) if (!flash_cs_n) begin
    int bit_in_byte, index;
    logic [23:0] id;
    logic [7:0] value;
    bit_in_byte = command_bits % 8;
    id = 24'hEF4018;
    if (command_bytes.size() >= 1 && command_bytes[0] == 8'h05) begin
      flash_miso <= #6 (bit_in_byte == 7) ? write_busy : (bit_in_byte == 6 ? write_enabled : 1'b0);
    end else if (command_bytes.size() >= 1 && command_bytes[0] == 8'h9F) begin
      index = command_bits - 8;
      flash_miso <= #6 id[23 - (index % 24)];
    end else if (reading) begin
      index = command_bits - 32;
      value = flash_byte(read_address + index / 8);
      flash_miso <= #6 value[7 - (index % 8)];
    end
  end

  task automatic busy_for(input time duration);
    write_busy = 1'b1;
    #(duration);
    write_busy = 1'b0;
  endtask

  always @(posedge flash_cs_n) begin
    if (debug_commands && command_bytes.size() > 0)
      $display("%0t flash command %p, %0d bits", $time, command_bytes[0:(command_bytes.size() > 6 ? 5 : command_bytes.size() - 1)], command_bits);
    if (command_bytes.size() > 0) begin
      byte unsigned op;
      int address;
      op = command_bytes[0];
      if (command_bytes.size() >= 4) address = {command_bytes[1], command_bytes[2], command_bytes[3]};
      if (command_bits % 8 != 0 && op != 8'h03 && op != 8'h05 && op != 8'h9F)
        fail($sformatf("command %02x ended inside a byte", op));
      if ((op == 8'h02 || op == 8'h20 || op == 8'hD8) && (!write_enabled || write_busy))
        fail($sformatf("command %02x without write enable or while busy", op));
      case (op)
        8'h06: write_enabled = 1'b1;
        8'h02: begin
          for (int i = 4; i < command_bytes.size(); i++) begin
            int target;
            target = {address[23:8], 8'(address[7:0] + (i - 4))};
            memory[target] = flash_byte(target) & command_bytes[i];
          end
          if (address >= 24'h80_0000 && address < 24'h80_1000) begin
            boot_writes++;
            if (drop_boot_writes > 0) begin
              for (int i = 4; i < command_bytes.size(); i++) begin
                int target;
                target = {address[23:8], 8'(address[7:0] + (i - 4))};
                memory[target] = 8'h00;
              end
            end
          end
          if (address < 24'h40_0000) fail("program inside the fallback image");
          write_enabled = 1'b0;
          fork busy_for(20us); join_none
        end
        8'h20, 8'hD8: begin
          int size, base;
          size = (op == 8'h20) ? 4096 : 65536;
          base = address & ~(size - 1);
          for (int i = 0; i < size; i++) if (memory.exists(base + i)) memory.delete(base + i);
          if (base < 24'h40_0000) fail("erase inside the fallback image");
          if (op == 8'hD8) begin
            if (slot_erases == 0) first_slot_erase_after = boot_writes;
            slot_erases++;
          end else begin
            sector_erases++;
          end
          write_enabled = 1'b0;
          fork busy_for(100us); join_none
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------- register access

  // The testbench drives the bus on the falling edge, away from the sampling edge.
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
    value     = mreg_rdata;
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int guard = 0;
    do begin
      reg_read(16'h0303, status);
      guard++;
    end while (status[0] && guard < 200_000);
    if (status[0]) fail("updater stays busy");
  endtask

  task automatic command(input logic [3:0] op, input logic [23:0] address, input logic [31:0] argument,
                         output logic [3:0] result);
    logic [31:0] status;
    reg_write(16'h0301, {8'd0, address});
    reg_write(16'h0302, argument);
    reg_write(16'h0300, {28'd0, op});
    wait_idle(status);
    result = status[7:4];
    if (debug_commands) $display("%0t op %0d address %h argument %0d: status %h", $time, op, address, argument, status);
  endtask

  // image under update: pseudo-random bytes
  function automatic byte unsigned image_byte(input int index);
    return 8'((index * 167 + (index >> 8) * 13 + 5) & 8'hFF);
  endfunction

  function automatic logic [31:0] crc32_of_slot(input int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'd0, flash_byte(24'h40_0000 + i)};
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic program_page(input int offset, input int length, output logic [3:0] result);
    for (int w = 0; w < (length + 3) / 4; w++)
      reg_write(16'h0400 + w[15:0], {image_byte(offset + 4 * w + 3), image_byte(offset + 4 * w + 2),
                                     image_byte(offset + 4 * w + 1), image_byte(offset + 4 * w)});
    command(4'd3, 24'h40_0000 + offset[23:0], length, result);
  endtask

  task automatic power_up(input bit as_update);
    por_fallback_n = 1'b0;
    por_update_n   = 1'b0;
    update_running = as_update;
    repeat (5) @(posedge clk_mem);
    if (as_update) por_update_n = 1'b1;
    else           por_fallback_n = 1'b1;
    repeat (5) @(posedge clk_mem);
  endtask

  // ---------------------------------------------------------------- tests

  localparam int IMAGE_BYTES = 8192 + 100;

  initial begin
    logic [31:0] status, value;
    logic [3:0]  result;
    int pulses;

    // CRC-32 anchor: "123456789" gives 0xCBF43926
    begin
      logic [31:0] crc = 32'hFFFF_FFFF;
      string text = "123456789";
      for (int i = 0; i < 9; i++) begin
        crc = crc ^ {24'd0, text[i]};
        for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
      if (~crc != 32'hCBF4_3926) fail("CRC-32 anchor");
    end

    // empty flash: the fallback stays
    rst_mem_n = 1'b1;
    power_up(1'b0);
    wait_idle(status);
    if (status[12] != 1 || status[16] != 0 || status[19] != 1 || programn_pulses != 0)
      fail($sformatf("fallback on empty flash, status %h", status));

    // identity
    command(4'd8, 0, 0, result);
    reg_read(16'h0306, value);
    if (result != 0 || value != 32'h00EF_4018) fail("flash identity");

    // order and range rules
    program_page(0, 256, result);
    if (result != 3) fail("program before erase");
    command(4'd2, 0, 3, result);
    if (result != 0 || slot_erases != 3) fail("erase of three blocks");
    command(4'd3, 24'h3F_FF00, 256, result);
    if (result != 2) fail("program inside the fallback");
    command(4'd3, 24'h43_0000, 256, result);
    if (result != 3) fail("program past the erased blocks");
    command(4'd3, 24'h40_10F0, 32, result);
    if (result != 2) fail("program across a page");
    command(4'd3, 24'hFF_FFF0, 16, result);
    if (result != 2) fail("program ending at the top of the flash");
    command(4'd4, 1024, 0, result);
    if (result != 3) fail("verify before the first sector");
    command(4'd1, 24'h40_0000, 0, result);
    if (result != 2) fail("read of no bytes");
    command(4'd1, 24'h40_0000, 300, result);
    if (result != 2) fail("read of 300 bytes");
    command(4'd2, 0, 65, result);
    if (result != 2) fail("erase of 65 blocks");
    command(4'd4, 0, 0, result);
    if (result != 2) fail("verify of no bytes");
    command(4'd9, 0, 0, result);
    if (result != 6) fail("unknown command");

    // body first, the first sector last
    for (int offset = 4096; offset < IMAGE_BYTES; offset += 256) begin
      program_page(offset, (IMAGE_BYTES - offset) < 256 ? IMAGE_BYTES - offset : 256, result);
      if (result != 0) fail($sformatf("program at %0d", offset));
    end
    for (int offset = 0; offset < 4096; offset += 256) begin
      program_page(offset, 256, result);
      if (result != 0) fail($sformatf("program of the first sector at %0d", offset));
    end
    program_page(8192, 100, result);
    if (result != 3) fail("program after the first sector");

    // read back through the buffer
    command(4'd1, 24'h40_0100, 8, result);
    reg_read(16'h0400, value);
    if (value != {image_byte(259), image_byte(258), image_byte(257), image_byte(256)}) fail("read back");

    // digest
    command(4'd4, IMAGE_BYTES, 32'h1234_5678, result);
    if (result != 4) fail("wrong digest accepted");
    command(4'd4, IMAGE_BYTES, crc32_of_slot(IMAGE_BYTES), result);
    reg_read(16'h0303, status);
    if (result != 0 || status[14:13] != 2'd1 || status[15] != 0) fail($sformatf("verify, status %h", status));

    // a page programmed after VERIFY takes the TRIAL record back
    program_page(0, 256, result);
    reg_read(16'h0303, status);
    if (result != 0 || status[14:13] != 2'd0 || status[18] != 0) fail($sformatf("program after verify, status %h", status));
    command(4'd4, IMAGE_BYTES, crc32_of_slot(IMAGE_BYTES), result);
    reg_read(16'h0303, status);
    if (result != 0 || status[14:13] != 2'd1) fail("verify again");

    // the update image cannot be confirmed from the fallback
    command(4'd6, 0, 0, result);
    if (result != 5) fail("confirm in the fallback");

    // a boot record write that the flash drops: START stops before PROGRAMN
    pulses = programn_pulses;
    drop_boot_writes = 1;
    command(4'd5, 0, 0, result);
    drop_boot_writes = 0;
    if (result != 7 || programn_pulses != pulses) fail("start after a failed record write");

    // trial start: mark first, then PROGRAMN
    pulses = programn_pulses;
    command(4'd5, 0, 0, result);
    reg_read(16'h0303, status);
    if (result != 0 || programn_pulses != pulses + 1 || status[15] != 1) fail("trial start");

    // the update comes up, clears the mark and is confirmed
    power_up(1'b1);
    wait_idle(status);
    if (status[12] != 0 || status[14:13] != 2'd2 || status[15] != 0) fail($sformatf("update start, status %h", status));
    command(4'd5, 0, 0, result);
    if (result != 5) fail("start from the update image");
    command(4'd6, 0, 0, result);
    reg_read(16'h0303, status);
    if (result != 0 || status[14:13] != 2'd3) fail("confirm");

    // power cycle: the fallback starts the confirmed update by itself
    pulses = programn_pulses;
    power_up(1'b0);
    wait_idle(status);
    if (programn_pulses != pulses + 1 || status[15] != 1) fail("start of the confirmed update");

    // the update is broken and never comes up: the fallback stays at every later power-up
    power_up(1'b0);
    wait_idle(status);
    power_up(1'b0);
    wait_idle(status);
    if (programn_pulses != pulses + 1) fail("restart with the attempt mark set");

    // a clk_mem reset alone makes no new decision
    rst_mem_n = 1'b0;
    repeat (3) @(posedge clk_mem);
    rst_mem_n = 1'b1;
    wait_idle(status);
    if (programn_pulses != pulses + 1 || status[19] != 1) fail("decision after a clk_mem reset");

    // a new update revokes the confirmation before the slot is erased
    pulses = boot_writes;
    slot_erases = 0;
    command(4'd2, 0, 1, result);
    reg_read(16'h0303, status);
    if (result != 0 || status[14:13] != 2'd0 || first_slot_erase_after != pulses + 1)
      fail($sformatf("revoke before erase, status %h, boot writes %0d then %0d", status, pulses, first_slot_erase_after));

    // clk_mem reset during an erase, then service again
    reg_write(16'h0302, 32'd2);
    reg_write(16'h0300, 32'd2);
    repeat (200) @(posedge clk_mem);
    rst_mem_n = 1'b0;
    repeat (3) @(posedge clk_mem);
    rst_mem_n = 1'b1;
    wait_idle(status);
    if (status[7:4] != 4'hF) fail("result after a reset");
    command(4'd2, 0, 1, result);
    if (result != 0) fail("erase after a reset");

    // the boot sector fills up and is erased once
    for (int i = 0; i < 300; i++) begin
      command(4'd7, 0, 0, result);
      if (result != 0) fail("revoke");
    end
    if (sector_erases != 1) fail($sformatf("boot sector erases %0d", sector_erases));
    power_up(1'b0);
    wait_idle(status);
    reg_read(16'h0305, value);
    if (value[9] != 1 || value[11:10] != 2'd0) fail($sformatf("record after the sector filled, %h", value));

    // boot sector for the host tool to read back
    begin
      string path;
      int file;
      if ($value$plusargs("sector=%s", path)) begin
        file = $fopen(path, "w");
        for (int i = 0; i < 4096; i++) $fwrite(file, "%02x\n", flash_byte(24'h80_0000 + i));
        $fclose(file);
      end
    end

    if (errors == 0) $display("flash_updater_tb PASS");
    else             $display("flash_updater_tb FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2s;
    $display("flash_updater_tb FAIL, time limit");
    $finish;
  end

endmodule
