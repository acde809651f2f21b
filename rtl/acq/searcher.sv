// Acquisition searcher. A job captures a 1 ms snapshot of one band, then
// replays it one sample per cycle through the carrier wipe-off of a pair of
// Doppler bins into half-chip presums, and a 20-replica correlator sweeps every
// code phase of both bins. Cell powers are summed over dwells in the cell
// store, and the peak and noise of each pair decide the result. The job
// values that every searcher would derive alike come ready from search_bank.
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
  input  logic        job_lfsr1_first,
  input  logic [26:0] job_lfsr1_feed,
  input  logic [26:0] job_lfsr1_mask,
  input  logic        job_lfsr2_first,
  input  logic [26:0] job_lfsr2_feed,
  input  logic [26:0] job_lfsr2_mask,
  input  logic [10:0] job_lfsr1_steps,
  input  logic [10:0] job_lfsr2_steps,
  input  logic [2:0]  job_code_mode,
  input  logic [9:0]  job_chips,
  input  logic [9:0]  job_chips_last,
  input  logic [11:0] job_group_work,
  input  logic [3:0]  job_noise_shift,
  input  logic [31:0] job_code_freq,
  input  logic [31:0] job_carrier_centre,
  input  logic [31:0] job_bin_step,
  input  logic [5:0]  job_pairs,
  input  logic [15:0] job_dwell_count,
  input  logic [14:0] job_ratio,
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
  logic [26:0] lfsr1_feed_q, lfsr1_mask_q;
  logic [26:0] lfsr2_feed_q, lfsr2_mask_q;
  logic        lfsr1_first_q, lfsr2_first_q;
  logic [10:0] lfsr1_len_q, lfsr2_len_q;
  logic [2:0]  code_mode_q;
  logic [10:0] two_n;
  logic [9:0]  n_last;
  logic [31:0] code_freq_q, centre_q, step_q, threshold_q;
  logic [5:0]  pairs_q;
  logic [15:0] dwells_q;
  logic [3:0]  noise_shift;
  logic [14:0] band_ratio;
  logic [17:0] delta;

  // control state

  typedef enum logic [3:0] {
    S_IDLE, S_SETUP, S_MUL, S_WAIT_CAPTURE, S_REPLAY, S_CORRELATE,
    S_DWELL_END, S_NOISE, S_PAIR_BEST, S_PAIR_END, S_RESULT
  } state_t;

  typedef enum logic [1:0] {MUL_FIRST, MUL_NEXT, MUL_TEST} mul_use_t;
  typedef enum logic [1:0] {R_IDLE, R_PREP, R_ISSUE, R_FLUSH} replay_t;

  state_t      state;
  mul_use_t    mul_use;
  replay_t     rp_state;
  logic        alive;
  logic [5:0]  pair;
  logic [15:0] dwell;
  logic [31:0] offset;
  logic signed [11:0] setup_left;
  logic [11:0] work_step;
  logic [17:0] setup_work;
  logic        setup_end;
  logic [47:0] pair_tag, tag_count;
  logic [15:0] tag_low;

  // past-only extension of the first sample's tag, whose low bits are tag_low
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [47:0] tag_back = tag_count - {32'd0, tag_low};
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] advance_up, advance_low;
  logic        first_dwell, last_dwell;

  // Both flags lag the counters by a cycle, which no state needs sooner.
  logic more_dwells, more_pairs;
  always_ff @(posedge clk_core) begin
    more_dwells <= weak_q && (dwell + 16'd1 != dwells_q);
    more_pairs  <= (pair + 6'd1 != pairs_q);
  end

  // handshakes between the control and the datapath blocks
  logic        capture_arm, capture_immediate, capture_new_pair;
  logic [31:0] capture_freq;
  logic        capture_low_load;
  logic        capture_done, capture_take, capture_abort;
  logic [10:0] capture_advance_up, capture_advance_low;
  logic        replay_request, replay_start, replay_done;
  logic        corr_request, corr_start, corr_done;
  logic        mul_start, mul_busy, mul_done;
  logic        replay_pending;
  logic [31:0] mul_in_a;
  logic [24:0] mul_in_b;

  // Carrier words of the current pair, the upper and the lower bin on
  // alternate cycles from one adder. The offset moves at least four cycles
  // before a replay uses the words. In the weak mode it moves on to the next
  // pair when the last dwell's replay starts, so that the code Doppler of
  // the next pair is taken from the offset alone, and the words are held
  // until the pair has been tested.
  logic [31:0] word_up, word_low, word_sum;
  logic        word_phase, word_hold;
  wire         offset_early = capture_take && weak_q && !more_dwells && more_pairs;

  acq_addsub #(.WIDTH(32)) word_adder (.a(centre_q), .b(offset), .subtract(word_phase), .sum(word_sum));

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      word_phase <= 1'b0;
      word_hold  <= 1'b0;
    end else begin
      word_phase <= !word_phase;
      if (offset_early) word_hold <= 1'b1;
      else if (state == S_IDLE || (state == S_MUL && mul_done && mul_use == MUL_TEST)) word_hold <= 1'b0;
    end

  always_ff @(posedge clk_core)
    if (!word_hold) begin
      if (word_phase) word_low <= word_sum;
      else word_up <= word_sum;
    end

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
  logic               pair_better, latest_best, best_found;
  logic               pair_above_best;

  // Every pair is tested on its own peak and noise. In the strong mode the
  // test runs during the next pair's replay, and the best pair keeps its
  // outcome in best_found.
  logic              test_pass;
  wire [7:0]         pair_bin   = pair_peak_low ? ~{2'b00, pair} : {2'b00, pair};
  wire [31:0]        pair_carrier = pair_peak_low ? word_low : word_up;
  wire               job_take = (state == S_IDLE) && job_valid && alive;
  wire [31:0]        offset_next;
  wire [23:0]        code_doppler;

  acq_compare #(.WIDTH(FINAL_W)) best_compare (.a(pair_peak), .b(best_peak), .greater(pair_above_best));

  // offset and setup counts, loaded from the job inside their adders
  wire        setup_step = (state == S_SETUP) && !setup_left[11] && setup_left != '0;
  wire [11:0] setup_left_next;
  wire [17:0] setup_work_next;

  acq_select_add #(.WIDTH(32)) offset_adder (
    .a(offset), .b(step_q), .alternative(job_bin_step >> 1), .select(job_take), .sum(offset_next)
  );
  acq_select_add #(.WIDTH(12)) setup_left_adder (
    .a(setup_left), .b(-12'sd20), .alternative({1'b0, job_chips, 1'b0}), .select(job_take), .sum(setup_left_next)
  );
  acq_select_add #(.WIDTH(18)) setup_work_adder (
    .a(setup_work), .b(18'(work_step)), .alternative(18'd20480), .select(job_take), .sum(setup_work_next)
  );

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
                  found <= latest_best ? test_pass : best_found;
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

        S_PAIR_END: begin
          mul_use <= MUL_TEST;
          if (!weak_q && more_pairs) begin
            pair  <= pair + 6'd1;
            state <= S_REPLAY;
          end else begin
            state <= S_MUL;
          end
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
    if (job_take) begin
      channel_q    <= job_channel;
      band_q       <= job_band;
      weak_q       <= job_weak;
      lfsr1_first_q <= job_lfsr1_first;
      lfsr1_feed_q  <= job_lfsr1_feed;
      lfsr1_mask_q  <= job_lfsr1_mask;
      lfsr1_len_q   <= job_lfsr1_steps;
      lfsr2_first_q <= job_lfsr2_first;
      lfsr2_feed_q  <= job_lfsr2_feed;
      lfsr2_mask_q  <= job_lfsr2_mask;
      lfsr2_len_q   <= job_lfsr2_steps;
      code_mode_q  <= job_code_mode;
      two_n        <= {job_chips, 1'b0};
      n_last       <= job_chips_last;
      work_step    <= job_group_work;
      noise_shift  <= job_noise_shift;
      code_freq_q  <= job_code_freq;
      centre_q     <= job_carrier_centre;
      step_q       <= job_bin_step;
      pairs_q      <= job_pairs;
      dwells_q     <= job_dwell_count;
      threshold_q  <= job_threshold;
      band_ratio   <= job_ratio;
      setup_end    <= 1'b0;
    end

    // Snapshot distance, max(61,440, 20,480 + groups x (2N + 32)). The end
    // of setup is registered with it, a cycle after the last group.
    if (state == S_SETUP) begin
      setup_end   <= setup_left[11] || setup_left == '0;
      if (!setup_step) begin
        delta <= (setup_work[17:16] != '0 || (setup_work[15:12] == 4'hf && setup_work[11:0] != '0))
                 ? setup_work : 18'd61440;
      end
    end

    if (job_take || setup_step) begin
      setup_left <= setup_left_next;
      setup_work <= setup_work_next;
    end

    if (job_take || (state == S_PAIR_END && !weak_q && more_pairs) || offset_early)
      offset <= offset_next;

    if (capture_take) begin
      if (dwell == 16'd0) pair_tag <= {tag_back[47:16], tag_low};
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
    pair_better <= (pair == 6'd0) || pair_above_best;

    if (state == S_PAIR_BEST) latest_best <= pair_better;
    if (mul_done && mul_use == MUL_TEST && latest_best) best_found <= test_pass;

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
    capture_take      = 1'b0;
    capture_abort     = (state == S_IDLE) || (state == S_RESULT);
    replay_request    = 1'b0;
    corr_request      = 1'b0;
    mul_start         = 1'b0;
    mul_in_a          = threshold_q;
    mul_in_b          = pair_noise;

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
            mul_in_a  = offset;
            mul_in_b  = 25'(band_ratio);
          end else begin
            corr_request = 1'b1;
          end
        end

      S_PAIR_END:
        mul_start = 1'b1;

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
  wire  [32:0] mul_sum;

  acq_adder #(.WIDTH(32)) mul_adder (
    .a(mul_high), .b(mul_a), .gate(mul_low[0] && !mul_compare), .sum(mul_sum)
  );

  // The threshold test compares p x 2^16 with the product t x n one bit per
  // cycle, LSB first, as the product keeps shifting out of mul_low. The borrow
  // of t x n - p x 2^16 at bit 56 is the test.
  wire [4:0] peak_bit = compare_bit[4:0] - 5'd16;
  wire       compare_x = (compare_bit >= 6'd16) && (compare_bit <= 6'd40) && pair_peak[peak_bit];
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
      if (compare_bit == 6'd56) test_pass <= (pair_noise != '0) && borrow_next;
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
  logic [15:0] snap_index;
  logic [17:0] sched_left;
  logic        sched_due;
  logic [31:0] run_freq_up, run_freq_low;
  logic [31:0] nco_frac_up, nco_frac_low;
  logic [10:0] nco_count_up, nco_count_low;

  wire cap_start = leaf_en && cap_armed && (cap_immediate || sched_due);
  wire [17:0] sched_next;

  acq_select_add #(.WIDTH(18)) sched_adder (
    .a(sched_left), .b('1), .alternative(delta), .select(cap_start), .sum(sched_next)
  );
  wire snap_last = (snap_index == 16'(SNAP_LEN - 1));

  // code words of the pair's two bins, centre plus and minus the code Doppler
  acq_addsub #(.WIDTH(32)) freq_adder (
    .a(code_freq_q), .b(32'(code_doppler)), .subtract(capture_low_load), .sum(capture_freq)
  );
  wire [3:0] band_sample = leaf_word[4*band_q +: 4];

  wire [32:0] nco_next_up  = {1'b0, nco_frac_up}  + {1'b0, run_freq_up};
  wire [32:0] nco_next_low = {1'b0, nco_frac_low} + {1'b0, run_freq_low};
  wire [10:0] two_n_last    = {n_last, 1'b1};
  wire [10:0] count_up_inc  = (nco_count_up  == two_n_last) ? 11'd0 : nco_count_up  + 11'd1;
  wire [10:0] count_low_inc = (nco_count_low == two_n_last) ? 11'd0 : nco_count_low + 11'd1;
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
      else if (leaf_en && cap_active && snap_last) cap_active <= 1'b0;

      if (leaf_en && cap_active && snap_last) capture_done <= 1'b1;
      else if (capture_take) capture_done <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    // The words of a new pair can be loaded at the arm, because the last
    // dwell of the previous pair has taken its advance by then. The lower
    // bin's word follows a cycle later from the same adder, and it is first
    // used two cycles after the snapshot starts.
    if (capture_arm) begin
      cap_immediate <= capture_immediate;
      cap_new_pair  <= capture_new_pair;
      if (capture_new_pair) run_freq_up <= capture_freq;
    end
    capture_low_load <= capture_arm && capture_new_pair;
    if (capture_low_load) run_freq_low <= capture_freq;

    // The capture and the replay share one sample index, because a replay
    // starts only after its capture is done and a capture only after the
    // replay before it.
    if (cap_start) snap_index <= 16'd1;
    else if (rp_state == R_PREP) snap_index <= '0;
    else if ((leaf_en && cap_active) || rp_state == R_ISSUE) snap_index <= snap_index + 16'd1;

    // samples left to the next scheduled snapshot plus one, due at one
    if (cap_start || (leaf_en && sched_left != 18'd1)) sched_left <= sched_next;
    if (cap_start) sched_due <= 1'b0;
    else if (leaf_en) sched_due <= (sched_left[17:2] == '0 && sched_left[1:0] != 2'b11);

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

    // The count is taken a cycle after the leaf. It can only have moved on by
    // one sample, which leaves the past-only extension unchanged.
    if (cap_start) begin
      tag_low   <= leaf_tag;
      tag_count <= count_now;
    end
  end

  // Snapshot RAM in ten banks of 4,096 samples. Each bank output is
  // registered in the fabric before the bank select, because the block RAM
  // clock-to-output leaves no room for it in the same cycle. The register of
  // a bank that is not addressed is cleared, so the select is an OR.
  localparam int BANKS = 10;
  logic        snap_we;
  logic [15:0] snap_waddr, snap_raddr;
  logic [3:0]  snap_wdata;
  logic [4*BANKS-1:0] bank_hold;
  logic [3:0]  snap_sample;

  always_ff @(posedge clk_core) begin
    snap_we    <= leaf_en && (cap_start || cap_active);
    snap_waddr <= cap_start ? 16'd0 : snap_index;
    snap_wdata <= band_sample;
  end

  genvar b;
  generate
    for (b = 0; b < BANKS; b++) begin : bank
      // Each bank has its own read registers. Yosys takes an array of them
      // written from this loop for a memory, and then cannot put the read
      // register into the block RAM.
      (* no_rw_check *) logic [3:0] memory [4096];
      logic [3:0] data;
      logic       read;
      // A read that meets a write on one address is never used, so the RAM
      // needs no collision logic.
      always_ff @(posedge clk_core)
        if (snap_we && snap_waddr[15:12] == 4'(b)) memory[snap_waddr[11:0]] <= snap_wdata;
      always_ff @(posedge clk_core) begin
        data <= memory[snap_raddr[11:0]];
        read <= (snap_raddr[15:12] == 4'(b));
        bank_hold[4*b +: 4] <= read ? data : 4'd0;
      end
    end
  endgenerate

  always_comb begin
    snap_sample = '0;
    for (int k = 0; k < BANKS; k++) snap_sample = snap_sample | bank_hold[4*k +: 4];
  end

  // shared multipliers

  logic               corr_active;
  logic signed [11:0] mul_x [4];
  logic signed [11:0] mul_y [4];
  logic signed [23:0] mul_p [4];

  always_ff @(posedge clk_core)
    for (int i = 0; i < 4; i++) mul_p[i] <= mul_x[i] * mul_y[i];

  // replay, carrier wipe-off and presum

  logic [10:0] presum_h;
  logic        presum_full;
  logic [2:0]  rp_drain;
  logic [31:0] phase_up, phase_low, code_phase;
  logic [10:0] half_chip;
  logic        half_full;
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
      replay_done <= (rp_state == R_FLUSH) && rp_drain == 3'd0 && presum_full;

      case (rp_state)
        R_IDLE:  if (replay_start) rp_state <= R_PREP;
        R_PREP:  rp_state <= R_ISSUE;
        R_ISSUE: if (snap_last) rp_state <= R_FLUSH;
        R_FLUSH: if (rp_drain == 3'd0 && presum_full) rp_state <= R_IDLE;
        default: rp_state <= R_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    case (rp_state)
      R_PREP: begin
        phase_up   <= '0;
        phase_low  <= '0;
        code_phase <= '0;
        half_chip  <= '0;
        half_full  <= 1'b0;
        half_step  <= 1'b0;
      end
      R_ISSUE: begin
        phase_up   <= phase_up + word_up;
        phase_low  <= phase_low + word_low;
        code_phase <= code_phase_next[31:0];
        // half_full is half_chip == 2N
        half_step <= code_phase_next[32] && !half_full;
        if (code_phase_next[32] && !half_full) begin
          half_chip <= half_chip + 11'd1;
          half_full <= (half_chip == two_n_last);
        end
      end
      default: ;
    endcase

    rp_drain <= (rp_state == R_FLUSH) ? ((rp_drain == 3'd0) ? 3'd0 : rp_drain - 3'd1) : 3'd6;

    // stage 1: snapshot address, table index
    snap_raddr <= snap_index;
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
  wire presum_flush = (rp_state == R_FLUSH) && rp_drain == 3'd0 && !presum_full;

  wire signed [27:0] next_i_up  = sum_i_up  + 28'(mul_p[0]);
  wire signed [27:0] next_q_up  = sum_q_up  + 28'(mul_p[1]);
  wire signed [27:0] next_i_low = sum_i_low + 28'(mul_p[2]);
  wire signed [27:0] next_q_low = sum_q_low + 28'(mul_p[3]);

  always_ff @(posedge clk_core) begin
    presum_we      <= (presum_last || presum_flush) && !presum_full;
    presum_waddr   <= presum_h;
    presum_i_up_w  <= presum_of(next_i_up[27:6]);
    presum_q_up_w  <= presum_of(next_q_up[27:6]);
    presum_i_low_w <= presum_of(next_i_low[27:6]);
    presum_q_low_w <= presum_of(next_q_low[27:6]);

    // presum_full is presum_h >= 2N, and presum_h grows by one at a time
    if (rp_state == R_PREP) begin
      presum_h    <= '0;
      presum_full <= 1'b0;
    end else if (presum_last || presum_flush) begin
      presum_h    <= presum_h + 11'd1;
      presum_full <= presum_full || presum_h == two_n_last;
    end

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
  (* no_rw_check *) logic [8:0] presum_i_up [2048];
  (* no_rw_check *) logic [8:0] presum_q_up [2048];
  (* no_rw_check *) logic [8:0] presum_i_low [2048];
  (* no_rw_check *) logic [8:0] presum_q_low [2048];
  logic [10:0] presum_raddr;
  logic [8:0]  presum_i_up_r, presum_q_up_r, presum_i_low_r, presum_q_low_r;

  always_ff @(posedge clk_core) begin
    if (presum_we) begin
      presum_i_up[presum_waddr]  <= presum_i_up_w;
      presum_q_up[presum_waddr]  <= presum_q_up_w;
      presum_i_low[presum_waddr] <= presum_i_low_w;
      presum_q_low[presum_waddr] <= presum_q_low_w;
    end
  end

  always_ff @(posedge clk_core) begin
    presum_i_up_r  <= presum_i_up[presum_raddr];
    presum_q_up_r  <= presum_q_up[presum_raddr];
    presum_i_low_r <= presum_i_low[presum_raddr];
    presum_q_low_r <= presum_q_low[presum_raddr];
  end

  // local code generator

  // Each LFSR is kept as its state XOR its initial state, so a reload is a
  // clear and a step adds a constant feed that search_bank forms from the
  // initial state and the mask.
  logic [26:0] lfsr1, lfsr2;
  logic [10:0] steps1, steps2;
  logic        reload1, reload2, last_chip;
  logic [9:0]  chip;
  logic        half;
  logic        gen_reset, gen_advance;

  wire chip_idle = code_mode_q[2] & chip[0];
  wire out1      = lfsr1[0] ^ lfsr1_first_q;
  wire out2      = lfsr2[0] ^ lfsr2_first_q;
  wire chip_bit  = (code_mode_q[1:0] == 2'd0) ? out1 ^ out2
                 : (code_mode_q[1:0] == 2'd1) ? out1 : 1'b0;

  function automatic logic [26:0] lfsr_step(input logic [26:0] value, input logic [26:0] mask,
                                            input logic [26:0] feed);
    return (value[0] ? ((value >> 1) ^ mask) : (value >> 1)) ^ feed;
  endfunction

  // Reload flags are registered a cycle ahead. A chip lasts two half-chips,
  // so no LFSR steps on two consecutive cycles.
  always_ff @(posedge clk_core) begin
    reload1   <= (steps1 == lfsr1_len_q);
    reload2   <= (steps2 == lfsr2_len_q);
    last_chip <= (chip == n_last);

    if (gen_reset) begin
      steps1 <= 11'd1;
      steps2 <= 11'd1;
      chip   <= '0;
      half   <= 1'b0;
    end else if (gen_advance) begin
      half <= !half;
      if (half) begin
        if (last_chip) begin
          chip   <= '0;
          steps1 <= 11'd1;
          steps2 <= 11'd1;
        end else begin
          chip <= chip + 10'd1;
          if (!chip_idle) begin
            steps1 <= reload1 ? 11'd1 : steps1 + 11'd1;
            steps2 <= reload2 ? 11'd1 : steps2 + 11'd1;
          end
        end
      end
    end
  end

  // Every reload of an LFSR is one clear, so it maps onto the flip-flops'
  // own reset and a step is one LUT a bit.
  wire lfsr_restart = gen_reset || (gen_advance && half && last_chip);
  wire lfsr_step_on = gen_advance && half && !last_chip && !chip_idle;

  always_ff @(posedge clk_core) begin
    if (lfsr_restart || (lfsr_step_on && reload1)) lfsr1 <= '0;
    else if (lfsr_step_on) lfsr1 <= lfsr_step(lfsr1, lfsr1_mask_q, lfsr1_feed_q);

    if (lfsr_restart || (lfsr_step_on && reload2)) lfsr2 <= '0;
    else if (lfsr_step_on) lfsr2 <= lfsr_step(lfsr2, lfsr2_mask_q, lfsr2_feed_q);
  end

  // 20-replica correlator

  typedef enum logic [2:0] {C_IDLE, C_PREFILL, C_PASS, C_WAIT, C_DRAIN, C_FLUSH} corr_t;
  corr_t       co_state;
  logic        co_low, first_group;
  logic [10:0] co_h;
  logic [10:0] co_count;
  logic [4:0]  co_index;
  logic        co_clear;

  // Phases of the bin not yet drained, 2N - 20 x group - co_index in the drain.
  // Another group follows when more than one is left at its last phase.
  logic [10:0] phases_left;
  wire         groups_left = (phases_left[10:1] != '0);

  // The presum address moves on mod 2N through the 20 drain cycles, which
  // puts it at the start of the next group, and the low bin starts at presum 19.
  wire        h_clear  = (co_state == C_IDLE) && corr_start;
  wire        h_low    = (co_state == C_DRAIN) && co_index == 5'(PHASES - 1) && !groups_left && !co_low;
  wire [10:0] h_next;

  acq_select_add #(.WIDTH(11)) presum_address_adder (
    .a(co_h), .b(11'd1), .alternative(h_low ? 11'(PHASES - 1) : 11'd0),
    .select(h_clear || h_low || co_h == two_n_last), .sum(h_next)
  );

  always_ff @(posedge clk_core)
    if (h_clear || co_state == C_PREFILL || co_state == C_PASS || co_state == C_DRAIN) co_h <= h_next;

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

  wire        phases_load = corr_start || (co_state == C_DRAIN && co_index == 5'(PHASES - 1) && !groups_left && !co_low);
  wire [10:0] phases_next;

  acq_select_add #(.WIDTH(11)) phases_adder (
    .a(phases_left), .b('1), .alternative(two_n), .select(phases_load), .sum(phases_next)
  );

  always_ff @(posedge clk_core)
    if (phases_load || (co_state == C_DRAIN && phases_left != '0)) phases_left <= phases_next;

  always_ff @(posedge clk_core) begin
    case (co_state)
      C_IDLE:
        if (corr_start) begin
          co_low      <= 1'b0;
          first_group <= 1'b1;
          co_count    <= 11'(PHASES - 1);
        end
      C_PREFILL: begin
        co_count <= (co_count == 11'd1) ? two_n : co_count - 11'd1;
        co_index <= '0;
      end
      C_PASS: begin
        co_count <= (co_count == 11'd1) ? 11'd4 : co_count - 11'd1;
        co_index <= '0;
      end
      C_WAIT:
        co_count <= co_count - 11'd1;
      C_DRAIN: begin
        co_index <= co_index + 5'd1;
        if (co_index == 5'(PHASES - 1)) begin
          co_count    <= two_n;
          first_group <= 1'b0;
          if (!groups_left && !co_low) begin
            // The generator has made whole periods since the prefill, so the
            // first group of the low bin starts at presum 19 as well.
            co_low      <= 1'b1;
            first_group <= 1'b1;
          end else if (!groups_left) begin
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

  // I and Q of CHAIN_PHASES phases share one carry chain. nextpnr times the
  // carry through the blocking half cells, so a chain of four phases (84
  // cells) read 12.3 ns in the routed image; two phases keep it near 5 ns.
  localparam int CHAIN_PHASES = 2;

  genvar p;
  generate
    for (p = 0; p < PHASES; p += CHAIN_PHASES) begin : phase
      logic [4*CHAIN_PHASES-1:0]  chain_code;
      logic [18*CHAIN_PHASES-1:0] chain_presum;
      logic [40*CHAIN_PHASES-1:0] chain_sum;

      for (genvar k = 0; k < CHAIN_PHASES; k++) begin : member
        assign chain_code[4*k +: 4]     = {replica[p+k], replica[p+k]};
        assign chain_presum[18*k +: 18] = {presum_q4, presum_i4};
        assign acc_i[p+k] = chain_sum[40*k +: 20];
        assign acc_q[p+k] = chain_sum[40*k+20 +: 20];
      end

      acq_accumulator #(.COUNT(2 * CHAIN_PHASES)) chain (
        .clk(clk_core), .clear(co_clear), .enable(ca4),
        .code(chain_code), .presum(chain_presum), .sum(chain_sum)
      );
    end
  endgenerate

  // cell metric, cell store, peak and noise

  logic               d_valid, c2_valid, c3_valid, c4_valid;
  logic               d_low, c2_low, c3_low, c4_low;
  logic [10:0]        d_ref, c2_ref, c3_ref, c4_ref;
  logic [METRIC_W-1:0] c3_metric;
  logic [CELL_W-1:0]  c3_old;
  logic [FINAL_W-1:0] c4_final;
  // The cell store is two stores of 9 bits, so that each maps onto two
  // 2,048 x 9 block RAMs with a 2:1 read select rather than a 4:1 one.
  (* no_rw_check *) logic [8:0] cell_store_low [4096];
  (* no_rw_check *) logic [8:0] cell_store_high [4096];
  logic [CELL_W-1:0]  cell_rdata, cell_wdata;

  // drain select, phase co_index of the group
  logic [12*PHASES-1:0] drain_all_i, drain_all_q;
  logic signed [11:0]   drain_i, drain_q;

  always_comb
    for (int j = 0; j < PHASES; j++) begin
      drain_all_i[12*j +: 12] = acc_i[j][ACC_W-1:8];
      drain_all_q[12*j +: 12] = acc_q[j][ACC_W-1:8];
    end

  acq_drain #(.WIDTH(12)) drain_unit_i (.data(drain_all_i), .index(co_index), .word(drain_i));
  acq_drain #(.WIDTH(12)) drain_unit_q (.data(drain_all_q), .index(co_index), .word(drain_q));

  wire        ref_load = (co_index == 5'd0) && first_group;
  wire [10:0] d_ref_next;

  acq_select_add #(.WIDTH(11)) ref_adder (
    .a(d_ref), .b(11'd1), .alternative(ref_load ? (co_low ? advance_low : advance_up) : 11'd0),
    .select(ref_load || d_ref == two_n_last), .sum(d_ref_next)
  );

  always_ff @(posedge clk_core) begin
    // drain: one phase of the group per cycle, with its cell address. The
    // reference phase starts at the advance and counts on across the groups.
    d_valid <= (co_state == C_DRAIN) && (phases_left != '0);
    d_low   <= co_low;
    if (co_state == C_DRAIN) d_ref <= d_ref_next;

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

  // A cell is read three phases before it is written, never in the same cycle.
  always_ff @(posedge clk_core)
    cell_rdata <= {cell_store_high[{d_low, d_ref}], cell_store_low[{d_low, d_ref}]};

  assign cell_wdata = (c4_final[FINAL_W-1:CELL_W] != '0) ? {CELL_W{1'b1}} : c4_final[CELL_W-1:0];

  always_ff @(posedge clk_core)
    if (c4_valid) begin
      cell_store_low[{c4_low, c4_ref}]  <= cell_wdata[8:0];
      cell_store_high[{c4_low, c4_ref}] <= cell_wdata[17:9];
    end

  logic pair_peak_seen, final_above_peak;

  acq_compare #(.WIDTH(FINAL_W)) peak_compare (.a(c4_final), .b(pair_peak), .greater(final_above_peak));

  // The pair sum adds the final values and then shifts down into the noise,
  // both in one adder.
  wire                 noise_shifting = (state == S_NOISE) && noise_left != 4'd0;
  wire [SUM_W-1:0]     pair_sum_next;

  acq_select_add #(.WIDTH(SUM_W)) pair_adder (
    .a(pair_sum), .b(SUM_W'(c4_final)), .alternative(pair_sum >> 1), .select(noise_shifting),
    .sum(pair_sum_next)
  );

  always_ff @(posedge clk_core) begin
    if (corr_start) pair_sum <= '0;
    else if (noise_shifting || (c4_valid && last_dwell)) pair_sum <= pair_sum_next;

    if (corr_start) begin
      pair_peak_seen <= 1'b0;
    end else if (!noise_shifting && c4_valid && last_dwell) begin
      if (!pair_peak_seen || final_above_peak) begin
        pair_peak       <= c4_final;
        pair_peak_phase <= c4_ref;
        pair_peak_low   <= c4_low;
        pair_peak_seen  <= 1'b1;
      end
    end
  end

  // Multiplier operands are registered: the level x = 2c + 1 and the table
  // entries during replay, the drained sums for the squares during correlation.
  wire signed [11:0] level = rp_v3 ? 12'($signed({snap_sample, 1'b1})) : 12'sd0;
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
        && (reload1 != (steps1 == lfsr1_len_q) || reload2 != (steps2 == lfsr2_len_q)
            || last_chip != (chip == n_last)))
      $error("searcher: code generator flag out of date");
    if (alive && (replay_done || corr_done || mul_done || state == S_DWELL_END || state == S_PAIR_END)
        && (more_dwells != (weak_q && (dwell != dwells_q - 16'd1)) || more_pairs != (pair != pairs_q - 6'd1)))
      $error("searcher: dwell or pair flags out of date");
  end

  // A drained cell sits at (phase + advance) mod 2N of its bin.
  logic [11:0] check_phase, check_prev;
  logic        check_low;
  always @(posedge clk_core) begin
    if (corr_start) check_phase <= '0;
    else if (co_state == C_DRAIN)
      check_phase <= (co_index == 5'(PHASES - 1) && !groups_left) ? 12'd0 : check_phase + 12'd1;
    check_prev <= check_phase;
    check_low  <= co_low;
    if (alive && d_valid
        && {1'b0, d_ref} != (check_prev + {1'b0, check_low ? advance_low : advance_up}) % {1'b0, two_n})
      $error("searcher: drained cell out of place");
    if (alive && d_valid && check_prev >= {1'b0, two_n})
      $error("searcher: phase beyond 2N drained");
  end

  // The snapshot RAM must not be written while it is replayed.
  always @(posedge clk_core) begin
    if (alive && cap_start && rp_state != R_IDLE)
      $error("searcher: snapshot started during replay");
    if (alive && rp_state == R_PREP && (cap_active || cap_start))
      $error("searcher: replay started during a capture");
  end
`endif

endmodule
