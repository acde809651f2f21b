// eMMC DAT lines: multi-block DDR writes and reads, the 1-bit SDR read of
// EXT_CSD, and busy waits. A write block goes out only when a whole block is
// in the FIFO, then the CRC status token and the busy period on DAT0 are
// checked. A read block is committed to the FIFO only if every CRC bit
// received matches our own and the end bit is seen, otherwise it is dropped.
module emmc_dat (
  input  logic        clk_mem,
  input  logic        rst_mem_n,

  input  logic        tick,
  input  logic        tick_rise,
  input  logic        us_tick,
  input  logic [23:0] limit_us,

  input  logic        ddr_valid,
  input  logic        ddr_rising,
  input  logic [7:0]  ddr_byte,
  input  logic        ddr_own,
  input  logic        sdr_valid,
  input  logic        sdr_dat0,
  input  logic        sdr_dat_own,

  input  logic        start,
  input  logic [1:0]  op,
  input  logic [15:0] blocks,
  input  logic        abort,
  output logic        idle,
  output logic        done,
  output logic [3:0]  error,
  output logic        busy_wait,
  output logic        clock_hold,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_take,
  input  logic [9:0]  write_words,

  output logic        read_push,
  output logic [31:0] read_data,
  output logic        read_commit,
  output logic        read_rollback,
  input  logic [9:0]  read_free,

  output logic        ext_valid,
  output logic [8:0]  ext_index,
  output logic [7:0]  ext_byte,

  output logic [7:0]  dat_out,
  output logic        dat_oe
);

  import emmc_bus_pkg::*;

  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_READ_SDR = 2'd2;
  localparam logic [1:0] OP_BUSY     = 2'd3;

  localparam logic [9:0] BEAT_CRC     = 10'd514;
  localparam logic [9:0] BEAT_END     = 10'd546;
  localparam logic [9:0] BEAT_RELEASE = 10'd548;

  localparam logic [9:0] READ_ROOM  = 10'd136;
  localparam logic [9:0] READ_FLOOR = 10'd8;

  typedef enum logic [3:0] {
    IDLE,
    W_WAIT,
    W_SEND,
    W_TOKEN,
    W_BUSY,
    R_START,
    R_SECOND,
    R_DATA,
    R_CRC,
    R_END,
    S_START,
    S_DATA,
    S_END,
    B_BUSY,
    FINISH
  } state_t;

  state_t      state;
  logic [15:0] remaining;
  logic [9:0]  beat;
  logic [12:0] bit_count;
  logic [23:0] elapsed;
  logic [1:0]  gap;
  logic [4:0]  token_wait;
  logic [2:0]  token_bits;
  logic [2:0]  token;
  logic [1:0]  settle;
  logic        crc_good;
  logic [3:0]  error_q;
  logic [15:0] crc_even [8];
  logic [15:0] crc_odd [8];
  logic [23:0] packed_bytes;
  logic [6:0]  shift_byte;

  logic [7:0]  send_byte;
  logic [1:0]  byte_lane;
  logic [7:0]  crc_in;
  logic [7:0]  crc_top;
  logic        serial_in;
  logic        mismatch;
  logic        crc_zero;
  logic        timed_out;

  assign idle      = state == IDLE;
  assign busy_wait = state == W_BUSY || state == B_BUSY;
  assign error     = error_q;

  assign byte_lane  = beat[1:0] - 2'd2;
  assign send_byte  = write_data[8*byte_lane +: 8];
  assign timed_out  = elapsed >= limit_us;

  // Each line has a CRC for the bytes on even beats and one for odd beats,
  // the rising and falling edges. A CRC going out, or being compared with the
  // CRC that comes in, is stepped with its own top bit, which shifts it.
  for (genvar l = 0; l < 8; l++) begin : g_crc_line
    assign crc_top[l] = beat[0] ? crc_odd[l][15] : crc_even[l][15];
    assign crc_in[l]  = state == R_DATA ? ddr_byte[l]
                      : state == W_SEND && beat < BEAT_CRC ? send_byte[l] : crc_top[l];
  end

  // EXT_CSD has its CRC in bits 4096 to 4111 of DAT0
  assign serial_in = bit_count < 13'd4096 ? sdr_dat0 : crc_even[0][15];
  assign crc_zero  = !mismatch;

  logic crc_clear;
  logic crc_rotate;
  logic crc_serial;

  // A write clears the CRCs all through its wait, which keeps the FIFO count
  // off the clear of all 256 flip-flops. Nothing reads them there.
  assign crc_clear  = state == W_WAIT
                   || (state == R_SECOND && ddr_valid)
                   || (state == S_START && sdr_valid && !sdr_dat_own && !sdr_dat0);
  assign crc_rotate = (state == W_SEND && tick && beat >= 10'd2 && beat < BEAT_END)
                   || ((state == R_DATA || state == R_CRC) && ddr_valid);
  assign crc_serial = state == S_DATA && sdr_valid;

  // No reset here, so the clear can use the flip-flops' own set/reset input.
  // Every use of the CRCs follows a clear. The beat counts from zero at the
  // first data byte of a read and from two at the first of a write, so its
  // lowest bit picks the CRC in both directions.
  always_ff @(posedge clk_mem) begin
    for (int l = 0; l < 8; l++) begin
      if (crc_clear) begin
        crc_even[l] <= '0;
        crc_odd[l]  <= '0;
      end else if (crc_rotate) begin
        if (beat[0]) crc_odd[l]  <= crc16_step(crc_odd[l], crc_in[l]);
        else         crc_even[l] <= crc16_step(crc_even[l], crc_in[l]);
      end else if (crc_serial && l == 0) begin
        crc_even[l] <= crc16_step(crc_even[l], serial_in);
      end
    end

    // any received CRC bit that differs from ours fails the block
    if (crc_clear) mismatch <= 1'b0;
    else if (state == R_CRC && ddr_valid && ddr_byte != crc_top) mismatch <= 1'b1;
    else if (crc_serial && bit_count >= 13'd4096 && sdr_dat0 != crc_even[0][15]) mismatch <= 1'b1;
  end

  // read flow control, normally between blocks, registered to keep the FIFO
  // arithmetic off the tick path
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) clock_hold <= 1'b0;
    else clock_hold <= (state == R_START && read_free < READ_ROOM)
                    || ((state == R_SECOND || state == R_DATA || state == R_CRC || state == R_END)
                        && read_free < READ_FLOOR);
  end

  assign write_take = state == W_SEND && tick && write_valid && beat >= 10'd2 && beat < BEAT_CRC && byte_lane == 2'd3;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      state         <= IDLE;
      remaining     <= '0;
      beat          <= '0;
      bit_count     <= '0;
      elapsed       <= '0;
      gap           <= '0;
      token_wait    <= '0;
      token_bits    <= '0;
      token         <= '0;
      settle        <= '0;
      crc_good      <= 1'b0;
      error_q       <= ERR_NONE;
      packed_bytes  <= '0;
      shift_byte    <= '0;
      done          <= 1'b0;
      read_push     <= 1'b0;
      read_data     <= '0;
      read_commit   <= 1'b0;
      read_rollback <= 1'b0;
      ext_valid     <= 1'b0;
      ext_index     <= '0;
      ext_byte      <= '0;
      dat_out       <= 8'hFF;
      dat_oe        <= 1'b0;
    end else begin
      done          <= 1'b0;
      read_push     <= 1'b0;
      read_commit   <= 1'b0;
      read_rollback <= 1'b0;
      ext_valid     <= 1'b0;

      // timeout clock, paused while the device clock is held
      if (us_tick && !clock_hold && !timed_out) elapsed <= elapsed + 24'd1;

      if (abort && state != IDLE) begin
        state         <= IDLE;
        dat_out       <= 8'hFF;
        dat_oe        <= 1'b0;
        read_rollback <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              remaining <= blocks;
              error_q   <= ERR_NONE;
              elapsed   <= '0;
              gap       <= '0;
              case (op)
                OP_WRITE:    state <= W_WAIT;
                OP_READ:     state <= R_START;
                OP_READ_SDR: state <= S_START;
                OP_BUSY:     state <= B_BUSY;
              endcase
            end
          end

          // Write: wait for NWR and a whole block. The lines are driven high
          // for the half clock before the start bit, because the enables are
          // not in the I/O cells and reach the pins later than the data.
          W_WAIT: begin
            if (tick_rise && gap != NWR_CLOCKS) begin
              gap <= gap + 2'd1;
            end else if (tick && !tick_rise && gap == NWR_CLOCKS && write_words >= 10'd128) begin
              dat_out <= 8'hFF;
              dat_oe  <= 1'b1;
              beat    <= 10'd0;
              state   <= W_SEND;
            end
          end

          W_SEND: begin
            if (tick) begin
              beat <= beat + 10'd1;
              if (beat < 10'd2) begin
                dat_out <= 8'h00;
              end else if (beat < BEAT_END) begin
                dat_out <= crc_in;
              end else if (beat < BEAT_RELEASE) begin
                dat_out <= 8'hFF;
              end else begin
                dat_oe     <= 1'b0;
                token_wait <= '0;
                token_bits <= '0;
                state      <= W_TOKEN;
              end
            end
          end

          // CRC status token on DAT0: start, three bits, end
          W_TOKEN: begin
            if (sdr_valid && !sdr_dat_own) begin
              if (token_bits == 3'd0) begin
                if (!sdr_dat0) begin
                  token_bits <= 3'd1;
                end else if (token_wait == NCRC_LIMIT) begin
                  error_q <= ERR_TOKEN_LOST;
                  state   <= FINISH;
                end else begin
                  token_wait <= token_wait + 5'd1;
                end
              end else if (token_bits != 3'd4) begin
                token      <= {token[1:0], sdr_dat0};
                token_bits <= token_bits + 3'd1;
              end else if (token != 3'b010 || !sdr_dat0) begin
                error_q <= ERR_CRC_TOKEN;
                state   <= FINISH;
              end else begin
                settle  <= '0;
                elapsed <= '0;
                state   <= W_BUSY;
              end
            end
          end

          W_BUSY: begin
            if (timed_out) begin
              error_q <= ERR_BUSY_TIMEOUT;
              state   <= FINISH;
            end else if (sdr_valid) begin
              if (settle != BUSY_IGNORE) begin
                settle <= settle + 2'd1;
              end else if (sdr_dat0) begin
                remaining <= remaining - 16'd1;
                gap       <= '0;
                if (remaining == 16'd1) state <= FINISH;
                else                    state <= W_WAIT;
              end
            end
          end

          // DDR read: start bit on all lines for a whole clock
          R_START: begin
            if (timed_out) begin
              error_q <= ERR_READ_TIMEOUT;
              state   <= FINISH;
            end else if (ddr_valid && ddr_rising && !ddr_own && ddr_byte == 8'h00) begin
              state <= R_SECOND;
            end
          end

          R_SECOND: begin
            if (ddr_valid) begin
              beat  <= '0;
              state <= R_DATA;
            end
          end

          R_DATA: begin
            if (ddr_valid) begin
              beat <= beat + 10'd1;
              if (beat[1:0] == 2'd3) begin
                read_push <= 1'b1;
                read_data <= {ddr_byte, packed_bytes};
              end else begin
                packed_bytes <= {ddr_byte, packed_bytes[23:8]};
              end
              if (beat == 10'd511) begin
                beat  <= '0;
                state <= R_CRC;
              end
            end
          end

          // running the received CRC through leaves zero when it matches
          R_CRC: begin
            if (ddr_valid) begin
              beat <= beat + 10'd1;
              if (beat == 10'd31) begin
                beat     <= '0;
                crc_good <= 1'b1;
                state    <= R_END;
              end
            end
          end

          R_END: begin
            if (ddr_valid) begin
              beat <= beat + 10'd1;
              if (ddr_byte != 8'hFF || !crc_zero) crc_good <= 1'b0;
              if (beat == 10'd1) begin
                if (crc_good && crc_zero && ddr_byte == 8'hFF) begin
                  read_commit <= 1'b1;
                  remaining   <= remaining - 16'd1;
                  elapsed     <= '0;
                  if (remaining == 16'd1) state <= FINISH;
                  else                    state <= R_START;
                end else begin
                  read_rollback <= 1'b1;
                  error_q       <= ERR_READ_CRC;
                  state         <= FINISH;
                end
              end
            end
          end

          // 1-bit SDR read of one block, bytes MSB first
          S_START: begin
            if (timed_out) begin
              error_q <= ERR_READ_TIMEOUT;
              state   <= FINISH;
            end else if (sdr_valid && !sdr_dat_own && !sdr_dat0) begin
              bit_count   <= '0;
              state       <= S_DATA;
            end
          end

          S_DATA: begin
            if (sdr_valid) begin
              bit_count   <= bit_count + 13'd1;
              shift_byte  <= {shift_byte[5:0], sdr_dat0};
              if (bit_count[2:0] == 3'd7 && bit_count < 13'd4096) begin
                ext_valid <= 1'b1;
                ext_index <= bit_count[11:3];
                ext_byte  <= {shift_byte[6:0], sdr_dat0};
              end
              if (bit_count == 13'd4111) state <= S_END;
            end
          end

          S_END: begin
            if (sdr_valid) begin
              if (!crc_zero || !sdr_dat0) error_q <= ERR_READ_CRC;
              state <= FINISH;
            end
          end

          // busy after an R1b response
          B_BUSY: begin
            if (timed_out) begin
              error_q <= ERR_BUSY_TIMEOUT;
              state   <= FINISH;
            end else if (sdr_valid && sdr_dat0) begin
              state <= FINISH;
            end
          end

          FINISH: begin
            dat_out <= 8'hFF;
            dat_oe  <= 1'b0;
            done    <= 1'b1;
            state   <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
