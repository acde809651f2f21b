// Ring manager: owns the free list and the ready queue of frame slots and hands
// each finished frame to whichever eMMC controller is free. A slot returns to
// the free list only when its write is confirmed. A failed write is repeated at
// the same LBA, and after the set number of attempts the device is left out and
// the frame moves to the other one with the moved flag.
module rec_ring #(
  parameter int SLOT_BITS  = 10,
  parameter int RING_SLOTS = 1024,
  parameter int BLOCKS     = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   por_n,

  input  logic                   start,
  output logic                   ring_ready,
  output logic                   drained,

  // framer
  output logic [SLOT_BITS:0]     free_count,
  input  logic                   pop,
  output logic                   free_valid,
  output logic [SLOT_BITS-1:0]   free_slot,
  input  logic                   close_valid,
  input  logic [SLOT_BITS-1:0]   close_slot,

  // eMMC controllers
  output logic [1:0]             cmd_valid,
  input  logic [1:0]             cmd_ready,
  output logic [2*16-1:0]        cmd_slot,
  output logic [2*32-1:0]        cmd_lba,
  input  logic [1:0]             done_valid,
  input  logic [1:0]             done_ok,
  input  logic [2*16-1:0]        done_slot,
  input  logic [1:0]             dev_ready,
  input  logic [1:0]             dev_dead,

  // frame readers
  output logic [1:0]             rd_start,
  output logic [2*SLOT_BITS-1:0] rd_slot,
  output logic [1:0]             rd_moved,
  input  logic [1:0]             rd_stopped,

  // settings and status
  input  logic [2*32-1:0]        lba_start,
  input  logic [7:0]             max_attempts,
  output logic [2*32-1:0]        lba_next,
  output logic [2*32-1:0]        failed_lba,
  output logic [1:0]             failed_valid,
  output logic [1:0]             left_out,
  output logic [31:0]            frames_written,
  output logic [31:0]            frames_moved,
  output logic [31:0]            frames_held,
  output logic [31:0]            protocol_errors
);

  localparam int DEPTH = 1 << SLOT_BITS;
  localparam logic [31:0] FRAME_BLOCKS = 32'(BLOCKS);

  typedef enum logic [2:0] { DEV_IDLE, DEV_POP, DEV_CMD, DEV_WAIT, DEV_RETRY } dev_state_t;

  // free list
  logic [SLOT_BITS-1:0] free_mem [DEPTH];
  logic [SLOT_BITS-1:0] free_head;
  logic [SLOT_BITS-1:0] free_tail;
  logic                 free_push;
  logic [SLOT_BITS-1:0] free_push_slot;
  logic                 release_now;
  logic                 initializing;
  logic [SLOT_BITS:0]   init_index;

  // ready queue
  logic [SLOT_BITS-1:0] ready_mem [DEPTH];
  // one more bit than the queue address, so a full queue differs from an empty one
  logic [SLOT_BITS:0]   ready_head;
  logic [SLOT_BITS:0]   ready_tail;
  logic                 ready_empty;
  logic                 ready_pop;
  logic                 ready_out_valid;
  logic [SLOT_BITS-1:0] ready_out_slot;
  logic                 ready_for;
  logic                 strand_pop;

  // per device
  dev_state_t           dev_state [2];
  logic [SLOT_BITS-1:0] dev_slot [2];
  logic [31:0]          dev_lba [2];
  logic [7:0]           dev_attempts [2];
  logic                 dev_moved [2];
  logic                 give_up [2];
  logic                 comp_valid [2];
  logic                 comp_ok [2];
  logic                 comp_match [2];
  logic                 last_try [2];
  logic                 turn;

  // a frame moved off a failed device waits here for the other one
  logic                 moved_valid;
  logic [SLOT_BITS-1:0] moved_slot;

  // Device pointers run on the power-on reset, so after a clk_mem reset alone
  // the next frame overwrites any write that was never confirmed.
  logic [31:0]          pointer [2];
  logic [31:0]          pointer_step [2];
  logic                 inflight [2];
  logic [31:0]          failed_at [2];
  logic                 failed [2];
  logic                 out [2];
  logic                 resumed;

  // Usable is registered to keep the completion logic off the dispatch paths. A
  // command sent in the cycle after a controller dies is failed in DEV_CMD.
  logic usable [2];
  logic take_moved [2];
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      usable[0] <= 1'b0;
      usable[1] <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++)
        usable[d] <= !out[d] && dev_ready[d] && !dev_dead[d] && rd_stopped[d] &&
                     !comp_valid[d] && !done_valid[d] && !rd_start[d];
    end

  always_comb begin
    take_moved[0] = moved_valid && usable[0] && dev_state[0] == DEV_IDLE;
    take_moved[1] = moved_valid && usable[1] && dev_state[1] == DEV_IDLE && !take_moved[0];
  end

  // one completion per cycle, device 0 first
  logic serve_valid;
  logic serve;
  logic expected;
  logic final_failure;
  always_comb begin
    serve_valid = comp_valid[0] || comp_valid[1];
    serve = !comp_valid[0];
    expected = comp_match[serve];
    final_failure = serve_valid && expected && !comp_ok[serve] &&
                    (give_up[serve] || last_try[serve]);
  end

  // ready queue read for the device whose turn it is
  logic want [2];
  always_comb begin
    for (int d = 0; d < 2; d++)
      want[d] = usable[d] && dev_state[d] == DEV_IDLE && !take_moved[d] && !moved_valid;
    ready_pop = 1'b0;
    ready_for = 1'b0;
    strand_pop = 1'b0;
    if (!ready_empty && !ready_out_valid && !initializing) begin
      if (want[turn]) begin
        ready_pop = 1'b1;
        ready_for = turn;
      end else if (want[!turn]) begin
        ready_pop = 1'b1;
        ready_for = !turn;
      end else if (out[0] && out[1]) begin
        strand_pop = 1'b1;
      end
    end
  end

  // frames that no device can take any more stay in the ring
  logic       strand_moved;
  logic       strand_own;
  logic [1:0] held_add;
  always_comb begin
    strand_moved = moved_valid && out[0] && out[1];
    strand_own = final_failure && out[!serve];
    held_add = 2'(strand_pop) + 2'(strand_moved) + 2'(strand_own);
  end

  // queue storage
  always_ff @(posedge clk) begin
    if (initializing) free_mem[init_index[SLOT_BITS-1:0]] <= init_index[SLOT_BITS-1:0];
    else if (free_push) free_mem[free_tail] <= free_push_slot;
    free_slot <= free_mem[free_head];
    if (close_valid) ready_mem[ready_tail[SLOT_BITS-1:0]] <= close_slot;
    ready_out_slot <= ready_mem[ready_head[SLOT_BITS-1:0]];
  end

  assign ready_empty = ready_head == ready_tail;

  always_comb begin
    ring_ready = !initializing;
    for (int d = 0; d < 2; d++) begin
      cmd_valid[d]                      = dev_state[d] == DEV_CMD;
      cmd_slot[16*d +: 16]              = 16'(dev_slot[d]);
      cmd_lba[32*d +: 32]               = dev_lba[d];
      rd_slot[SLOT_BITS*d +: SLOT_BITS] = dev_slot[d];
      rd_moved[d]                       = dev_moved[d];
      rd_start[d]                       = cmd_valid[d] && cmd_ready[d];
      lba_next[32*d +: 32]              = pointer[d];
      failed_lba[32*d +: 32]            = failed_at[d];
      failed_valid[d]                   = failed[d];
      left_out[d]                       = out[d];
    end
    release_now = serve_valid && expected && comp_ok[serve];
    // A frame being closed counts, because its builder is already idle in
    // that cycle while the ready queue is still empty.
    drained = !close_valid && !free_push && ready_empty && !ready_out_valid && !initializing &&
              !moved_valid && dev_state[0] == DEV_IDLE && dev_state[1] == DEV_IDLE &&
              !comp_valid[0] && !comp_valid[1];
  end

  // A pointer moves on by a frame when its device takes one. While a write is
  // in flight the pointer stays one frame past it, so resuming after a reset
  // steps back one frame.
  always_comb
    for (int d = 0; d < 2; d++)
      pointer_step[d] = pointer[d] + (resumed ? FRAME_BLOCKS : -FRAME_BLOCKS);

  // device registers kept through a clk_mem reset
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      for (int d = 0; d < 2; d++) begin
        pointer[d]   <= '0;
        inflight[d]  <= 1'b0;
        failed_at[d] <= '0;
        failed[d]    <= 1'b0;
        out[d]       <= 1'b0;
      end
    end else if (!resumed) begin
      // an unconfirmed write is overwritten by the next frame on that device
      for (int d = 0; d < 2; d++) begin
        if (inflight[d]) pointer[d] <= pointer_step[d];
        inflight[d] <= 1'b0;
      end
    end else if (start) begin
      for (int d = 0; d < 2; d++) begin
        pointer[d]  <= lba_start[32*d +: 32];
        inflight[d] <= 1'b0;
        failed[d]   <= 1'b0;
        out[d]      <= 1'b0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (dev_state[d] == DEV_POP || take_moved[d]) pointer[d] <= pointer_step[d];
        if (rd_start[d]) inflight[d] <= 1'b1;
        if (dev_dead[d]) out[d] <= 1'b1;
        if (final_failure && serve == d[0]) failed_at[d] <= dev_lba[d];
      end
      if (serve_valid && expected && comp_ok[serve]) inflight[serve] <= 1'b0;
      if (final_failure) begin
        inflight[serve] <= 1'b0;
        out[serve]      <= 1'b1;
        failed[serve]   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resumed         <= 1'b0;
      initializing    <= 1'b1;
      init_index      <= '0;
      free_head       <= '0;
      free_tail       <= '0;
      free_count      <= '0;
      free_valid      <= 1'b0;
      ready_head      <= '0;
      ready_tail      <= '0;
      ready_out_valid <= 1'b0;
      free_push       <= 1'b0;
      free_push_slot  <= '0;
      turn            <= 1'b0;
      moved_valid     <= 1'b0;
      moved_slot      <= '0;
      for (int d = 0; d < 2; d++) begin
        dev_state[d]    <= DEV_IDLE;
        dev_slot[d]     <= '0;
        dev_lba[d]      <= '0;
        dev_attempts[d] <= '0;
        dev_moved[d]    <= 1'b0;
        give_up[d]      <= 1'b0;
        comp_valid[d]   <= 1'b0;
        comp_ok[d]      <= 1'b0;
        comp_match[d]   <= 1'b0;
        last_try[d]     <= 1'b0;
      end
    end else begin
      resumed <= 1'b1;

      // a confirmed slot reaches the free list one cycle after its completion
      free_push      <= release_now && !start;
      free_push_slot <= dev_slot[serve];

      // a new recording starts from an empty ring
      if (start) begin
        initializing    <= 1'b1;
        init_index      <= '0;
        free_head       <= '0;
        free_tail       <= '0;
        free_count      <= '0;
        free_valid      <= 1'b0;
        ready_head      <= '0;
        ready_tail      <= '0;
        ready_out_valid <= 1'b0;
        moved_valid     <= 1'b0;
      end else if (initializing) begin
        init_index <= init_index + 1'b1;
        if (init_index == (SLOT_BITS+1)'(RING_SLOTS - 1)) begin
          initializing <= 1'b0;
          free_tail    <= SLOT_BITS'(RING_SLOTS);
          free_count   <= (SLOT_BITS+1)'(RING_SLOTS);
        end
      end else begin
        // free list
        free_valid <= pop;
        if (pop) free_head <= free_head + 1'b1;
        if (free_push) free_tail <= free_tail + 1'b1;
        free_count <= free_count + (SLOT_BITS+1)'(free_push) - (SLOT_BITS+1)'(pop);

        // ready queue
        if (close_valid) ready_tail <= ready_tail + 1'b1;
        if (ready_pop || strand_pop) ready_head <= ready_head + 1'b1;
        ready_out_valid <= ready_pop;
        if (ready_pop) turn <= !ready_for;
      end

      // whether the next failure of a device is its last, ready before it comes
      for (int d = 0; d < 2; d++)
        last_try[d] <= {1'b0, dev_attempts[d]} + 9'd1 >= {1'b0, max_attempts};

      // completions are captured, since the controllers give no back pressure
      for (int d = 0; d < 2; d++)
        if (done_valid[d]) begin
          comp_valid[d] <= 1'b1;
          comp_ok[d]    <= done_ok[d];
          comp_match[d] <= dev_state[d] == DEV_WAIT && done_slot[16*d +: 16] == 16'(dev_slot[d]);
        end
      if (serve_valid) comp_valid[serve] <= 1'b0;

      // dispatch: a repeat, a moved frame, then the ready queue
      for (int d = 0; d < 2; d++) begin
        case (dev_state[d])
          DEV_IDLE: begin
            if (take_moved[d]) begin
              dev_slot[d]     <= moved_slot;
              dev_lba[d]      <= pointer[d];
              dev_attempts[d] <= '0;
              dev_moved[d]    <= 1'b1;
              give_up[d]      <= 1'b0;
              dev_state[d]    <= DEV_CMD;
            end else if (ready_pop && ready_for == d[0]) begin
              dev_state[d] <= DEV_POP;
            end
          end
          DEV_POP: begin
            dev_slot[d]     <= ready_out_slot;
            dev_lba[d]      <= pointer[d];
            dev_attempts[d] <= '0;
            dev_moved[d]    <= 1'b0;
            give_up[d]      <= 1'b0;
            dev_state[d]    <= DEV_CMD;
          end
          DEV_CMD: begin
            if (cmd_ready[d]) begin
              dev_state[d] <= DEV_WAIT;
            end else if (dev_dead[d]) begin
              // a dead controller takes no command, so we fail it here
              dev_state[d]  <= DEV_WAIT;
              give_up[d]    <= 1'b1;
              comp_valid[d] <= 1'b1;
              comp_ok[d]    <= 1'b0;
              comp_match[d] <= 1'b1;
            end
          end
          DEV_RETRY: begin
            if (usable[d]) begin
              dev_state[d] <= DEV_CMD;
            end else if (out[d] || dev_dead[d]) begin
              dev_state[d]  <= DEV_WAIT;
              give_up[d]    <= 1'b1;
              comp_valid[d] <= 1'b1;
              comp_ok[d]    <= 1'b0;
              comp_match[d] <= 1'b1;
            end
          end
          default: ;
        endcase
      end

      // moved frame taken, or stranded when both devices are out
      if (take_moved[0] || take_moved[1] || strand_moved) moved_valid <= 1'b0;

      // completion of the served device, an unexpected one is only counted
      if (serve_valid && expected) begin
        if (comp_ok[serve]) begin
          dev_state[serve] <= DEV_IDLE;
        end else if (!final_failure) begin
          dev_attempts[serve] <= dev_attempts[serve] + 8'd1;
          dev_state[serve]    <= DEV_RETRY;
        end else begin
          dev_state[serve] <= DEV_IDLE;
          if (!out[!serve]) begin
            moved_valid <= 1'b1;
            moved_slot  <= dev_slot[serve];
          end
        end
      end
    end
  end

  // Counters are cleared synchronously until the first cycle after a reset
  // and at a start, so the clear uses the flip-flops' own set/reset input.
  // None of their events can come in the first cycle after a reset.
  always_ff @(posedge clk) begin
    if (!resumed || start) begin
      frames_written  <= '0;
      frames_moved    <= '0;
      frames_held     <= '0;
      protocol_errors <= '0;
    end else begin
      if (serve_valid && !expected) protocol_errors <= protocol_errors + 32'd1;
      if (release_now) frames_written <= frames_written + 32'd1;
      if (final_failure && !out[!serve]) frames_moved <= frames_moved + 32'd1;
      if (!initializing && held_add != 2'd0) frames_held <= frames_held + 32'(held_add);
    end
  end

endmodule
