// Acquisition searcher. A job captures a 1 ms snapshot of one band, then
// replays it one sample per cycle through the carrier wipe-off of a pair of
// Doppler bins into half-chip presums, and a 20-replica correlator sweeps every
// code phase of both bins. Cell powers are summed over dwells in the cell
// store, and the peak and noise of each pair decide the result.
module searcher
  import carrier_table_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  // sample leaf
  input  logic        sample_en,
  input  logic [15:0] sample_word,
  input  logic [15:0] sample_tag,
  input  logic [47:0] count_now,

  // job
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [5:0]  job_channel,
  input  logic [1:0]  job_band,
  input  logic        job_weak,
  input  logic [26:0] job_lfsr1_init,
  input  logic [26:0] job_lfsr1_mask,
  input  logic [26:0] job_lfsr2_init,
  input  logic [26:0] job_lfsr2_mask,
  input  logic [26:0] job_lfsr1_len,
  input  logic [26:0] job_lfsr2_len,
  input  logic [2:0]  job_code_mode,
  input  logic [15:0] job_code_len,
  input  logic [31:0] job_code_freq,
  input  logic [31:0] job_carrier_centre,
  input  logic [31:0] job_bin_step,
  input  logic [5:0]  job_bin_pairs,
  input  logic [15:0] job_dwells,
  input  logic [31:0] job_threshold,

  // result
  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_channel,
  output logic        res_found,
  output logic [47:0] res_tag,
  output logic [15:0] res_code_phase,
  output logic [31:0] res_carrier,
  output logic [7:0]  res_bin,
  output logic [31:0] res_peak,
  output logic [31:0] res_noise,

  // status
  output logic        stat_busy,
  output logic        stat_weak,
  output logic [1:0]  stat_band,
  output logic [5:0]  stat_pair,
  output logic [15:0] stat_dwell
);

  localparam int SNAP_LEN    = 40000;
  localparam int PHASES      = 20;
  localparam int ACC_W       = 20;
  localparam int CELL_W      = 18;
  localparam int METRIC_W    = 24;
  localparam int FINAL_W     = 25;
  localparam int SUM_W       = 37;

  // job registers

  logic [5:0]  channel_q;
  logic [1:0]  band_q;
  logic        weak_q;
  logic [26:0] lfsr1_init_q, lfsr1_mask_q;
  logic [26:0] lfsr2_init_q, lfsr2_mask_q;
  logic [10:0] lfsr1_len_q, lfsr2_len_q;
  logic [2:0]  code_mode_q;
  logic [10:0] two_n;
  logic [31:0] code_freq_q, centre_q, step_q, threshold_q;
  logic [5:0]  pairs_q;
  logic [15:0] dwells_q;
  logic [3:0]  noise_shift;
  logic [14:0] band_ratio;
  logic [17:0] delta;

  function automatic logic [9:0] clamp_code_len(input logic [15:0] len);
    if (len > 16'd1023) return 10'd1023;
    if (len < 16'd10) return 10'd10;
    return len[9:0];
  endfunction

  // A period has at most 1,023 chips, so an LFSR steps at most 1,022 times
  // before the period restarts it. A length above 1,023 can never be reached
  // and is kept as 2,047, which an 11-bit step count never reaches either.
  function automatic logic [10:0] short_length(input logic [26:0] len);
    return (len[26:10] != '0) ? 11'h7ff : {1'b0, len[9:0]};
  endfunction

  function automatic logic [3:0] bit_length(input logic [11:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 12; b++)
      if (value[b]) length = 4'(b + 1);
    return length;
  endfunction

  function automatic logic [14:0] ratio_of_band(input logic [1:0] band);
    case (band)
      2'd0:    return 15'd21789;
      2'd1:    return 15'd10703;
      2'd2:    return 15'd27962;
      default: return 15'd13761;
    endcase
  endfunction

  // control state

  typedef enum logic [3:0] {
    S_IDLE, S_SETUP, S_MUL, S_WAIT_CAPTURE, S_REPLAY, S_CORRELATE,
    S_DWELL_END, S_NOISE, S_PAIR_BEST, S_PAIR_END, S_RESULT
  } state_t;

  typedef enum logic [1:0] {MUL_FIRST, MUL_NEXT, MUL_TEST} mul_use_t;

  state_t      state;
  mul_use_t    mul_use;
  logic        alive;
  logic [5:0]  pair;
  logic [15:0] dwell;
  logic [31:0] offset;
  logic [11:0] setup_phase;
  logic [17:0] setup_work;
  logic        setup_end;
  logic [47:0] pair_tag, tag_count;
  logic [10:0] advance_up, advance_low;
  logic        first_dwell, last_dwell;

  // Both flags lag the counters by a cycle, which no state needs sooner.
  logic more_dwells, more_pairs;
  always_ff @(posedge clk_core) begin
    more_dwells <= weak_q && (dwell != dwells_q - 16'd1);
    more_pairs  <= (pair != pairs_q - 6'd1);
  end

  // carrier words of the current pair
  logic [31:0] word_up, word_low;
  always_ff @(posedge clk_core) begin
    word_up  <= centre_q + offset;
    word_low <= centre_q - offset;
  end

  // handshakes between the control and the datapath blocks
  logic        capture_arm, capture_immediate, capture_new_pair;
  logic [31:0] capture_freq_up, capture_freq_low;
  logic        capture_done, capture_take, capture_abort;
  logic [10:0] capture_advance_up, capture_advance_low;
  logic        replay_request, replay_start, replay_done;
  logic        corr_request, corr_start, corr_done;
  logic        mul_start, mul_busy, mul_done;
  logic        replay_pending;
  logic [31:0] mul_in_a;
  logic [24:0] mul_in_b;

  // pair peak and noise from the cell pipeline
  logic [FINAL_W-1:0] pair_peak;
  logic [10:0]        pair_peak_phase;
  logic               pair_peak_low;
  logic [SUM_W-1:0]   pair_sum;
  logic [3:0]         noise_left;
  wire  [FINAL_W-1:0] pair_noise = pair_sum[FINAL_W-1:0];

  // best pair of the job
  logic [FINAL_W-1:0] best_peak, best_noise;
  logic [10:0]        best_phase;
  logic [7:0]         best_bin;
  logic [31:0]        best_carrier;
  logic [47:0]        best_tag;
  logic               found;
  logic               pair_better;

  wire [FINAL_W-1:0] test_peak  = weak_q ? pair_peak  : best_peak;
  wire               test_noise = weak_q ? (pair_noise != '0) : (best_noise != '0);
  logic              test_pass;
  wire [7:0]         pair_bin   = pair_peak_low ? ~{2'b00, pair} : {2'b00, pair};
  wire [31:0]        pair_carrier = pair_peak_low ? word_low : word_up;
  wire [31:0]        next_offset = offset + step_q;
  wire [23:0]        code_doppler;

  // job sequence

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state       <= S_IDLE;
      mul_use     <= MUL_FIRST;
      alive       <= 1'b0;
      pair        <= '0;
      dwell       <= '0;
      found       <= 1'b0;
    end else begin
      alive <= 1'b1;

      case (state)
        S_IDLE:
          if (job_valid && alive) begin
            pair  <= '0;
            dwell <= '0;
            found <= 1'b0;
            state <= S_SETUP;
          end

        S_SETUP:
          if (setup_end) begin
            if (weak_q) begin
              mul_use <= MUL_FIRST;
              state   <= S_MUL;
            end else begin
              state <= S_WAIT_CAPTURE;
            end
          end

        S_MUL:
          if (mul_done) begin
            case (mul_use)
              MUL_FIRST: state <= S_WAIT_CAPTURE;
              MUL_NEXT:  state <= S_CORRELATE;
              default:
                if (!weak_q) begin
                  found <= test_pass;
                  state <= S_RESULT;
                end else if (test_pass) begin
                  found <= 1'b1;
                  state <= S_RESULT;
                end else if (more_pairs) begin
                  pair  <= pair + 6'd1;
                  dwell <= '0;
                  state <= S_WAIT_CAPTURE;
                end else begin
                  state <= S_RESULT;
                end
            endcase
          end

        S_WAIT_CAPTURE:
          if (capture_done) state <= S_REPLAY;

        S_REPLAY:
          if (replay_done) begin
            if (weak_q && !more_dwells && more_pairs) begin
              mul_use <= MUL_NEXT;
              state   <= S_MUL;
            end else begin
              state <= S_CORRELATE;
            end
          end

        S_CORRELATE:
          if (corr_done) state <= S_DWELL_END;

        S_DWELL_END:
          if (more_dwells) begin
            dwell <= dwell + 16'd1;
            state <= S_WAIT_CAPTURE;
          end else begin
            state <= S_NOISE;
          end

        S_NOISE:
          if (noise_left == 4'd0) state <= S_PAIR_BEST;

        S_PAIR_BEST:
          state <= S_PAIR_END;

        S_PAIR_END:
          if (!weak_q && more_pairs) begin
            pair  <= pair + 6'd1;
            state <= S_REPLAY;
          end else begin
            mul_use <= MUL_TEST;
            state   <= S_MUL;
          end

        S_RESULT:
          if (res_ready) state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase
    end
  end

  // job fields and derived sizes
  always_ff @(posedge clk_core) begin
    if (state == S_IDLE && job_valid && alive) begin
      channel_q    <= job_channel;
      band_q       <= job_band;
      weak_q       <= job_weak;
      lfsr1_init_q <= job_lfsr1_init;
      lfsr1_mask_q <= job_lfsr1_mask;
      lfsr1_len_q  <= short_length(job_lfsr1_len);
      lfsr2_init_q <= job_lfsr2_init;
      lfsr2_mask_q <= job_lfsr2_mask;
      lfsr2_len_q  <= short_length(job_lfsr2_len);
      code_mode_q  <= job_code_mode;
      two_n        <= {clamp_code_len(job_code_len), 1'b0};
      code_freq_q  <= job_code_freq;
      centre_q     <= job_carrier_centre;
      step_q       <= job_bin_step;
      pairs_q      <= (job_bin_pairs == 6'd0) ? 6'd1 : job_bin_pairs;
      dwells_q     <= (!job_weak || job_dwells == 16'd0) ? 16'd1 : job_dwells;
      threshold_q  <= job_threshold;
      band_ratio   <= ratio_of_band(job_band);
      offset       <= job_bin_step >> 1;
      setup_phase  <= '0;
      setup_work   <= '0;
      setup_end    <= 1'b0;
    end

    // Snapshot distance, 20,480 + max(40,960, groups x (2N + 32)). The end of
    // setup is registered with it, a cycle after the last group.
    if (state == S_SETUP) begin
      noise_shift <= bit_length({two_n, 1'b0} - 12'd1);
      setup_end   <= (setup_phase >= {1'b0, two_n});
      if (setup_phase < {1'b0, two_n}) begin
        setup_phase <= setup_phase + 12'(PHASES);
        setup_work  <= setup_work + 18'(two_n) + 18'd32;
      end else begin
        delta <= 18'd20480 + ((setup_work > 18'd40960) ? setup_work : 18'd40960);
      end
    end

    if ((state == S_PAIR_END && !weak_q && more_pairs)
        || (state == S_MUL && mul_done && mul_use == MUL_TEST && weak_q && !test_pass))
      offset <= next_offset;

    if (capture_take) begin
      if (dwell == 16'd0) pair_tag <= tag_count;
      advance_up  <= capture_advance_up;
      advance_low <= capture_advance_low;
    end

    if (corr_start) begin
      first_dwell <= (dwell == 16'd0);
      last_dwell  <= !more_dwells;
    end

    // The pair sum is shifted down one bit a cycle into the noise.
    if (state == S_DWELL_END) noise_left <= noise_shift;
    else if (noise_left != 4'd0) noise_left <= noise_left - 4'd1;

    // Both peaks hold still through the noise shift, so the compare is
    // registered there and the best-pair enables see a flag.
    pair_better <= (pair == 6'd0) || (pair_peak > best_peak);

    if (state == S_PAIR_BEST && pair_better) begin
      best_peak    <= pair_peak;
      best_noise   <= pair_noise;
      best_phase   <= pair_peak_phase;
      best_bin     <= pair_bin;
      best_carrier <= pair_carrier;
      best_tag     <= pair_tag;
    end

    // a passing pair in the weak mode is reported even if an earlier one peaked higher
    if (state == S_MUL && mul_done && mul_use == MUL_TEST && weak_q && test_pass) begin
      best_peak    <= pair_peak;
      best_noise   <= pair_noise;
      best_phase   <= pair_peak_phase;
      best_bin     <= pair_bin;
      best_carrier <= pair_carrier;
      best_tag     <= pair_tag;
    end
  end

  // control pulses
  always_comb begin
    capture_arm       = 1'b0;
    capture_immediate = 1'b0;
    capture_new_pair  = 1'b0;
    capture_freq_up   = code_freq_q + 32'(code_doppler);
    capture_freq_low  = code_freq_q - 32'(code_doppler);
    capture_take      = 1'b0;
    capture_abort     = (state == S_IDLE) || (state == S_RESULT);
    replay_request    = 1'b0;
    corr_request      = 1'b0;
    mul_start         = 1'b0;
    mul_in_a          = threshold_q;
    mul_in_b          = weak_q ? pair_noise : best_noise;

    case (state)
      S_SETUP:
        if (setup_end) begin
          if (weak_q) begin
            mul_start = 1'b1;
            mul_in_a  = offset;
            mul_in_b  = 25'(band_ratio);
          end else begin
            capture_arm       = 1'b1;
            capture_immediate = 1'b1;
            capture_new_pair  = 1'b1;
          end
        end

      S_MUL:
        if (mul_done && mul_use == MUL_FIRST) begin
          capture_arm       = 1'b1;
          capture_immediate = 1'b1;
          capture_new_pair  = 1'b1;
        end else if (mul_done && mul_use == MUL_NEXT) begin
          capture_arm      = 1'b1;
          capture_new_pair = 1'b1;
          corr_request     = 1'b1;
        end

      S_WAIT_CAPTURE:
        if (capture_done) begin
          capture_take   = 1'b1;
          replay_request = 1'b1;
        end

      S_REPLAY:
        if (replay_done) begin
          if (more_dwells) begin
            capture_arm  = 1'b1;
            corr_request = 1'b1;
          end else if (weak_q && more_pairs) begin
            mul_start = 1'b1;
            mul_in_a  = next_offset;
            mul_in_b  = 25'(band_ratio);
          end else begin
            corr_request = 1'b1;
          end
        end

      S_PAIR_END:
        if (weak_q || !more_pairs) mul_start = 1'b1;

      default: ;
    endcase

    // The strong mode replays the same snapshot for the next pair, one cycle
    // after the offset moves so the carrier words have settled.
    if (state == S_REPLAY && replay_pending) replay_request = 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      replay_pending <= 1'b0;
      replay_start   <= 1'b0;
      corr_start     <= 1'b0;
    end else begin
      replay_pending <= (state == S_PAIR_END) && !weak_q && more_pairs;
      replay_start   <= replay_request;
      corr_start     <= corr_request;
    end
  end

  // serial multiplier for code Doppler and threshold test

  logic [31:0] mul_a;
  logic [31:0] mul_high;
  logic [24:0] mul_low;
  logic [4:0]  mul_step;
  logic        mul_compare;
  logic [5:0]  compare_bit;
  logic        compare_borrow;
  wire  [32:0] mul_sum = {1'b0, mul_high} + ((mul_low[0] && !mul_compare) ? {1'b0, mul_a} : 33'd0);

  // The threshold test compares p x 2^16 with the product t x n one bit per
  // cycle, LSB first, as the product keeps shifting out of mul_low. The borrow
  // of t x n - p x 2^16 at bit 56 is the test.
  wire [4:0] peak_bit = compare_bit[4:0] - 5'd16;
  wire       compare_x = (compare_bit >= 6'd16) && (compare_bit <= 6'd40) && test_peak[peak_bit];
  wire       compare_y = mul_low[0];
  wire       borrow_next = (!compare_y && compare_x) || (!(compare_x ^ compare_y) && compare_borrow);

  logic mul_last;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mul_busy    <= 1'b0;
      mul_compare <= 1'b0;
      mul_last    <= 1'b0;
      mul_done    <= 1'b0;
    end else begin
      mul_last <= 1'b0;
      mul_done <= mul_last;
      if (mul_start) begin
        mul_busy <= 1'b1;
      end else if (mul_busy && !mul_compare && mul_step == 5'd24) begin
        if (mul_use == MUL_TEST) begin
          mul_compare <= 1'b1;
        end else begin
          mul_busy <= 1'b0;
          mul_last <= 1'b1;
        end
      end else if (mul_compare && compare_bit == 6'd56) begin
        mul_compare <= 1'b0;
        mul_busy    <= 1'b0;
        mul_last    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (mul_start) begin
      mul_a    <= mul_in_a;
      mul_high <= '0;
      mul_low  <= mul_in_b;
      mul_step <= '0;
    end else if (mul_busy) begin
      mul_high <= mul_sum[32:1];
      mul_low  <= {mul_sum[0], mul_low[24:1]};
      if (!mul_compare) mul_step <= mul_step + 5'd1;
    end

    if (!mul_compare) begin
      compare_bit    <= '0;
      compare_borrow <= 1'b0;
    end else begin
      compare_bit    <= compare_bit + 6'd1;
      compare_borrow <= borrow_next;
      if (compare_bit == 6'd56) test_pass <= test_noise && borrow_next;
    end
  end

  // product bits 47:24
  assign code_doppler = {mul_high[22:0], mul_low[24]};

  // snapshot capture, tag and code advance

  // The leaf is registered on entry, so the far end of the sample tree
  // drives no logic here.
  logic        leaf_en;
  logic [15:0] leaf_word, leaf_tag;
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) leaf_en <= 1'b0;
    else leaf_en <= sample_en;
  end
  always_ff @(posedge clk_core) begin
    leaf_word  <= sample_word;
    leaf_tag   <= sample_tag;
  end

  logic        cap_armed, cap_immediate, cap_new_pair, cap_active;
  logic [15:0] cap_index;
  logic [17:0] sched_left;
  logic        sched_due;
  logic [31:0] run_freq_up, run_freq_low;
  logic [31:0] nco_frac_up, nco_frac_low;
  logic [10:0] nco_count_up, nco_count_low;
  logic [15:0] tag_low;
  logic        tag_extend;

  wire cap_start = leaf_en && cap_armed && (cap_immediate || sched_due);
  wire [3:0] band_sample = leaf_word[4*band_q +: 4];

  wire [32:0] nco_next_up  = {1'b0, nco_frac_up}  + {1'b0, run_freq_up};
  wire [32:0] nco_next_low = {1'b0, nco_frac_low} + {1'b0, run_freq_low};
  wire [10:0] count_up_inc  = (nco_count_up  == two_n - 11'd1) ? 11'd0 : nco_count_up  + 11'd1;
  wire [10:0] count_low_inc = (nco_count_low == two_n - 11'd1) ? 11'd0 : nco_count_low + 11'd1;
  wire [10:0] count_up_next  = nco_next_up[32]  ? count_up_inc  : nco_count_up;
  wire [10:0] count_low_next = nco_next_low[32] ? count_low_inc : nco_count_low;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cap_armed    <= 1'b0;
      cap_active   <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_abort) begin
      cap_armed    <= 1'b0;
      cap_active   <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      if (capture_arm) cap_armed <= 1'b1;
      else if (cap_start) cap_armed <= 1'b0;

      if (cap_start) cap_active <= 1'b1;
      else if (leaf_en && cap_active && cap_index == 16'(SNAP_LEN - 1)) cap_active <= 1'b0;

      if (leaf_en && cap_active && cap_index == 16'(SNAP_LEN - 1)) capture_done <= 1'b1;
      else if (capture_take) capture_done <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    // The words of a new pair can be loaded at the arm, because the last
    // dwell of the previous pair has taken its advance by then.
    if (capture_arm) begin
      cap_immediate <= capture_immediate;
      cap_new_pair  <= capture_new_pair;
      if (capture_new_pair) begin
        run_freq_up  <= capture_freq_up;
        run_freq_low <= capture_freq_low;
      end
    end

    if (cap_start) cap_index <= 16'd1;
    else if (leaf_en && cap_active) cap_index <= cap_index + 16'd1;

    // samples left to the next scheduled snapshot, due when it reaches zero
    if (cap_start) begin
      sched_left <= delta - 18'd1;
      sched_due  <= 1'b0;
    end else if (leaf_en) begin
      if (sched_left != '0) sched_left <= sched_left - 18'd1;
      sched_due <= (sched_left <= 18'd1);
    end

    // The bin's code NCO restarts at 2^31 on the pair's first sample, which
    // rounds the advance to the nearest half-chip.
    if (cap_start && cap_new_pair) begin
      nco_frac_up         <= 32'h8000_0000;
      nco_frac_low        <= 32'h8000_0000;
      nco_count_up        <= '0;
      nco_count_low       <= '0;
      capture_advance_up  <= '0;
      capture_advance_low <= '0;
    end else if (leaf_en) begin
      nco_frac_up   <= nco_next_up[31:0];
      nco_frac_low  <= nco_next_low[31:0];
      nco_count_up  <= count_up_next;
      nco_count_low <= count_low_next;
      if (cap_start) begin
        capture_advance_up  <= count_up_next;
        capture_advance_low <= count_low_next;
      end
    end

    // past-only extension of the first sample's tag, a cycle after the start
    tag_extend <= cap_start;
    // The count is taken a cycle after the leaf. It can only have moved on by
    // one sample, which leaves the past-only extension unchanged.
    if (cap_start) begin
      tag_low   <= leaf_tag;
      tag_count <= count_now;
    end else if (tag_extend) begin
      tag_count <= {tag_count[47:16] - {31'd0, tag_low > tag_count[15:0]}, tag_low};
    end
  end

  // Snapshot RAM in ten banks of 4,096 samples. Each bank output is
  // registered in the fabric before the bank select, because the block RAM
  // clock-to-output leaves no room for the mux in the same cycle.
  localparam int BANKS = 10;
  logic        snap_we;
  logic [15:0] snap_waddr, snap_raddr;
  logic [3:0]  snap_wdata;
  logic [3:0]  bank_data [BANKS];
  logic [3:0]  bank_hold [BANKS];
  logic [3:0]  bank2, bank3;

  always_ff @(posedge clk_core) begin
    snap_we    <= leaf_en && (cap_start || cap_active);
    snap_waddr <= cap_start ? 16'd0 : cap_index;
    snap_wdata <= band_sample;
  end

  genvar b;
  generate
    for (b = 0; b < BANKS; b++) begin : bank
      logic [3:0] memory [4096];
      always_ff @(posedge clk_core) begin
        if (snap_we && snap_waddr[15:12] == 4'(b)) memory[snap_waddr[11:0]] <= snap_wdata;
        bank_data[b] <= memory[snap_raddr[11:0]];
        bank_hold[b] <= bank_data[b];
      end
    end
  endgenerate

  always_ff @(posedge clk_core) begin
    bank2 <= snap_raddr[15:12];
    bank3 <= bank2;
  end

  // shared multipliers

  logic               corr_active;
  logic signed [11:0] mul_x [4];
  logic signed [11:0] mul_y [4];
  logic signed [23:0] mul_p [4];

  always_ff @(posedge clk_core)
    for (int i = 0; i < 4; i++) mul_p[i] <= mul_x[i] * mul_y[i];

  // replay, carrier wipe-off and presum

  typedef enum logic [1:0] {R_IDLE, R_PREP, R_ISSUE, R_FLUSH} replay_t;
  replay_t     rp_state;
  logic [10:0] presum_h;
  logic [15:0] rp_index;
  logic [2:0]  rp_drain;
  logic [31:0] phase_up, phase_low, code_phase;
  logic [10:0] half_chip;
  logic        half_step;
  wire  [32:0] code_phase_next = {1'b0, code_phase} + {1'b0, code_freq_q};

  logic        rp_v1, rp_v2, rp_v3, rp_v4, rp_v5;
  logic [8:0]  index_up1, index_low1;
  logic        rp_s1, rp_s2, rp_s3, rp_s4;
  logic signed [7:0] cos_up3, sin_up3, cos_low3, sin_low3;

  // carrier table of the lanes, C in 15:8 and D in 7:0, one port per bin
  logic [15:0] carrier_table [512];
  initial for (int i = 0; i < 512; i++) carrier_table[i] = CARRIER_TABLE[16*i +: 16];

  logic [15:0] table_up2, table_low2;
  always_ff @(posedge clk_core) begin
    table_up2  <= carrier_table[index_up1];
    table_low2 <= carrier_table[index_low1];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rp_state <= R_IDLE;
      replay_done <= 1'b0;
      rp_v1 <= 1'b0;
      rp_v2 <= 1'b0;
      rp_v3 <= 1'b0;
      rp_v4 <= 1'b0;
      rp_v5 <= 1'b0;
    end else begin
      rp_v1 <= (rp_state == R_ISSUE);
      rp_v2 <= rp_v1;
      rp_v3 <= rp_v2;
      rp_v4 <= rp_v3;
      rp_v5 <= rp_v4;
      replay_done <= (rp_state == R_FLUSH) && rp_drain == 3'd0 && presum_h >= two_n;

      case (rp_state)
        R_IDLE:  if (replay_start) rp_state <= R_PREP;
        R_PREP:  rp_state <= R_ISSUE;
        R_ISSUE: if (rp_index == 16'(SNAP_LEN - 1)) rp_state <= R_FLUSH;
        R_FLUSH: if (rp_drain == 3'd0 && presum_h >= two_n) rp_state <= R_IDLE;
        default: rp_state <= R_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    case (rp_state)
      R_PREP: begin
        rp_index   <= '0;
        phase_up   <= '0;
        phase_low  <= '0;
        code_phase <= '0;
        half_chip  <= '0;
        half_step  <= 1'b0;
      end
      R_ISSUE: begin
        rp_index   <= rp_index + 16'd1;
        phase_up   <= phase_up + word_up;
        phase_low  <= phase_low + word_low;
        code_phase <= code_phase_next[31:0];
        half_step  <= code_phase_next[32] && half_chip != two_n;
        if (code_phase_next[32] && half_chip != two_n) half_chip <= half_chip + 11'd1;
      end
      default: ;
    endcase

    rp_drain <= (rp_state == R_FLUSH) ? ((rp_drain == 3'd0) ? 3'd0 : rp_drain - 3'd1) : 3'd6;

    // stage 1: snapshot address, table index
    snap_raddr <= rp_index;
    index_up1  <= phase_up[31:23];
    index_low1 <= phase_low[31:23];
    rp_s1      <= half_step;

    // stage 2: table and snapshot read
    rp_s2 <= rp_s1;

    // stage 3: table entries and snapshot banks held in the fabric
    cos_up3  <= table_up2[15:8];
    sin_up3  <= table_up2[7:0];
    cos_low3 <= table_low2[15:8];
    sin_low3 <= table_low2[7:0];
    rp_s3    <= rp_s2;

    // stages 4 and 5 are the multiplier operands and products
    rp_s4 <= rp_s3;
  end

  // presum sums and writes
  logic signed [27:0] sum_i_up, sum_q_up, sum_i_low, sum_q_low;
  logic               presum_we;
  logic [10:0]        presum_waddr;
  logic [8:0]         presum_i_up_w, presum_q_up_w, presum_i_low_w, presum_q_low_w;

  // The shifted sum fits in 9 bits when its top 14 bits are all equal.
  function automatic logic [8:0] presum_of(input logic [21:0] shifted);
    if (shifted[21:8] != {14{shifted[8]}}) return shifted[21] ? 9'h100 : 9'h0ff;
    return shifted[8:0];
  endfunction

  // A half-chip step flag travels with each sample, and the sum of a
  // half-chip is written with the last sample's product, which is known a stage
  // ahead from the next sample's flag. Products are zero outside the replay, so
  // the flush that follows writes zeros up to 2N.
  wire presum_last  = rp_v5 && (rp_s4 || !rp_v4);
  wire presum_flush = (rp_state == R_FLUSH) && rp_drain == 3'd0 && presum_h < two_n;

  wire signed [27:0] next_i_up  = sum_i_up  + 28'(mul_p[0]);
  wire signed [27:0] next_q_up  = sum_q_up  + 28'(mul_p[1]);
  wire signed [27:0] next_i_low = sum_i_low + 28'(mul_p[2]);
  wire signed [27:0] next_q_low = sum_q_low + 28'(mul_p[3]);

  always_ff @(posedge clk_core) begin
    presum_we      <= (presum_last || presum_flush) && presum_h < two_n;
    presum_waddr   <= presum_h;
    presum_i_up_w  <= presum_of(next_i_up[27:6]);
    presum_q_up_w  <= presum_of(next_q_up[27:6]);
    presum_i_low_w <= presum_of(next_i_low[27:6]);
    presum_q_low_w <= presum_of(next_q_low[27:6]);

    if (rp_state == R_PREP) presum_h <= '0;
    else if (presum_last || presum_flush) presum_h <= presum_h + 11'd1;

    if (rp_state == R_PREP || presum_last) begin
      sum_i_up  <= '0;
      sum_q_up  <= '0;
      sum_i_low <= '0;
      sum_q_low <= '0;
    end else if (rp_v5) begin
      sum_i_up  <= next_i_up;
      sum_q_up  <= next_q_up;
      sum_i_low <= next_i_low;
      sum_q_low <= next_q_low;
    end
  end

  // presum RAMs, I and Q of both bins
  logic [8:0] presum_i_up [2048];
  logic [8:0] presum_q_up [2048];
  logic [8:0] presum_i_low [2048];
  logic [8:0] presum_q_low [2048];
  logic [10:0] presum_raddr;
  logic [8:0]  presum_i_up_r, presum_q_up_r, presum_i_low_r, presum_q_low_r;

  always_ff @(posedge clk_core) begin
    if (presum_we) begin
      presum_i_up[presum_waddr]  <= presum_i_up_w;
      presum_q_up[presum_waddr]  <= presum_q_up_w;
      presum_i_low[presum_waddr] <= presum_i_low_w;
      presum_q_low[presum_waddr] <= presum_q_low_w;
    end
    presum_i_up_r  <= presum_i_up[presum_raddr];
    presum_q_up_r  <= presum_q_up[presum_raddr];
    presum_i_low_r <= presum_i_low[presum_raddr];
    presum_q_low_r <= presum_q_low[presum_raddr];
  end

  // local code generator

  logic [26:0] lfsr1, lfsr2;
  logic [10:0] steps1, steps2;
  logic        reload1, reload2, last_chip;
  logic [9:0]  chip;
  logic        half;
  logic        gen_reset, gen_advance;

  wire chip_idle = code_mode_q[2] & chip[0];
  wire chip_bit  = (code_mode_q[1:0] == 2'd0) ? lfsr1[0] ^ lfsr2[0]
                 : (code_mode_q[1:0] == 2'd1) ? lfsr1[0] : 1'b0;

  function automatic logic [26:0] lfsr_step(input logic [26:0] value, input logic [26:0] mask);
    return value[0] ? ((value >> 1) ^ mask) : (value >> 1);
  endfunction

  // Reload flags are registered a cycle ahead. A chip lasts two half-chips,
  // so no LFSR steps on two consecutive cycles.
  always_ff @(posedge clk_core) begin
    reload1   <= (steps1 + 11'd1 == lfsr1_len_q);
    reload2   <= (steps2 + 11'd1 == lfsr2_len_q);
    last_chip <= ({chip, 1'b0} == two_n - 11'd2);

    if (gen_reset) begin
      lfsr1  <= lfsr1_init_q;
      lfsr2  <= lfsr2_init_q;
      steps1 <= '0;
      steps2 <= '0;
      chip   <= '0;
      half   <= 1'b0;
    end else if (gen_advance) begin
      half <= !half;
      if (half) begin
        if (last_chip) begin
          chip   <= '0;
          lfsr1  <= lfsr1_init_q;
          lfsr2  <= lfsr2_init_q;
          steps1 <= '0;
          steps2 <= '0;
        end else begin
          chip <= chip + 10'd1;
          if (!chip_idle) begin
            lfsr1  <= reload1 ? lfsr1_init_q : lfsr_step(lfsr1, lfsr1_mask_q);
            lfsr2  <= reload2 ? lfsr2_init_q : lfsr_step(lfsr2, lfsr2_mask_q);
            steps1 <= reload1 ? 11'd0 : steps1 + 11'd1;
            steps2 <= reload2 ? 11'd0 : steps2 + 11'd1;
          end
        end
      end
    end
  end

  // 20-replica correlator

  typedef enum logic [2:0] {C_IDLE, C_PREFILL, C_PASS, C_WAIT, C_DRAIN, C_FLUSH} corr_t;
  corr_t       co_state;
  logic        co_low;
  logic [10:0] co_base;
  logic [10:0] co_h;
  logic [10:0] co_count;
  logic [4:0]  co_index;
  logic        co_clear;

  wire [10:0] h_plus_one    = (co_h == two_n - 11'd1) ? 11'd0 : co_h + 11'd1;
  wire [11:0] h_plus_group  = {1'b0, co_h} + 12'(PHASES);

  // Both are registered a cycle behind co_h and co_base, which hold still
  // through the wait and the drain before they are used.
  logic [10:0] h_next_group;
  logic        groups_left;
  always_ff @(posedge clk_core) begin
    h_next_group <= (h_plus_group >= {1'b0, two_n}) ? 11'(h_plus_group - {1'b0, two_n})
                                                    : h_plus_group[10:0];
    groups_left  <= ({1'b0, co_base} + 12'(PHASES)) < {1'b0, two_n};
  end

  assign gen_reset   = corr_start;
  assign gen_advance = (co_state == C_PREFILL) || (co_state == C_PASS);
  assign corr_active = (co_state != C_IDLE);
  assign co_clear    = (co_state == C_PASS) && (co_count == two_n);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      co_state <= C_IDLE;
    end else begin
      case (co_state)
        C_IDLE:    if (corr_start) co_state <= C_PREFILL;
        C_PREFILL: if (co_count == 11'd1) co_state <= C_PASS;
        C_PASS:    if (co_count == 11'd1) co_state <= C_WAIT;
        C_WAIT:    if (co_count == 11'd1) co_state <= C_DRAIN;
        C_DRAIN:
          if (co_index == 5'(PHASES - 1)) begin
            if (groups_left || !co_low) co_state <= C_PASS;
            else co_state <= C_FLUSH;
          end
        C_FLUSH:   if (co_count == 11'd1) co_state <= C_IDLE;
        default:   co_state <= C_IDLE;
      endcase
    end
  end

  assign corr_done = (co_state == C_FLUSH) && (co_count == 11'd1);

  always_ff @(posedge clk_core) begin
    case (co_state)
      C_IDLE:
        if (corr_start) begin
          co_low   <= 1'b0;
          co_base  <= '0;
          co_h     <= '0;
          co_count <= 11'(PHASES - 1);
        end
      C_PREFILL: begin
        co_h     <= h_plus_one;
        co_count <= (co_count == 11'd1) ? two_n : co_count - 11'd1;
        co_index <= '0;
      end
      C_PASS: begin
        co_h     <= h_plus_one;
        co_count <= (co_count == 11'd1) ? 11'd4 : co_count - 11'd1;
        co_index <= '0;
      end
      C_WAIT:
        co_count <= co_count - 11'd1;
      C_DRAIN: begin
        co_index <= co_index + 5'd1;
        if (co_index == 5'(PHASES - 1)) begin
          co_count <= two_n;
          if (groups_left) begin
            co_base <= co_base + 11'(PHASES);
            co_h    <= h_next_group;
          end else if (!co_low) begin
            // The generator has made whole periods since the prefill, so the
            // first group of the low bin starts at presum 19 as well.
            co_low  <= 1'b1;
            co_base <= '0;
            co_h    <= 11'(PHASES - 1);
          end else begin
            co_count <= 11'd8;
          end
        end
      end
      C_FLUSH:
        co_count <= co_count - 11'd1;
      default: ;
    endcase
  end

  // pipeline: address, RAM, select, shift register
  logic       cv1, cv2, cv3;
  logic       ca1, ca2, ca3, ca4;
  logic [1:0] code1, code2, code3;
  logic [8:0] sel_i3, sel_q3;
  logic signed [8:0] presum_i4, presum_q4;
  logic [1:0] replica [PHASES];

  always_ff @(posedge clk_core) begin
    presum_raddr <= co_h;
    cv1   <= gen_advance;
    ca1   <= (co_state == C_PASS);
    code1 <= {chip_bit & !chip_idle, !chip_idle};

    cv2   <= cv1;
    ca2   <= ca1;
    code2 <= code1;

    cv3    <= cv2;
    ca3    <= ca2;
    code3  <= code2;
    sel_i3 <= co_low ? presum_i_low_r : presum_i_up_r;
    sel_q3 <= co_low ? presum_q_low_r : presum_q_up_r;

    ca4  <= ca3 && cv3;
    presum_i4 <= sel_i3;
    presum_q4 <= sel_q3;
    if (cv3) begin
      replica[0] <= code3;
      for (int j = 1; j < PHASES; j++) replica[j] <= replica[j-1];
    end
  end

  // accumulators, one I and one Q per phase of the group
  logic signed [ACC_W-1:0] acc_i [PHASES];
  logic signed [ACC_W-1:0] acc_q [PHASES];

  genvar p;
  generate
    for (p = 0; p < PHASES; p++) begin : phase
      acq_accumulator unit_i (.clk(clk_core), .clear(co_clear), .enable(ca4), .code(replica[p]),
                              .presum(presum_i4), .sum(acc_i[p]));
      acq_accumulator unit_q (.clk(clk_core), .clear(co_clear), .enable(ca4), .code(replica[p]),
                              .presum(presum_q4), .sum(acc_q[p]));
    end
  endgenerate

  // cell metric, cell store, peak and noise

  logic               d_valid, c2_valid, c3_valid, c4_valid;
  logic               d_low, c2_low, c3_low, c4_low;
  logic [10:0]        d_ref, c2_ref, c3_ref, c4_ref;
  logic [11:0]        group_sum;
  logic [10:0]        group_ref;
  logic [METRIC_W-1:0] c3_metric;
  logic [CELL_W-1:0]  c3_old;
  logic [FINAL_W-1:0] c4_final;
  logic [CELL_W-1:0]  cell_store [4096];
  logic [CELL_W-1:0]  cell_rdata;

  // drain select, one-hot over the phases of the group
  logic [PHASES-1:0]  drain_select;
  logic signed [11:0] drain_i, drain_q;

  always_ff @(posedge clk_core)
    if (co_state == C_DRAIN) drain_select <= {drain_select[PHASES-2:0], 1'b0};
    else drain_select <= {{(PHASES-1){1'b0}}, 1'b1};

  always_comb begin
    drain_i = '0;
    drain_q = '0;
    for (int j = 0; j < PHASES; j++) begin
      drain_i = drain_i | (acc_i[j][ACC_W-1:8] & {12{drain_select[j]}});
      drain_q = drain_q | (acc_q[j][ACC_W-1:8] & {12{drain_select[j]}});
    end
  end

  // The reference phase of the group's first cell is ready before the
  // drain, because co_base and co_low hold still through the pass and the wait.
  always_ff @(posedge clk_core) begin
    group_sum <= {1'b0, co_base} + {1'b0, co_low ? advance_low : advance_up};
    group_ref <= (group_sum >= {1'b0, two_n}) ? 11'(group_sum - {1'b0, two_n}) : group_sum[10:0];
  end

  always_ff @(posedge clk_core) begin
    // drain: one phase of the group per cycle, with its cell address
    d_valid <= (co_state == C_DRAIN) && ({1'b0, co_base} + 12'(co_index) < {1'b0, two_n});
    d_low   <= co_low;
    if (co_index == 5'd0) d_ref <= group_ref;
    else d_ref <= (d_ref == two_n - 11'd1) ? 11'd0 : d_ref + 11'd1;

    // squares in mul_p, old cell value read
    c2_valid <= d_valid;
    c2_low   <= d_low;
    c2_ref   <= d_ref;

    c3_valid  <= c2_valid;
    c3_low    <= c2_low;
    c3_ref    <= c2_ref;
    c3_metric <= METRIC_W'(mul_p[0]) + METRIC_W'(mul_p[1]);
    c3_old    <= first_dwell ? '0 : cell_rdata;

    c4_valid <= c3_valid;
    c4_low   <= c3_low;
    c4_ref   <= c3_ref;
    c4_final <= FINAL_W'(c3_old) + FINAL_W'(c3_metric);
  end

  always_ff @(posedge clk_core) begin
    cell_rdata <= cell_store[{d_low, d_ref}];
    if (c4_valid)
      cell_store[{c4_low, c4_ref}] <= (c4_final > FINAL_W'({CELL_W{1'b1}})) ? {CELL_W{1'b1}}
                                                                      : c4_final[CELL_W-1:0];
  end

  logic pair_peak_seen;
  always_ff @(posedge clk_core) begin
    if (corr_start) begin
      pair_sum       <= '0;
      pair_peak_seen <= 1'b0;
    end else if (state == S_NOISE && noise_left != 4'd0) begin
      pair_sum <= pair_sum >> 1;
    end else if (c4_valid && last_dwell) begin
      pair_sum <= pair_sum + SUM_W'(c4_final);
      if (!pair_peak_seen || c4_final > pair_peak) begin
        pair_peak       <= c4_final;
        pair_peak_phase <= c4_ref;
        pair_peak_low   <= c4_low;
        pair_peak_seen  <= 1'b1;
      end
    end
  end

  // Multiplier operands are registered: the level x = 2c + 1 and the table
  // entries during replay, the drained sums for the squares during correlation.
  wire signed [11:0] level = rp_v3 ? 12'($signed({bank_hold[bank3], 1'b1})) : 12'sd0;
  always_ff @(posedge clk_core) begin
    mul_x[0] <= corr_active ? drain_i : level;
    mul_y[0] <= corr_active ? drain_i : 12'(cos_up3);
    mul_x[1] <= corr_active ? drain_q : level;
    mul_y[1] <= corr_active ? drain_q : 12'(sin_up3);
    mul_x[2] <= level;
    mul_y[2] <= 12'(cos_low3);
    mul_x[3] <= level;
    mul_y[3] <= 12'(sin_low3);
  end

  // outputs

  assign job_ready      = (state == S_IDLE) && alive;
  assign res_valid      = (state == S_RESULT);
  assign res_channel    = channel_q;
  assign res_found      = found;
  assign res_tag        = best_tag;
  assign res_code_phase = {5'd0, best_phase};
  assign res_carrier    = best_carrier;
  assign res_bin        = best_bin;
  assign res_peak       = {7'd0, best_peak};
  assign res_noise      = {7'd0, best_noise};

  assign stat_busy  = (state != S_IDLE);
  assign stat_weak  = stat_busy && weak_q;
  assign stat_band  = band_q;
  assign stat_pair  = pair;
  assign stat_dwell = dwell;

`ifndef SYNTHESIS
  // A scheduled snapshot must be armed before its sample comes round.
  logic sched_passed;
  always @(posedge clk_core) begin
    if (!alive || cap_start) sched_passed <= 1'b0;
    else if (leaf_en && sched_due) sched_passed <= 1'b1;
    if (alive && capture_arm && !capture_immediate && sched_passed)
      $error("searcher: snapshot armed after its scheduled sample");
  end

  // Registered flags must agree with their sources wherever they are used.
  always @(posedge clk_core) begin
    if (alive && gen_advance && half && !gen_reset
        && (reload1 != (steps1 + 11'd1 == lfsr1_len_q) || reload2 != (steps2 + 11'd1 == lfsr2_len_q)
            || last_chip != ({chip, 1'b0} == two_n - 11'd2)))
      $error("searcher: code generator flag out of date");
    if (alive && co_state == C_DRAIN && co_index == 5'(PHASES - 1)
        && (groups_left != (({1'b0, co_base} + 12'(PHASES)) < {1'b0, two_n})
            || h_next_group != ((h_plus_group >= {1'b0, two_n}) ? 11'(h_plus_group - {1'b0, two_n})
                                                                 : h_plus_group[10:0])))
      $error("searcher: group flags out of date");
    if (alive && (replay_done || corr_done || mul_done || state == S_DWELL_END || state == S_PAIR_END)
        && (more_dwells != (weak_q && (dwell != dwells_q - 16'd1)) || more_pairs != (pair != pairs_q - 6'd1)))
      $error("searcher: dwell or pair flags out of date");
  end

  // The snapshot RAM must not be written while it is replayed.
  always @(posedge clk_core)
    if (alive && cap_start && rp_state != R_IDLE)
      $error("searcher: snapshot started during replay");
`endif

endmodule
