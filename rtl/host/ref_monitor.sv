// Reference monitor: watches REF_IN and PLL_R from clk_mem, which runs from the
// TCXO, and owns the DCSC select. Every 16,384 REF_IN edges (a tick) the
// interval, timed to half a clk_mem cycle, goes into a ring of 1,024 ticks whose
// last 64 and last 1,024 entries are summed as a short and a long window. The
// long window gives δ, the short one is checked against a band around a slowly
// following centre, and any of the four signs selects the TCXO at once.
module ref_monitor (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        por_n,

  input  logic        ref_in,
  input  logic        pll_r_lock,

  output logic        dcsc_sel_tcxo,
  output logic [31:0] delta,
  output logic        delta_valid,
  output logic        fail_detect,
  output logic [3:0]  fail_signs,
  output logic [22:0] fail_lookback,
  output logic        switch_back_en,
  output logic        ref_qualified,

  input  logic        mreg_req,
  input  logic        mreg_we,
  input  logic [15:0] mreg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] mreg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] mreg_rdata
);

  // edges and windows
  localparam logic [7:0]  GAP_LIMIT        = 8'd30;        // three reference periods
  localparam logic [7:0]  COUNT_LOW        = 8'd49;        // edges per 512 cycles
  localparam logic [7:0]  COUNT_HIGH       = 8'd54;
  localparam logic [2:0]  LOCK_FILTER      = 3'd4;
  // Intervals are kept less TICK_LOW, so the ring is 18 bits wide and the sums
  // are offset by 64 or 1,024 times TICK_LOW against their nominal values.
  localparam logic [18:0] TICK_LOW         = 19'd320_000;  // half cycles per tick
  localparam logic [18:0] TICK_HIGH        = 19'd335_000;
  localparam logic [23:0] LONG_NOMINAL     = 24'd7_864_320;  // 335,544,320 less 1,024 x TICK_LOW
  localparam logic [19:0] SHORT_NOMINAL    = 20'd491_520;    // 20,971,520 less 64 x TICK_LOW

  // bands in units of 2^-40, the short one in sixteenths of a half cycle
  localparam logic [25:0] SHORT_BAND       = 26'd84;         // 0.25 ppm of 20,971,520
  localparam logic [31:0] WIDE_BAND        = 32'd5_497_558;  // 5 ppm
  localparam logic [31:0] QUALIFY_RANGE    = 32'd3_298_535;  // 3 ppm
  localparam logic [31:0] CENTRE_SLEW      = 32'd360;        // per tick, 0.2 ppm/s
  localparam logic [6:0]  AGREE_TICKS      = 7'd64;

  // lookback in samples
  localparam logic [22:0] LOOKBACK_EDGE    = 23'd420;
  localparam logic [22:0] LOOKBACK_BAND    = 23'd4_260_000;

  // ---------------------------------------------------------------- power-on state

  logic por_sync_n;
  logic [1:0] por_chain;

  always_ff @(posedge clk_mem or negedge por_n)
    if (!por_n) por_chain <= 2'b00;
    else        por_chain <= {por_chain[0], 1'b1};

  assign por_sync_n = por_chain[1];

  // ---------------------------------------------------------------- sampling

  // REF_IN is sampled on both edges of clk_mem. The falling-edge pair reaches
  // the rising-edge logic through a half-cycle path.
  logic fall_meta, fall_sync;
  logic rise_meta, rise_sync, rise_last, fall_aligned;

  always_ff @(negedge clk_mem) begin
    fall_meta <= ref_in;
    fall_sync <= fall_meta;
  end

  always_ff @(posedge clk_mem) begin
    rise_meta    <= ref_in;
    rise_sync    <= rise_meta;
    rise_last    <= rise_sync;
    fall_aligned <= fall_sync;
  end

  logic [1:0] lock_sync;

  always_ff @(posedge clk_mem) lock_sync <= {lock_sync[0], pll_r_lock};

  logic edge_seen;

  assign edge_seen = rise_sync & ~rise_last;

  // tick length
  // The tick length in half cycles is twice the cycles between the two tick
  // edges, corrected by the falling-edge samples at both ends. The cycle count
  // runs offset by TICK_LOW / 2, so the interval less TICK_LOW comes out of one
  // small adder. A tick without any sign has edges less than 30 cycles apart,
  // so the count stays below 2^19 and never wraps.
  logic signed [20:0] tick_cycles;
  logic               tick_fall;
  logic signed [21:0] tick_excess;
  logic               tick_plausible;

  assign tick_excess    = {tick_cycles, 1'b0} + 22'(signed'({1'b0, tick_fall})) - 22'(signed'({1'b0, fall_aligned}));
  // a reference a few percent off keeps its edge count but not its tick length
  assign tick_plausible = tick_excess[21:14] == 8'd0 && tick_excess[13:0] <= 14'(TICK_HIGH - TICK_LOW);

  // ---------------------------------------------------------------- edge and lock signs

  logic [7:0]  gap;
  logic [8:0]  window_clock;
  logic [7:0]  window_edges, last_window_edges;
  logic [2:0]  unlocked;
  logic        count_bad;
  logic [3:0]  signs_now;
  logic        dirty;
  logic        last_band_fail;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      gap               <= 8'd0;
      window_clock      <= 9'd0;
      window_edges      <= 8'd0;
      last_window_edges <= 8'd0;
      count_bad         <= 1'b0;
      unlocked          <= 3'd0;
    end else begin
      if (edge_seen)            gap <= 8'd0;
      else if (gap != 8'hFF)    gap <= gap + 1'b1;

      window_clock <= window_clock + 1'b1;
      if (window_clock == 9'd511) begin
        last_window_edges <= window_edges + {7'd0, edge_seen};
        count_bad    <= (window_edges + {7'd0, edge_seen}) < COUNT_LOW ||
                        (window_edges + {7'd0, edge_seen}) > COUNT_HIGH;
        window_edges <= 8'd0;
      end else if (edge_seen && window_edges != 8'hFF) begin
        window_edges <= window_edges + 1'b1;
      end

      if (lock_sync[1])              unlocked <= 3'd0;
      else if (unlocked != 3'd7)     unlocked <= unlocked + 1'b1;
    end

  assign signs_now[0] = (gap >= GAP_LIMIT);
  assign signs_now[1] = count_bad;
  assign signs_now[2] = (unlocked >= LOCK_FILTER);
  assign signs_now[3] = last_band_fail;
  assign dirty        = |signs_now[2:0];

  // ---------------------------------------------------------------- ticks

  typedef enum logic [2:0] {
    TICK_IDLE, TICK_READ_LONG, TICK_READ_SHORT, TICK_UPDATE, TICK_DIVIDE, TICK_COMPARE, TICK_CHECK
  } tick_state_t;

  tick_state_t tick_state;
  logic [13:0] edge_count;
  logic        armed, dirty_since_tick;
  logic [17:0] interval;
  logic [9:0]  ring_index;
  logic [11:0] clean_ticks;
  logic [23:0] long_sum;
  logic [19:0] short_sum;
  logic [17:0] ring_mem [1024];
  logic [9:0]  ring_addr;
  logic [17:0] ring_q, old_long;
  logic        ring_we;
  logic        tick_valid, tick_wild;
  logic [5:0]  tick_phase;
  logic [31:0] delta_now;
  logic        long_full, short_full;
  logic [6:0]  agree;

  logic tick_start;

  assign tick_start = tick_state == TICK_IDLE && edge_seen && edge_count == 14'h3FFF;

  // The first tick after a reset is never used, so the cycle count needs no
  // reset, and its restart goes into the flip-flops' own reset inputs.
  always_ff @(posedge clk_mem)
    if (tick_start) begin
      tick_cycles <= 21'sd1 - 21'(TICK_LOW / 2);
      tick_fall   <= fall_aligned;
    end else begin
      tick_cycles <= tick_cycles + 21'sd1;
    end

  assign long_full  = (clean_ticks >= 12'd1024);
  assign short_full = (clean_ticks >= 12'd64);

  always_ff @(posedge clk_mem) begin
    if (ring_we) ring_mem[ring_addr] <= interval;
    ring_q <= ring_mem[ring_addr];
  end

  always_comb begin
    ring_addr = ring_index;
    if (tick_state == TICK_READ_SHORT) ring_addr = ring_index - 10'd64;
  end

  assign ring_we = (tick_state == TICK_UPDATE) && tick_valid;

  // δ from the long window
  // δ × 2^40 = d × 2^14 / 5 with d = LONG_NOMINAL - long_sum, rounded toward
  // zero, formed by a restoring division by five, one dividend bit per cycle
  // over 44 cycles. A negative d is divided as d × 2^14 + 4 + 5 × 2^38, whose
  // quotient is δ + 2^38, so the low 32 quotient bits are δ itself and no
  // magnitude or negation is needed. For a negative d that dividend is d[23:0]
  // with bits 40 and 2 set, and |d| < 2^24 keeps every quotient below 2^38.
  logic [29:0] divide_shift;
  logic [37:0] quotient;
  logic [2:0]  remainder;
  logic [5:0]  divide_count;
  logic        divide_negative, divide_bit, quotient_over;
  logic [24:0] long_difference;
  logic [3:0]  remainder_next;

  assign long_difference = {1'b0, LONG_NOMINAL} - {1'b0, long_sum};
  assign divide_bit      = divide_shift[29] | (divide_negative && divide_count == 6'd42);
  assign remainder_next  = {remainder, divide_bit};

  // |δ| must stay below 2^31, so bits 37:31 are all zero, or all one with
  // a nonzero rest for a negative d.
  assign quotient_over   = divide_negative ? (quotient[37:31] != 7'h7F || quotient[30:0] == 31'd0)
                                           : (quotient[37:31] != 7'h00);

  // short window against a centre
  logic signed [31:0] centre, qualified_value;
  logic signed [19:0] check_centre;
  logic signed [25:0] short_deviation;
  logic signed [20:0] short_difference;
  logic signed [20:0] centre_scaled;
  logic        short_ok;
  logic        short_ok_q, wide_ok_q, range_ok_q, slew_up_q, slew_down_q;
  logic [1:0]  compare_step;
  logic signed [31:0] compare_base;
  logic signed [32:0] compare_difference;
  logic [31:0] compare_bound;
  logic        compare_above, compare_below;

  assign check_centre     = ref_qualified ? centre[31:12] : $signed(delta_now[31:12]);

  // Long-window δ against the qualified value, zero and the centre, one per
  // cycle through one subtractor.
  always_comb
    case (compare_step)
      2'd0:    begin compare_base = qualified_value; compare_bound = WIDE_BAND;     end
      2'd1:    begin compare_base = 32'sd0;          compare_bound = QUALIFY_RANGE; end
      default: begin compare_base = centre;          compare_bound = CENTRE_SLEW;   end
    endcase

  // Each bound is checked through the sign of one sum, so no bound is negated.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] above_sum, below_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign compare_difference = $signed({delta_now[31], delta_now}) - $signed({compare_base[31], compare_base});
  assign above_sum          = $signed({2'b00, compare_bound}) - $signed({compare_difference[32], compare_difference});
  assign below_sum          = $signed({compare_difference[32], compare_difference}) + $signed({2'b00, compare_bound});
  assign compare_above      = above_sum[33];
  assign compare_below      = below_sum[33];

  // The centre in sixteenths of a half cycle of the short window is
  // 20,971,520 × 16 × centre × 2^-40 = centre × 20 × 2^-16, formed as two
  // shifts. Their rounding is below 0.006 ppm.
  assign short_difference = $signed({1'b0, SHORT_NOMINAL + 20'd5}) - $signed({1'b0, short_sum});
  assign centre_scaled    = $signed({check_centre[19], check_centre}) +
                            $signed({{3{check_centre[19]}}, check_centre[19:2]});

  // The half width of the band (84 = 5 × 16 + 4) is added on the way, so the
  // band is one unsigned range from 0 to 168.
  assign short_deviation  = $signed({short_difference, 4'd4}) - $signed({{5{centre_scaled[20]}}, centre_scaled});
  assign short_ok         = short_deviation[25:8] == 18'd0 && short_deviation[7:0] <= 8'(2 * SHORT_BAND);

  // publication of the last good δ
  logic signed [31:0] history_recent, history_older, publish_value;
  logic [1:0]  history_count;
  logic        publish_armed;

  // tick decisions
  logic tick_check, band_fail, wild_fail, switch_back, qualify_now;
  logic        fail_now, publish_now;
  logic [3:0]  fail_now_signs, last_fail_signs;
  logic [15:0] fail_count;

  logic long_check;

  assign tick_check  = (tick_state == TICK_CHECK) && tick_valid;
  assign long_check  = tick_check && long_full;
  assign band_fail   = tick_check && ref_qualified && !dirty && (!short_ok_q || (long_full && !wide_ok_q));
  assign wild_fail   = (tick_state == TICK_UPDATE) && tick_wild && !dirty;
  assign qualify_now = long_check && !ref_qualified && !dirty && short_ok_q && range_ok_q &&
                       (agree == AGREE_TICKS - 7'd1);
  assign switch_back = long_check && ref_qualified && !dirty && short_ok_q && wide_ok_q &&
                       switch_back_en && dcsc_sel_tcxo && (tick_phase == 6'd32);

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      tick_state       <= TICK_IDLE;
      edge_count       <= 14'd0;
      armed            <= 1'b0;
      dirty_since_tick <= 1'b1;
      interval         <= 18'd0;
      tick_valid       <= 1'b0;
      tick_wild        <= 1'b0;
      ring_index       <= 10'd0;
      old_long         <= 18'd0;
      tick_phase       <= 6'd0;
      divide_shift     <= 30'd0;
      quotient         <= 38'd0;
      remainder        <= 3'd0;
      divide_count     <= 6'd0;
      divide_negative  <= 1'b0;
      delta_now        <= 32'd0;
      short_ok_q       <= 1'b0;
      wide_ok_q        <= 1'b0;
      range_ok_q       <= 1'b0;
      slew_up_q        <= 1'b0;
      slew_down_q      <= 1'b0;
      compare_step     <= 2'd0;
      history_recent   <= 32'sd0;
      history_older    <= 32'sd0;
      history_count    <= 2'd0;
      publish_value    <= 32'sd0;
      publish_armed    <= 1'b0;
    end else begin
      // A failure of any kind also restarts the windows, so the next
      // qualification sees none of the failed reference.
      if (dirty || fail_now) dirty_since_tick <= 1'b1;

      if (edge_seen) edge_count <= edge_count + 1'b1;

      case (tick_state)
        TICK_IDLE:
          if (tick_start) begin
            interval   <= tick_excess[17:0];
            tick_valid <= armed && !dirty_since_tick && !dirty && tick_plausible;
            tick_wild  <= armed && !dirty_since_tick && !dirty && !tick_plausible;
            tick_state <= TICK_READ_LONG;
          end

        TICK_READ_LONG: tick_state <= TICK_READ_SHORT;

        TICK_READ_SHORT: begin
          old_long   <= ring_q;
          tick_state <= TICK_UPDATE;
        end

        // ring_q now holds the interval 64 ticks back
        TICK_UPDATE: begin
          armed            <= 1'b1;
          dirty_since_tick <= 1'b0;
          if (!tick_valid) begin
            history_count <= 2'd0;
            publish_armed <= 1'b0;
            tick_state    <= TICK_IDLE;
          end else begin
            ring_index <= ring_index + 1'b1;
            tick_phase <= tick_phase + 1'b1;
            tick_state <= TICK_DIVIDE;
            divide_count <= 6'd0;
          end
        end

        // Without a full long window only the short window is checked.
        TICK_DIVIDE:
          if (!long_full && short_full) begin
            tick_state <= TICK_COMPARE;
          end else if (!long_full) begin
            tick_state <= TICK_IDLE;
          end else if (divide_count == 6'd0) begin
            divide_negative <= long_difference[24];
            divide_shift    <= {3'd0, long_difference[24], 2'd0, long_difference[23:0]};
            remainder       <= 3'd0;
            divide_count    <= 6'd1;
          end else if (divide_count <= 6'd44) begin
            divide_shift <= {divide_shift[28:0], 1'b0};
            if (remainder_next >= 4'd5) begin
              remainder <= 3'(remainder_next - 4'd5);
              quotient  <= {quotient[36:0], 1'b1};
            end else begin
              remainder <= remainder_next[2:0];
              quotient  <= {quotient[36:0], 1'b0};
            end
            divide_count <= divide_count + 1'b1;
          end else begin
            if (quotient_over) delta_now <= divide_negative ? 32'h8000_0001 : 32'h7FFF_FFFF;
            else               delta_now <= quotient[31:0];
            tick_state <= TICK_COMPARE;
          end

        // The comparisons get cycles of their own, so nothing wide reaches
        // the decisions that switch the clock.
        TICK_COMPARE: begin
          compare_step <= compare_step + 1'b1;
          case (compare_step)
            2'd0: begin
              short_ok_q <= short_ok;
              wide_ok_q  <= !compare_above && !compare_below;
            end
            2'd1: range_ok_q <= !compare_above && !compare_below;
            default: begin
              slew_up_q    <= compare_above;
              slew_down_q  <= compare_below;
              compare_step <= 2'd0;
              tick_state   <= TICK_CHECK;
            end
          endcase
        end

        TICK_CHECK: begin
          tick_state <= TICK_IDLE;

          // δ history, one entry every 64 ticks
          if (!long_full) begin
            history_count <= 2'd0;
            publish_armed <= 1'b0;
          end else if (tick_phase == 6'd0) begin
            history_older  <= history_recent;
            history_recent <= $signed(delta_now);
            if (history_count != 2'd3) history_count <= history_count + 1'b1;
            publish_value  <= history_older;
            publish_armed  <= (history_count >= 2'd2);
          end else if (tick_phase == 6'd6) begin
            publish_armed <= 1'b0;
          end
        end

        default: tick_state <= TICK_IDLE;
      endcase
    end

  // windows and the qualification run
  // They clear through the flip-flops' own synchronous reset inputs, with
  // rst_mem_n as one of the clear terms, so they read zero from the first
  // clock edge of a reset. rst_mem_n is released in step with clk_mem, so it
  // is an ordinary timed input here.
  logic window_restart, agree_step;

  assign window_restart = tick_state == TICK_UPDATE && !tick_valid;
  assign agree_step     = !ref_qualified && long_full && !dirty && short_ok_q && range_ok_q;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n || window_restart) begin
      clean_ticks <= 12'd0;
      long_sum    <= 24'd0;
      short_sum   <= 20'd0;
    end else if (tick_state == TICK_UPDATE) begin
      if (clean_ticks != 12'hFFF) clean_ticks <= clean_ticks + 1'b1;
      long_sum  <= long_sum + {6'd0, interval} - (long_full ? {6'd0, old_long} : 24'd0);
      short_sum <= short_sum + {2'd0, interval} - (short_full ? {2'd0, ring_q} : 20'd0);
    end

    if (!rst_mem_n || window_restart || (tick_state == TICK_CHECK && !agree_step)) agree <= 7'd0;
    else if (tick_state == TICK_CHECK)                                               agree <= agree + 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

  // ---------------------------------------------------------------- decisions


  assign fail_now       = (ref_qualified || !dcsc_sel_tcxo) && (dirty || band_fail || wild_fail);
  assign fail_now_signs = {band_fail | wild_fail, signs_now[2:0]};
  assign publish_now    = long_check && ref_qualified && !dirty && short_ok_q && wide_ok_q &&
                          publish_armed && tick_phase == 6'd6;

  // Select, δ, the enable and the band state keep their values through a
  // clk_mem reset. Only the power-on reset clears them.
  always_ff @(posedge clk_mem or negedge por_sync_n)
    if (!por_sync_n) begin
      dcsc_sel_tcxo   <= 1'b1;
      delta           <= 32'd0;
      delta_valid     <= 1'b0;
      switch_back_en  <= 1'b0;
      ref_qualified   <= 1'b0;
      centre          <= 32'sd0;
      qualified_value <= 32'sd0;
      fail_detect     <= 1'b0;
      fail_signs      <= 4'd0;
      fail_lookback   <= 23'd0;
      fail_count      <= 16'd0;
      last_fail_signs <= 4'd0;
    end else begin
      fail_detect <= 1'b0;

      if (mreg_req && mreg_we && mreg_addr == 16'h0200) switch_back_en <= mreg_wdata[0];

      if (fail_now) begin
        fail_detect     <= 1'b1;
        fail_signs      <= fail_now_signs;
        last_fail_signs <= fail_now_signs;
        fail_lookback   <= (band_fail || wild_fail) ? LOOKBACK_BAND : LOOKBACK_EDGE;
        if (fail_count != 16'hFFFF) fail_count <= fail_count + 1'b1;
        ref_qualified   <= 1'b0;
        dcsc_sel_tcxo   <= 1'b1;
        switch_back_en  <= 1'b0;
      end else if (qualify_now) begin
        ref_qualified   <= 1'b1;
        centre          <= $signed(delta_now);
        qualified_value <= $signed(delta_now);
        delta           <= delta_now;
        delta_valid     <= 1'b1;
      end else if (long_check && ref_qualified && !dirty) begin
        if (slew_up_q || slew_down_q) centre <= centre + (slew_up_q ? $signed(CENTRE_SLEW) : -$signed(CENTRE_SLEW));
        else                          centre <= $signed(delta_now);
        if (publish_now) delta <= publish_value;
        if (switch_back) begin
          dcsc_sel_tcxo   <= 1'b0;
          qualified_value <= centre;
        end
      end
    end

  // ---------------------------------------------------------------- registers

  logic [31:0] read_value;

  always_comb
    case (mreg_addr[7:0])
      8'h00:   read_value = {31'd0, switch_back_en};
      8'h01:   read_value = {fail_count, 4'd0, last_fail_signs, signs_now[3:0],
                             long_full, delta_valid, ref_qualified, dcsc_sel_tcxo};
      8'h02:   read_value = delta;
      8'h03:   read_value = delta_now;
      8'h04:   read_value = centre;
      8'h05:   read_value = qualified_value;
      8'h06:   read_value = {24'd0, last_window_edges};
      8'h07:   read_value = {9'd0, agree, 4'd0, clean_ticks};
      8'h08:   read_value = {12'd0, short_sum};
      8'h09:   read_value = {8'd0, long_sum};
      default: read_value = 32'd0;
    endcase

  // The read register clears through the flip-flop's own synchronous reset
  // input, which also takes rst_mem_n, so a unit held in reset drives zero
  // from the first clock edge on. rst_mem_n is released in step with clk_mem,
  // so it is an ordinary timed input here.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_mem)
    mreg_rdata <= (rst_mem_n && mreg_req && !mreg_we && mreg_addr[15:8] == 8'h02) ? read_value : 32'd0;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      last_band_fail <= 1'b0;
    end else begin
      if (tick_check)     last_band_fail <= ref_qualified && (!short_ok_q || (long_full && !wide_ok_q));
      else if (wild_fail) last_band_fail <= 1'b1;
    end

endmodule
