// Quality monitor and tagger.
// We watch the dump stream and keep the prompt and noise powers of each dump per
// channel. When the loop engine's channel status for that dump arrives, one
// sequential datapath folds the powers into the channel's averages, computes
// C/N0 with a leading-one logarithm and writes the channel record. Band
// statistics from the capture stage drive the per-band averages and verdicts,
// and switches, failure signs, resets and verdict changes become event records.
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
      int_set          <= 32'd3 * 32'd256 * 32'd410;
      int_clear        <= 32'd2 * 32'd256 * 32'd410;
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
  logic [17:0] obs_sum [6];
  wire         dump_take = dump_valid && dump_ready;
  wire  [4:0]  this_word = dump_first ? 5'd0 : word_index;
  wire  [17:0] reduced = dump_data[27:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index  <= 5'd0;
      obs_channel <= 6'd0;
    end else if (dump_take) begin
      word_index <= dump_last ? 5'd0 : this_word + 5'd1;
      if (this_word == 5'd1) obs_channel <= dump_data[21:16];
    end
  end

  always_ff @(posedge clk) begin
    if (dump_take) begin
      case (this_word)
        5'd7:  obs_sum[0] <= reduced;
        5'd8:  obs_sum[1] <= reduced;
        5'd13: obs_sum[2] <= reduced;
        5'd14: obs_sum[3] <= reduced;
        5'd15: obs_sum[4] <= reduced;
        5'd16: obs_sum[5] <= reduced;
        default: ;
      endcase
    end
  end

  // powers of a dump
  // The six sums are squared one per cycle on a single multiplier. A new dump
  // cannot overwrite obs_sum before word 7 of the next dump, seven cycles away.
  logic        power_busy;
  logic [2:0]  power_step;
  logic [5:0]  power_channel;
  logic [35:0] power_p;
  logic [36:0] power_n;
  logic [17:0] square_in;
  logic [35:0] square_out;
  logic        hold_we;

  assign square_in  = obs_sum[power_step];
  assign square_out = $signed(square_in) * $signed(square_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_busy    <= 1'b0;
      power_step    <= 3'd0;
      power_channel <= 6'd0;
      power_p       <= 36'd0;
      power_n       <= 37'd0;
      hold_we       <= 1'b0;
    end else begin
      hold_we <= 1'b0;
      if (dump_take && this_word == 5'd20) begin
        power_busy    <= 1'b1;
        power_step    <= 3'd0;
        power_channel <= obs_channel;
        power_p       <= 36'd0;
        power_n       <= 37'd0;
      end else if (power_busy) begin
        if (power_step < 3'd2) power_p <= power_p + square_out;
        else                   power_n <= power_n + {1'b0, square_out};
        if (power_step == 3'd5) begin
          power_busy <= 1'b0;
          hold_we    <= 1'b1;
        end else begin
          power_step <= power_step + 3'd1;
        end
      end
    end
  end

  logic [71:0] hold_mem [64];
  logic [71:0] hold_read;
  logic [5:0]  hold_addr;

  always_ff @(posedge clk) begin
    if (hold_we) hold_mem[power_channel] <= {power_p, power_n[36:1]};
    hold_read <= hold_mem[hold_addr];
  end

  // channel status queue
  logic [102:0] status_mem [16];
  logic [4:0]   status_wr, status_rd;
  wire  [102:0] status_head = status_mem[status_rd[3:0]];
  wire          status_empty = (status_wr == status_rd);

  always_ff @(posedge clk) begin
    if (chs_valid) status_mem[status_wr[3:0]] <= chs_data[102:0];
  end

  // band statistic queue
  logic [98:0] band_mem [8];
  logic [3:0]  band_wr, band_rd;
  wire         band_empty = (band_wr == band_rd);

  always_ff @(posedge clk) begin
    if (band_stat_valid)
      band_mem[band_wr[2:0]] <= {band_stat_agc_limit, band_stat_clip, band_stat_mag,
                                 band_stat_gain, band_stat_tag, band_stat_band};
  end

  // pending events
  logic        sw_pending, fail_pending, reset_pending;
  logic [47:0] sw_pending_tag;
  logic        sw_pending_tcxo;
  logic [47:0] fail_pending_tag;
  logic [47:0] reset_pending_tag;

  // per-channel averages and band membership
  logic [87:0] average_mem [64];
  logic [87:0] average_read;
  logic [5:0]  average_addr;
  logic        average_we;
  logic [87:0] average_write;

  always_ff @(posedge clk) begin
    if (average_we) average_mem[average_addr] <= average_write;
    average_read <= average_mem[average_addr];
  end

  logic [NUM_CHANNELS-1:0] member_valid;
  logic [19:0] member_mem [64];
  logic [19:0] member_read;
  logic        member_we;
  logic [19:0] member_write;

  always_ff @(posedge clk) begin
    if (member_we) member_mem[average_addr] <= member_write;
    member_read <= member_mem[average_addr];
  end

  logic [21:0] band_sum    [NUM_BANDS];
  logic [5:0]  band_track  [NUM_BANDS];
  logic [5:0]  band_locked [NUM_BANDS];

  // per-band averages
  logic [23:0] gain_fast [NUM_BANDS];
  logic [23:0] gain_ref  [NUM_BANDS];
  logic [24:0] cn0_fast  [NUM_BANDS];
  logic [24:0] cn0_ref   [NUM_BANDS];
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

  // leading-one position by halving
  function automatic logic [11:0] log_position(input logic [43:0] value);
    logic [63:0] window;
    logic [5:0]  position;
    window = {20'd0, value};
    position[5] = |window[63:32];
    window[31:0] = position[5] ? window[63:32] : window[31:0];
    position[4] = |window[31:16];
    window[15:0] = position[4] ? window[31:16] : window[15:0];
    position[3] = |window[15:8];
    window[7:0] = position[3] ? window[15:8] : window[7:0];
    position[2] = |window[7:4];
    window[3:0] = position[2] ? window[7:4] : window[3:0];
    position[1] = |window[3:2];
    window[1:0] = position[1] ? window[3:2] : window[1:0];
    position[0] = window[1];
    log_position = {6'd0, position};
  endfunction

  // reference lookback
  wire [47:0] lookback = ({25'd0, fail_lookback} > {16'd0, ref_lookback}) ? {25'd0, fail_lookback}
                                                                         : {16'd0, ref_lookback};

  // main sequencer
  typedef enum logic [4:0] {
    IDLE,
    EV_SWITCH, EV_FAIL, EV_RESET,
    CH_READ, CH_WAIT, CH_AVERAGE, CH_AVERAGE_NOISE, CH_LOG_POS, CH_LOG_NORM, CH_LOG_TABLE, CH_SCALE,
    CH_BAND_OLD, CH_BAND_NEW,
    BD_READ, BD_GAIN, BD_INTERFERENCE, BD_MEAN, BD_CN0, BD_BLOCK, BD_EVENT
  } state_t;

  state_t state;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [43:0]  new_p, new_n;
  logic         above_noise;
  logic         average_pass, log_pass;
  logic [43:0]  average_next, log_operand;
  logic [11:0]  log_exponent;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0]  log_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]  log_signal, log_noise;
  logic signed [13:0] log_diff;
  logic [15:0]  cn0;

  logic [98:0]  band_entry;
  logic [1:0]   stat_band;
  logic [47:0]  stat_tag;
  logic [15:0]  stat_gain, stat_mag, stat_clip;
  logic         stat_limit;
  logic         interference_now, blocked_now;
  logic [3:0]   verdict_byte;
  logic signed [32:0] gain_drop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]  mean_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   verdict_old_bits, verdict_new_bits;
  logic [3:0]   previous_byte [NUM_BANDS];

  wire [5:0]  status_channel = status[53:48];
  wire [1:0]  status_band    = status[55:54];
  wire [2:0]  status_state   = status[58:56];
  wire        status_carrier = status[59];
  wire        status_exclude = status[62];
  wire        status_first   = status[102];
  wire        status_idle    = status[101];

  wire        old_member  = member_valid[status_channel];
  wire        old_track   = old_member && member_read[19];
  wire        old_locked  = old_member && member_read[18];
  wire [1:0]  old_band    = member_read[17:16];
  wire [15:0] old_cn0     = member_read[15:0];

  wire        dump_in_flight = power_busy || (dump_take && this_word == 5'd20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      average_pass     <= 1'b1;
      log_pass         <= 1'b0;
      status_wr        <= 5'd0;
      status_rd        <= 5'd0;
      status_lost  <= 1'b0;
      band_wr          <= 4'd0;
      band_rd          <= 4'd0;
      sw_pending       <= 1'b0;
      fail_pending     <= 1'b0;
      reset_pending    <= 1'b0;
      sw_pending_tag   <= 48'd0;
      sw_pending_tcxo  <= 1'b0;
      fail_pending_tag <= 48'd0;
      reset_pending_tag <= 48'd0;
      member_valid     <= '0;
      band_started     <= '0;
      out_wr           <= 10'd0;
      dropped          <= 32'd0;
      records          <= 32'd0;
      push             <= 1'b0;
      push_data        <= 128'd0;
      average_we       <= 1'b0;
      member_we        <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        band_sum[b]    <= 22'd0;
        band_track[b]  <= 6'd0;
        band_locked[b] <= 6'd0;
        verdict[b]     <= 2'b00;
        gain_fast[b]   <= 24'd0;
        gain_ref[b]    <= 24'd0;
        cn0_fast[b]    <= 25'd0;
        cn0_ref[b]     <= 25'd0;
        previous_byte[b] <= 4'd0;
      end
      verdict_old_bits <= 4'd0;
      verdict_new_bits <= 4'd0;
    end else begin
      average_we <= 1'b0;
      member_we  <= 1'b0;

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
        if (status_wr - status_rd == 5'd16) status_lost <= 1'b1;
        else status_wr <= status_wr + 5'd1;
      end
      if (band_stat_valid && (band_wr - band_rd != 4'd8)) band_wr <= band_wr + 4'd1;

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
        IDLE: begin
          if (sw_pending)         state <= EV_SWITCH;
          else if (reset_pending) state <= EV_RESET;
          else if (fail_pending)  state <= EV_FAIL;
          else if (!status_empty && !dump_in_flight) state <= CH_READ;
          else if (!band_empty)   state <= BD_READ;
        end

        EV_SWITCH: begin
          push      <= 1'b1;
          push_data <= make_record(sw_pending_tag - lookback, REC_EVENT, 2'd0,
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
          push_data <= make_record(fail_pending_tag - lookback, REC_EVENT, 2'd0, 8'd5,
                                   {12'd0, fail_signs, fail_pending_tag});
          if (!fail_detect) fail_pending <= 1'b0;
          state <= IDLE;
        end

        // channel status
        CH_READ: begin
          status       <= {25'd0, status_head};
          status_rd    <= status_rd + 5'd1;
          average_addr <= status_head[53:48];
          hold_addr    <= status_head[53:48];
          state        <= CH_WAIT;
        end

        CH_WAIT: state <= CH_AVERAGE;

        CH_AVERAGE: begin
          if (status_first)        new_p <= {hold_read[71:36], 8'd0};
          else if (status_exclude) new_p <= average_read[87:44];
          else                     new_p <= average_next;
          average_pass <= 1'b1;
          state <= CH_AVERAGE_NOISE;
        end

        CH_AVERAGE_NOISE: begin
          if (status_first)        new_n <= {hold_read[35:0], 8'd0};
          else if (status_exclude) new_n <= average_read[43:0];
          else                     new_n <= average_next;
          average_pass <= 1'b0;
          log_pass     <= 1'b0;
          state        <= CH_LOG_POS;
        end

        CH_LOG_POS: begin
          if (!log_pass) begin
            average_we    <= 1'b1;
            average_write <= {new_p, new_n};
            above_noise   <= new_p > new_n;
          end
          log_value    <= log_operand;
          log_exponent <= log_position(log_operand);
          state        <= CH_LOG_NORM;
        end

        CH_LOG_NORM: begin
          log_value <= log_value << (6'd43 - log_exponent[5:0]);
          state     <= CH_LOG_TABLE;
        end

        CH_LOG_TABLE: begin
          if (!log_pass) begin
            log_signal <= {1'b0, log_exponent} * 13'd64 + {7'd0, log_fraction(log_value[42:37])};
            log_pass   <= 1'b1;
            state      <= CH_LOG_POS;
          end else begin
            log_noise <= (new_n == 44'd0) ? 13'd0 :
                         {1'b0, log_exponent} * 13'd64 + {7'd0, log_fraction(log_value[42:37])};
            state     <= CH_SCALE;
          end
        end

        CH_SCALE: begin
          log_diff <= $signed({1'b0, log_signal}) - $signed({1'b0, log_noise});
          state    <= CH_BAND_OLD;
        end

        CH_BAND_OLD: begin
          cn0 <= !above_noise ? 16'd0 : clamp_cn0(log_diff, status_idle);
          if (old_track) begin
            band_sum[old_band]   <= band_sum[old_band] - {6'd0, old_cn0};
            band_track[old_band] <= band_track[old_band] - 6'd1;
          end
          if (old_locked) band_locked[old_band] <= band_locked[old_band] - 6'd1;
          state <= CH_BAND_NEW;
        end

        CH_BAND_NEW: begin
          if (status_state == 3'd3) begin
            band_sum[status_band]   <= band_sum[status_band] + {6'd0, cn0};
            band_track[status_band] <= band_track[status_band] + 6'd1;
          end
          if (status_carrier) band_locked[status_band] <= band_locked[status_band] + 6'd1;
          member_we    <= 1'b1;
          member_write <= {status_state == 3'd3, status_carrier, status_band, cn0};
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
          state      <= BD_GAIN;
        end

        BD_GAIN: begin
          stat_band  <= band_entry[1:0];
          stat_tag   <= band_entry[49:2];
          stat_gain  <= band_entry[65:50];
          stat_mag   <= band_entry[81:66];
          stat_clip  <= band_entry[97:82];
          stat_limit <= band_entry[98];
          if (!band_started[band_entry[1:0]]) begin
            gain_fast[band_entry[1:0]] <= {band_entry[65:50], 8'd0};
            gain_ref[band_entry[1:0]]  <= {band_entry[65:50], 8'd0};
            cn0_fast[band_entry[1:0]]  <= 25'd0;
            cn0_ref[band_entry[1:0]]   <= 25'd0;
            band_started[band_entry[1:0]] <= 1'b1;
          end else begin
            gain_fast[band_entry[1:0]] <= gain_step(gain_fast[band_entry[1:0]], band_entry[65:50], 4'd3);
            if (!verdict[band_entry[1:0]][1])
              gain_ref[band_entry[1:0]] <= gain_step(gain_ref[band_entry[1:0]], band_entry[65:50], 4'd12);
          end
          state <= BD_INTERFERENCE;
        end

        BD_INTERFERENCE: begin
          if (gain_drop >= $signed({1'b0, int_set}))
            interference_now <= 1'b1;
          else if (gain_drop < $signed({1'b0, int_clear}))
            interference_now <= 1'b0;
          else
            interference_now <= verdict[stat_band][1];
          mean_product <= {17'd0, band_sum[stat_band]} * {22'd0, reciprocal(band_track[stat_band])};
          state <= BD_MEAN;
        end

        BD_MEAN: begin
          cn0_fast[stat_band] <= cn0_step(cn0_fast[stat_band], {mean_product[32:16], 8'd0}, 4'd4);
          state <= BD_CN0;
        end

        BD_CN0: begin
          if (verdict[stat_band] == 2'b00)
            cn0_ref[stat_band] <= cn0_step(cn0_ref[stat_band], cn0_fast[stat_band], 4'd12);
          state <= BD_BLOCK;
        end

        BD_BLOCK: begin
          verdict[stat_band]       <= {interference_now, blocked_now};
          previous_byte[stat_band] <= verdict_byte;
          verdict_old_bits         <= previous_byte[stat_band];
          verdict_new_bits         <= verdict_byte;
          push      <= 1'b1;
          push_data <= make_record(stat_tag, REC_BAND, stat_band, {4'd0, verdict_byte},
                                   {2'd0, band_locked[stat_band], 2'd0, band_track[stat_band],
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

  assign gain_drop = $signed({9'd0, gain_ref[stat_band]}) - $signed({9'd0, gain_fast[stat_band]});

  // shared average and logarithm operands
  assign average_next = average_step(average_pass ? average_read[87:44] : average_read[43:0],
                                     average_pass ? hold_read[71:36] : hold_read[35:0], cn0_shift);
  assign log_operand  = log_pass ? new_n : new_p - new_n;

  // verdict byte of the band record
  assign blocked_now  = blocked_next(verdict[stat_band][0], interference_now,
                                     cn0_ref[stat_band], cn0_fast[stat_band]);
  assign verdict_byte = {{16'd0, stat_clip} > clip_limit, stat_limit, interference_now, blocked_now};

  function automatic logic blocked_next(input logic was, input logic interference,
                                        input logic [24:0] reference, input logic [24:0] fast);
    logic signed [33:0] fall;
    fall = $signed({9'd0, reference}) - $signed({9'd0, fast});
    if (interference)
      blocked_next = 1'b0;
    else if ({7'd0, reference} >= block_min_ref && fall >= $signed({2'b00, block_set}))
      blocked_next = 1'b1;
    else if (fall < $signed({2'b00, block_clear}))
      blocked_next = 1'b0;
    else
      blocked_next = was;
  endfunction

  function automatic logic [43:0] average_step(input logic [43:0] average, input logic [35:0] sample,
                                               input logic [3:0] shift);
    logic signed [44:0] difference;
    difference   = $signed({1'b0, sample, 8'd0}) - $signed({1'b0, average});
    average_step = 44'($signed({1'b0, average}) + (difference >>> shift));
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

  function automatic logic [15:0] clamp_cn0(input logic signed [13:0] difference, input logic idle_code);
    logic signed [24:0] value;
    value = ($signed(difference) * $signed(25'sd771)) >>> 10;
    value = value + 25'sd480 + (idle_code ? 25'sd48 : 25'sd0);
    if (value < 0)             clamp_cn0 = 16'd0;
    else if (value > 25'sd65535) clamp_cn0 = 16'hFFFF;
    else                        clamp_cn0 = value[15:0];
  endfunction

endmodule
