// Streams one ring slot out of SDRAM, a 128-word burst at a time, through a
// 512-word buffer toward an eMMC controller or the offload port. A burst is
// requested only when the buffer has room for it beside the bursts in flight.
// A cancel stops requests and drops data still arriving before the reader
// reports itself stopped, so a repeated write never sees words of the last one.
module rec_reader #(
  parameter int FRAME_BYTES = 65536,
  parameter int SLOT_BITS   = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 moved,
  input  logic                 cancel,
  output logic                 stopped,

  // SDRAM read client
  output logic                 rd_req,
  output logic [SLOT_BITS+6:0] rd_block,
  input  logic                 rd_grant,
  input  logic                 rd_valid,
  input  logic [31:0]          rd_data,

  // words out, byte 0 in bits 7:0
  output logic                 o_valid,
  output logic [31:0]          o_data,
  output logic                 o_last,
  input  logic                 o_ready
);

  localparam int BLOCKS      = FRAME_BYTES / 512;
  localparam int FRAME_WORDS = FRAME_BYTES / 4;
  localparam int INDEX_BITS  = $clog2(FRAME_WORDS);
  localparam logic [31:0] MOVED_CRC_DELTA = 32'h05CA_1930;

  typedef enum logic [1:0] { STOPPED, RUN, FLUSH } state_t;
  state_t state;

  logic [SLOT_BITS-1:0]  slot_hold;
  logic                  moved_hold;
  logic [7:0]            next_block;
  logic [9:0]            in_flight;
  logic [9:0]            held;

  // buffer
  logic [31:0] buffer [512];
  logic [8:0]  wr_ptr;
  logic [8:0]  rd_ptr;
  logic        load;
  logic [31:0] q;
  // frame word in q, all ones before the first load
  logic [INDEX_BITS-1:0] q_index;

  // The request is registered. The controller takes at least a burst's time
  // between two grants, so a request one cycle stale is never granted twice.
  // A grant reaches in_flight a cycle late to keep the arbiter off its adder,
  // and no request is made while it is on its way.
  logic granted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_req  <= 1'b0;
      granted <= 1'b0;
    end else begin
      rd_req  <= (state == RUN) && !cancel && !rd_grant && !granted &&
                 (next_block != 8'(BLOCKS)) && (held + in_flight <= 10'd384);
      granted <= rd_grant;
    end
  assign rd_block = {slot_hold, 7'd0} | (SLOT_BITS+7)'(next_block);
  assign stopped = (state == STOPPED);

  // output register, refilled from the buffer
  assign load = (state == RUN) && (held != 0) && (!o_valid || o_ready);

  // one adder per count, its step chosen ahead of it
  logic [9:0] held_step;
  logic [9:0] flight_step;

  always_comb begin
    held_step = '0;
    if (rd_valid && !load) held_step = 10'd1;
    if (!rd_valid && load) held_step = '1;
    case ({granted, rd_valid})
      2'b10:   flight_step = 10'd128;
      2'b11:   flight_step = 10'd127;
      2'b01:   flight_step = '1;
      default: flight_step = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rd_valid && state == RUN) buffer[wr_ptr] <= rd_data;
    if (load) q <= buffer[rd_ptr];
  end

  // moved frame: flag bit 6 set, and the CRC corrected by a constant because
  // the CRC is affine in the message for a fixed length
  always_comb begin
    o_data = q;
    if (moved_hold && q_index == INDEX_BITS'(2)) o_data = q | 32'h0000_4000;
    if (moved_hold && q_index == INDEX_BITS'(15)) o_data = q ^ MOVED_CRC_DELTA;
    o_last = (q_index[6:0] == 7'd127);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STOPPED;
      slot_hold  <= '0;
      moved_hold <= 1'b0;
      next_block <= '0;
      in_flight  <= '0;
      held       <= '0;
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      o_valid    <= 1'b0;
      q_index    <= '0;
    end else begin
      // data of aborted bursts still arrives and is counted off
      in_flight <= in_flight + flight_step;
      if (rd_grant) next_block <= next_block + 8'd1;

      case (state)
        STOPPED: begin
          if (start) begin
            state      <= RUN;
            slot_hold  <= slot;
            moved_hold <= moved;
            next_block <= '0;
            wr_ptr     <= '0;
            rd_ptr     <= '0;
            held       <= '0;
            q_index    <= '1;
            o_valid    <= 1'b0;
          end
        end

        RUN: begin
          if (rd_valid) wr_ptr <= wr_ptr + 9'd1;
          held <= held + held_step;
          if (load) begin
            rd_ptr  <= rd_ptr + 9'd1;
            q_index <= q_index + 1'b1;
            o_valid <= 1'b1;
          end else if (o_ready) begin
            o_valid <= 1'b0;
          end
          if (cancel) begin
            state   <= FLUSH;
            o_valid <= 1'b0;
          end else if (q_index == '1 && o_valid && o_ready) begin
            state   <= STOPPED;
            o_valid <= 1'b0;
          end
        end

        FLUSH: begin
          held <= '0;
          if (!granted && (in_flight == 0 || (in_flight == 10'd1 && rd_valid))) state <= STOPPED;
        end

        default: state <= STOPPED;
      endcase
    end
  end

endmodule
