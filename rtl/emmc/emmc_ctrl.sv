// One eMMC device in HS DDR52 mode with 8 data bits, run from clk_mem.
// After reset the sequencer brings the device up at 400 kHz, switches it to
// high-speed timing and the 8-bit DDR bus, then takes write and offload read
// commands from the ring one at a time. A write is an open-ended CMD25 whose
// blocks end in a CMD13, and the write stays open afterwards, so a write at
// the next LBA that arrives within a microsecond goes on with its blocks and
// no command. Otherwise CMD12 closes it. A read is CMD23, CMD18 and CMD13.
// Any error leads to CMD12 and a status check before the command fails.
module emmc_ctrl #(
  parameter int DEVICE      = 0,
  parameter int SLOW_HALF   = 125,
  parameter int TICK_CYCLES = 100
) (
  input  logic        clk_mem,
  input  logic        rst_mem_n,

  input  logic        emmc_cmd_valid,
  output logic        emmc_cmd_ready,
  input  logic        emmc_cmd_write,
  input  logic [15:0] emmc_cmd_slot,
  input  logic [31:0] emmc_cmd_lba,
  input  logic [15:0] emmc_cmd_blocks,

  input  logic        frame_valid,
  input  logic [31:0] frame_data,
  output logic        frame_ready,

  output logic        emmc_done_valid,
  output logic        emmc_done_ok,
  output logic [15:0] emmc_done_slot,

  output logic        emmc_rd_valid,
  output logic [31:0] emmc_rd_data,
  input  logic        emmc_rd_ready,

  output logic        emmc_ready,
  output logic        emmc_dead,

  input  logic        mreg_req,
  input  logic        mreg_we,
  input  logic [15:0] mreg_addr,
  input  logic [31:0] mreg_wdata,
  output logic [31:0] mreg_rdata,

  output logic        emmc_clk,
  inout  wire         emmc_cmd,
  inout  wire  [7:0]  emmc_dat,
  output logic        emmc_rst_n
);

  import emmc_bus_pkg::*;

  localparam logic [7:0] REG_PAGE = 8'h20 + 8'(DEVICE);

  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_READ_SDR = 2'd2;
  localparam logic [1:0] OP_BUSY     = 2'd3;

  localparam logic [23:0] RESET_LOW_US  = 24'd10;
  localparam logic [23:0] RESET_WAIT_US = 24'd200;
  localparam logic [23:0] OCR_POLL_US   = 24'd1000;
  localparam logic [23:0] OCR_LIMIT_US  = 24'd1_000_000;
  localparam logic [6:0]  POWER_CLOCKS  = 7'd80;
  localparam logic [1:0]  STOP_TRIES    = 2'd2;
  localparam logic [6:0]  OPEN_CYCLES   = 7'd100;

  typedef enum logic [4:0] {
    P_RESET_LOW,
    P_RESET_WAIT,
    P_POWER_CLOCKS,
    P_GO_IDLE,
    P_SEND_OP_COND,
    P_OCR_WAIT,
    P_SEND_CID,
    P_SET_RCA,
    P_SELECT,
    P_SWITCH_HS,
    P_STATUS_HS,
    P_GO_FAST,
    P_EXT_CSD,
    P_EXT_WAIT,
    P_SWITCH_BUS,
    P_STATUS_BUS,
    P_READY,
    P_BLOCK_COUNT,
    P_TRANSFER,
    P_DATA,
    P_END_STATUS,
    P_STOP,
    P_STOP_STATUS,
    P_COMPLETE,
    P_INIT_FAILED,
    P_DEAD,
    P_ISSUE,
    P_RESPONSE,
    P_BUSY,
    P_OPEN,
    P_CLOSE,
    P_CLOSE_STATUS
  } phase_t;

  // ---------------------------------------------------------------------------
  // registers seen by the host

  logic [7:0]  write_half;
  logic [7:0]  read_half;
  logic [7:0]  bus_half;
  logic [3:0]  sdr_delay;
  logic [3:0]  ddr_delay;
  logic [3:0]  dead_limit;
  logic [3:0]  retry_limit;
  logic [23:0] limit_us;
  logic        restart_request;

  logic [7:0]  ext_csd_rev;
  logic [7:0]  device_type;
  logic [31:0] sector_count;

  phase_t      phase;
  phase_t      after;
  logic        returned;
  logic        step_failed;
  logic [3:0]  last_error;
  logic [7:0]  failures;
  logic        initialized;
  logic        fast;
  logic        ddr_bus;

  // ---------------------------------------------------------------------------
  // microsecond tick

  logic [$clog2(TICK_CYCLES+1)-1:0] tick_count;
  logic                             us_tick;

  assign us_tick = tick_count == ($clog2(TICK_CYCLES+1))'(TICK_CYCLES - 1);

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n)   tick_count <= '0;
    else if (us_tick) tick_count <= '0;
    else              tick_count <= tick_count + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // pins, ticks and samples

  logic       clock_run;
  logic       clock_hold;
  logic       tick;
  logic       tick_rise;
  logic       tick_fall;
  logic       clock_first;
  logic       clock_second;
  logic       cmd_out;
  logic       cmd_oe;
  logic [7:0] dat_out;
  logic       dat_oe;
  logic       device_reset_n;
  logic       cmd_rise;
  logic       cmd_fall;
  logic [7:0] dat_rise;
  logic [7:0] dat_fall;
  logic       cmd_driven;
  logic       dat_driven;
  logic       sdr_valid;
  logic       sdr_cmd;
  logic       sdr_dat0;
  logic       sdr_cmd_own;
  logic       sdr_dat_own;
  logic       ddr_valid;
  logic       ddr_rising;
  logic [7:0] ddr_byte;
  logic       ddr_own;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) clock_run <= 1'b0;
    else clock_run <= phase != P_RESET_LOW && phase != P_RESET_WAIT && phase != P_DEAD
                      && !clock_hold;
  end
  assign device_reset_n = phase != P_RESET_LOW;

  emmc_io pins (
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .clock_first    (clock_first),
    .clock_second   (clock_second),
    .cmd_out        (cmd_out),
    .cmd_oe         (cmd_oe),
    .dat_out        (dat_out),
    .dat_oe         (dat_oe),
    .device_reset_n (device_reset_n),
    .cmd_rise       (cmd_rise),
    .cmd_fall       (cmd_fall),
    .dat_rise       (dat_rise),
    .dat_fall       (dat_fall),
    .cmd_driven     (cmd_driven),
    .dat_driven     (dat_driven),
    .emmc_clk       (emmc_clk),
    .emmc_cmd       (emmc_cmd),
    .emmc_dat       (emmc_dat),
    .emmc_rst_n     (emmc_rst_n)
  );

  emmc_timing #(
    .SLOW_HALF (SLOW_HALF)
  ) timing (
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .run          (clock_run),
    .fast         (fast),
    .fast_half    (bus_half),
    .sdr_delay    (sdr_delay),
    .ddr_delay    (ddr_delay),
    .tick         (tick),
    .tick_rise    (tick_rise),
    .tick_fall    (tick_fall),
    .clock_first  (clock_first),
    .clock_second (clock_second),
    .cmd_rise     (cmd_rise),
    .cmd_fall     (cmd_fall),
    .dat_rise     (dat_rise),
    .dat_fall     (dat_fall),
    .cmd_driven   (cmd_driven),
    .dat_driven   (dat_driven),
    .sdr_valid    (sdr_valid),
    .sdr_cmd      (sdr_cmd),
    .sdr_dat0     (sdr_dat0),
    .sdr_cmd_own  (sdr_cmd_own),
    .sdr_dat_own  (sdr_dat_own),
    .ddr_valid    (ddr_valid),
    .ddr_rising   (ddr_rising),
    .ddr_byte     (ddr_byte),
    .ddr_own      (ddr_own)
  );

  // ---------------------------------------------------------------------------
  // command line

  logic        cmd_start;
  logic [5:0]  cmd_index;
  logic [31:0] cmd_argument;
  logic [1:0]  cmd_kind;
  logic        cmd_idle;
  logic        cmd_done;
  logic        cmd_timeout;
  logic        cmd_bad;
  logic [31:0] cmd_response;

  emmc_cmd command (
    .clk_mem     (clk_mem),
    .rst_mem_n   (rst_mem_n),
    .tick_fall   (tick_fall),
    .sdr_valid   (sdr_valid),
    .sdr_cmd     (sdr_cmd),
    .sdr_cmd_own (sdr_cmd_own),
    .start       (cmd_start),
    .index       (cmd_index),
    .argument    (cmd_argument),
    .kind        (cmd_kind),
    .idle        (cmd_idle),
    .done        (cmd_done),
    .timeout     (cmd_timeout),
    .bad         (cmd_bad),
    .response    (cmd_response),
    .cmd_out     (cmd_out),
    .cmd_oe      (cmd_oe)
  );

  // ---------------------------------------------------------------------------
  // data lines and FIFOs

  logic        dat_start;
  logic [1:0]  dat_op;
  logic [15:0] dat_blocks;
  logic        dat_abort;
  logic        dat_idle;
  logic        dat_done;
  logic [3:0]  dat_error;
  logic        busy_wait;
  logic        ext_valid;
  logic [8:0]  ext_index;
  logic [7:0]  ext_byte;

  logic        write_push;
  logic [31:0] write_push_data;
  logic        write_flush;
  logic        write_valid;
  logic [31:0] write_data;
  logic        write_take;

  logic        read_push;
  logic [31:0] read_data;
  logic        read_commit;
  logic        read_rollback;

  logic        writing;

  // One FIFO serves both directions, because a command either writes or
  // reads and the FIFO is empty again before the next one is taken. Written
  // words are committed one by one, read blocks only when their CRC passed.
  logic        buffer_push;
  logic [31:0] buffer_push_data;
  logic        buffer_valid;
  logic        buffer_ready;
  logic [9:0]  buffer_free;
  logic        buffer_full;
  logic [9:0]  buffer_words;
  logic        buffer_empty;

  assign buffer_push      = write_push || read_push;
  assign buffer_push_data = read_push ? read_data : write_push_data;
  assign buffer_ready     = writing ? write_take : emmc_rd_ready;
  assign write_valid      = buffer_valid && writing;
  assign emmc_rd_valid    = buffer_valid && !writing;
  assign write_data       = emmc_rd_data;

  emmc_fifo buffer (
    .clk_mem     (clk_mem),
    .rst_mem_n   (rst_mem_n),
    .flush       (write_flush),
    .push        (buffer_push),
    .push_data   (buffer_push_data),
    .commit      (write_push || read_commit),
    .rollback    (read_rollback),
    .free_words  (buffer_free),
    .full        (buffer_full),
    .out_valid   (buffer_valid),
    .out_data    (emmc_rd_data),
    .out_ready   (buffer_ready),
    .ready_words (buffer_words),
    .empty       (buffer_empty)
  );

  emmc_dat data (
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .tick          (tick),
    .tick_rise     (tick_rise),
    .us_tick       (us_tick),
    .limit_us      (limit_us),
    .ddr_valid     (ddr_valid),
    .ddr_rising    (ddr_rising),
    .ddr_byte      (ddr_byte),
    .ddr_own       (ddr_own),
    .sdr_valid     (sdr_valid),
    .sdr_dat0      (sdr_dat0),
    .sdr_dat_own   (sdr_dat_own),
    .start         (dat_start),
    .op            (dat_op),
    .blocks        (dat_blocks),
    .abort         (dat_abort),
    .idle          (dat_idle),
    .done          (dat_done),
    .error         (dat_error),
    .busy_wait     (busy_wait),
    .clock_hold    (clock_hold),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_take    (write_take),
    .write_words   (buffer_words),
    .read_push     (read_push),
    .read_data     (read_data),
    .read_commit   (read_commit),
    .read_rollback (read_rollback),
    .read_free     (buffer_free),
    .ext_valid     (ext_valid),
    .ext_index     (ext_index),
    .ext_byte      (ext_byte),
    .dat_out       (dat_out),
    .dat_oe        (dat_oe)
  );

  // ---------------------------------------------------------------------------
  // command from the ring and write data intake

  logic        active;
  logic [15:0] slot;
  logic [31:0] lba;
  logic [15:0] blocks;
  logic [22:0] words_left;
  logic [3:0]  word_index;
  logic        draining;
  logic [7:0]  attempts;
  logic [15:0] last_slot;
  logic        last_failed;
  logic [7:0]  last_attempts;
  logic        accept;
  logic        frame_take;
  logic        command_ok;
  logic        completion_waiting;
  logic        write_open;
  logic [31:0] open_lba;
  logic [6:0]  open_wait;
  logic        continues;

  // offload reads run at their own, lower clock to widen the read window
  assign bus_half = active && !writing ? read_half : write_half;

  assign emmc_cmd_ready = (phase == P_READY || phase == P_OPEN) && !restart_request && !completion_waiting;
  assign accept         = emmc_cmd_valid && emmc_cmd_ready;
  assign continues      = emmc_cmd_write && emmc_cmd_lba == open_lba;
  assign frame_ready    = active && writing && words_left != '0 && (draining || !buffer_full);
  assign frame_take     = frame_valid && frame_ready;

  // header bytes 32 to 35 ride in word 8 of the frame
  assign write_push      = frame_take && !draining;
  assign write_push_data = word_index == 4'd8 ? {16'h0000, attempts, 7'd0, 1'(DEVICE)} : frame_data;

  assign emmc_ready = initialized && phase != P_DEAD;
  assign emmc_dead  = phase == P_DEAD;

  // ---------------------------------------------------------------------------
  // sequencer

  logic [3:0]  retries_left;
  logic        step_retry;
  logic        step_busy;
  logic        step_quiet;
  // wait_us times only the reset and OCR poll waits, 1,000 µs at most
  logic [9:0]  wait_us;
  logic [23:0] long_us;
  logic        wait_restart;
  logic        long_restart;
  logic [6:0]  clocks;
  logic [1:0]  stop_tries;
  logic        need_reinit;

  logic [3:0]  status_state;
  logic        status_clean;

  logic        cmd_crc_event;
  logic        cmd_timeout_event;
  logic        dat_crc_event;
  logic        dat_timeout_event;

  assign cmd_crc_event     = cmd_done && cmd_bad;
  assign cmd_timeout_event = cmd_done && cmd_timeout && !step_quiet;
  assign dat_crc_event     = dat_done && (dat_error == ERR_CRC_TOKEN || dat_error == ERR_READ_CRC);
  assign dat_timeout_event = dat_done && (dat_error == ERR_TOKEN_LOST || dat_error == ERR_BUSY_TIMEOUT
                                          || dat_error == ERR_READ_TIMEOUT);

  logic finishing;
  logic retry_event;
  logic bring_up_event;

  assign finishing      = phase == P_COMPLETE
                          && (writing ? words_left == '0 : (buffer_empty && dat_idle));
  assign retry_event    = phase == P_RESPONSE && cmd_done && (cmd_timeout || cmd_bad)
                          && step_retry && retries_left != 4'd0;
  assign bring_up_event = phase == P_RESET_WAIT && returned && wait_us >= 10'(RESET_WAIT_US);

  assign status_state = cmd_response[12:9];
  assign status_clean = (cmd_response & STATUS_ERRORS) == 32'd0;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      phase           <= P_RESET_LOW;
      after           <= P_RESET_LOW;
      returned        <= 1'b0;
      step_failed     <= 1'b0;
      last_error      <= ERR_NONE;
      failures        <= '0;
      initialized     <= 1'b0;
      fast            <= 1'b0;
      ddr_bus         <= 1'b0;
      cmd_start       <= 1'b0;
      cmd_index       <= '0;
      cmd_argument    <= '0;
      cmd_kind        <= RESP_NONE;
      dat_start       <= 1'b0;
      dat_op          <= OP_BUSY;
      dat_blocks      <= '0;
      dat_abort       <= 1'b0;
      write_flush     <= 1'b0;
      retries_left    <= '0;
      step_retry      <= 1'b0;
      step_busy       <= 1'b0;
      step_quiet      <= 1'b0;
      clocks          <= '0;
      stop_tries      <= '0;
      need_reinit     <= 1'b0;
      long_restart    <= 1'b0;
      active          <= 1'b0;
      writing         <= 1'b0;
      slot            <= '0;
      lba             <= '0;
      blocks          <= '0;
      words_left      <= '0;
      word_index      <= '0;
      draining        <= 1'b0;
      attempts        <= 8'd1;
      last_slot       <= '0;
      last_failed     <= 1'b0;
      last_attempts   <= '0;
      command_ok      <= 1'b0;
      write_open      <= 1'b0;
      open_lba        <= '0;
      open_wait       <= '0;
      emmc_done_valid <= 1'b0;
      emmc_done_ok    <= 1'b0;
      emmc_done_slot  <= '0;
      ext_csd_rev     <= '0;
      device_type     <= '0;
      sector_count    <= '0;
      restart_request <= 1'b0;
      write_half      <= 8'd1;
      read_half       <= 8'd2;
      sdr_delay       <= 4'd6;
      ddr_delay       <= 4'd5;
      dead_limit      <= 4'd3;
      retry_limit     <= 4'd3;
      limit_us        <= 24'd250_000;
    end else begin
      cmd_start       <= 1'b0;
      dat_start       <= 1'b0;
      dat_abort       <= 1'b0;
      write_flush     <= 1'b0;
      emmc_done_valid <= 1'b0;
      long_restart    <= 1'b0;

      // command from the ring, in P_READY or P_OPEN
      if (accept) begin
        active     <= 1'b1;
        writing    <= emmc_cmd_write;
        slot       <= emmc_cmd_slot;
        lba        <= emmc_cmd_lba;
        blocks     <= emmc_cmd_blocks;
        words_left <= emmc_cmd_write ? {emmc_cmd_blocks, 7'd0} : 23'd0;
        word_index <= '0;
        draining   <= 1'b0;
        stop_tries <= '0;
        attempts   <= emmc_cmd_write && emmc_cmd_slot == last_slot && last_failed
                      ? (last_attempts == 8'hFF ? 8'hFF : last_attempts + 8'd1) : 8'd1;
        returned   <= 1'b0;
      end

      // write data intake
      if (frame_take) begin
        words_left <= words_left - 23'd1;
        if (word_index != 4'd15) word_index <= word_index + 4'd1;
      end

      // EXT_CSD fields
      if (ext_valid) begin
        if (ext_index == EXT_CSD_REV)           ext_csd_rev        <= ext_byte;
        if (ext_index == EXT_DEVICE_TYPE)       device_type        <= ext_byte;
        if (ext_index == EXT_SEC_COUNT)         sector_count[7:0]   <= ext_byte;
        if (ext_index == EXT_SEC_COUNT + 9'd1)  sector_count[15:8]  <= ext_byte;
        if (ext_index == EXT_SEC_COUNT + 9'd2)  sector_count[23:16] <= ext_byte;
        if (ext_index == EXT_SEC_COUNT + 9'd3)  sector_count[31:24] <= ext_byte;
      end

      // register writes
      if (mreg_req && mreg_we && mreg_addr[15:8] == REG_PAGE) begin
        case (mreg_addr[7:0])
          8'h01: begin
            if (mreg_wdata[0]) restart_request <= 1'b1;
          end
          8'h02: begin
            write_half  <= mreg_wdata[7:0];
            read_half   <= mreg_wdata[15:8];
            sdr_delay   <= mreg_wdata[19:16];
            ddr_delay   <= mreg_wdata[23:20];
            dead_limit  <= mreg_wdata[27:24];
            retry_limit <= mreg_wdata[31:28];
          end
          8'h03: limit_us <= mreg_wdata[23:0];
          default: ;
        endcase
      end

      case (phase)

        // -------------------------------------------------------------------
        // bring-up at 400 kHz

        P_RESET_LOW: begin
          initialized <= 1'b0;
          fast        <= 1'b0;
          ddr_bus     <= 1'b0;
          write_open  <= 1'b0;
          if (!returned) begin
            returned <= 1'b1;
          end else if (wait_us >= 10'(RESET_LOW_US)) begin
            phase    <= P_RESET_WAIT;
            returned <= 1'b0;
          end
        end

        P_RESET_WAIT: begin
          if (!returned) begin
            returned <= 1'b1;
          end else if (wait_us >= 10'(RESET_WAIT_US)) begin
            clocks     <= '0;
            phase      <= P_POWER_CLOCKS;
            returned   <= 1'b0;
          end
        end

        P_POWER_CLOCKS: begin
          if (tick_rise) clocks <= clocks + 7'd1;
          if (clocks == POWER_CLOCKS) begin
            phase    <= P_GO_IDLE;
            returned <= 1'b0;
          end
        end

        P_GO_IDLE: begin
          if (!returned) begin
            cmd_index    <= 6'd0;
            cmd_argument <= 32'd0;
            cmd_kind     <= RESP_NONE;
            step_retry   <= 1'b0;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_GO_IDLE;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else begin
            long_restart <= 1'b1;
            phase    <= P_SEND_OP_COND;
            returned <= 1'b0;
          end
        end

        P_SEND_OP_COND: begin
          if (!returned) begin
            cmd_index    <= 6'd1;
            cmd_argument <= OCR_REQUEST;
            cmd_kind     <= RESP_R3;
            step_retry   <= 1'b1;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_SEND_OP_COND;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed) begin
            phase <= P_INIT_FAILED;
          end else if (!cmd_response[31]) begin
            if (long_us >= OCR_LIMIT_US) begin
              last_error <= ERR_OCR_TIMEOUT;
              phase      <= P_INIT_FAILED;
            end else begin
              phase    <= P_OCR_WAIT;
              returned <= 1'b0;
            end
          end else if (cmd_response[30:29] != 2'b10) begin
            last_error <= ERR_STATE;
            phase      <= P_INIT_FAILED;
          end else begin
            phase    <= P_SEND_CID;
            returned <= 1'b0;
          end
        end

        P_OCR_WAIT: begin
          if (!returned) begin
            returned <= 1'b1;
          end else if (wait_us >= 10'(OCR_POLL_US)) begin
            phase    <= P_SEND_OP_COND;
            returned <= 1'b0;
          end
        end

        P_SEND_CID: begin
          if (!returned) begin
            cmd_index    <= 6'd2;
            cmd_argument <= 32'd0;
            cmd_kind     <= RESP_R2;
            step_retry   <= 1'b0;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_SEND_CID;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed) begin
            phase <= P_INIT_FAILED;
          end else begin
            phase    <= P_SET_RCA;
            returned <= 1'b0;
          end
        end

        P_SET_RCA: begin
          if (!returned) begin
            cmd_index    <= 6'd3;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_SET_RCA;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed) begin
            phase <= P_INIT_FAILED;
          end else begin
            phase    <= P_SELECT;
            returned <= 1'b0;
          end
        end

        P_SELECT: begin
          if (!returned) begin
            cmd_index    <= 6'd7;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b1;
            step_quiet   <= 1'b0;
            after        <= P_SELECT;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed) begin
            phase <= P_INIT_FAILED;
          end else begin
            phase    <= P_SWITCH_HS;
            returned <= 1'b0;
          end
        end

        P_SWITCH_HS: begin
          if (!returned) begin
            cmd_index    <= 6'd6;
            cmd_argument <= SWITCH_HS_TIMING;
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b1;
            step_quiet   <= 1'b0;
            after        <= P_SWITCH_HS;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed) begin
            phase <= P_INIT_FAILED;
          end else begin
            long_restart <= 1'b1;
            phase    <= P_STATUS_HS;
            returned <= 1'b0;
          end
        end

        P_STATUS_HS, P_STATUS_BUS: begin
          if (!returned) begin
            cmd_index    <= 6'd13;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= phase;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed) begin
            phase <= P_INIT_FAILED;
          end else if (!status_clean) begin
            last_error <= ERR_STATUS;
            phase      <= P_INIT_FAILED;
          end else if (status_state == STATE_PRG && long_us < limit_us) begin
            returned <= 1'b0;
          end else if (status_state != STATE_TRAN) begin
            last_error <= ERR_STATE;
            phase      <= P_INIT_FAILED;
          end else if (phase == P_STATUS_HS) begin
            phase    <= P_GO_FAST;
            returned <= 1'b0;
          end else begin
            ddr_bus     <= 1'b1;
            initialized <= 1'b1;
            failures    <= '0;
            phase       <= P_READY;
            returned    <= 1'b0;
          end
        end

        P_GO_FAST: begin
          fast     <= 1'b1;
          phase    <= P_EXT_CSD;
          returned <= 1'b0;
        end

        // EXT_CSD over DAT0 in 1-bit SDR at the full clock
        P_EXT_CSD: begin
          if (!returned) begin
            cmd_index    <= 6'd8;
            cmd_argument <= 32'd0;
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b0;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_EXT_CSD;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
            dat_start    <= 1'b1;
            dat_op       <= OP_READ_SDR;
            dat_blocks   <= 16'd1;
          end else if (step_failed || !status_clean) begin
            if (!step_failed) last_error <= ERR_STATUS;
            dat_abort <= 1'b1;
            phase     <= P_INIT_FAILED;
          end else begin
            phase    <= P_EXT_WAIT;
            returned <= 1'b0;
          end
        end

        P_EXT_WAIT: begin
          if (dat_done) begin
            if (dat_error != ERR_NONE) begin
              last_error <= dat_error;
              phase      <= P_INIT_FAILED;
            end else if (!device_type[DEVICE_TYPE_DDR52]) begin
              last_error <= ERR_NO_DDR52;
              phase      <= P_INIT_FAILED;
            end else begin
              phase    <= P_SWITCH_BUS;
              returned <= 1'b0;
            end
          end
        end

        P_SWITCH_BUS: begin
          if (!returned) begin
            cmd_index    <= 6'd6;
            cmd_argument <= SWITCH_BUS_DDR8;
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b1;
            step_quiet   <= 1'b0;
            after        <= P_SWITCH_BUS;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed) begin
            phase <= P_INIT_FAILED;
          end else begin
            long_restart <= 1'b1;
            phase    <= P_STATUS_BUS;
            returned <= 1'b0;
          end
        end

        P_INIT_FAILED: begin
          initialized <= 1'b0;
          failures    <= failures + 8'd1;
          if (failures + 8'd1 >= {4'd0, dead_limit}) phase <= P_DEAD;
          else                                       phase <= P_RESET_LOW;
          returned    <= 1'b0;
        end

        P_DEAD: begin
          initialized <= 1'b0;
          if (restart_request) begin
            restart_request <= 1'b0;
            failures        <= '0;
            phase           <= P_RESET_LOW;
            returned        <= 1'b0;
          end
        end

        // -------------------------------------------------------------------
        // transfers

        P_READY: begin
          if (restart_request) begin
            restart_request <= 1'b0;
            failures        <= '0;
            phase           <= P_RESET_LOW;
            returned        <= 1'b0;
          end else if (accept) begin
            if (emmc_cmd_blocks == 16'd0) begin
              command_ok <= 1'b0;
              last_error <= ERR_NO_BLOCKS;
              phase      <= P_COMPLETE;
            end else begin
              phase <= phase_t'(emmc_cmd_write ? P_TRANSFER : P_BLOCK_COUNT);
            end
          end
        end

        // The device waits in rcv for the next block. A write at the next LBA
        // goes straight to its data, anything else closes the write first.
        P_OPEN: begin
          open_wait <= open_wait + 7'd1;
          if (accept) begin
            if (emmc_cmd_blocks == 16'd0) begin
              command_ok <= 1'b0;
              last_error <= ERR_NO_BLOCKS;
              phase      <= P_COMPLETE;
            end else if (continues) begin
              dat_start  <= 1'b1;
              dat_op     <= OP_WRITE;
              dat_blocks <= emmc_cmd_blocks;
              phase      <= P_DATA;
            end else begin
              phase <= P_CLOSE;
            end
          end else if (restart_request || open_wait == OPEN_CYCLES) begin
            phase    <= P_CLOSE;
            returned <= 1'b0;
          end
        end

        P_CLOSE: begin
          if (!returned) begin
            cmd_index    <= 6'd12;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b0;
            step_busy    <= 1'b1;
            step_quiet   <= 1'b1;
            after        <= P_CLOSE;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else begin
            write_open   <= 1'b0;
            long_restart <= 1'b1;
            phase        <= P_CLOSE_STATUS;
            returned     <= 1'b0;
          end
        end

        // A command taken while the write was open runs once the device is
        // back in tran. If it cannot get there the command fails without
        // touching the bus and the device is brought up again.
        P_CLOSE_STATUS: begin
          if (!returned) begin
            cmd_index    <= 6'd13;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_CLOSE_STATUS;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else begin
            returned <= 1'b0;
            if (!step_failed && status_clean && status_state == STATE_TRAN) begin
              phase <= phase_t'(!active ? P_READY : writing ? P_TRANSFER : P_BLOCK_COUNT);
            end else if (!step_failed && status_clean && status_state == STATE_PRG
                         && long_us < limit_us) begin
              phase <= P_CLOSE_STATUS;
            end else begin
              if (!step_failed) last_error <= status_clean ? ERR_STATE : ERR_STATUS;
              if (active) begin
                command_ok  <= 1'b0;
                need_reinit <= 1'b1;
                draining    <= writing;
                write_flush <= writing;
                phase       <= P_COMPLETE;
              end else begin
                phase <= P_INIT_FAILED;
              end
            end
          end
        end

        P_BLOCK_COUNT: begin
          if (!returned) begin
            cmd_index    <= 6'd23;
            cmd_argument <= {16'h0000, blocks};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_BLOCK_COUNT;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else if (step_failed || !status_clean) begin
            if (!step_failed) last_error <= ERR_STATUS;
            phase    <= P_STOP;
            returned <= 1'b0;
          end else begin
            phase    <= P_TRANSFER;
            returned <= 1'b0;
          end
        end

        // CMD25 or CMD18, with the read armed before the command goes out
        P_TRANSFER: begin
          if (!returned) begin
            cmd_index    <= writing ? 6'd25 : 6'd18;
            cmd_argument <= lba;
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b0;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_TRANSFER;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
            if (!writing) begin
              dat_start  <= 1'b1;
              dat_op     <= OP_READ;
              dat_blocks <= blocks;
            end
          end else if (step_failed || !status_clean) begin
            if (!step_failed) last_error <= ERR_STATUS;
            dat_abort <= 1'b1;
            phase     <= P_STOP;
            returned  <= 1'b0;
          end else begin
            if (writing) begin
              dat_start  <= 1'b1;
              dat_op     <= OP_WRITE;
              dat_blocks <= blocks;
            end
            phase    <= P_DATA;
            returned <= 1'b0;
          end
        end

        P_DATA: begin
          if (dat_done) begin
            if (dat_error != ERR_NONE) begin
              last_error <= dat_error;
              phase      <= P_STOP;
            end else begin
              long_restart <= 1'b1;
              phase   <= P_END_STATUS;
            end
            returned <= 1'b0;
          end
        end

        P_END_STATUS: begin
          if (!returned) begin
            cmd_index    <= 6'd13;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_END_STATUS;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else begin
            returned <= 1'b0;
            if (!step_failed && status_clean && status_state == (writing ? STATE_RCV : STATE_TRAN)) begin
              command_ok <= 1'b1;
              phase      <= P_COMPLETE;
            end else if (!step_failed && status_clean && status_state == STATE_PRG
                         && long_us < limit_us) begin
              phase <= P_END_STATUS;
            end else begin
              if (!step_failed) last_error <= status_clean ? ERR_STATE : ERR_STATUS;
              phase <= P_STOP;
            end
          end
        end

        // -------------------------------------------------------------------
        // recovery: CMD12, then CMD13 until the device is back in tran

        P_STOP: begin
          command_ok <= 1'b0;
          write_open <= 1'b0;
          if (writing) begin
            draining    <= 1'b1;
            write_flush <= 1'b1;
          end
          if (!returned) begin
            cmd_index    <= 6'd12;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b0;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b1;
            after        <= P_STOP;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
            stop_tries   <= stop_tries + 2'd1;
          end else begin
            if (stop_tries == 2'd1) long_restart <= 1'b1;
            phase    <= P_STOP_STATUS;
            returned <= 1'b0;
          end
        end

        P_STOP_STATUS: begin
          if (!returned) begin
            cmd_index    <= 6'd13;
            cmd_argument <= {RCA, 16'h0000};
            cmd_kind     <= RESP_R1;
            step_retry   <= 1'b1;
            step_busy    <= 1'b0;
            step_quiet   <= 1'b0;
            after        <= P_STOP_STATUS;
            phase        <= P_ISSUE;
            retries_left <= retry_limit;
          end else begin
            returned <= 1'b0;
            if (step_failed) begin
              need_reinit <= 1'b1;
              phase       <= P_COMPLETE;
            end else if (status_state == STATE_TRAN) begin
              phase <= P_COMPLETE;
            end else if (status_state == STATE_PRG && long_us < limit_us) begin
              phase <= P_STOP_STATUS;
            end else if ((status_state == STATE_RCV || status_state == STATE_DATA)
                         && stop_tries != STOP_TRIES) begin
              phase <= P_STOP;
            end else begin
              need_reinit <= 1'b1;
              phase       <= P_COMPLETE;
            end
          end
        end

        // report once every word of the command has passed
        P_COMPLETE: begin
          if (finishing) begin
            active          <= 1'b0;
            emmc_done_valid <= 1'b1;
            emmc_done_ok    <= command_ok;
            emmc_done_slot  <= slot;
            returned        <= 1'b0;
            if (writing) begin
              last_slot     <= slot;
              last_failed   <= !command_ok;
              last_attempts <= attempts;
            end
            if (command_ok && writing) begin
              failures   <= '0;
              write_open <= 1'b1;
              open_lba   <= lba + 32'(blocks);
              open_wait  <= '0;
              phase      <= P_OPEN;
            end else if (command_ok) begin
              failures <= '0;
              phase <= P_READY;
            end else if (blocks == 16'd0) begin
              phase <= phase_t'(write_open ? P_CLOSE : P_READY);
            end else begin
              failures        <= failures + 8'd1;
              need_reinit     <= 1'b0;
              if (failures + 8'd1 >= {4'd0, dead_limit}) phase <= P_DEAD;
              else if (need_reinit)                      phase <= P_RESET_LOW;
              else                                       phase <= P_READY;
            end
          end
        end

        // -------------------------------------------------------------------
        // one command with retries, then the busy wait of an R1b response

        P_ISSUE: begin
          if (cmd_idle && !cmd_start) begin
            cmd_start <= 1'b1;
            phase     <= P_RESPONSE;
          end
        end

        P_RESPONSE: begin
          if (cmd_done) begin
            if ((cmd_timeout || cmd_bad) && step_retry && retries_left != 4'd0) begin
              retries_left <= retries_left - 4'd1;
              phase        <= P_ISSUE;
            end else if (cmd_timeout || cmd_bad) begin
              if (!step_quiet) last_error <= cmd_timeout ? ERR_RESP_TIMEOUT : ERR_RESP_BAD;
              step_failed <= !step_quiet;
              phase       <= after;
              returned    <= 1'b1;
            end else if (step_busy) begin
              dat_start  <= 1'b1;
              dat_op     <= OP_BUSY;
              dat_blocks <= 16'd0;
              phase      <= P_BUSY;
            end else begin
              step_failed <= 1'b0;
              phase       <= after;
              returned    <= 1'b1;
            end
          end
        end

        P_BUSY: begin
          if (dat_done) begin
            if (dat_error != ERR_NONE && !step_quiet) last_error <= dat_error;
            step_failed <= dat_error != ERR_NONE && !step_quiet;
            phase       <= after;
            returned    <= 1'b1;
          end
        end

        default: phase <= P_RESET_LOW;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // wait timers, cleared before every use

  assign wait_restart = !returned && (phase == P_RESET_LOW || phase == P_RESET_WAIT
                                      || phase == P_OCR_WAIT);

  always_ff @(posedge clk_mem) begin
    if (wait_restart) wait_us <= '0;
    else if (us_tick) wait_us <= wait_us + 10'd1;

    if (long_restart) long_us <= '0;
    else if (us_tick) long_us <= long_us + 24'd1;
  end

  // ---------------------------------------------------------------------------
  // statistics words in distributed RAM

  // Word w holds the register at offset w, and word 0 holds BUSY_MAX (0x10).
  // OCR and CARD_STATUS are written as their response arrives. The counters
  // share one incrementer: a completion is counted in its done cycle, and any
  // other event marks its word pending until a scan pointer, which stops on
  // each pending word, has served it. A clear is one round of the scan
  // writing zeros.
  localparam logic [3:0] WORD_BUSY_MAX    = 4'h0;
  localparam logic [3:0] WORD_WRITES_OK   = 4'h8;
  localparam logic [3:0] WORD_READS_OK    = 4'h9;
  localparam logic [3:0] WORD_FAILED      = 4'hA;
  localparam logic [3:0] WORD_CRC_ERRORS  = 4'hB;
  localparam logic [3:0] WORD_TIMEOUTS    = 4'hC;
  localparam logic [3:0] WORD_RETRIES     = 4'hD;
  localparam logic [3:0] WORD_BUSY_TIME   = 4'hE;
  localparam logic [3:0] WORD_BRING_UPS   = 4'hF;

  (* ram_style = "distributed" *) logic [31:0] stat_ram [16];

  logic        bus_read;
  logic        reg_read;
  logic        clear_start;
  logic        clear_all;
  logic        clearing;
  logic [3:0]  scan;
  logic [15:0] pending;
  logic [15:0] event_word;
  logic [15:0] event_q;
  logic        crc_both;
  logic        timeout_both;
  logic        crc_second;
  logic        timeout_second;
  logic        second;
  logic        ocr_event;
  logic        status_event;
  logic        response_write;
  logic        port_free;
  logic [3:0]  done_word;
  logic        done_now;
  logic        scan_serve;
  logic        advance;
  logic [3:0]  serve_word;
  logic        busy_tick;
  logic        busy_checked;
  logic [23:0] busy_word;
  logic        busy_reached;
  logic [23:0] busy_run;
  logic [3:0]  stat_address;
  logic [31:0] stat_word;
  logic        stat_write;
  logic [3:0]  stat_write_address;
  logic [31:0] stat_data;

  assign bus_read = mreg_req && !mreg_we;
  assign reg_read = bus_read && mreg_addr[15:8] == REG_PAGE;

  // events
  assign busy_tick      = busy_wait && us_tick;
  assign ocr_event      = phase == P_SEND_OP_COND && returned && !step_failed && cmd_response[31]
                          && cmd_response[30:29] == 2'b10;
  assign status_event   = cmd_done && !cmd_timeout && !cmd_bad && cmd_kind == RESP_R1;
  assign response_write = ocr_event || status_event;

  // A completion that finds the port taken waits for the scan like any other
  // event, and holds off the next command so that it cannot be overtaken.
  // Every read on the bus takes the port, which keeps the page decode out of
  // the RAM address.
  assign port_free = !clearing && !response_write && !bus_read;
  assign done_word = !emmc_done_ok ? WORD_FAILED : writing ? WORD_WRITES_OK : WORD_READS_OK;
  assign done_now  = emmc_done_valid && port_free;

  always_comb begin
    event_word                  = '0;
    event_word[WORD_BUSY_MAX]   = busy_tick;
    event_word[done_word]       = emmc_done_valid && !port_free;
    event_word[WORD_CRC_ERRORS] = cmd_crc_event || dat_crc_event;
    event_word[WORD_TIMEOUTS]   = cmd_timeout_event || dat_timeout_event;
    event_word[WORD_RETRIES]    = retry_event;
    event_word[WORD_BUSY_TIME]  = busy_tick;
    event_word[WORD_BRING_UPS]  = bring_up_event;
  end

  // scan
  assign second     = scan == WORD_CRC_ERRORS && crc_second || scan == WORD_TIMEOUTS && timeout_second
                      || scan == WORD_BUSY_MAX && !busy_checked;
  assign scan_serve = port_free && !emmc_done_valid && pending[scan];
  assign advance    = clearing ? !response_write : !pending[scan] || scan_serve && !second;
  assign serve_word = emmc_done_valid ? done_word : scan;
  assign completion_waiting = pending[WORD_FAILED:WORD_WRITES_OK] != 3'd0
                              || event_q[WORD_FAILED:WORD_WRITES_OK] != 3'd0;

  // The reset clears OCR and CARD_STATUS with the counters, a CONTROL clear
  // only the counters. Both flags are set by the reset.
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      clear_start <= 1'b1;
      clear_all   <= 1'b1;
      clearing    <= 1'b0;
    end else begin
      clear_start <= mreg_req && mreg_we && mreg_addr[15:8] == REG_PAGE
                     && mreg_addr[7:0] == 8'h01 && mreg_wdata[1];
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing && advance && scan == 4'hF) begin
        clearing  <= 1'b0;
        clear_all <= 1'b0;
      end
    end
  end

  // Events are registered on their way in, to keep the sequencer decode apart
  // from the scan. Those before a clear are dropped with it, and those during
  // it wait for its end.
  always_ff @(posedge clk_mem) begin
    if (clear_start) begin
      scan           <= '0;
      event_q        <= '0;
      crc_both       <= 1'b0;
      timeout_both   <= 1'b0;
      pending        <= '0;
      crc_second     <= 1'b0;
      timeout_second <= 1'b0;
    end else begin
      if (advance) scan <= scan + 4'd1;
      event_q      <= event_word;
      crc_both     <= cmd_crc_event && dat_crc_event;
      timeout_both <= cmd_timeout_event && dat_timeout_event;
      pending <= pending & ~(16'(scan_serve && !second) << scan) | event_q;

      if (crc_both)                                         crc_second <= 1'b1;
      else if (scan_serve && scan == WORD_CRC_ERRORS)       crc_second <= 1'b0;
      if (timeout_both)                                     timeout_second <= 1'b1;
      else if (scan_serve && scan == WORD_TIMEOUTS)         timeout_second <= 1'b0;
    end
  end

  // BUSY_MAX steps only while the running period has reached it, so the run
  // is counted here. Its word is served twice: the first visit copies it and
  // the second compares the copy with the run and writes, which keeps the
  // compare away from the RAM output. The run is kept until its last tick has
  // been served.
  always_ff @(posedge clk_mem) begin
    if (clear_start || !busy_wait && !event_q[WORD_BUSY_MAX] && !pending[WORD_BUSY_MAX])
      busy_run <= '0;
    else if (scan_serve && scan == WORD_BUSY_MAX && busy_checked) busy_run <= busy_run + 24'd1;

    if (clear_start) begin
      busy_checked <= 1'b0;
    end else if (scan_serve && scan == WORD_BUSY_MAX) begin
      busy_checked <= !busy_checked;
      if (!busy_checked) busy_word <= stat_word[23:0];
    end
  end

  assign busy_reached = busy_word == busy_run;

  // RAM, its one read port shared with the register reads
  assign stat_address = bus_read ? mreg_addr[3:0] : serve_word;
  assign stat_word    = stat_ram[stat_address];

  assign stat_write_address = response_write ? {3'b010, status_event} : serve_word;
  assign stat_write = response_write
                      || clearing && (clear_all || scan[3:1] != 3'b010)
                      || done_now
                      || scan_serve && (scan != WORD_BUSY_MAX || busy_checked && busy_reached);

  emmc_stat_adder stat_adder (
    .word     (stat_word),
    .response (cmd_response),
    .load     (response_write),
    .clear    (clearing),
    .data     (stat_data)
  );

  always_ff @(posedge clk_mem)
    if (stat_write) stat_ram[stat_write_address] <= stat_data;

`ifndef SYNTHESIS
  // An event on a word that is still pending would be lost. Events of one
  // kind are at least a command or a microsecond apart, so this fires only
  // when TICK_CYCLES is set far too low.
  always @(posedge clk_mem)
    if (!clear_start)
      for (int w = 0; w < 16; w++)
        if (event_q[w] && pending[w] && !(scan_serve && !second && scan == 4'(w)))
          $error("emmc_ctrl: statistics event on word %0d lost", w);
`endif

  // ---------------------------------------------------------------------------
  // register reads

  logic [4:0] step;
  logic [4:0] offset;
  logic       from_ram;
  logic       read_zero;

  assign step = phase == P_ISSUE || phase == P_RESPONSE || phase == P_BUSY ? 5'(after) : 5'(phase);

  // A word that a running clear may not have reached yet reads zero.
  assign offset    = mreg_addr[4:0];
  assign from_ram  = offset[4] || offset[3] || offset[2:1] == 2'b10;
  assign read_zero = !reg_read || mreg_addr[7:5] != 3'd0 || offset == 5'h01
                     || offset[4] && offset[3:0] != 4'h0
                     || from_ram && clearing && (clear_all || offset[3] || offset[4]);

  always_ff @(posedge clk_mem) begin
    if (read_zero)     mreg_rdata <= '0;
    else if (from_ram) mreg_rdata <= {offset[4] ? 8'd0 : stat_word[31:24], stat_word[23:0]};
    else begin
      case (offset[2:0])
        3'd0:    mreg_rdata <= {failures, 4'd0, last_error, 3'd0, step, 3'd0, ddr_bus, fast,
                                active, emmc_dead, emmc_ready};
        3'd2:    mreg_rdata <= {retry_limit, dead_limit, ddr_delay, sdr_delay, read_half, write_half};
        3'd3:    mreg_rdata <= {8'd0, limit_us};
        3'd6:    mreg_rdata <= {16'd0, device_type, ext_csd_rev};
        default: mreg_rdata <= sector_count;
      endcase
    end
  end

endmodule
