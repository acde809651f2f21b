// Quality monitor and tagger.
// We watch the dump stream and keep the prompt and noise powers of each dump per
// channel. When the loop engine's channel status for that dump arrives, one
// sequential datapath folds the powers into the channel's averages, computes
// C/N0 with a leading-one logarithm and writes the channel record. Shifts and
// the leading-one search run one bit per cycle. Band statistics from the
// capture stage drive the per-band averages and verdicts, and switches, failure
// signs, resets and verdict changes become event records.
module quality_top
  import gnss_pkg::*;
  import quality_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dump_valid,
  input  logic         dump_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  dump_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         dump_first,
  input  logic         dump_last,

  input  logic         chs_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] chs_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         band_stat_valid,
  input  logic [1:0]   band_stat_band,
  input  logic [47:0]  band_stat_tag,
  input  logic [15:0]  band_stat_gain,
  input  logic [15:0]  band_stat_mag,
  input  logic [15:0]  band_stat_clip,
  input  logic         band_stat_agc_limit,

  input  logic         sw_valid,
  input  logic [47:0]  sw_tag,
  input  logic         sw_to_tcxo,
  input  logic         fail_detect,
  input  logic [3:0]   fail_signs,
  input  logic [22:0]  fail_lookback,
  input  logic         core_reset_done,
  input  logic [47:0]  count_now,

  input  logic         creg_req,
  input  logic         creg_we,
  input  logic [15:0]  creg_addr,
  input  logic [31:0]  creg_wdata,
  output logic [31:0]  creg_rdata,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready
);

  // registers
  logic [3:0]  cn0_shift;
  logic [31:0] int_set, int_clear, block_set, block_clear, block_min_ref;
  logic [31:0] ref_lookback, ref_settle, verdict_lookback, clip_limit;
  logic [31:0] dropped, records;
  logic        status_lost;
  logic [1:0]  verdict [NUM_BANDS];

  wire reg_hit = creg_req && (creg_addr[15:8] == 8'h70);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cn0_shift        <= 4'd7;
      int_set          <= 32'd262400;
      int_clear        <= 32'd157440;
      block_set        <= 32'd24576;
      block_clear      <= 32'd16384;
      block_min_ref    <= 32'd122880;
      ref_lookback     <= 32'd400;
      ref_settle       <= 32'd4000000;
      verdict_lookback <= 32'd4000000;
      clip_limit       <= 32'd400;
    end else if (reg_hit && creg_we) begin
      case (creg_addr[7:0])
        8'h00: cn0_shift        <= (creg_wdata[3:0] == 4'd0) ? 4'd1 :
                                   (creg_wdata[3:0] > 4'd12) ? 4'd12 : creg_wdata[3:0];
        8'h01: int_set          <= creg_wdata;
        8'h02: int_clear        <= creg_wdata;
        8'h03: block_set        <= creg_wdata;
        8'h04: block_clear      <= creg_wdata;
        8'h05: block_min_ref    <= creg_wdata;
        8'h06: ref_lookback     <= creg_wdata;
        8'h07: ref_settle       <= creg_wdata;
        8'h08: verdict_lookback <= creg_wdata;
        8'h0C: clip_limit       <= creg_wdata;
        default: ;
      endcase
    end
  end

  // Read copy of the 32-bit settings
  // The settings are read through a distributed RAM copy, which replaces most
  // of a 14-way read multiplexer. The RAM has no reset, so a word reads its
  // reset value until it is first written after a reset.
  logic [31:0] setting_copy [16];
  logic [15:0] setting_written;
  logic [31:0] setting_default;
  wire  [3:0]  reg_word    = creg_addr[3:0];
  wire         reg_low     = (creg_addr[7:4] == 4'h0);
  wire         reg_setting = (reg_word >= 4'h1 && reg_word <= 4'h8) || reg_word == 4'hC;

  always_ff @(posedge clk)
    if (reg_hit && creg_we && reg_low) setting_copy[reg_word] <= creg_wdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        setting_written <= '0;
    else if (reg_hit && creg_we && reg_low) setting_written[reg_word] <= 1'b1;

  always_comb
    case (reg_word)
      4'h1:    setting_default = 32'd262400;
      4'h2:    setting_default = 32'd157440;
      4'h3:    setting_default = 32'd24576;
      4'h4:    setting_default = 32'd16384;
      4'h5:    setting_default = 32'd122880;
      4'h6:    setting_default = 32'd400;
      4'h7:    setting_default = 32'd4000000;
      4'h8:    setting_default = 32'd4000000;
      4'hC:    setting_default = 32'd400;
      default: setting_default = 32'd0;
    endcase

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      creg_rdata <= 32'd0;
    end else begin
      creg_rdata <= 32'd0;
      if (reg_hit && !creg_we && reg_low) begin
        if (reg_setting)
          creg_rdata <= setting_written[reg_word] ? setting_copy[reg_word] : setting_default;
        else
          case (reg_word)
            4'h0: creg_rdata <= {28'd0, cn0_shift};
            4'h9: creg_rdata <= {24'd0, verdict[3], verdict[2], verdict[1], verdict[0]};
            4'hA: creg_rdata <= dropped;
            4'hB: creg_rdata <= records;
            4'hD: creg_rdata <= {31'd0, status_lost};
            default: creg_rdata <= 32'd0;
          endcase
      end
    end
  end

  // dump observer
  logic [4:0]  word_index;
  logic [5:0]  obs_channel;
  logic [17:0] obs_chain [6];
  wire         dump_take = dump_valid && dump_ready;
  wire  [4:0]  this_word = dump_first ? 5'd0 : word_index;
  wire         obs_word  = (this_word == 5'd7) || (this_word == 5'd8)
                        || (this_word >= 5'd13 && this_word <= 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index  <= 5'd0;
      obs_channel <= 6'd0;
    end else if (dump_take) begin
      word_index <= dump_last ? 5'd0 : this_word + 5'd1;
      if (this_word == 5'd1) obs_channel <= dump_data[21:16];
    end
  end

  // powers of a dump
  // The six reduced sums enter a shift chain in dump order (I2, Q2, I5, Q5,
  // I6, Q6) and leave it one per cycle into the multiplier. A new dump cannot
  // reach word 7 before the chain has been emptied.
  logic        power_busy, square_valid, hold_we;
  logic [2:0]  power_step, square_step;
  logic [5:0]  power_channel;
  logic signed [35:0] square;
  logic [35:0] power_p;
  logic [36:0] power_sum;

  always_ff @(posedge clk)
    if ((dump_take && obs_word) || power_busy) begin
      obs_chain[0] <= dump_data[27:10];
      for (int i = 1; i < 6; i++) obs_chain[i] <= obs_chain[i-1];
    end

  always_ff @(posedge clk)
    square <= $signed(obs_chain[5]) * $signed(obs_chain[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_busy    <= 1'b0;
      power_step    <= 3'd0;
      square_valid  <= 1'b0;
      square_step   <= 3'd0;
      hold_we       <= 1'b0;
      power_channel <= 6'd0;
    end else begin
      square_valid <= power_busy;
      square_step  <= power_step;
      hold_we      <= square_valid && square_step == 3'd5;
      if (dump_take && this_word == 5'd20) begin
        power_busy    <= 1'b1;
        power_step    <= 3'd0;
        power_channel <= obs_channel;
      end else if (power_busy) begin
        if (power_step == 3'd5) power_busy <= 1'b0;
        power_step <= power_step + 3'd1;
      end
    end
  end

  // one accumulator, restarted for the prompt pair and for the noise quartet
  always_ff @(posedge clk)
    if (square_valid) begin
      power_sum <= ((square_step == 3'd0 || square_step == 3'd2) ? 37'd0 : power_sum)
                 + {1'b0, square};
      if (square_step == 3'd2) power_p <= power_sum[35:0];
    end

  // Powers of each channel, and in words 64 to 112 the reciprocals R[n] of the
  // band mean, in block RAM depth that the powers leave unused. This RAM and
  // the channel RAM are read only in states that no write can meet, so Yosys
  // needs no read-before-write logic around them.
  logic        hold_read_enable, channel_read_enable;
  (* no_rw_check *) logic [71:0] hold_mem [128];
  logic [71:0] hold_read;
  logic [6:0]  hold_addr;

  // R[n] = round(65536 / n) for n from 1 to 48, else 0. It is written out
  // here because Yosys loses the table function's values in an initial block.
  initial
    for (int n = 0; n < 64; n++) begin
      int value;
      value = (n >= 1 && n <= NUM_CHANNELS) ? (65536 + n / 2) / n : 0;
      hold_mem[64 + n] = 72'(value);
    end

  always_ff @(posedge clk) begin
    if (hold_we) hold_mem[{1'b0, power_channel}] <= {power_p, power_sum[36:1]};
    if (hold_read_enable) hold_read <= hold_mem[hold_addr];
  end

  // channel status queue
  // Both queues sit in block RAM and read their head on every cycle. The head
  // is good one cycle after its queue was not empty and its read pointer held,
  // so an entry written into an empty queue is never taken from a read that met
  // its write. IDLE copies both heads into the status and statistic registers.
  (* no_rw_check, ram_style = "block" *) logic [102:0] status_mem [16];
  logic [102:0] status_head;
  logic         status_head_good;
  logic [4:0]   status_wr, status_rd;
  wire          status_empty = (status_wr == status_rd);
  wire          status_full  = (status_wr - status_rd == 5'd16);

  always_ff @(posedge clk) begin
    if (chs_valid && !status_full) status_mem[status_wr[3:0]] <= chs_data[102:0];
    status_head <= status_mem[status_rd[3:0]];
  end

  // band statistic queue
  (* no_rw_check, ram_style = "block" *) logic [98:0] band_mem [8];
  logic [98:0] band_head;
  logic        band_head_good;
  logic [3:0]  band_wr, band_rd;
  wire         band_empty = (band_wr == band_rd);
  wire         band_full  = (band_wr - band_rd == 4'd8);

  always_ff @(posedge clk) begin
    if (band_stat_valid && !band_full)
      band_mem[band_wr[2:0]] <= {band_stat_agc_limit, band_stat_clip, band_stat_mag,
                                 band_stat_gain, band_stat_tag, band_stat_band};
    band_head <= band_mem[band_rd[2:0]];
  end

  // pending events
  logic        sw_pending, fail_pending, reset_pending;
  logic [47:0] sw_pending_tag;
  logic        sw_pending_tcxo;
  logic [47:0] fail_pending_tag;
  logic [47:0] reset_pending_tag;

  // Per-channel averages and band membership share one block RAM word:
  // AP in 107:64, AN in 63:20, and the last track, lock, band and C/N0 below.
  // Words 64 to 67 hold the band averages GF, GR, CF and CR in 107:10, which
  // change only with a band statistic.
  (* no_rw_check *) logic [107:0] channel_mem [68];
  logic [107:0] channel_read;
  logic [6:0]   channel_addr;
  logic         channel_we;
  logic [107:0] channel_write;

  always_ff @(posedge clk) begin
    if (channel_we) channel_mem[channel_addr] <= channel_write;
    if (channel_read_enable) channel_read <= channel_mem[channel_addr];
  end

  logic [NUM_CHANNELS-1:0] member_valid;

  // The channel sum and counts of each band and its last verdict byte change
  // with every status, so they sit in distributed RAM, read at band_index
  // without a clock and written back in the same cycle.
  logic [37:0] band_count [NUM_BANDS];
  logic [1:0]  band_index;
  logic        count_we;
  logic [37:0] count_write;
  wire  [37:0] count_read   = band_count[band_index];

  wire [23:0] read_gf     = channel_read[107:84];
  wire [23:0] read_gr     = channel_read[83:60];
  wire [24:0] read_cf     = channel_read[59:35];
  wire [24:0] read_cr     = channel_read[34:10];
  wire [21:0] read_sum    = count_read[37:16];
  wire [5:0]  read_track  = count_read[15:10];
  wire [5:0]  read_locked = count_read[9:4];
  wire [3:0]  read_byte   = count_read[3:0];

  logic [NUM_BANDS-1:0] band_started;

  // output queue
  logic [127:0] out_mem [512];
  logic [9:0]   out_wr, out_rd;
  logic         push;
  logic [1:0]   push_kind;
  logic [127:0] push_data;
  wire  [9:0]   out_count = out_wr - out_rd;
  wire          out_full  = (out_count == 10'd512);

  always_ff @(posedge clk) begin
    if (push && !out_full) out_mem[out_wr[8:0]] <= push_data;
  end

  // output show-ahead register
  logic         head_valid;
  logic [127:0] head_data;
  wire          out_empty_now = (out_wr == out_rd);
  wire          head_load = !out_empty_now && (!head_valid || rec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_rd     <= 10'd0;
      head_valid <= 1'b0;
    end else begin
      if (head_load) begin
        out_rd     <= out_rd + 10'd1;
        head_valid <= 1'b1;
      end else if (rec_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) head_data <= out_mem[out_rd[8:0]];
  end

  assign rec_valid = head_valid;
  assign rec_data  = head_data;

  // records
  function automatic logic [127:0] make_record(input logic [47:0] tag, input logic [3:0] kind,
                                               input logic [1:0] band, input logic [7:0] byte7,
                                               input logic [63:0] rest);
    make_record = {rest, byte7, 2'b00, band, kind, tag};
  endfunction

  // The larger lookback is registered, so the event tag subtraction does not
  // follow the compare in one cycle. An event is written a cycle or more
  // after its input arrives.
  logic [31:0] lookback;
  wire         fail_larger = (ref_lookback[31:23] == 9'd0) && (fail_lookback > ref_lookback[22:0]);

  always_ff @(posedge clk)
    lookback <= {ref_lookback[31:23], fail_larger ? fail_lookback : ref_lookback[22:0]};

  // main sequencer
  typedef enum logic [4:0] {
    CLEAR, IDLE,
    EV_SWITCH, EV_FAIL, EV_RESET,
    CH_READ, CH_WAIT, CH_OPERAND, CH_SUB, CH_SHIFT, CH_ADD, CH_DIFF, CH_LOG_LOAD, CH_LOG_NORM,
    CH_SCALE, CH_MUL, CH_CN0, CH_BAND_OLD, CH_BAND_NEW,
    BD_READ, BD_LOAD, BD_GAIN, BD_STEP, BD_INTERFERENCE, BD_MEAN, BD_CN0, BD_DECIDE, BD_BLOCK, BD_EVENT
  } state_t;

  state_t state;

  // A power write follows word 20 of a dump by at least seven cycles, and a
  // status is read only when no dump is in flight, so CH_WAIT never meets a
  // hold write. The reciprocals sit above every written address.
  assign hold_read_enable    = (state == CH_WAIT) || (state == BD_LOAD);
  assign channel_read_enable = (state == CH_WAIT) || (state == BD_LOAD);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [102:0] status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         average_pass, log_pass;
  logic [43:0]  new_p, new_n;
  logic signed [44:0] average_step;
  logic [3:0]   shift_left;
  logic [43:0]  signal_excess;
  logic         cn0_zero;
  logic [43:0]  log_norm;
  logic [5:0]   log_exponent;
  logic [12:0]  log_signal, log_noise;
  logic signed [13:0] log_diff;
  logic signed [24:0] cn0_scaled;
  logic [15:0]  cn0;

  logic [98:0]  band_entry;
  logic [1:0]   stat_band;
  logic [47:0]  stat_tag;
  logic [15:0]  stat_gain, stat_mag, stat_clip;
  logic         stat_limit;
  logic [23:0]  work_gf, work_gr;
  logic [21:0]  mean_sum;
  logic [16:0]  mean_scale;
  logic [33:0]  mean_low;
  logic [21:0]  mean_high;
  logic [24:0]  work_cf, work_cr;
  logic         interference_now, blocked_now;
  logic         clip_over, reference_load;
  wire  [3:0]   verdict_byte = {clip_over, stat_limit, interference_now, blocked_now};
  logic signed [25:0] gain_drop;
  logic [25:0]  block_limit;
  logic         block_limit_ok;
  wire  [31:0]  block_threshold = verdict[stat_band][0] ? block_clear : block_set;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]  mean_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   verdict_old_bits, verdict_new_bits;

  wire [5:0]  status_channel = status[53:48];
  wire [1:0]  status_band    = status[55:54];
  wire [2:0]  status_state   = status[58:56];
  wire        status_carrier = status[59];
  wire        status_exclude = status[62];
  wire        status_idle    = status[101];
  wire        status_first   = status[102];

  wire [43:0] average_p  = channel_read[107:64];
  wire [43:0] average_n  = channel_read[63:20];
  wire [1:0]  old_band   = channel_read[17:16];
  logic       old_member, old_track, old_locked;
  logic [15:0] old_cn0;
  logic [43:0] operand_old, operand_sample;

  // operands of the average step, prompt pass then noise pass
  wire [43:0] average_old    = average_pass ? average_p : average_n;
  wire [43:0] average_sample = average_pass ? {hold_read[71:36], 8'd0} : {hold_read[35:0], 8'd0};
  wire [43:0] average_new    = 44'($signed({1'b0, operand_old}) + average_step);

  // 64 e + T[m] with T[m] below 64 is a plain concatenation
  wire [12:0] log_value = {1'b0, log_exponent, log_fraction(log_norm[42:37])};

  // The power stage runs from word 20 of a dump until its hold write.
  wire dump_in_flight = power_busy || square_valid || hold_we || (dump_take && this_word == 5'd20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= CLEAR;
      band_index        <= 2'd0;
      average_pass      <= 1'b1;
      log_pass          <= 1'b0;
      status_wr         <= 5'd0;
      status_rd         <= 5'd0;
      status_head_good  <= 1'b0;
      band_head_good    <= 1'b0;
      status_lost       <= 1'b0;
      band_wr           <= 4'd0;
      band_rd           <= 4'd0;
      sw_pending        <= 1'b0;
      fail_pending      <= 1'b0;
      reset_pending     <= 1'b0;
      sw_pending_tag    <= 48'd0;
      sw_pending_tcxo   <= 1'b0;
      fail_pending_tag  <= 48'd0;
      reset_pending_tag <= 48'd0;
      member_valid      <= '0;
      band_started      <= '0;
      out_wr            <= 10'd0;
      dropped           <= 32'd0;
      records           <= 32'd0;
      push              <= 1'b0;
      push_kind         <= REC_CHANNEL[1:0];
      channel_we        <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) verdict[b] <= 2'b00;
      verdict_old_bits  <= 4'd0;
      verdict_new_bits  <= 4'd0;
    end else begin
      channel_we <= 1'b0;

      // queue pushes from the previous cycle
      if (push) begin
        if (out_full) begin
          dropped <= dropped + 32'd1;
        end else begin
          out_wr  <= out_wr + 10'd1;
          records <= records + 32'd1;
        end
      end
      push <= 1'b0;

      // input queues
      status_head_good <= !status_empty && state != CH_READ;
      band_head_good   <= !band_empty && state != BD_READ;
      if (chs_valid) begin
        if (status_full) status_lost <= 1'b1;
        else status_wr <= status_wr + 5'd1;
      end
      if (band_stat_valid && !band_full) band_wr <= band_wr + 4'd1;

      if (sw_valid) begin
        sw_pending      <= 1'b1;
        sw_pending_tag  <= sw_tag;
        sw_pending_tcxo <= sw_to_tcxo;
      end
      if (fail_detect) begin
        fail_pending     <= 1'b1;
        fail_pending_tag <= count_now;
      end
      if (core_reset_done) begin
        reset_pending     <= 1'b1;
        reset_pending_tag <= count_now;
      end

      case (state)
        // The band counts have no reset of their own, so each entry is
        // cleared once after the reset ends.
        CLEAR: begin
          band_index <= band_index + 2'd1;
          if (band_index == 2'd3) state <= IDLE;
        end

        // Both queue heads are taken on every IDLE cycle, whether or not their
        // queue is chosen, so the 202 enables wait for no queue decision.
        IDLE: begin
          status     <= status_head;
          band_entry <= band_head;
          band_index <= band_head[1:0];
          if (sw_pending)         state <= EV_SWITCH;
          else if (reset_pending) state <= EV_RESET;
          else if (fail_pending)  state <= EV_FAIL;
          else if (status_head_good && !dump_in_flight) state <= CH_READ;
          else if (band_head_good) state <= BD_READ;
        end

        EV_SWITCH: begin
          push      <= 1'b1;
          push_kind <= REC_EVENT[1:0];
          if (!sw_valid) sw_pending <= 1'b0;
          state <= IDLE;
        end

        EV_RESET: begin
          push      <= 1'b1;
          push_kind <= REC_EVENT[1:0];
          if (!core_reset_done) reset_pending <= 1'b0;
          state <= IDLE;
        end

        EV_FAIL: begin
          push      <= 1'b1;
          push_kind <= REC_EVENT[1:0];
          if (!fail_detect) fail_pending <= 1'b0;
          state <= IDLE;
        end

        // channel status
        CH_READ: begin
          status_rd    <= status_rd + 5'd1;
          channel_addr <= {1'b0, status[53:48]};
          hold_addr    <= {1'b0, status[53:48]};
          average_pass <= 1'b1;
          state        <= CH_WAIT;
        end

        CH_WAIT: state <= CH_OPERAND;

        // The block RAM outputs are registered before any arithmetic.
        CH_OPERAND: begin
          operand_old    <= status_first ? 44'd0 : average_old;
          operand_sample <= average_sample;
          old_member     <= member_valid[status_channel];
          old_track      <= channel_read[19];
          old_locked     <= channel_read[18];
          old_cn0        <= channel_read[15:0];
          state          <= CH_SUB;
        end

        // A = A + (((x << 8) - A) >>> K), the shift one bit per cycle
        // A first dump loads the sample with the old value taken as zero and no
        // shift, and an excluded dump adds a zero step.
        CH_SUB: begin
          if (status_exclude && !status_first) average_step <= '0;
          else average_step <= $signed({1'b0, operand_sample}) - $signed({1'b0, operand_old});
          shift_left <= cn0_shift;
          state      <= CH_SHIFT;
        end

        CH_SHIFT: begin
          if (shift_left == 4'd0) begin
            state <= CH_ADD;
          end else begin
            if (!status_first) average_step <= average_step >>> 1;
            shift_left <= shift_left - 4'd1;
          end
        end

        CH_ADD: begin
          average_pass <= 1'b0;
          if (average_pass) begin
            new_p <= average_new;
            state <= CH_OPERAND;
          end else begin
            new_n <= average_new;
            state <= CH_DIFF;
          end
        end

        CH_DIFF: begin
          signal_excess <= new_p - new_n;
          cn0_zero      <= (new_p <= new_n) || (new_n == 44'd0);
          log_pass      <= 1'b0;
          band_index    <= old_band;
          state         <= CH_LOG_LOAD;
        end

        // L(x) = 64 e + T[m]: x is shifted up until its leading one reaches
        // bit 43, so e counts down from 43 and m is the six bits below it.
        CH_LOG_LOAD: begin
          if (cn0_zero) begin
            state <= CH_CN0;
          end else begin
            log_norm     <= log_pass ? new_n : signal_excess;
            log_exponent <= 6'd43;
            state        <= CH_LOG_NORM;
          end
        end

        CH_LOG_NORM: begin
          if (log_norm[43]) begin
            log_pass <= 1'b1;
            if (!log_pass) begin
              log_signal <= log_value;
              state      <= CH_LOG_LOAD;
            end else begin
              log_noise <= log_value;
              state     <= CH_SCALE;
            end
          end else begin
            log_norm     <= log_norm << 1;
            log_exponent <= log_exponent - 6'd1;
          end
        end

        CH_SCALE: begin
          log_diff <= $signed({1'b0, log_signal}) - $signed({1'b0, log_noise});
          state    <= CH_MUL;
        end

        CH_MUL: begin
          cn0_scaled <= 25'(($signed(log_diff) * $signed(25'sd771)) >>> 10);
          state      <= CH_CN0;
        end

        CH_CN0: begin
          cn0   <= cn0_zero ? 16'd0 : clamp_cn0(cn0_scaled, status_idle);
          state <= CH_BAND_OLD;
        end

        // remove the channel's last status from its band, then add this one
        CH_BAND_OLD: begin
          band_index <= status_band;
          state      <= CH_BAND_NEW;
        end

        CH_BAND_NEW: begin
          channel_we    <= 1'b1;
          channel_write <= {new_p, new_n, status_state == 3'd3, status_carrier, status_band, cn0};
          member_valid[status_channel] <= 1'b1;
          push      <= 1'b1;
          push_kind <= REC_CHANNEL[1:0];
          state <= IDLE;
        end

        // band statistic
        BD_READ: begin
          hold_addr    <= {1'b1, read_track};
          channel_addr <= {5'b10000, band_entry[1:0]};
          band_rd      <= band_rd + 4'd1;
          state        <= BD_LOAD;
        end

        BD_LOAD: begin
          stat_band  <= band_entry[1:0];
          stat_tag   <= band_entry[49:2];
          stat_gain  <= band_entry[65:50];
          stat_mag   <= band_entry[81:66];
          stat_clip  <= band_entry[97:82];
          stat_limit <= band_entry[98];
          state      <= BD_GAIN;
        end

        // A band's first statistic starts both gains at g << 8, where the
        // steps below leave them.
        BD_GAIN: begin
          if (!band_started[stat_band]) begin
            work_gf <= {stat_gain, 8'd0};
            work_gr <= {stat_gain, 8'd0};
            work_cf <= 25'd0;
            work_cr <= 25'd0;
            band_started[stat_band] <= 1'b1;
          end else begin
            work_gf <= read_gf;
            work_gr <= read_gr;
            work_cf <= read_cf;
            work_cr <= read_cr;
          end
          mean_sum   <= read_sum;
          mean_scale <= hold_read[16:0];
          state      <= BD_STEP;
        end

        // The band mean's product is formed in two halves here and added in
        // the next cycle, which keeps the adder behind the multipliers out of
        // their cycle.
        BD_STEP: begin
          mean_low  <= {17'd0, mean_sum[16:0]} * {17'd0, mean_scale};
          mean_high <= {17'd0, 5'(mean_sum[21:17])} * {5'd0, mean_scale};
          work_gf   <= gain_step(work_gf, stat_gain, 4'd3);
          if (!verdict[stat_band][1]) work_gr <= gain_step(work_gr, stat_gain, 4'd12);
          state <= BD_INTERFERENCE;
        end

        BD_INTERFERENCE: begin
          if (verdict[stat_band][1])
            interference_now <= at_least(gain_drop, int_clear);
          else
            interference_now <= at_least(gain_drop, int_set);
          mean_product <= {5'd0, mean_low} + {mean_high, 17'd0};
          state <= BD_MEAN;
        end

        // While CR is 0, the first statistic with channels in track loads
        // both C/N0 averages instead of filtering them.
        BD_MEAN: begin
          reference_load <= (work_cr == 25'd0) && (read_track != 6'd0);
          if (work_cr == 25'd0 && read_track != 6'd0) begin
            work_cf <= {mean_product[32:16], 8'd0};
            work_cr <= {mean_product[32:16], 8'd0};
          end else begin
            work_cf <= cn0_step(work_cf, {mean_product[32:16], 8'd0}, 4'd4);
          end
          state <= BD_CN0;
        end

        // CR - CF >= T is decided as CR >= CF + T, with CF + T formed here
        // while CR takes its step, so no subtraction precedes the compare.
        BD_CN0: begin
          if (verdict[stat_band] == 2'b00 && !reference_load)
            work_cr <= cn0_step(work_cr, work_cf, 4'd12);
          block_limit    <= {1'b0, work_cf} + {1'b0, block_threshold[24:0]};
          block_limit_ok <= (block_threshold[31:25] == 7'd0);
          state <= BD_DECIDE;
        end

        BD_DECIDE: begin
          blocked_now  <= blocked_next(verdict[stat_band][0], interference_now, work_cr);
          clip_over    <= (clip_limit[31:16] == 16'd0) && (stat_clip > clip_limit[15:0]);
          state <= BD_BLOCK;
        end

        BD_BLOCK: begin
          verdict[stat_band] <= {interference_now, blocked_now};
          verdict_old_bits   <= read_byte;
          verdict_new_bits   <= verdict_byte;
          push       <= 1'b1;
          push_kind  <= REC_BAND[1:0];
          channel_we    <= 1'b1;
          channel_write <= {work_gf, work_gr, work_cf, work_cr, 10'd0};
          if (verdict[stat_band] != {interference_now, blocked_now}) state <= BD_EVENT;
          else state <= IDLE;
        end

        BD_EVENT: begin
          push      <= 1'b1;
          push_kind <= REC_EVENT[1:0];
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign gain_drop = $signed({2'b00, work_gr}) - $signed({2'b00, work_gf});

  // band state writes: the channel's last status leaves its band, then this
  // status joins its own band, and a band statistic writes the averages back
  wire        join_track = (status_state == 3'd3);
  logic [21:0] delta_sum;
  logic [5:0]  delta_track, delta_locked;

  always_comb begin
    delta_sum    = '0;
    delta_track  = '0;
    delta_locked = '0;
    count_we     = 1'b0;
    case (state)
      CLEAR: count_we = 1'b1;
      CH_BAND_OLD: begin
        count_we     = old_member;
        delta_sum    = old_track ? -{6'd0, old_cn0} : 22'd0;
        delta_track  = -{5'd0, old_track};
        delta_locked = -{5'd0, old_locked};
      end
      CH_BAND_NEW: begin
        count_we     = 1'b1;
        delta_sum    = join_track ? {6'd0, cn0} : 22'd0;
        delta_track  = {5'd0, join_track};
        delta_locked = {5'd0, status_carrier};
      end
      BD_BLOCK: count_we = 1'b1;
      default: ;
    endcase
    count_write = (state == CLEAR) ? '0
                : {read_sum + delta_sum, read_track + delta_track, read_locked + delta_locked,
                   (state == BD_BLOCK) ? verdict_byte : read_byte};
  end

  always_ff @(posedge clk) begin
    if (count_we) band_count[band_index] <= count_write;
  end

  // Band and event records are assembled in one set of registers, loaded by
  // BD_BLOCK and by the event states, and the record is written from them on
  // the next cycle. Channel records are written from the status register.
  // Event tags come from one subtractor and one adder.
  logic [47:0] event_base, record_tag, record_last;
  logic [31:0] event_before, event_after;
  logic [7:0]  record_byte7;
  logic [15:0] record_detail;
  logic [3:0]  record_kind;
  logic [1:0]  record_band;

  always_comb begin
    event_base   = stat_tag;
    event_before = 32'd0;
    event_after  = 32'd0;
    case (state)
      EV_SWITCH: begin
        event_base   = sw_pending_tag;
        event_before = lookback;
        event_after  = ref_settle;
      end
      EV_RESET:  event_base = reset_pending_tag;
      EV_FAIL: begin
        event_base   = fail_pending_tag;
        event_before = lookback;
      end
      BD_EVENT:  event_before = verdict_lookback;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    record_tag  <= event_base - {16'd0, event_before};
    record_last <= event_base + {16'd0, event_after};
    record_kind <= REC_EVENT;
    record_band <= 2'd0;
    case (state)
      EV_SWITCH: begin
        record_byte7  <= sw_pending_tcxo ? 8'd1 : 8'd2;
        record_detail <= {12'd0, fail_signs};
      end
      EV_RESET: begin
        record_byte7  <= 8'd3;
        record_detail <= 16'd0;
      end
      EV_FAIL: begin
        record_byte7  <= 8'd5;
        record_detail <= {12'd0, fail_signs};
      end
      BD_BLOCK: begin
        record_last   <= {stat_clip, stat_mag, stat_gain};
        record_kind   <= REC_BAND;
        record_band   <= stat_band;
        record_byte7  <= {4'd0, verdict_byte};
        record_detail <= {2'd0, read_locked, 2'd0, read_track};
      end
      default: begin
        record_byte7  <= 8'd4;
        record_detail <= {6'd0, stat_band, verdict_old_bits, verdict_new_bits};
      end
    endcase
  end

  assign push_data = push_kind == REC_CHANNEL[1:0]
                   ? make_record(status[47:0], REC_CHANNEL, status_band, {2'b00, status_channel},
                                 {status[95:80], status[79:64], 3'd0, status[100:96], status[63:59],
                                  status_state, cn0})
                   : make_record(record_tag, record_kind, record_band, record_byte7,
                                 {record_detail, record_last});

  // verdict byte of the band record

  // An interference verdict keeps a new blockage from being set, but it does
  // not clear one already set.
  function automatic logic blocked_next(input logic was, input logic interference,
                                        input logic [24:0] reference);
    logic fallen;
    fallen = block_limit_ok && ({1'b0, reference} >= block_limit);
    if (was)
      blocked_next = fallen;
    else
      blocked_next = !interference && reference_enough(reference) && fallen;
  endfunction

  // value >= threshold for a signed value and an unsigned 32-bit register;
  // no value reaches 2^25, so the high threshold bits only need a zero test
  function automatic logic at_least(input logic signed [25:0] value, input logic [31:0] threshold);
    at_least = (threshold[31:25] == 7'd0) && (value >= $signed({1'b0, threshold[24:0]}));
  endfunction

  function automatic logic reference_enough(input logic [24:0] reference);
    reference_enough = (block_min_ref[31:25] == 7'd0) && (reference >= block_min_ref[24:0]);
  endfunction

  function automatic logic [23:0] gain_step(input logic [23:0] average, input logic [15:0] gain,
                                            input logic [3:0] shift);
    logic signed [24:0] difference;
    difference = $signed({1'b0, gain, 8'd0}) - $signed({1'b0, average});
    gain_step  = 24'($signed({1'b0, average}) + (difference >>> shift));
  endfunction

  function automatic logic [24:0] cn0_step(input logic [24:0] average, input logic [24:0] target,
                                           input logic [3:0] shift);
    logic signed [25:0] difference;
    difference = $signed({1'b0, target}) - $signed({1'b0, average});
    cn0_step   = 25'($signed({1'b0, average}) + (difference >>> shift));
  endfunction

  function automatic logic [15:0] clamp_cn0(input logic signed [24:0] scaled, input logic idle_code);
    logic signed [24:0] value;
    value = scaled + 25'sd480 + (idle_code ? 25'sd48 : 25'sd0);
    if (value < 0)             clamp_cn0 = 16'd0;
    else if (value > 25'sd65535) clamp_cn0 = 16'hFFFF;
    else                        clamp_cn0 = value[15:0];
  endfunction

endmodule
