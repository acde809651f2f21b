// ADC capture, sample counter, AGC and requantizer of the four bands.
// A power-on-only divider of clk_core sets the sample phase, the ADC encode
// clocks and REF_OUT, so a clk_core reset can never move one against another.
// All ADC bits are taken in I/O registers on one clk_core edge, tagged with the
// count of their encode edge and requantized to the 4-bit sample word. Every
// 40,000 samples a sequential engine turns each band's statistics into a new
// VGA gain word and a band statistic for the quality monitor.
module capture_top
  import gnss_pkg::*;
#(
  // assumed ADC pipeline latency, encode cycles
  parameter int ADC_LATENCY = 5
) (
  input  logic         clk_core,
  input  logic         por_core_n,
  input  logic         rst_core_n,
  input  logic         clk_mem,
  input  logic         por_mem_n,
  input  logic         rst_mem_n,

  // ADC and front-end pins
  input  logic [31:0]  adc_data,
  input  logic [3:0]   adc_otr,
  output logic [3:0]   adc_enc,
  output logic [1:0]   adc_mode,
  output logic [3:0]   vga_sd,
  output logic         vga_en,
  input  logic         pps_in,
  output logic         ref_out,

  // sample tree root
  output logic         sample_en,
  output logic [15:0]  sample_word,
  output logic [15:0]  sample_tag,
  output logic [47:0]  rec_tag,
  output logic [47:0]  count_now,
  output logic         core_reset_done,

  // band statistics
  output logic         band_stat_valid,
  output logic [1:0]   band_stat_band,
  output logic [47:0]  band_stat_tag,
  output logic [15:0]  band_stat_gain,
  output logic [15:0]  band_stat_mag,
  output logic [15:0]  band_stat_clip,
  output logic         band_stat_agc_limit,

  // reference monitor, clk_mem side
  input  logic         mem_sel_tcxo,
  input  logic [31:0]  mem_delta,
  input  logic         mem_delta_valid,
  input  logic         mem_fail_detect,
  input  logic [3:0]   mem_fail_signs,
  input  logic [22:0]  mem_fail_lookback,

  // switch stamp and reference state, clk_core side
  output logic         sw_valid,
  output logic [47:0]  sw_tag,
  output logic         sw_to_tcxo,
  output logic [31:0]  delta,
  output logic         delta_valid,
  output logic         fail_detect,
  output logic [3:0]   fail_signs,
  output logic [22:0]  fail_lookback,
  output logic         pps_toggle,

  // core register bus
  input  logic         creg_req,
  input  logic         creg_we,
  input  logic [15:0]  creg_addr,
  input  logic [31:0]  creg_wdata,
  output logic [31:0]  creg_rdata
);

  localparam int          INTERVAL     = 40000;
  localparam int          GAIN_APPLY   = 512;
  localparam logic [47:0] TAG_LAG      = 48'(ADC_LATENCY + 1);
  localparam logic [13:0] MAG_FACTOR   = 14'd13422;

  // core activity, released one cycle after rst_core_n
  logic core_active;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_active <= 1'b0;
    else             core_active <= 1'b1;

  // divider, power-on only
  logic [2:0] divider;
  logic       step;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) divider <= 3'd0;
    else             divider <= divider + 3'd1;

  assign step = ~divider[0];

  // encode clocks and REF_OUT in output registers
  // Each encode pin has a register of its own, which the synthesis script keeps
  // apart. One register for all four could not sit in any I/O cell.
  for (genvar i = 0; i < 4; i++) begin : g_encode
    (* syn_useioff *) logic enc_q;

    always_ff @(posedge clk_core or negedge por_core_n)
      if (!por_core_n) enc_q <= 1'b0;
      else             enc_q <= divider[0];

    assign adc_enc[i] = enc_q;
  end

  (* syn_useioff *) logic ref_q;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) ref_q <= 1'b0;
    else             ref_q <= divider[2];

  assign ref_out = ref_q;

  // encode edge counter, power-on only
  // Starts at all ones, so the first encode edge after power-on has count 0.
  // encode_previous trails it by one for the PPS latch, which saves a subtractor.
  logic [47:0] encode_count, encode_previous;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      encode_count    <= '1;
      encode_previous <= 48'hFFFF_FFFF_FFFE;
    end else if (divider[0]) begin
      encode_count    <= encode_count + 48'd1;
      encode_previous <= encode_count;
    end

  // ADC input registers, every edge
  (* syn_useioff *) logic [31:0] adc_q;
  (* syn_useioff *) logic [3:0]  otr_q;

  always_ff @(posedge clk_core) begin
    adc_q <= adc_data;
    otr_q <= adc_otr;
  end

  // stage 1: take the captured word on the step edge
  logic [31:0] raw1;
  logic [3:0]  otr1;
  logic [47:0] tag1;
  logic        live1;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      raw1  <= '0;
      otr1  <= '0;
      tag1  <= '0;
      live1 <= 1'b0;
    end else if (step) begin
      raw1  <= adc_q;
      otr1  <= otr_q;
      tag1  <= encode_count - TAG_LAG;
      if (encode_count[7:0] == TAG_LAG[7:0]) live1 <= 1'b1;
    end

  // stage 2: odd levels, magnitudes and clip flags
  logic [8:0]  level2 [NUM_BANDS];
  logic [7:0]  mag2   [NUM_BANDS];
  logic [3:0]  clip2;
  logic [47:0] tag2;
  logic        live2;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        level2[b] <= '0;
        mag2[b]   <= '0;
      end
      clip2 <= '0;
      tag2  <= '0;
      live2 <= 1'b0;
    end else if (step) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        level2[b] <= {~raw1[8*b+7], raw1[8*b +: 7], 1'b1};
        mag2[b]   <= raw1[8*b+7] ? {raw1[8*b +: 7], 1'b1} : {~raw1[8*b +: 7], 1'b1};
        clip2[b]  <= otr1[b] | (raw1[8*b +: 8] == 8'h00) | (raw1[8*b +: 8] == 8'hFF);
      end
      tag2  <= tag1;
      live2 <= live1;
    end

  // host registers
  logic [15:0] setpoint   [NUM_BANDS];
  logic [15:0] gain_min   [NUM_BANDS];
  logic [15:0] gain_max   [NUM_BANDS];
  logic [11:0] req_scale  [NUM_BANDS];
  logic [3:0]  agc_shift  [NUM_BANDS];
  logic [3:0]  agc_on;
  logic        vga_enable;
  logic [1:0]  mode_bits;

  wire reg_hit   = creg_req && (creg_addr[15:8] == 8'h40);
  wire reg_write = reg_hit && creg_we;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        setpoint[b]  <= 16'd4864;
        gain_min[b]  <= 16'd4096;
        gain_max[b]  <= 16'd28672;
        req_scale[b] <= 12'd512;
        agc_shift[b] <= 4'd2;
      end
      agc_on     <= 4'hF;
      vga_enable <= 1'b1;
      mode_bits  <= 2'b00;
    end else if (reg_write) begin
      if (creg_addr[7:0] == 8'h00) begin
        vga_enable <= creg_wdata[0];
        mode_bits  <= creg_wdata[5:4];
        agc_on     <= creg_wdata[11:8];
      end
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (creg_addr[7:0] == 8'(8'h10 + 4*b)) setpoint[b] <= creg_wdata[15:0];
        if (creg_addr[7:0] == 8'(8'h11 + 4*b)) begin
          gain_min[b] <= creg_wdata[15:0];
          gain_max[b] <= creg_wdata[31:16];
        end
        if (creg_addr[7:0] == 8'(8'h13 + 4*b)) begin
          req_scale[b] <= creg_wdata[11:0];
          agc_shift[b] <= creg_wdata[19:16];
        end
      end
    end

  // stage 3: scale products
  logic signed [21:0] product3 [NUM_BANDS];
  logic [47:0]        tag3;
  logic               live3;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      for (int b = 0; b < NUM_BANDS; b++) product3[b] <= '0;
      tag3  <= '0;
      live3 <= 1'b0;
    end else if (step) begin
      for (int b = 0; b < NUM_BANDS; b++)
        product3[b] <= $signed(level2[b]) * $signed({1'b0, req_scale[b]});
      tag3  <= tag2;
      live3 <= live2;
    end

  // stage 4: saturating 4-bit codes, out to the tree
  logic [15:0] word4;
  logic [47:0] tag4;
  logic        live4;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_code
    assign word4[4*b +: 4] = (product3[b] >= 22'sd65536)  ? 4'b0111 :
                             (product3[b] < -22'sd65536)  ? 4'b1000 : product3[b][16:13];
  end

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      sample_word <= '0;
      tag4        <= '0;
      live4       <= 1'b0;
      sample_en   <= 1'b0;
    end else begin
      if (step) begin
        sample_word <= word4;
        tag4        <= tag3;
        live4       <= live3;
      end
      sample_en <= step & live3;
    end

  assign sample_tag = tag4[15:0];
  assign rec_tag    = tag4;
  assign count_now  = tag4;

  // first sample enable after a clk_core reset
  logic reset_pending;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)                   reset_pending <= 1'b1;
    else if (sample_en && core_active) reset_pending <= 1'b0;

  assign core_reset_done = reset_pending & sample_en & core_active;

  // interval position, power-on only, 0 at every tag that is a multiple of 40,000
  // The flags are set one sample ahead, so no position compare sits in front
  // of the interval sums.
  logic [15:0] position;
  logic        at_first, at_last, at_apply;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      position <= '0;
      at_first <= 1'b1;
      at_last  <= 1'b0;
      at_apply <= 1'b0;
    end else if (step && live2) begin
      position <= at_last ? '0 : position + 16'd1;
      at_first <= at_last;
      at_last  <= (position == 16'(INTERVAL - 2));
      at_apply <= (position == 16'(GAIN_APPLY - 1));
    end

  wire interval_first = step && live2 && at_first;
  wire gain_apply     = step && live2 && at_apply;

  // interval sums
  // The sums are cleared on the idle cycle before each interval's first
  // sample, where the engine takes the finished ones. The clear maps onto the
  // flip-flops' own set/reset input, so it costs no LUT in front of the adders.
  // The sums need no domain reset, because only an interval that began after
  // the reset (interval_clean) makes a statistic.
  logic [23:0] mag_sum   [NUM_BANDS];
  logic [15:0] clip_sum  [NUM_BANDS];
  logic [47:0] interval_tag;
  logic        interval_clean;
  wire         interval_restart = !step && at_first;

  always_ff @(posedge clk_core)
    if (interval_restart) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        mag_sum[b]  <= '0;
        clip_sum[b] <= '0;
      end
    end else if (step && live2) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        mag_sum[b]  <= mag_sum[b] + 24'(mag2[b]);
        clip_sum[b] <= clip_sum[b] + 16'(clip2[b]);
      end
    end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      interval_tag   <= '0;
      interval_clean <= 1'b0;
    end else if (step && live2) begin
      if (interval_first) begin
        interval_tag   <= tag2;
        interval_clean <= 1'b1;
      end
    end

  // band statistics engine
  // One band at a time: a 14-step shift-add product for the mean magnitude
  // (the sum times one factor bit, then halved, so the low bits drop out), then
  // the gain update in six registered steps. The pass over four bands takes
  // 80 cycles, far inside the 512 samples before the new words are applied.
  typedef enum logic [2:0] {
    ENGINE_IDLE, ENGINE_MULTIPLY, ENGINE_ERROR, ENGINE_SHIFT,
    ENGINE_ADD, ENGINE_CLAMP_LOW, ENGINE_CLAMP_HIGH, ENGINE_EMIT
  } engine_state_t;

  engine_state_t      engine_state;
  logic [1:0]         engine_band;
  logic [3:0]         engine_bit;
  logic [24:0]        mag_product;
  logic [23:0]        done_mag   [NUM_BANDS];
  logic [15:0]        done_clip  [NUM_BANDS];
  logic [47:0]        done_tag;
  logic [15:0]        gain_active  [NUM_BANDS];
  logic [15:0]        gain_pending [NUM_BANDS];
  logic [3:0]         pending;
  logic [15:0]        work_mag;
  logic signed [16:0] work_error;
  logic signed [18:0] work_sum;
  logic [15:0]        work_gain;
  logic               at_min, at_max;

  wire [15:0] mean_mag   = mag_product[23:8];
  wire [23:0] band_sum   = done_mag[engine_band];
  wire [15:0] band_min   = gain_min[engine_band];
  wire [15:0] band_max   = gain_max[engine_band];
  wire        band_on    = agc_on[engine_band];
  wire        gain_write = reg_write && (creg_addr[7:4] == 4'h1) && (creg_addr[1:0] == 2'd2);

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      engine_state <= ENGINE_IDLE;
      engine_band  <= '0;
      engine_bit   <= '0;
      mag_product  <= '0;
      done_tag     <= '0;
      pending      <= '0;
      work_mag     <= '0;
      work_error   <= '0;
      work_sum     <= '0;
      work_gain    <= '0;
      at_min       <= 1'b0;
      at_max       <= 1'b0;
      for (int b = 0; b < NUM_BANDS; b++) begin
        done_mag[b]     <= '0;
        done_clip[b]    <= '0;
        gain_active[b]  <= 16'd16384;
        gain_pending[b] <= 16'd16384;
      end
      band_stat_valid     <= 1'b0;
      band_stat_band      <= '0;
      band_stat_tag       <= '0;
      band_stat_gain      <= '0;
      band_stat_mag       <= '0;
      band_stat_clip      <= '0;
      band_stat_agc_limit <= 1'b0;
    end else begin
      band_stat_valid <= 1'b0;

      // apply pending words
      if (gain_apply)
        for (int b = 0; b < NUM_BANDS; b++)
          if (pending[b]) begin
            gain_active[b] <= gain_pending[b];
            pending[b]     <= 1'b0;
          end

      // host load of a gain word cancels a pending one
      for (int b = 0; b < NUM_BANDS; b++)
        if (gain_write && creg_addr[3:2] == 2'(b)) begin
          gain_active[b] <= creg_wdata[15:0];
          pending[b]     <= 1'b0;
        end

      case (engine_state)
        ENGINE_IDLE:
          if (interval_restart && interval_clean) begin
            for (int b = 0; b < NUM_BANDS; b++) begin
              done_mag[b]  <= mag_sum[b];
              done_clip[b] <= clip_sum[b];
            end
            // This is one cycle after the last sample. Bit 0 of the factor is
            // zero, so band 0 starts at bit 1 and keeps the old pass timing.
            done_tag     <= interval_tag;
            engine_band  <= 2'd0;
            engine_bit   <= 4'd1;
            mag_product  <= '0;
            engine_state <= ENGINE_MULTIPLY;
          end

        ENGINE_MULTIPLY: begin
          if (MAG_FACTOR[engine_bit]) mag_product <= (mag_product + 25'(band_sum)) >> 1;
          else                        mag_product <= mag_product >> 1;
          engine_bit   <= engine_bit + 4'd1;
          if (engine_bit == 4'd13) engine_state <= ENGINE_ERROR;
        end

        ENGINE_ERROR: begin
          work_mag     <= mean_mag;
          work_error   <= $signed({1'b0, setpoint[engine_band]}) - $signed({1'b0, mean_mag});
          engine_state <= ENGINE_SHIFT;
        end

        ENGINE_SHIFT: begin
          work_error   <= work_error >>> agc_shift[engine_band];
          engine_state <= ENGINE_ADD;
        end

        ENGINE_ADD: begin
          work_sum     <= $signed({3'b000, gain_active[engine_band]}) + 19'(work_error);
          engine_state <= ENGINE_CLAMP_LOW;
        end

        ENGINE_CLAMP_LOW: begin
          // The limit flag comes from the clamp compares, with a clamp to a
          // value equal to the limit, so G' at a limit needs no compare of its own.
          at_min <= (work_sum <= $signed({3'b000, band_min}));
          if (work_sum <= $signed({3'b000, band_min})) work_sum <= $signed({3'b000, band_min});
          engine_state <= ENGINE_CLAMP_HIGH;
        end

        ENGINE_CLAMP_HIGH: begin
          at_max <= (work_sum >= $signed({3'b000, band_max}));
          if (!band_on)                                 work_gain <= gain_active[engine_band];
          else if (work_sum >= $signed({3'b000, band_max})) work_gain <= band_max;
          else                                          work_gain <= work_sum[15:0];
          engine_state <= ENGINE_EMIT;
        end

        ENGINE_EMIT: begin
          gain_pending[engine_band] <= work_gain;
          pending[engine_band]      <= band_on;

          band_stat_valid     <= 1'b1;
          band_stat_band      <= engine_band;
          band_stat_tag       <= done_tag;
          band_stat_gain      <= work_gain;
          band_stat_mag       <= work_mag;
          band_stat_clip      <= done_clip[engine_band];
          band_stat_agc_limit <= band_on && (at_min || at_max);

          if (engine_band == 2'd3) engine_state <= ENGINE_IDLE;
          else begin
            engine_band  <= engine_band + 2'd1;
            engine_bit   <= '0;
            mag_product  <= '0;
            engine_state <= ENGINE_MULTIPLY;
          end
        end

        default: engine_state <= ENGINE_IDLE;
      endcase
    end

  // first-order sigma-delta per band
  logic [15:0] sd_accumulator [NUM_BANDS];
  logic [3:0]  sd_bit;
  (* syn_useioff *) logic [3:0] vga_q;
  (* syn_useioff *) logic       vga_en_q;
  (* syn_useioff *) logic [1:0] mode_q;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      for (int b = 0; b < NUM_BANDS; b++) sd_accumulator[b] <= '0;
      sd_bit <= '0;
    end else if (step) begin
      for (int b = 0; b < NUM_BANDS; b++)
        {sd_bit[b], sd_accumulator[b]} <= {1'b0, sd_accumulator[b]} + {1'b0, gain_active[b]};
    end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      vga_q    <= '0;
      vga_en_q <= 1'b1;
      mode_q   <= '0;
    end else begin
      vga_q    <= sd_bit;
      vga_en_q <= vga_enable;
      mode_q   <= mode_bits;
    end

  assign vga_sd   = vga_q;
  assign vga_en   = vga_en_q;
  assign adc_mode = mode_q;

  // PPS synchronizer and latch
  // The first flop sits in the I/O register, so the synchronizer starts at the
  // ball. A rising edge taken by the pad register on edge j is latched on edge
  // j+2 with the count of the last encode edge launched before edge j.
  (* syn_useioff *) logic pps_pad_q;
  logic [1:0]  pps_sync;
  logic [47:0] pps_tag;
  logic        pps_seen;
  logic [31:0] pps_edges;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n) begin
      pps_pad_q <= 1'b0;
      pps_sync  <= '0;
    end else begin
      pps_pad_q <= pps_in;
      pps_sync  <= {pps_sync[0], pps_pad_q};
    end

  wire pps_rise = pps_sync[0] & ~pps_sync[1];

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      pps_tag    <= '0;
      pps_seen   <= 1'b0;
      pps_edges  <= '0;
      pps_toggle <= 1'b0;
    end else if (pps_rise) begin
      pps_tag    <= encode_previous;
      pps_seen   <= 1'b1;
      pps_edges  <= pps_edges + 32'd1;
      pps_toggle <= ~pps_toggle;
    end

  // reference state from clk_mem
  logic        core_sel_tcxo;
  logic        core_fail;
  logic [3:0]  core_fail_signs;
  logic [22:0] core_fail_lookback;

  capture_crossing crossing (
    .clk_mem            (clk_mem),
    .por_mem_n          (por_mem_n),
    .rst_mem_n          (rst_mem_n),
    .clk_core           (clk_core),
    .por_core_n         (por_core_n),
    .mem_sel_tcxo       (mem_sel_tcxo),
    .mem_delta          (mem_delta),
    .mem_delta_valid    (mem_delta_valid),
    .mem_fail_detect    (mem_fail_detect),
    .mem_fail_signs     (mem_fail_signs),
    .mem_fail_lookback  (mem_fail_lookback),
    .core_sel_tcxo      (core_sel_tcxo),
    .core_delta         (delta),
    .core_delta_valid   (delta_valid),
    .core_fail          (core_fail),
    .core_fail_signs    (core_fail_signs),
    .core_fail_lookback (core_fail_lookback)
  );

  // switch stamp
  // The previous select is power-on only, so a switch during a clk_core reset
  // is stamped on the first cycle after it.
  logic        sel_previous;
  logic [31:0] switch_count;
  logic [31:0] fail_count;

  always_ff @(posedge clk_core or negedge por_core_n)
    if (!por_core_n)     sel_previous <= 1'b1;
    else if (core_active) sel_previous <= core_sel_tcxo;

  wire switch_seen = core_active && (core_sel_tcxo != sel_previous);

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      sw_valid     <= 1'b0;
      sw_tag       <= '0;
      switch_count <= '0;
      fail_detect  <= 1'b0;
      fail_signs   <= '0;
      fail_lookback <= '0;
      fail_count   <= '0;
    end else begin
      sw_valid    <= switch_seen;
      fail_detect <= core_fail;
      if (switch_seen) begin
        sw_tag       <= encode_count;
        switch_count <= switch_count + 32'd1;
      end
      if (core_fail) begin
        fail_signs    <= core_fail_signs;
        fail_lookback <= core_fail_lookback;
        fail_count <= fail_count + 32'd1;
      end
    end

  assign sw_to_tcxo = sel_previous;

  // register reads
  // The band settings that only the host writes are read back through a
  // distributed RAM copy, which takes most of them out of the read
  // multiplexer. The copy has no reset, so a word reads its reset value until
  // it is first written after a reset.
  logic [15:0] count_high;
  logic [31:0] read_word [32];
  logic [31:0] read_value;
  logic [31:0] setting_copy [16];
  logic [15:0] setting_written;
  logic [31:0] setting_value;
  wire  [3:0]  setting_index = creg_addr[3:0];
  wire         setting_word  = (creg_addr[7:4] == 4'h1) && (creg_addr[1:0] != 2'd2);

  always_ff @(posedge clk_core)
    if (reg_write && setting_word) setting_copy[setting_index] <= creg_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)                  setting_written <= '0;
    else if (reg_write && setting_word) setting_written[setting_index] <= 1'b1;

  // reset values and the bits each word keeps
  always_comb begin
    setting_value = setting_copy[setting_index];
    case (setting_index[1:0])
      2'd0:    setting_value = setting_written[setting_index] ? {16'd0, setting_value[15:0]} : 32'd4864;
      2'd1:    setting_value = setting_written[setting_index] ? setting_value : 32'h7000_1000;
      default: setting_value = setting_written[setting_index]
                               ? {12'd0, setting_value[19:16], 4'd0, setting_value[11:0]} : 32'h0002_0200;
    endcase
  end

  always_comb begin
    for (int w = 0; w < 32; w++) read_word[w] = '0;
    read_word[0]  = {20'd0, agc_on, 2'b00, mode_bits, 3'b000, vga_enable};
    read_word[1]  = {29'd0, delta_valid, sw_to_tcxo, live4};
    read_word[2]  = count_now[31:0];
    read_word[3]  = {16'd0, count_high};
    read_word[4]  = pps_tag[31:0];
    read_word[5]  = {pps_seen, 15'd0, pps_tag[47:32]};
    read_word[6]  = pps_edges;
    read_word[7]  = sw_tag[31:0];
    read_word[8]  = {sw_to_tcxo, 15'd0, sw_tag[47:32]};
    read_word[9]  = switch_count;
    read_word[10] = delta;
    read_word[11] = {fail_count[27:0], fail_signs};
    for (int b = 0; b < NUM_BANDS; b++) read_word[18 + 4*b] = {15'd0, pending[b], gain_active[b]};
    read_value = setting_word ? setting_value : 32'd0;
    for (int w = 0; w < 32; w++)
      read_value = read_value | (read_word[w] & {32{creg_addr[7:0] == 8'(w)}});
  end

  // The read data clears itself on the first clock of a reset, when the hub
  // sends no request, so the clear needs no logic in front of the register.
  always_ff @(posedge clk_core)
    creg_rdata <= (reg_hit && !creg_we) ? read_value : 32'd0;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      count_high <= '0;
    end else begin
      if (reg_hit && !creg_we && creg_addr[7:0] == 8'h02) count_high <= count_now[47:32];
    end

endmodule
