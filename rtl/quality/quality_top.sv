// Quality monitor and tagger.
// We watch the dump stream and keep the prompt and noise powers of each dump per
// channel. When the loop engine's channel status for that dump arrives, one
// sequential datapath folds the powers into the channel's averages, computes
// C/N0 with a leading-one logarithm and writes the channel record. Shifts and
// the leading-one search run one bit per cycle, and the per-band state sits in
// distributed RAM behind one band index. Band statistics from the capture stage
// drive the per-band averages and verdicts, and switches, failure signs, resets
// and verdict changes become event records.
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      creg_rdata <= 32'd0;
    end else begin
      creg_rdata <= 32'd0;
      if (reg_hit && !creg_we) begin
        case (creg_addr[7:0])
          8'h00: creg_rdata <= {28'd0, cn0_shift};
          8'h01: creg_rdata <= int_set;
          8'h02: creg_rdata <= int_clear;
          8'h03: creg_rdata <= block_set;
          8'h04: creg_rdata <= block_clear;
          8'h05: creg_rdata <= block_min_ref;
          8'h06: creg_rdata <= ref_lookback;
          8'h07: creg_rdata <= ref_settle;
          8'h08: creg_rdata <= verdict_lookback;
          8'h09: creg_rdata <= {24'd0, verdict[3], verdict[2], verdict[1], verdict[0]};
          8'h0A: creg_rdata <= dropped;
          8'h0B: creg_rdata <= records;
          8'h0C: creg_rdata <= clip_limit;
          8'h0D: creg_rdata <= {31'd0, status_lost};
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

  logic [71:0] hold_mem [64];
  logic [71:0] hold_read;
  logic [5:0]  hold_addr;

  always_ff @(posedge clk) begin
    if (hold_we) hold_mem[power_channel] <= {power_p, power_sum[36:1]};
    hold_read <= hold_mem[hold_addr];
  end

  // channel status queue
  logic [102:0] status_mem [16];
  logic [4:0]   status_wr, status_rd;
  wire  [102:0] status_head  = status_mem[status_rd[3:0]];
  wire          status_empty = (status_wr == status_rd);
  wire          status_full  = (status_wr - status_rd == 5'd16);

  always_ff @(posedge clk) begin
    if (chs_valid && !status_full) status_mem[status_wr[3:0]] <= chs_data[102:0];
  end

  // band statistic queue
  logic [98:0] band_mem [8];
  logic [3:0]  band_wr, band_rd;
  wire         band_empty = (band_wr == band_rd);
  wire         band_full  = (band_wr - band_rd == 4'd8);

  always_ff @(posedge clk) begin
    if (band_stat_valid && !band_full)
      band_mem[band_wr[2:0]] <= {band_stat_agc_limit, band_stat_clip, band_stat_mag,
                                 band_stat_gain, band_stat_tag, band_stat_band};
  end

  // pending events
  logic        sw_pending, fail_pending, reset_pending;
  logic [47:0] sw_pending_tag;
  logic        sw_pending_tcxo;
  logic [47:0] fail_pending_tag;
  logic [47:0] reset_pending_tag;

  // Per-channel averages and band membership share one block RAM word:
  // AP in 107:64, AN in 63:20, and the last track, lock, band and C/N0 below.
  logic [107:0] channel_mem [64];
  logic [107:0] channel_read;
  logic [5:0]   channel_addr;
  logic         channel_we;
  logic [107:0] channel_write;

  always_ff @(posedge clk) begin
    if (channel_we) channel_mem[channel_addr] <= channel_write;
    channel_read <= channel_mem[channel_addr];
  end

  logic [NUM_CHANNELS-1:0] member_valid;

  // Per-band state in distributed RAM, read at band_index without a clock.
  // The averages GF, GR, CF and CR change only with a band statistic. The
  // channel sum and counts of the band and its last verdict byte change with
  // every status, read and written back in one cycle.
  logic [97:0] band_average [NUM_BANDS];
  logic [37:0] band_count [NUM_BANDS];
  logic [1:0]  band_index;
  logic        count_we;
  logic [37:0] count_write;
  wire  [97:0] average_read = band_average[band_index];
  wire  [37:0] count_read   = band_count[band_index];

  wire [23:0] read_gf     = average_read[97:74];
  wire [23:0] read_gr     = average_read[73:50];
  wire [24:0] read_cf     = average_read[49:25];
  wire [24:0] read_cr     = average_read[24:0];
  wire [21:0] read_sum    = count_read[37:16];
  wire [5:0]  read_track  = count_read[15:10];
  wire [5:0]  read_locked = count_read[9:4];
  wire [3:0]  read_byte   = count_read[3:0];

  logic [NUM_BANDS-1:0] band_started;

  // output queue
  logic [127:0] out_mem [512];
  logic [9:0]   out_wr, out_rd;
  logic         push;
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

  // record builders
  function automatic logic [127:0] make_record(input logic [47:0] tag, input logic [3:0] kind,
                                               input logic [1:0] band, input logic [7:0] byte7,
                                               input logic [63:0] rest);
    make_record = {rest, byte7, 2'b00, band, kind, tag};
  endfunction

  // The larger lookback is registered, so the event tag subtraction does not
  // follow the compare in one cycle. An event is written a cycle or more
  // after its input arrives.
  logic [31:0] lookback;
  always_ff @(posedge clk)
    lookback <= ({9'd0, fail_lookback} > ref_lookback) ? {9'd0, fail_lookback} : ref_lookback;

  // main sequencer
  typedef enum logic [4:0] {
    CLEAR, IDLE,
    EV_SWITCH, EV_FAIL, EV_RESET,
    CH_READ, CH_WAIT, CH_OPERAND, CH_SUB, CH_SHIFT, CH_ADD, CH_DIFF, CH_LOG_LOAD, CH_LOG_NORM,
    CH_SCALE, CH_MUL, CH_CN0, CH_BAND_OLD, CH_BAND_NEW,
    BD_READ, BD_LOAD, BD_GAIN, BD_STEP, BD_INTERFERENCE, BD_MEAN, BD_CN0, BD_DECIDE, BD_BLOCK, BD_EVENT
  } state_t;

  state_t state;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [102:0] status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         average_pass, log_pass;
  logic [43:0]  new_p, new_n;
  logic signed [44:0] average_step;
  logic [3:0]   shift_left;
  logic [43:0]  signal_excess;
  logic [43:0]  log_norm;
  logic [5:0]   log_exponent;
  logic [12:0]  log_signal, log_noise;
  logic signed [13:0] log_diff;
  logic signed [24:0] cn0_scaled;
  logic         cn0_zero;
  logic [15:0]  cn0;

  logic [98:0]  band_entry;
  logic [1:0]   stat_band;
  logic [47:0]  stat_tag;
  logic [15:0]  stat_gain, stat_mag, stat_clip;
  logic         stat_limit;
  logic [23:0]  work_gf, work_gr;
  logic [21:0]  mean_sum;
  logic [16:0]  mean_scale;
  logic [24:0]  work_cf, work_cr;
  logic         interference_now, blocked_now;
  logic         clip_over, reference_load;
  wire  [3:0]   verdict_byte = {clip_over, stat_limit, interference_now, blocked_now};
  logic signed [32:0] gain_drop;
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
  wire [43:0] average_new    = status_first   ? operand_sample :
                               status_exclude ? operand_old :
                               44'($signed({1'b0, operand_old}) + average_step);

  wire [12:0] log_value = {1'b0, log_exponent, 6'd0} + {7'd0, log_fraction(log_norm[42:37])};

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
      push_data         <= 128'd0;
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

        IDLE: begin
          if (sw_pending)         state <= EV_SWITCH;
          else if (reset_pending) state <= EV_RESET;
          else if (fail_pending)  state <= EV_FAIL;
          else if (!status_empty && !dump_in_flight) state <= CH_READ;
          else if (!band_empty)   state <= BD_READ;
        end

        EV_SWITCH: begin
          push      <= 1'b1;
          push_data <= make_record(sw_pending_tag - {16'd0, lookback}, REC_EVENT, 2'd0,
                                   sw_pending_tcxo ? 8'd1 : 8'd2,
                                   {12'd0, fail_signs, sw_pending_tag + {16'd0, ref_settle}});
          if (!sw_valid) sw_pending <= 1'b0;
          state <= IDLE;
        end

        EV_RESET: begin
          push      <= 1'b1;
          push_data <= make_record(reset_pending_tag, REC_EVENT, 2'd0, 8'd3,
                                   {16'd0, reset_pending_tag});
          if (!core_reset_done) reset_pending <= 1'b0;
          state <= IDLE;
        end

        EV_FAIL: begin
          push      <= 1'b1;
          push_data <= make_record(fail_pending_tag - {16'd0, lookback}, REC_EVENT, 2'd0, 8'd5,
                                   {12'd0, fail_signs, fail_pending_tag});
          if (!fail_detect) fail_pending <= 1'b0;
          state <= IDLE;
        end

        // channel status
        CH_READ: begin
          status       <= status_head;
          status_rd    <= status_rd + 5'd1;
          channel_addr <= status_head[53:48];
          hold_addr    <= status_head[53:48];
          average_pass <= 1'b1;
          state        <= CH_WAIT;
        end

        CH_WAIT: state <= CH_OPERAND;

        // The block RAM outputs are registered before any arithmetic.
        CH_OPERAND: begin
          operand_old    <= average_old;
          operand_sample <= average_sample;
          old_member     <= member_valid[status_channel];
          old_track      <= channel_read[19];
          old_locked     <= channel_read[18];
          old_cn0        <= channel_read[15:0];
          state          <= CH_SUB;
        end

        // A = A + (((x << 8) - A) >>> K), the shift one bit per cycle
        CH_SUB: begin
          average_step <= $signed({1'b0, operand_sample}) - $signed({1'b0, operand_old});
          shift_left <= cn0_shift;
          state      <= CH_SHIFT;
        end

        CH_SHIFT: begin
          if (shift_left == 4'd0) begin
            state <= CH_ADD;
          end else begin
            average_step <= average_step >>> 1;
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
          push_data <= make_record(status[47:0], REC_CHANNEL, status_band, {2'b00, status_channel},
                                   {status[95:80], status[79:64], 3'd0, status[100:96],
                                    status[63], status[62], status[61], status[60], status[59],
                                    status_state, cn0});
          state <= IDLE;
        end

        // band statistic
        BD_READ: begin
          band_entry <= band_mem[band_rd[2:0]];
          band_rd    <= band_rd + 4'd1;
          state      <= BD_LOAD;
        end

        BD_LOAD: begin
          stat_band  <= band_entry[1:0];
          stat_tag   <= band_entry[49:2];
          stat_gain  <= band_entry[65:50];
          stat_mag   <= band_entry[81:66];
          stat_clip  <= band_entry[97:82];
          stat_limit <= band_entry[98];
          band_index <= band_entry[1:0];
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
          mean_scale <= reciprocal(read_track);
          state      <= BD_STEP;
        end

        BD_STEP: begin
          work_gf <= gain_step(work_gf, stat_gain, 4'd3);
          if (!verdict[stat_band][1]) work_gr <= gain_step(work_gr, stat_gain, 4'd12);
          state <= BD_INTERFERENCE;
        end

        BD_INTERFERENCE: begin
          if (verdict[stat_band][1])
            interference_now <= !(gain_drop < $signed({1'b0, int_clear}));
          else
            interference_now <= gain_drop >= $signed({1'b0, int_set});
          mean_product <= {17'd0, mean_sum} * {22'd0, mean_scale};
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

        BD_CN0: begin
          if (verdict[stat_band] == 2'b00 && !reference_load)
            work_cr <= cn0_step(work_cr, work_cf, 4'd12);
          state <= BD_DECIDE;
        end

        BD_DECIDE: begin
          blocked_now  <= blocked_next(verdict[stat_band][0], interference_now, work_cr, work_cf);
          clip_over    <= {16'd0, stat_clip} > clip_limit;
          state <= BD_BLOCK;
        end

        BD_BLOCK: begin
          verdict[stat_band] <= {interference_now, blocked_now};
          verdict_old_bits   <= read_byte;
          verdict_new_bits   <= verdict_byte;
          push       <= 1'b1;
          push_data  <= make_record(stat_tag, REC_BAND, stat_band, {4'd0, verdict_byte},
                                    {2'd0, read_locked, 2'd0, read_track,
                                     stat_clip, stat_mag, stat_gain});
          if (verdict[stat_band] != {interference_now, blocked_now}) state <= BD_EVENT;
          else state <= IDLE;
        end

        BD_EVENT: begin
          push      <= 1'b1;
          push_data <= make_record(stat_tag - {16'd0, verdict_lookback}, REC_EVENT, 2'd0, 8'd4,
                                   {6'd0, stat_band, verdict_old_bits, verdict_new_bits, stat_tag});
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign gain_drop = $signed({9'd0, work_gr}) - $signed({9'd0, work_gf});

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
    if (state == BD_BLOCK) band_average[band_index] <= {work_gf, work_gr, work_cf, work_cr};
  end

  // verdict byte of the band record

  // An interference verdict keeps a new blockage from being set, but it does
  // not clear one already set.
  function automatic logic blocked_next(input logic was, input logic interference,
                                        input logic [24:0] reference, input logic [24:0] fast);
    logic signed [33:0] fall;
    fall = $signed({9'd0, reference}) - $signed({9'd0, fast});
    if (was)
      blocked_next = !(fall < $signed({2'b00, block_clear}));
    else
      blocked_next = !interference && {7'd0, reference} >= block_min_ref
                     && fall >= $signed({2'b00, block_set});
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
