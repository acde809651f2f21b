`timescale 1ns/1ps
// eMMC device in HS DDR52 with 8 data lines, behind board delays
module emmc_model #(
  parameter int  DEVICE           = 0,
  parameter real PIN_TO_DEVICE_NS = 6.0,
  parameter real DEVICE_TO_PIN_NS = 1.0,
  parameter real SDR_OUTPUT_NS    = 8.0,
  parameter real DDR_OUTPUT_NS    = 4.0,
  parameter int  NCR_CLOCKS       = 2,
  parameter int  SEC_COUNT        = 32'h0074_0000,
  parameter int  OCR_BUSY_TRIES   = 1,
  parameter real WRITE_RATE_MBPS  = 40.0,
  parameter real MIN_BUSY_NS      = 200.0,
  parameter real SWITCH_BUSY_NS   = 3000.0,
  parameter real SELECT_BUSY_NS   = 500.0,
  // 400 kHz with a little tolerance for the identification clock
  parameter real SLOW_PERIOD_NS   = 2490.0,
  parameter real FAST_PERIOD_NS   = 19.2
) (
  input  logic      emmc_clk,
  input  logic      emmc_rst_n,
  inout  wire       emmc_cmd,
  inout  wire [7:0] emmc_dat
);

  // board delays toward the device, with bit errors the testbench may plant
  logic       board_flip_cmd = 1'b0;
  logic [7:0] board_flip_dat = '0;
  wire       clk_d;
  wire       cmd_d;
  wire [7:0] dat_d;
  wire       rst_d;
  assign #(PIN_TO_DEVICE_NS) clk_d = emmc_clk;
  assign #(PIN_TO_DEVICE_NS) cmd_d = emmc_cmd ^ board_flip_cmd;
  assign #(PIN_TO_DEVICE_NS) dat_d = emmc_dat ^ board_flip_dat;
  assign #(PIN_TO_DEVICE_NS) rst_d = emmc_rst_n;

  // device outputs and the way back
  logic       cmd_oe = 1'b0;
  logic       cmd_o  = 1'b1;
  logic [7:0] dat_oe = '0;
  logic [7:0] dat_o  = '1;
  wire        cmd_oe_b;
  wire        cmd_o_b;
  wire  [7:0] dat_oe_b;
  wire  [7:0] dat_o_b;
  assign #(DEVICE_TO_PIN_NS) cmd_oe_b = cmd_oe;
  assign #(DEVICE_TO_PIN_NS) cmd_o_b  = cmd_o;
  assign #(DEVICE_TO_PIN_NS) dat_oe_b = dat_oe;
  assign #(DEVICE_TO_PIN_NS) dat_o_b  = dat_o;
  assign emmc_cmd = cmd_oe_b ? cmd_o_b : 1'bz;
  for (genvar line = 0; line < 8; line++) begin : g_dat
    assign emmc_dat[line] = dat_oe_b[line] ? dat_o_b[line] : 1'bz;
  end

  // device states as in R1
  localparam logic [3:0] ST_IDLE = 4'd0, ST_READY = 4'd1, ST_IDENT = 4'd2, ST_STBY = 4'd3,
                         ST_TRAN = 4'd4, ST_DATA = 4'd5, ST_RCV = 4'd6, ST_PRG = 4'd7;
  localparam logic [15:0] RCA_NONE = 16'h0000;

  // counters for the testbench, errors counts every fault found
  int errors = 0;
  int commands = 0;
  int command_crc_errors = 0;
  int rule_errors = 0;
  int responses = 0;
  int blocks_written = 0;
  int blocks_read = 0;
  int data_crc_errors = 0;
  int write_commands = 0;
  int read_commands = 0;
  // Least time by which a block's CRC token plus the minimum busy came ahead
  // of the end of busy that the rate allows. Below zero the host, not the
  // rate, set the pace of that block.
  real least_spare_ns = 1.0e12;
  string last_rule_error = "";
  longint last_write_lba = -1;
  real   write_rate_mbps = WRITE_RATE_MBPS;
  bit    trace = $test$plusargs("emmc_trace");
  logic [37:0] command_log [$];

  // state
  logic [3:0]  state = ST_IDLE;
  logic [15:0] rca = RCA_NONE;
  logic [7:0]  ext_csd [512];
  logic [15:0] block_count = '0;
  logic        block_count_set = 1'b0;
  logic [31:0] pending_errors = '0;
  int          ocr_tries = 0;
  logic        hs_timing = 1'b0;
  logic [7:0]  bus_width = 8'd0;
  logic [4095:0] store [int unsigned];

  // injected faults, armed by the testbench
  int  fault_response_crc = 0;
  int  fault_no_response = 0;
  int  fault_token_block = -1;
  int  fault_token_commands = 0;
  int  fault_lost_token_block = -1;
  int  fault_busy_stuck_block = -1;
  int  fault_read_crc_block = -1;
  real fault_stall_ns = 0.0;
  bit  dead = 1'b0;

  // bus rule limits, which a testbench may tighten to see each rule fire
  int      ncc_clocks = 8;
  int      nwr_clocks = 2;
  int      reset_clocks = 74;
  real     slow_period_ns = SLOW_PERIOD_NS;
  real     fast_period_ns = FAST_PERIOD_NS;

  // clock and bus rule bookkeeping
  int      clocks_since_reset = 0;
  int      clocks_since_response = 1000;
  int      clocks_since_busy = 1000;
  realtime last_rise = -1.0e9;

  // hand-over between the command and the data process
  typedef enum logic [2:0] {JOB_NONE, JOB_BUSY, JOB_EXT_CSD, JOB_WRITE, JOB_READ} job_t;
  job_t        job = JOB_NONE;
  logic        abort = 1'b0;
  realtime     busy_ns = 0.0;
  logic [3:0]  busy_next_state = ST_TRAN;
  logic [31:0] transfer_lba = '0;
  realtime     last_block_done = 0.0;

  task automatic rule(input string message);
    rule_errors++;
    errors++;
    last_rule_error = message;
    $display("%t emmc_model %0d RULE: %s", $realtime, DEVICE, message);
  endtask

  // testbench controls
  task automatic set_dead(input bit value);
    dead = value;
  endtask

  task automatic fail_writes(input int count, input int block);
    fault_token_commands = count;
    fault_token_block = block;
  endtask

  // The stall holds busy on the next block written, which inside an open
  // write need not be the first block of a command.
  task automatic stall_next_write(input real microseconds);
    fault_stall_ns = microseconds * 1000.0;
  endtask

  function automatic logic [4095:0] read_block(input int unsigned lba);
    if (store.exists(lba)) return store[lba];
    return '0;
  endfunction

  function automatic bit block_exists(input int unsigned lba);
    return store.exists(lba);
  endfunction

  function automatic logic [7:0] read_byte(input int unsigned lba, input int offset);
    logic [4095:0] block;
    block = read_block(lba);
    return block[8*offset +: 8];
  endfunction

  // CRC7, x^7 + x^3 + 1, zero start
  function automatic logic [6:0] crc7(input logic [135:0] bits, input int count);
    logic [6:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = bits[i] ^ crc[6];
      crc = {crc[5:0], 1'b0};
      if (feedback) crc = crc ^ 7'h09;
    end
    return crc;
  endfunction

  // CRC16, x^16 + x^12 + x^5 + 1, zero start, one bit
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = bit_in ^ crc[15];
    crc = {crc[14:0], 1'b0};
    if (feedback) crc = crc ^ 16'h1021;
    return crc;
  endfunction

  initial begin
    for (int i = 0; i < 512; i++) ext_csd[i] = 8'h00;
    ext_csd[192] = 8'd8;
    ext_csd[196] = 8'h57;
    {ext_csd[215], ext_csd[214], ext_csd[213], ext_csd[212]} = SEC_COUNT;
    ocr_tries = OCR_BUSY_TRIES;
  end

  // clock checks
  always @(posedge clk_d) begin
    realtime period;
    period = $realtime - last_rise;
    if (!hs_timing && period < slow_period_ns)
      rule($sformatf("clock period %0.1f ns before HS_TIMING is 1", period));
    if (hs_timing && period < fast_period_ns)
      rule($sformatf("clock period %0.1f ns above 52 MHz", period));
    last_rise = $realtime;
  end

  // Clocks are counted on falling edges, so a count read at a rising edge never
  // races the edge it is read at.
  always @(negedge clk_d) begin
    clocks_since_reset++;
    clocks_since_response++;
    clocks_since_busy++;
  end

  always @(posedge rst_d) clocks_since_reset = 0;

  // output scheduling after a device clock edge
  task automatic drive_cmd(input logic enable, input logic value);
    fork
      begin
        #(SDR_OUTPUT_NS);
        cmd_oe = enable;
        cmd_o  = value;
      end
    join_none
  endtask

  // An abort releases the lines at once, and drives still scheduled from before
  // it must not take them again.
  int dat_generation = 0;

  task automatic drive_dat(input logic [7:0] enable, input logic [7:0] value, input real delay);
    int generation;
    generation = dat_generation;
    fork
      begin
        #(delay);
        if (generation == dat_generation) begin
          dat_oe = enable;
          dat_o  = value;
        end
      end
    join_none
  endtask

  task automatic release_dat_now();
    dat_generation++;
    dat_oe = '0;
    dat_o  = '1;
  endtask

  // ---------------------------------------------------------------- commands

  task automatic send_response(input logic [135:0] bits, input int count);
    repeat (NCR_CLOCKS) @(posedge clk_d);
    for (int i = count - 1; i >= 0; i--) begin
      drive_cmd(1'b1, bits[i]);
      @(posedge clk_d);
    end
    drive_cmd(1'b0, 1'b1);
    clocks_since_response = 0;
    responses++;
  endtask

  function automatic logic [31:0] card_status(input logic [3:0] current);
    logic [31:0] status;
    status = pending_errors;
    status[12:9] = current;
    status[8] = (current == ST_TRAN);
    return status;
  endfunction

  task automatic respond_r1(input logic [5:0] index, input logic [3:0] current,
                            input logic [31:0] extra);
    logic [135:0] bits;
    logic [31:0]  status;
    status = card_status(current) | extra;
    pending_errors = '0;
    bits = '0;
    bits[47:0] = {2'b00, index, status, 7'd0, 1'b1};
    bits[7:1] = crc7({88'd0, bits[47:8]}, 40);
    if (fault_response_crc > 0) begin
      fault_response_crc--;
      bits[1] = ~bits[1];
    end
    send_response(bits, 48);
  endtask

  task automatic respond_r3();
    logic [135:0] bits;
    logic [31:0]  ocr;
    ocr = 32'hC0FF_8080;
    if (ocr_tries > 0) begin
      ocr_tries--;
      ocr[31] = 1'b0;
    end else begin
      state = ST_READY;
    end
    bits = '0;
    bits[47:0] = {8'b0011_1111, ocr, 8'hFF};
    send_response(bits, 48);
  endtask

  task automatic respond_r2();
    logic [135:0] bits;
    logic [127:0] cid;
    cid = {8'h15, 8'h01, 8'h00, 48'h4147_4E53_5331, 8'h10, 32'h0000_0100 + DEVICE, 8'h5A, 8'h01};
    cid[7:1] = crc7({16'd0, cid[127:8]}, 120);
    cid[0] = 1'b1;
    bits = {8'b0011_1111, cid};
    if (fault_response_crc > 0) begin
      fault_response_crc--;
      bits[1] = ~bits[1];
    end
    send_response(bits, 136);
  endtask

  task automatic stop_data();
    if (job != JOB_NONE) begin
      abort = 1'b1;
      wait (job == JOB_NONE);
      abort = 1'b0;
    end
  endtask

  task automatic start_busy(input real nanoseconds, input logic [3:0] next_state);
    busy_ns = nanoseconds;
    busy_next_state = next_state;
    job = JOB_BUSY;
  endtask

  task automatic run_command(input logic [5:0] index, input logic [31:0] argument);
    logic [3:0] current;
    logic       addressed;
    current = state;
    addressed = argument[31:16] == rca && rca != RCA_NONE;
    command_log.push_back({index, argument});
    if (trace) $display("%t emmc_model %0d: CMD%0d 0x%08h in state %0d", $realtime, DEVICE, index, argument, current);
    if (dead) return;
    if (fault_no_response > 0) begin
      fault_no_response--;
      return;
    end
    case (index)
      6'd0: begin
        stop_data();
        state = ST_IDLE;
        rca = RCA_NONE;
        hs_timing = 1'b0;
        bus_width = 8'd0;
        ext_csd[185] = 8'd0;
        ext_csd[183] = 8'd0;
        block_count_set = 1'b0;
        ocr_tries = OCR_BUSY_TRIES;
        release_dat_now();
      end
      6'd1: if (current == ST_IDLE) respond_r3();
            else pending_errors[22] = 1'b1;
      6'd2: if (current == ST_READY) begin
              respond_r2();
              state = ST_IDENT;
            end else pending_errors[22] = 1'b1;
      6'd3: if (current == ST_IDENT) begin
              rca = argument[31:16];
              state = ST_STBY;
              respond_r1(index, current, '0);
            end else pending_errors[22] = 1'b1;
      6'd7: if (addressed && current == ST_STBY) begin
              respond_r1(index, current, '0);
              state = ST_PRG;
              start_busy(SELECT_BUSY_NS, ST_TRAN);
            end else if (!addressed && current == ST_TRAN) begin
              state = ST_STBY;
            end else pending_errors[22] = 1'b1;
      6'd6: if (current == ST_TRAN) begin
              logic [31:0] extra;
              extra = '0;
              if (argument[25:24] != 2'b11 || !(argument[23:16] inside {8'd183, 8'd185})) extra[7] = 1'b1;
              else if (argument[23:16] == 8'd183 && !(argument[15:8] inside {8'd0, 8'd1, 8'd2, 8'd5, 8'd6}))
                extra[7] = 1'b1;
              respond_r1(index, current, '0);
              if (extra[7]) pending_errors[7] = 1'b1;
              else begin
                ext_csd[argument[23:16]] = argument[15:8];
                if (argument[23:16] == 8'd185) hs_timing = argument[8];
                else bus_width = argument[15:8];
              end
              state = ST_PRG;
              start_busy(SWITCH_BUSY_NS, ST_TRAN);
            end else pending_errors[22] = 1'b1;
      6'd8: if (current == ST_TRAN) begin
              respond_r1(index, current, '0);
              state = ST_DATA;
              job = JOB_EXT_CSD;
            end else pending_errors[22] = 1'b1;
      6'd13: if (addressed && current inside {ST_STBY, ST_TRAN, ST_DATA, ST_RCV, ST_PRG})
               respond_r1(index, current, '0);
             else if (!addressed) ;
             else pending_errors[22] = 1'b1;
      6'd12: if (current inside {ST_DATA, ST_RCV}) begin
               stop_data();
               respond_r1(index, current, '0);
               block_count_set = 1'b0;
               if (current == ST_RCV) begin
                 state = ST_PRG;
                 start_busy(MIN_BUSY_NS, ST_TRAN);
               end else state = ST_TRAN;
             end else pending_errors[22] = 1'b1;
      6'd23: if (current == ST_TRAN) begin
               block_count = argument[15:0];
               block_count_set = 1'b1;
               respond_r1(index, current, '0);
             end else pending_errors[22] = 1'b1;
      6'd25, 6'd18: if (current == ST_TRAN) begin
               logic [31:0] extra;
               longint      last;
               extra = '0;
               last = longint'(argument) + (block_count_set ? longint'(block_count) : 64'd1);
               if (last > longint'(SEC_COUNT)) extra[31] = 1'b1;
               respond_r1(index, current, extra);
               if (!extra[31]) begin
                 transfer_lba = argument;
                 if (!block_count_set) block_count = '0;
                 if (index == 6'd25) begin
                   last_write_lba = longint'(argument);
                   state = ST_RCV;
                   write_commands++;
                   job = JOB_WRITE;
                 end else begin
                   state = ST_DATA;
                   read_commands++;
                   job = JOB_READ;
                 end
               end
             end else pending_errors[22] = 1'b1;
      default: pending_errors[22] = 1'b1;
    endcase
  endtask

  initial begin : command_process
    logic [47:0] bits;
    forever begin
      @(posedge clk_d);
      if (cmd_oe || cmd_d !== 1'b0) continue;
      if (clocks_since_reset < reset_clocks)
        rule($sformatf("command %0d clocks after the end of reset", clocks_since_reset));
      if (clocks_since_response < ncc_clocks)
        rule($sformatf("command %0d clocks after the last response (NCC)", clocks_since_response));
      bits = '0;
      for (int i = 46; i >= 0; i--) begin
        @(posedge clk_d);
        bits[i] = cmd_d;
      end
      commands++;
      if (bits[46] !== 1'b1 || bits[0] !== 1'b1 || crc7({88'd0, bits[47:8]}, 40) != bits[7:1]) begin
        command_crc_errors++;
        errors++;
        pending_errors[23] = 1'b1;
        $display("%t emmc_model %0d: bad command frame %012h", $realtime, DEVICE, bits);
        continue;
      end
      run_command(bits[45:40], bits[39:8]);
    end
  end

  // ---------------------------------------------------------------- data

  task automatic release_dat();
    drive_dat('0, '1, SDR_OUTPUT_NS);
  endtask

  // busy on DAT0 until the time given or an abort
  task automatic hold_busy(input realtime busy_end);
    drive_dat(8'h01, 8'hFE, SDR_OUTPUT_NS);
    while (!abort && !dead && busy_end - $realtime >= 0.001) #(busy_end - $realtime < 100.0 ? busy_end - $realtime : 100.0);
    if (abort || dead) begin
      release_dat_now();
      return;
    end
    dat_o = 8'hFF;
    #2;
    release_dat_now();
    clocks_since_busy = 0;
  endtask

  task automatic send_ext_csd();
    logic [15:0] crc;
    crc = '0;
    repeat (2) @(posedge clk_d);
    drive_dat(8'h01, 8'hFE, SDR_OUTPUT_NS);
    for (int i = 0; i < 4096; i++) begin
      logic data_bit;
      @(posedge clk_d);
      if (abort) return;
      data_bit = ext_csd[i / 8][7 - i % 8];
      crc = crc16_step(crc, data_bit);
      drive_dat(8'h01, {7'h7F, data_bit}, SDR_OUTPUT_NS);
    end
    for (int i = 15; i >= 0; i--) begin
      @(posedge clk_d);
      drive_dat(8'h01, {7'h7F, crc[i]}, SDR_OUTPUT_NS);
    end
    @(posedge clk_d);
    drive_dat(8'h01, 8'hFF, SDR_OUTPUT_NS);
    @(posedge clk_d);
    release_dat();
    blocks_read++;
  endtask

  // one DDR block from the host, good when every CRC and the end bit are right
  task automatic receive_block(output logic [4095:0] block, output bit good);
    logic [15:0] crc_rise [8];
    logic [15:0] crc_fall [8];
    logic [15:0] got_rise [8];
    logic [15:0] got_fall [8];
    logic [7:0]  value;
    good = 1'b0;
    block = '0;
    for (int line = 0; line < 8; line++) begin
      crc_rise[line] = '0;
      crc_fall[line] = '0;
    end

    // start bit: all lines low on a rising edge and the falling edge after it
    forever begin
      @(posedge clk_d);
      if (abort) return;
      if (dat_d == 8'h00) break;
    end
    if (bus_width != 8'd6) rule("write block before BUS_WIDTH is 6");
    if (clocks_since_busy < nwr_clocks) rule($sformatf("write block %0d clocks after busy (NWR)", clocks_since_busy));
    @(negedge clk_d);
    if (dat_d != 8'h00) begin
      rule("start bit shorter than one clock");
      return;
    end

    for (int k = 0; k < 256; k++) begin
      @(posedge clk_d);
      if (abort) return;
      value = dat_d;
      block[8*(2*k) +: 8] = value;
      for (int line = 0; line < 8; line++) crc_rise[line] = crc16_step(crc_rise[line], value[line]);
      @(negedge clk_d);
      value = dat_d;
      block[8*(2*k+1) +: 8] = value;
      for (int line = 0; line < 8; line++) crc_fall[line] = crc16_step(crc_fall[line], value[line]);
    end
    for (int i = 15; i >= 0; i--) begin
      @(posedge clk_d);
      if (abort) return;
      value = dat_d;
      for (int line = 0; line < 8; line++) got_rise[line][i] = value[line];
      @(negedge clk_d);
      value = dat_d;
      for (int line = 0; line < 8; line++) got_fall[line][i] = value[line];
    end
    @(posedge clk_d);
    good = dat_d == 8'hFF;
    @(negedge clk_d);
    good = good && dat_d == 8'hFF;
    for (int line = 0; line < 8; line++)
      if (got_rise[line] != crc_rise[line] || got_fall[line] != crc_fall[line]) good = 1'b0;
    if (!good) begin
      data_crc_errors++;
      errors++;
    end
  endtask

  task automatic send_token(input logic [2:0] status);
    if (trace) $display("%t emmc_model %0d: token %03b", $realtime, DEVICE, status);
    repeat (2) @(posedge clk_d);
    drive_dat(8'h01, 8'hFE, SDR_OUTPUT_NS);
    for (int i = 2; i >= 0; i--) begin
      @(posedge clk_d);
      drive_dat(8'h01, {7'h7F, status[i]}, SDR_OUTPUT_NS);
    end
    @(posedge clk_d);
    drive_dat(8'h01, 8'hFF, SDR_OUTPUT_NS);
    @(posedge clk_d);
  endtask

  task automatic write_blocks();
    int      block_index;
    bit      token_fault;
    realtime period_ns;
    period_ns = 512.0 * 1000.0 / write_rate_mbps;
    token_fault = fault_token_commands > 0;
    if (token_fault) fault_token_commands--;
    last_block_done = $realtime;
    block_index = 0;
    while (!abort) begin
      logic [4095:0] block;
      bit            good;
      realtime       busy_end;
      receive_block(block, good);
      if (abort) break;
      if (dead) begin
        wait (abort);
        break;
      end
      if (fault_lost_token_block == block_index) begin
        fault_lost_token_block = -1;
        wait (abort);
        break;
      end
      if (token_fault && fault_token_block == block_index) good = 1'b0;
      if (!good) begin
        send_token(3'b101);
        release_dat();
        wait (abort);
        break;
      end
      store[transfer_lba + block_index] = block;
      blocks_written++;
      send_token(3'b010);
      busy_end = last_block_done + period_ns;
      if (busy_end - ($realtime + MIN_BUSY_NS) < least_spare_ns) least_spare_ns = busy_end - ($realtime + MIN_BUSY_NS);
      if (busy_end < $realtime + MIN_BUSY_NS) busy_end = $realtime + MIN_BUSY_NS;
      if (fault_stall_ns > 0.0) begin
        busy_end = $realtime + fault_stall_ns;
        fault_stall_ns = 0.0;
      end
      if (fault_busy_stuck_block == block_index) begin
        fault_busy_stuck_block = -1;
        busy_end = 1.0e15;
        state = ST_PRG;
      end
      block_index++;
      if (block_count_set && block_index == int'(block_count)) state = ST_PRG;
      hold_busy(busy_end);
      last_block_done = $realtime;
      if (abort) break;
      if (block_count_set && block_index == int'(block_count)) begin
        state = ST_TRAN;
        block_count_set = 1'b0;
        break;
      end
    end
  endtask

  task automatic read_blocks();
    int block_index;
    repeat (2) @(posedge clk_d);
    block_index = 0;
    while (!abort && !dead) begin
      logic [4095:0] block;
      logic [15:0]   crc_rise [8];
      logic [15:0]   crc_fall [8];
      block = read_block(transfer_lba + block_index);
      for (int line = 0; line < 8; line++) begin
        crc_rise[line] = '0;
        crc_fall[line] = '0;
      end
      for (int k = 0; k < 256; k++)
        for (int line = 0; line < 8; line++) begin
          crc_rise[line] = crc16_step(crc_rise[line], block[16*k + line]);
          crc_fall[line] = crc16_step(crc_fall[line], block[16*k + 8 + line]);
        end
      if (fault_read_crc_block == block_index) begin
        fault_read_crc_block = -1;
        crc_rise[3] = ~crc_rise[3];
      end

      // start bit, bytes, CRC beats and end bit, one beat per edge
      drive_dat('1, 8'h00, DDR_OUTPUT_NS);
      @(negedge clk_d);
      drive_dat('1, 8'h00, DDR_OUTPUT_NS);
      for (int k = 0; k < 256 && !abort; k++) begin
        @(posedge clk_d);
        drive_dat('1, block[16*k +: 8], DDR_OUTPUT_NS);
        @(negedge clk_d);
        drive_dat('1, block[16*k + 8 +: 8], DDR_OUTPUT_NS);
      end
      for (int i = 15; i >= 0 && !abort; i--) begin
        logic [7:0] rise_bits;
        logic [7:0] fall_bits;
        for (int line = 0; line < 8; line++) begin
          rise_bits[line] = crc_rise[line][i];
          fall_bits[line] = crc_fall[line][i];
        end
        @(posedge clk_d);
        drive_dat('1, rise_bits, DDR_OUTPUT_NS);
        @(negedge clk_d);
        drive_dat('1, fall_bits, DDR_OUTPUT_NS);
      end
      if (abort) break;
      @(posedge clk_d);
      drive_dat('1, 8'hFF, DDR_OUTPUT_NS);
      @(negedge clk_d);
      drive_dat('1, 8'hFF, DDR_OUTPUT_NS);
      blocks_read++;
      block_index++;
      if (block_count_set && block_index == int'(block_count)) begin
        @(posedge clk_d);
        drive_dat('0, 8'hFF, DDR_OUTPUT_NS);
        state = ST_TRAN;
        block_count_set = 1'b0;
        break;
      end
      repeat (2) @(posedge clk_d);
    end
    if (abort || dead) release_dat_now();
  endtask

  initial begin : data_process
    forever begin
      wait (job != JOB_NONE);
      case (job)
        JOB_BUSY: begin
          hold_busy($realtime + busy_ns);
          if (!abort) state = busy_next_state;
        end
        JOB_EXT_CSD: begin
          send_ext_csd();
          if (!abort) state = ST_TRAN;
          else release_dat_now();
        end
        JOB_WRITE: write_blocks();
        JOB_READ: read_blocks();
        default: ;
      endcase
      job = JOB_NONE;
    end
  end

endmodule
