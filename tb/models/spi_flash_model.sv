`timescale 1ns/1ps
// 128 Mbit SPI NOR configuration flash, mode 0, 4 KB sectors, 64 KB blocks, 256-byte pages
module spi_flash_model #(
  parameter logic [23:0] JEDEC_ID       = 24'hEF4018,
  parameter real         PAGE_TIME_US   = 20.0,
  parameter real         SECTOR_TIME_US = 60.0,
  parameter real         BLOCK_TIME_US  = 150.0,
  parameter real         OUTPUT_NS      = 8.0,
  // the fallback image below this address is never written by the updater
  parameter int          PROTECTED_END  = 24'h400000
) (
  input  logic flash_sck,
  input  logic flash_cs_n,
  input  logic flash_mosi,
  output logic flash_miso,
  input  logic flash_wp_n,
  input  logic flash_hold_n
);

  localparam int SIZE = 1 << 24;

  int    errors = 0;
  string last_error = "";
  int    commands = 0;
  int    programs = 0;
  int    erases = 0;
  int    protected_writes = 0;
  bit    trace = $test$plusargs("flash_trace");
  logic [7:0] opcode_log [$];

  // programs and erases in order, the kind in bits 31:24 (0x02 program, 0x20/0x52/0xD8 erase)
  logic [31:0] write_log [$];

  // contents, blank is 0xFF
  logic [7:0] store [int unsigned];

  function automatic logic [7:0] peek(input int unsigned address);
    address = address % SIZE;
    if (store.exists(address)) return store[address];
    return 8'hFF;
  endfunction

  task automatic poke(input int unsigned address, input logic [7:0] value);
    store[address % SIZE] = value;
  endtask

  task automatic fail(input string message);
    errors++;
    last_error = message;
    $display("%t spi_flash_model ERROR: %s", $realtime, message);
  endtask

  // the testbench flips bits here to stand for a flash cell that went bad
  task automatic corrupt(input int unsigned address, input logic [7:0] mask);
    poke(address, peek(address) ^ mask);
  endtask

  task automatic erase_region(input int unsigned first, input int unsigned bytes);
    for (int unsigned a = first; a < first + bytes; a++) if (store.exists(a)) store.delete(a);
  endtask

  logic    write_enable = 1'b0;
  realtime busy_until = 0.0;

  function automatic bit busy();
    return $realtime < busy_until;
  endfunction

  initial flash_miso = 1'b1;

  // one command per chip select
  initial begin : command_process
    forever begin
      logic [7:0]  opcode;
      logic [7:0]  value;
      logic [23:0] address;
      int          count;
      logic [7:0]  page_data [$];
      bit          complete;

      @(negedge flash_cs_n);
      opcode = '0;
      complete = 1'b1;
      receive_byte(opcode, complete);
      if (!complete) continue;
      commands++;
      opcode_log.push_back(opcode);
      if (trace) $display("%t spi_flash_model: opcode 0x%02h", $realtime, opcode);
      if (busy() && opcode != 8'h05) fail($sformatf("opcode 0x%02h while busy", opcode));

      case (opcode)
        8'h06: write_enable = 1'b1;
        8'h04: write_enable = 1'b0;
        8'h05: begin
          while (!flash_cs_n) send_byte({6'd0, write_enable, busy()}, complete);
        end
        8'h9F: begin
          send_byte(JEDEC_ID[23:16], complete);
          send_byte(JEDEC_ID[15:8], complete);
          send_byte(JEDEC_ID[7:0], complete);
        end
        8'h03, 8'h0B: begin
          receive_address(address, complete);
          if (opcode == 8'h0B) receive_byte(value, complete);
          while (complete && !flash_cs_n) begin
            send_byte(peek(address), complete);
            address++;
          end
        end
        8'h02: begin
          receive_address(address, complete);
          page_data.delete();
          forever begin
            receive_byte(value, complete);
            if (!complete) break;
            page_data.push_back(value);
          end
          if (!write_enable) fail("page program without write enable");
          else if (page_data.size() == 0) fail("page program without data");
          else begin
            if (page_data.size() > 256) fail($sformatf("page program of %0d bytes", page_data.size()));
            if (address < PROTECTED_END) begin
              protected_writes++;
              fail($sformatf("page program at 0x%06h inside the fallback image", address));
            end
            foreach (page_data[i]) begin
              int unsigned target;
              target = {address[23:8], 8'(address[7:0] + 8'(i))};
              poke(target, peek(target) & page_data[i]);
            end
            programs++;
            write_log.push_back({8'h02, address});
            busy_until = $realtime + PAGE_TIME_US * 1000.0;
          end
          write_enable = 1'b0;
        end
        8'h20, 8'h52, 8'hD8: begin
          int unsigned bytes;
          receive_address(address, complete);
          wait (flash_cs_n);
          bytes = opcode == 8'h20 ? 4096 : opcode == 8'h52 ? 32768 : 65536;
          if (!write_enable) fail("erase without write enable");
          else begin
            int unsigned first;
            first = int'(address) & ~(bytes - 1);
            if (first < PROTECTED_END) begin
              protected_writes++;
              fail($sformatf("erase at 0x%06h inside the fallback image", first));
            end
            erase_region(first, bytes);
            erases++;
            write_log.push_back({opcode, 24'(first)});
            busy_until = $realtime + (opcode == 8'h20 ? SECTOR_TIME_US : BLOCK_TIME_US) * 1000.0;
          end
          write_enable = 1'b0;
        end
        8'hC7, 8'h60: begin
          fail("chip erase");
          write_enable = 1'b0;
        end
        8'hAB, 8'hB9, 8'h66, 8'h99: ;
        default: fail($sformatf("unknown opcode 0x%02h", opcode));
      endcase
      if (!flash_cs_n) wait (flash_cs_n);
      flash_miso = 1'b1;
    end
  end

  // bits are taken on rising SCK, and a chip select that rises first ends the command
  task automatic receive_byte(output logic [7:0] value, inout bit complete);
    value = '0;
    for (int i = 7; i >= 0; i--) begin
      @(posedge flash_sck or posedge flash_cs_n);
      if (flash_cs_n) begin
        if (i != 7) fail($sformatf("chip select rose after %0d bits of a byte", 7 - i));
        complete = 1'b0;
        return;
      end
      value[i] = flash_mosi;
    end
  endtask

  task automatic receive_address(output logic [23:0] address, inout bit complete);
    logic [7:0] part;
    address = '0;
    for (int i = 2; i >= 0; i--) begin
      receive_byte(part, complete);
      if (!complete) begin
        fail("command ended inside its address");
        return;
      end
      address[8*i +: 8] = part;
    end
  endtask

  // bits leave on falling SCK
  task automatic send_byte(input logic [7:0] value, inout bit complete);
    for (int i = 7; i >= 0; i--) begin
      @(negedge flash_sck or posedge flash_cs_n);
      if (flash_cs_n) begin
        complete = 1'b0;
        return;
      end
      flash_miso <= #(OUTPUT_NS) value[i];
    end
  endtask

endmodule
