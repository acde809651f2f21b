// eMMC CMD line: one command out with CRC7, one response in with checks.
// The line changes at falling device clock edges and is read from the SDR
// sample stream. One CRC7 register serves both directions. It is stepped
// with its own top bit while the CRC goes out, which shifts it. After every
// command or response the engine waits eight clocks (NCC) before it reports
// done, so commands can be issued back to back.
module emmc_cmd (
  input  logic        clk_mem,
  input  logic        rst_mem_n,

  input  logic        tick_fall,
  input  logic        sdr_valid,
  input  logic        sdr_cmd,
  input  logic        sdr_cmd_own,

  input  logic        start,
  input  logic [5:0]  index,
  input  logic [31:0] argument,
  input  logic [1:0]  kind,
  output logic        idle,

  output logic        done,
  output logic        timeout,
  output logic        bad,
  output logic [31:0] response,

  output logic        cmd_out,
  output logic        cmd_oe
);

  import emmc_bus_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    RELEASE,
    LISTEN,
    RECEIVE,
    CHECK,
    SPACE
  } state_t;

  state_t      state;
  logic [39:0] frame;
  logic [5:0]  frame_bit;
  logic [5:0]  sent;
  logic [6:0]  waited;
  logic [7:0]  received;
  logic [47:0] shift;
  logic [6:0]  crc;
  logic [1:0]  kind_q;
  logic [5:0]  index_q;
  logic        header_ok;
  logic [2:0]  space;
  logic        timeout_q;
  logic        bad_q;

  logic [7:0]  last_bit;
  logic        covered;
  logic        format_ok;
  logic        send_bit;

  assign idle = state == IDLE;

  // response layout
  assign last_bit = kind_q == RESP_R2 ? 8'd135 : 8'd47;
  assign covered  = kind_q == RESP_R2 ? (received >= 8'd8 && received < 8'd128) : received < 8'd40;

  logic r1_ok;
  logic r2_ok;
  logic r3_ok;

  assign r1_ok     = shift[47:46] == 2'b00 && shift[45:40] == index_q && shift[0] && shift[7:1] == crc;
  assign r2_ok     = header_ok && shift[0] && shift[7:1] == crc;
  assign r3_ok     = shift[47:40] == 8'h3F && shift[7:0] == 8'hFF;
  assign format_ok = kind_q == RESP_R2 ? r2_ok : kind_q == RESP_R3 ? r3_ok : r1_ok;

  // Frame bits, then CRC, then the end bit. The sequencer holds index and
  // argument for the whole command, so the bits are picked from them.
  assign frame     = {2'b01, index, argument};
  assign frame_bit = 6'd39 - sent;
  assign send_bit  = sent < 6'd40 ? frame[frame_bit] : sent < 6'd47 ? crc[6] : 1'b1;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      state     <= IDLE;
      sent      <= '0;
      waited    <= '0;
      received  <= '0;
      shift     <= '0;
      crc       <= '0;
      kind_q    <= RESP_NONE;
      index_q   <= '0;
      header_ok <= 1'b0;
      space     <= '0;
      timeout_q <= 1'b0;
      bad_q     <= 1'b0;
      cmd_out   <= 1'b1;
      cmd_oe    <= 1'b0;
      done      <= 1'b0;
      timeout   <= 1'b0;
      bad       <= 1'b0;
      response  <= '0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            kind_q    <= kind;
            index_q   <= index;
            sent      <= '0;
            crc       <= '0;
            timeout_q <= 1'b0;
            bad_q     <= 1'b0;
            state     <= SEND;
          end
        end

        SEND: begin
          if (tick_fall) begin
            cmd_out <= send_bit;
            cmd_oe  <= 1'b1;
            sent    <= sent + 6'd1;
            if (sent < 6'd47) crc <= crc7_step(crc, send_bit);
            if (sent == 6'd47) state <= RELEASE;
          end
        end

        // end bit held for one clock, then the line is released
        RELEASE: begin
          if (tick_fall) begin
            cmd_out  <= 1'b1;
            cmd_oe   <= 1'b0;
            waited   <= '0;
            received <= '0;
            crc      <= '0;
            space    <= '0;
            if (kind_q == RESP_NONE) state <= SPACE;
            else                     state <= LISTEN;
          end
        end

        LISTEN: begin
          if (sdr_valid && !sdr_cmd_own) begin
            if (!sdr_cmd) begin
              // the start bit is shifted in like any other response bit
              shift    <= {shift[46:0], sdr_cmd};
              received <= 8'd1;
              crc      <= crc7_step(crc, 1'b0);
              state    <= RECEIVE;
            end else if (waited == NCR_LIMIT) begin
              timeout_q <= 1'b1;
              state     <= SPACE;
            end else begin
              waited <= waited + 7'd1;
            end
          end
        end

        RECEIVE: begin
          if (sdr_valid) begin
            shift    <= {shift[46:0], sdr_cmd};
            received <= received + 8'd1;
            if (covered) crc <= crc7_step(crc, sdr_cmd);
            if (received == 8'd8) header_ok <= shift[7:0] == 8'h3F;
            if (received == last_bit) state <= CHECK;
          end
        end

        CHECK: begin
          bad_q    <= !format_ok;
          response <= shift[39:8];
          state    <= SPACE;
        end

        SPACE: begin
          if (sdr_valid) begin
            space <= space + 3'd1;
            if (space == 3'd7) begin
              done    <= 1'b1;
              timeout <= timeout_q;
              bad     <= bad_q;
              state   <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
