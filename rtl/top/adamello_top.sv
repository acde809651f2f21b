// Recorder image top level.
// PLL_R locks to REF_IN and PLL_T to the TCXO, and the DCSC picks one of them as
// clk_core under the power-on-only select of the reference monitor. PLL_M makes
// clk_mem from the TCXO, and clk_usb comes from the USB bridge. Everything else
// is the units and the wiring between them.
module adamello_top
  import gnss_pkg::*;
#(
  // 1 for the fallback image at flash address 0, 0 for an update
  parameter bit IS_FALLBACK = 1'b1,
  // frame size of the recording, a multiple of 512 bytes
  parameter int FRAME_BYTES = 65536
) (
  // ADC A: GPS L1 on channel 1, GLONASS L1 on channel 2
  input  logic [15:0] adc_a_data,
  input  logic [1:0]  adc_a_otr,
  output logic [1:0]  adc_a_enc,
  output logic        adc_a_mode,

  // ADC B: GPS L2 on channel 1, GLONASS L2 on channel 2
  input  logic [15:0] adc_b_data,
  input  logic [1:0]  adc_b_otr,
  output logic [1:0]  adc_b_enc,
  output logic        adc_b_mode,

  // front end and timing
  output logic [3:0]  vga_sd,
  output logic        vga_en,
  input  logic        ref_in,
  input  logic        tcxo_in,
  input  logic        pps_in,
  output logic        ref_out,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // eMMC devices
  output logic        emmc0_clk,
  inout  wire         emmc0_cmd,
  inout  wire  [7:0]  emmc0_dat,
  output logic        emmc0_rst_n,
  output logic        emmc1_clk,
  inout  wire         emmc1_cmd,
  inout  wire  [7:0]  emmc1_dat,
  output logic        emmc1_rst_n,

  // USB FIFO bridge
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // configuration flash after configuration
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  // board
  output logic        programn_n,
  output logic [3:0]  led
);

  // fixed delays in the I/O cells, in steps of the delay line
  localparam int SDRAM_CLOCK_DELAY = 18;
  localparam int USB_INPUT_DELAY   = 64;

  // clocks
  logic clk_ref_pll, clk_tcxo_pll, clk_core, clk_mem;
  logic pll_r_lock, pll_t_lock, pll_m_lock;
  logic dcsc_sel_tcxo;

  // unused PLL outputs are left open
  /* verilator lint_off PINMISSING */

  // PLL_R: 10 MHz REF_IN, VCO 720 MHz, 80 MHz out
  (* FREQUENCY_PIN_CLKI = "10", FREQUENCY_PIN_CLKOP = "80" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (8),
    .CLKOP_DIV    (9),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll_r (
    .CLKI(ref_in), .CLKFB(clk_ref_pll), .CLKOP(clk_ref_pll), .LOCK(pll_r_lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PLL_T: 20 MHz TCXO, VCO 560 MHz, 80 MHz out
  (* FREQUENCY_PIN_CLKI = "20", FREQUENCY_PIN_CLKOP = "80" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (4),
    .CLKOP_DIV    (7),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll_t (
    .CLKI(tcxo_in), .CLKFB(clk_tcxo_pll), .CLKOP(clk_tcxo_pll), .LOCK(pll_t_lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PLL_M: 20 MHz TCXO, VCO 600 MHz, 100 MHz out
  (* FREQUENCY_PIN_CLKI = "20", FREQUENCY_PIN_CLKOP = "100" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (2),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll_m (
    .CLKI(tcxo_in), .CLKFB(clk_mem), .CLKOP(clk_mem), .LOCK(pll_m_lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  /* verilator lint_on PINMISSING */

  // glitch-free switch, CLK1 (TCXO) at power-up
  // Both select inputs carry the one select bit, so either reading of the
  // two-bit select gives CLK0 or CLK1 and never a static level.
  DCSC #(.DCSMODE("POS")) core_switch (
    .CLK0    (clk_ref_pll),
    .CLK1    (clk_tcxo_pll),
    .SEL0    (dcsc_sel_tcxo),
    .SEL1    (dcsc_sel_tcxo),
    .MODESEL (1'b0),
    .DCSOUT  (clk_core)
  );

  // resets
  logic por_core_n, por_mem_n;
  logic rst_core_n, rst_mem_n, rst_usb_n;
  logic rst_core_sync_n, rst_mem_sync_n;
  logic rst_req_core, rst_req_mem, rst_req_usb;

  reset_ctrl resets (
    .clk_mem      (clk_mem),
    .clk_core     (clk_core),
    .clk_usb      (usb_clk),
    .pll_t_lock   (pll_t_lock),
    .pll_m_lock   (pll_m_lock),
    .rst_req_core (rst_req_core),
    .rst_req_mem  (rst_req_mem),
    .rst_req_usb  (rst_req_usb),
    .por_core_n   (por_core_n),
    .por_mem_n    (por_mem_n),
    .rst_core_n   (rst_core_sync_n),
    .rst_mem_n    (rst_mem_sync_n),
    .rst_usb_n    (rst_usb_n)
  );

  // The clk_core and clk_mem resets reach about 10,000 and 3,600 flip-flops
  // across the die, so they are driven onto global lines rather than through
  // the fabric. The buffers take the active-high level that the flip-flops'
  // reset inputs use, so synthesis puts no inverter after them.
  logic rst_core_line, rst_mem_line;

  DCCA core_reset_buffer (.CLKI(~rst_core_sync_n), .CE(1'b1), .CLKO(rst_core_line));
  DCCA mem_reset_buffer  (.CLKI(~rst_mem_sync_n),  .CE(1'b1), .CLKO(rst_mem_line));

  assign rst_core_n = ~rst_core_line;
  assign rst_mem_n  = ~rst_mem_line;

  // core register bus
  logic        creg_req, creg_we;
  logic [15:0] creg_addr;
  logic [31:0] creg_wdata, creg_rdata;
  logic [31:0] creg_rdata_capture, creg_rdata_search, creg_rdata_loop, creg_rdata_quality;

  assign creg_rdata = creg_rdata_capture | creg_rdata_search | creg_rdata_loop | creg_rdata_quality;

  // capture
  logic        sample_en;
  logic [15:0] sample_word, sample_tag;
  logic [47:0] rec_tag, count_now;
  logic        core_reset_done;
  logic        band_stat_valid, band_stat_agc_limit;
  logic [1:0]  band_stat_band;
  logic [47:0] band_stat_tag;
  logic [15:0] band_stat_gain, band_stat_mag, band_stat_clip;
  logic [31:0] ref_delta;
  logic        ref_delta_valid, ref_fail_detect;
  logic [3:0]  ref_fail_signs;
  logic [22:0] ref_fail_lookback, fail_lookback;
  logic        sw_valid, sw_to_tcxo, delta_valid, fail_detect;
  logic [47:0] sw_tag;
  logic [31:0] delta;
  logic [3:0]  fail_signs;
  logic        pps_toggle;
  logic [3:0]  adc_enc;
  logic [1:0]  adc_mode;

  capture_top capture (
    .clk_core            (clk_core),
    .por_core_n          (por_core_n),
    .rst_core_n          (rst_core_n),
    .clk_mem             (clk_mem),
    .por_mem_n           (por_mem_n),
    .rst_mem_n           (rst_mem_n),
    .adc_data            ({adc_b_data, adc_a_data}),
    .adc_otr             ({adc_b_otr, adc_a_otr}),
    .adc_enc             (adc_enc),
    .adc_mode            (adc_mode),
    .vga_sd              (vga_sd),
    .vga_en              (vga_en),
    .pps_in              (pps_in),
    .ref_out             (ref_out),
    .sample_en           (sample_en),
    .sample_word         (sample_word),
    .sample_tag          (sample_tag),
    .rec_tag             (rec_tag),
    .count_now           (count_now),
    .core_reset_done     (core_reset_done),
    .band_stat_valid     (band_stat_valid),
    .band_stat_band      (band_stat_band),
    .band_stat_tag       (band_stat_tag),
    .band_stat_gain      (band_stat_gain),
    .band_stat_mag       (band_stat_mag),
    .band_stat_clip      (band_stat_clip),
    .band_stat_agc_limit (band_stat_agc_limit),
    .mem_sel_tcxo        (dcsc_sel_tcxo),
    .mem_delta           (ref_delta),
    .mem_delta_valid     (ref_delta_valid),
    .mem_fail_detect     (ref_fail_detect),
    .mem_fail_signs      (ref_fail_signs),
    .mem_fail_lookback   (ref_fail_lookback),
    .sw_valid            (sw_valid),
    .sw_tag              (sw_tag),
    .sw_to_tcxo          (sw_to_tcxo),
    .delta               (delta),
    .delta_valid         (delta_valid),
    .fail_detect         (fail_detect),
    .fail_signs          (fail_signs),
    .fail_lookback       (fail_lookback),
    .pps_toggle          (pps_toggle),
    .creg_req            (creg_req),
    .creg_we             (creg_we),
    .creg_addr           (creg_addr),
    .creg_wdata          (creg_wdata),
    .creg_rdata          (creg_rdata_capture)
  );

  assign adc_a_enc  = adc_enc[1:0];
  assign adc_b_enc  = adc_enc[3:2];
  assign adc_a_mode = adc_mode[0];
  assign adc_b_mode = adc_mode[1];

  // correlator bank
  logic                lc_valid, lc_ctx;
  logic [4:0]          lc_lane;
  logic [3:0]          lc_addr;
  logic [31:0]         lc_data;
  logic [3:0]          srch_sample_en;
  logic [4*16-1:0]     srch_sample_word, srch_sample_tag;
  logic                dump_valid, dump_first, dump_last, dump_ready;
  logic [31:0]         dump_data;
  logic [15:0]         late_count, overrun_count;

  corr_bank corr (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .sample_en        (sample_en),
    .sample_word      (sample_word),
    .sample_tag       (sample_tag),
    .count_now        (count_now),
    .lc_valid         (lc_valid),
    .lc_lane          (lc_lane),
    .lc_ctx           (lc_ctx),
    .lc_addr          (lc_addr),
    .lc_data          (lc_data),
    .srch_sample_en   (srch_sample_en),
    .srch_sample_word (srch_sample_word),
    .srch_sample_tag  (srch_sample_tag),
    .dump_valid       (dump_valid),
    .dump_data        (dump_data),
    .dump_first       (dump_first),
    .dump_last        (dump_last),
    .dump_ready       (dump_ready),
    .late_count       (late_count),
    .overrun_count    (overrun_count)
  );

  // searchers
  logic        job_valid, job_ready, job_weak;
  logic [5:0]  job_channel, job_bin_pairs;
  logic [1:0]  job_band;
  logic [26:0] job_lfsr1_init, job_lfsr1_mask, job_lfsr2_init, job_lfsr2_mask;
  logic [26:0] job_lfsr1_len, job_lfsr2_len;
  logic [2:0]  job_code_mode;
  logic [15:0] job_code_len, job_dwells;
  logic [31:0] job_code_freq, job_carrier_centre, job_bin_step, job_threshold;
  logic        res_valid, res_ready, res_found;
  logic [5:0]  res_channel;
  logic [1:0]  res_searcher;
  logic [47:0] res_tag;
  logic [15:0] res_code_phase;
  logic [31:0] res_carrier, res_peak, res_noise;
  logic [7:0]  res_bin;
  logic [3:0]  search_busy;

  search_bank search (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .count_now          (count_now),
    .srch_sample_en     (srch_sample_en),
    .srch_sample_word   (srch_sample_word),
    .srch_sample_tag    (srch_sample_tag),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_channel        (job_channel),
    .job_band           (job_band),
    .job_weak           (job_weak),
    .job_lfsr1_init     (job_lfsr1_init),
    .job_lfsr1_mask     (job_lfsr1_mask),
    .job_lfsr2_init     (job_lfsr2_init),
    .job_lfsr2_mask     (job_lfsr2_mask),
    .job_lfsr1_len      (job_lfsr1_len),
    .job_lfsr2_len      (job_lfsr2_len),
    .job_code_mode      (job_code_mode),
    .job_code_len       (job_code_len),
    .job_code_freq      (job_code_freq),
    .job_carrier_centre (job_carrier_centre),
    .job_bin_step       (job_bin_step),
    .job_bin_pairs      (job_bin_pairs),
    .job_dwells         (job_dwells),
    .job_threshold      (job_threshold),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_channel        (res_channel),
    .res_found          (res_found),
    .res_searcher       (res_searcher),
    .res_tag            (res_tag),
    .res_code_phase     (res_code_phase),
    .res_carrier        (res_carrier),
    .res_bin            (res_bin),
    .res_peak           (res_peak),
    .res_noise          (res_noise),
    .creg_req           (creg_req),
    .creg_we            (creg_we),
    .creg_addr          (creg_addr),
    .creg_wdata         (creg_wdata),
    .creg_rdata         (creg_rdata_search),
    .search_busy        (search_busy)
  );

  // loop engine and sequencer
  logic         chs_valid, loop_busy;
  logic [127:0] chs_data;

  loop_top loop (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .count_now          (count_now),
    .dump_valid         (dump_valid),
    .dump_data          (dump_data),
    .dump_first         (dump_first),
    .dump_last          (dump_last),
    .dump_ready         (dump_ready),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_channel        (res_channel),
    .res_found          (res_found),
    .res_searcher       (res_searcher),
    .res_tag            (res_tag),
    .res_code_phase     (res_code_phase),
    .res_carrier        (res_carrier),
    .res_bin            (res_bin),
    .res_peak           (res_peak),
    .res_noise          (res_noise),
    .sw_valid           (sw_valid),
    .sw_tag             (sw_tag),
    .sw_to_tcxo         (sw_to_tcxo),
    .delta              (delta),
    .delta_valid        (delta_valid),
    .lc_valid           (lc_valid),
    .lc_lane            (lc_lane),
    .lc_ctx             (lc_ctx),
    .lc_addr            (lc_addr),
    .lc_data            (lc_data),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_channel        (job_channel),
    .job_band           (job_band),
    .job_weak           (job_weak),
    .job_lfsr1_init     (job_lfsr1_init),
    .job_lfsr1_mask     (job_lfsr1_mask),
    .job_lfsr2_init     (job_lfsr2_init),
    .job_lfsr2_mask     (job_lfsr2_mask),
    .job_lfsr1_len      (job_lfsr1_len),
    .job_lfsr2_len      (job_lfsr2_len),
    .job_code_mode      (job_code_mode),
    .job_code_len       (job_code_len),
    .job_code_freq      (job_code_freq),
    .job_carrier_centre (job_carrier_centre),
    .job_bin_step       (job_bin_step),
    .job_bin_pairs      (job_bin_pairs),
    .job_dwells         (job_dwells),
    .job_threshold      (job_threshold),
    .chs_valid          (chs_valid),
    .chs_data           (chs_data),
    .loop_busy          (loop_busy),
    .creg_req           (creg_req),
    .creg_we            (creg_we),
    .creg_addr          (creg_addr),
    .creg_wdata         (creg_wdata),
    .creg_rdata         (creg_rdata_loop)
  );

  // quality monitor
  logic         rec_valid, rec_ready;
  logic [127:0] rec_data;

  quality_top quality (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .dump_valid          (dump_valid),
    .dump_ready          (dump_ready),
    .dump_data           (dump_data),
    .dump_first          (dump_first),
    .dump_last           (dump_last),
    .chs_valid           (chs_valid),
    .chs_data            (chs_data),
    .band_stat_valid     (band_stat_valid),
    .band_stat_band      (band_stat_band),
    .band_stat_tag       (band_stat_tag),
    .band_stat_gain      (band_stat_gain),
    .band_stat_mag       (band_stat_mag),
    .band_stat_clip      (band_stat_clip),
    .band_stat_agc_limit (band_stat_agc_limit),
    .sw_valid            (sw_valid),
    .sw_tag              (sw_tag),
    .sw_to_tcxo          (sw_to_tcxo),
    .fail_detect         (fail_detect),
    .fail_signs          (fail_signs),
    .fail_lookback       (fail_lookback),
    .core_reset_done     (core_reset_done),
    .count_now           (count_now),
    .creg_req            (creg_req),
    .creg_we             (creg_we),
    .creg_addr           (creg_addr),
    .creg_wdata          (creg_wdata),
    .creg_rdata          (creg_rdata_quality),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_ready           (rec_ready)
  );

  // recording path
  logic         live_valid, live_ready;
  logic [127:0] live_data;
  logic         off_valid, off_ready, off_last, recording;
  logic [31:0]  off_data;
  logic         mreg_req, mreg_we;
  logic [15:0]  mreg_addr;
  logic [31:0]  mreg_wdata, mreg_rdata;
  logic [31:0]  mreg_rdata_record, mreg_rdata_emmc0, mreg_rdata_emmc1, mreg_rdata_ref, mreg_rdata_flash;
  logic [1:0]   emmc_cmd_valid, emmc_cmd_ready, emmc_cmd_write;
  logic [31:0]  emmc_cmd_slot, emmc_cmd_blocks;
  logic [63:0]  emmc_cmd_lba;
  logic [1:0]   frame_valid, frame_ready;
  logic [63:0]  frame_data;
  logic [1:0]   emmc_done_valid, emmc_done_ok;
  logic [31:0]  emmc_done_slot;
  logic [1:0]   emmc_rd_valid, emmc_rd_ready;
  logic [63:0]  emmc_rd_data;
  logic [1:0]   emmc_ready, emmc_dead;

  assign mreg_rdata = mreg_rdata_record | mreg_rdata_emmc0 | mreg_rdata_emmc1 | mreg_rdata_ref | mreg_rdata_flash;

  record_top #(.FRAME_BYTES(FRAME_BYTES)) record (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .sample_en       (sample_en),
    .sample_word     (sample_word),
    .rec_tag         (rec_tag),
    .sw_valid        (sw_valid),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .clk_mem         (clk_mem),
    .por_mem_n       (por_mem_n),
    .rst_mem_n       (rst_mem_n),
    .ref_tcxo        (dcsc_sel_tcxo),
    .ref_delta       (ref_delta),
    .ref_delta_valid (ref_delta_valid),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .emmc_cmd_valid  (emmc_cmd_valid),
    .emmc_cmd_ready  (emmc_cmd_ready),
    .emmc_cmd_write  (emmc_cmd_write),
    .emmc_cmd_slot   (emmc_cmd_slot),
    .emmc_cmd_lba    (emmc_cmd_lba),
    .emmc_cmd_blocks (emmc_cmd_blocks),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_ready     (frame_ready),
    .emmc_done_valid (emmc_done_valid),
    .emmc_done_ok    (emmc_done_ok),
    .emmc_done_slot  (emmc_done_slot),
    .emmc_rd_valid   (emmc_rd_valid),
    .emmc_rd_data    (emmc_rd_data),
    .emmc_rd_ready   (emmc_rd_ready),
    .emmc_ready      (emmc_ready),
    .emmc_dead       (emmc_dead),
    .live_valid      (live_valid),
    .live_data       (live_data),
    .live_ready      (live_ready),
    .off_valid       (off_valid),
    .off_data        (off_data),
    .off_last        (off_last),
    .off_ready       (off_ready),
    .recording       (recording),
    .mreg_req        (mreg_req),
    .mreg_we         (mreg_we),
    .mreg_addr       (mreg_addr),
    .mreg_wdata      (mreg_wdata),
    .mreg_rdata      (mreg_rdata_record)
  );

  // SDRAM clock, rising at mid cycle of clk_mem. The output delay of its I/O
  // cell moves the read window later, so that the rising edge that takes the
  // data lies well inside it.
  logic sdram_clock_pin;

  ODDRX1F sdram_clock (.SCLK(clk_mem), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clock_pin));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(SDRAM_CLOCK_DELAY)) sdram_clock_delay (
    .A (sdram_clock_pin),
    .Z (sdram_clk)
  );

  // eMMC controllers
  emmc_ctrl #(.DEVICE(0)) emmc0 (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .emmc_cmd_valid  (emmc_cmd_valid[0]),
    .emmc_cmd_ready  (emmc_cmd_ready[0]),
    .emmc_cmd_write  (emmc_cmd_write[0]),
    .emmc_cmd_slot   (emmc_cmd_slot[15:0]),
    .emmc_cmd_lba    (emmc_cmd_lba[31:0]),
    .emmc_cmd_blocks (emmc_cmd_blocks[15:0]),
    .frame_valid     (frame_valid[0]),
    .frame_data      (frame_data[31:0]),
    .frame_ready     (frame_ready[0]),
    .emmc_done_valid (emmc_done_valid[0]),
    .emmc_done_ok    (emmc_done_ok[0]),
    .emmc_done_slot  (emmc_done_slot[15:0]),
    .emmc_rd_valid   (emmc_rd_valid[0]),
    .emmc_rd_data    (emmc_rd_data[31:0]),
    .emmc_rd_ready   (emmc_rd_ready[0]),
    .emmc_ready      (emmc_ready[0]),
    .emmc_dead       (emmc_dead[0]),
    .mreg_req        (mreg_req),
    .mreg_we         (mreg_we),
    .mreg_addr       (mreg_addr),
    .mreg_wdata      (mreg_wdata),
    .mreg_rdata      (mreg_rdata_emmc0),
    .emmc_clk        (emmc0_clk),
    .emmc_cmd        (emmc0_cmd),
    .emmc_dat        (emmc0_dat),
    .emmc_rst_n      (emmc0_rst_n)
  );

  emmc_ctrl #(.DEVICE(1)) emmc1 (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .emmc_cmd_valid  (emmc_cmd_valid[1]),
    .emmc_cmd_ready  (emmc_cmd_ready[1]),
    .emmc_cmd_write  (emmc_cmd_write[1]),
    .emmc_cmd_slot   (emmc_cmd_slot[31:16]),
    .emmc_cmd_lba    (emmc_cmd_lba[63:32]),
    .emmc_cmd_blocks (emmc_cmd_blocks[31:16]),
    .frame_valid     (frame_valid[1]),
    .frame_data      (frame_data[63:32]),
    .frame_ready     (frame_ready[1]),
    .emmc_done_valid (emmc_done_valid[1]),
    .emmc_done_ok    (emmc_done_ok[1]),
    .emmc_done_slot  (emmc_done_slot[31:16]),
    .emmc_rd_valid   (emmc_rd_valid[1]),
    .emmc_rd_data    (emmc_rd_data[63:32]),
    .emmc_rd_ready   (emmc_rd_ready[1]),
    .emmc_ready      (emmc_ready[1]),
    .emmc_dead       (emmc_dead[1]),
    .mreg_req        (mreg_req),
    .mreg_we         (mreg_we),
    .mreg_addr       (mreg_addr),
    .mreg_wdata      (mreg_wdata),
    .mreg_rdata      (mreg_rdata_emmc1),
    .emmc_clk        (emmc1_clk),
    .emmc_cmd        (emmc1_cmd),
    .emmc_dat        (emmc1_dat),
    .emmc_rst_n      (emmc1_rst_n)
  );

  // host bridge and register hub
  logic         hreq_valid, hreq_ready, hreq_we, hrsp_valid, mem_side_ready;
  logic [15:0]  hreq_addr;
  logic [31:0]  hreq_wdata, hrsp_rdata;
  logic [1:0]   hrsp_status;
  logic         live_u_valid, live_u_ready, off_u_valid, off_u_ready;
  logic [143:0] live_u_data;
  logic [31:0]  off_u_data;
  logic [9:0]   off_u_count;
  logic         creq_toggle, creq_we, cack_toggle;
  logic [15:0]  creq_addr;
  logic [31:0]  creq_wdata, cack_rdata;

  // The bridge holds its outputs for 1 ns only, less than the hold time of an
  // input register, so its data and flags pass a fixed delay in their I/O cells
  // first.
  logic [7:0] usb_data_delayed;
  logic       usb_rxf_n_delayed, usb_txe_n_delayed;

  for (genvar i = 0; i < 8; i++) begin : g_usb_data_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY)) delay (
      .A (usb_data[i]),
      .Z (usb_data_delayed[i])
    );
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY)) usb_rxf_delay (
    .A (usb_rxf_n),
    .Z (usb_rxf_n_delayed)
  );
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(USB_INPUT_DELAY)) usb_txe_delay (
    .A (usb_txe_n),
    .Z (usb_txe_n_delayed)
  );

  host_bridge host (
    .usb_clk        (usb_clk),
    .rst_usb_n      (rst_usb_n),
    .usb_data       (usb_data),
    .usb_data_in    (usb_data_delayed),
    .usb_rxf_n      (usb_rxf_n_delayed),
    .usb_txe_n      (usb_txe_n_delayed),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_siwu_n     (usb_siwu_n),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_we        (hreq_we),
    .hreq_addr      (hreq_addr),
    .hreq_wdata     (hreq_wdata),
    .hrsp_valid     (hrsp_valid),
    .hrsp_status    (hrsp_status),
    .hrsp_rdata     (hrsp_rdata),
    .mem_side_ready (mem_side_ready),
    .live_u_valid   (live_u_valid),
    .live_u_ready   (live_u_ready),
    .live_u_data    (live_u_data),
    .off_u_valid    (off_u_valid),
    .off_u_ready    (off_u_ready),
    .off_u_data     (off_u_data),
    .off_u_count    (off_u_count)
  );

  reg_hub hub (
    .usb_clk        (usb_clk),
    .rst_usb_n      (rst_usb_n),
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .rst_core_n     (rst_core_n),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_we        (hreq_we),
    .hreq_addr      (hreq_addr),
    .hreq_wdata     (hreq_wdata),
    .hrsp_valid     (hrsp_valid),
    .hrsp_status    (hrsp_status),
    .hrsp_rdata     (hrsp_rdata),
    .mem_side_ready (mem_side_ready),
    .live_u_valid   (live_u_valid),
    .live_u_ready   (live_u_ready),
    .live_u_data    (live_u_data),
    .off_u_valid    (off_u_valid),
    .off_u_ready    (off_u_ready),
    .off_u_data     (off_u_data),
    .off_u_count    (off_u_count),
    .mreg_req       (mreg_req),
    .mreg_we        (mreg_we),
    .mreg_addr      (mreg_addr),
    .mreg_wdata     (mreg_wdata),
    .mreg_rdata     (mreg_rdata),
    .creq_toggle    (creq_toggle),
    .creq_we        (creq_we),
    .creq_addr      (creq_addr),
    .creq_wdata     (creq_wdata),
    .cack_toggle    (cack_toggle),
    .cack_rdata     (cack_rdata),
    .live_valid     (live_valid),
    .live_data      (live_data),
    .live_ready     (live_ready),
    .off_valid      (off_valid),
    .off_data       (off_data),
    .off_last       (off_last),
    .off_ready      (off_ready),
    .recording      (recording),
    .rst_req_core   (rst_req_core),
    .rst_req_mem    (rst_req_mem),
    .rst_req_usb    (rst_req_usb)
  );

  reg_hub_core hub_core (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_mem_n   (rst_mem_n),
    .creq_toggle (creq_toggle),
    .creq_we     (creq_we),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .cack_toggle (cack_toggle),
    .cack_rdata  (cack_rdata),
    .creg_req    (creg_req),
    .creg_we     (creg_we),
    .creg_addr   (creg_addr),
    .creg_wdata  (creg_wdata),
    .creg_rdata  (creg_rdata)
  );

  // reference monitor
  logic switch_back_en, ref_qualified;

  ref_monitor reference (
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .por_n          (por_mem_n),
    .ref_in         (ref_in),
    .pll_r_lock     (pll_r_lock),
    .dcsc_sel_tcxo  (dcsc_sel_tcxo),
    .delta          (ref_delta),
    .delta_valid    (ref_delta_valid),
    .fail_detect    (ref_fail_detect),
    .fail_signs     (ref_fail_signs),
    .fail_lookback  (ref_fail_lookback),
    .switch_back_en (switch_back_en),
    .ref_qualified  (ref_qualified),
    .mreg_req       (mreg_req),
    .mreg_we        (mreg_we),
    .mreg_addr      (mreg_addr),
    .mreg_wdata     (mreg_wdata),
    .mreg_rdata     (mreg_rdata_ref)
  );

  // configuration flash and PROGRAMN
  logic flash_sck;

  flash_updater #(.IS_FALLBACK(IS_FALLBACK)) flash (
    .clk_mem    (clk_mem),
    .rst_mem_n  (rst_mem_n),
    .por_n      (por_mem_n),
    .flash_sck  (flash_sck),
    .flash_cs_n (flash_cs_n),
    .flash_mosi (flash_mosi),
    .flash_miso (flash_miso),
    .programn_n (programn_n),
    .mreg_req   (mreg_req),
    .mreg_we    (mreg_we),
    .mreg_addr  (mreg_addr),
    .mreg_wdata (mreg_wdata),
    .mreg_rdata (mreg_rdata_flash)
  );

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // status LEDs
  // The PPS toggle crosses from clk_core through two flops. It only lights an
  // LED, so no handshake is needed.
  logic [1:0] pps_sync;
  logic [3:0] led_q;

  always_ff @(posedge clk_mem or negedge por_mem_n)
    if (!por_mem_n) begin
      pps_sync <= '0;
      led_q    <= '0;
    end else begin
      pps_sync <= {pps_sync[0], pps_toggle};
      led_q    <= {pps_sync[1], |emmc_dead, recording, ~dcsc_sel_tcxo};
    end

  assign led = led_q;

  // unused status
  // The lane counters, the reference flags, the searcher and loop busy flags
  // and the SPI clock copy are for the testbench only.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, late_count, overrun_count, switch_back_en, ref_qualified, flash_sck,
                  search_busy, loop_busy};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
