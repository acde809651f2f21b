`timescale 1ns/1ps
module tb_capture;
  localparam int L = 5;
`ifdef WRONG_LATENCY
  localparam int LM = L - 1;
`else
  localparam int LM = L;
`endif
  logic clk_core = 0, clk_mem = 0;
  logic por_core_n = 0, rst_core_n = 0, por_mem_n = 0, rst_mem_n = 0;
  logic [31:0] adc_data = 0;
  logic [3:0] adc_otr = 0;
  wire [3:0] adc_enc; wire [1:0] adc_mode; wire [3:0] vga_sd; wire vga_en, ref_out;
  logic pps_in = 0;
  wire sample_en; wire [15:0] sample_word, sample_tag; wire [47:0] rec_tag, count_now;
  wire core_reset_done, band_stat_valid, band_stat_agc_limit; wire [1:0] band_stat_band;
  wire [47:0] band_stat_tag; wire [15:0] band_stat_gain, band_stat_mag, band_stat_clip;
  logic mem_sel_tcxo = 1; logic [31:0] mem_delta = 0; logic mem_delta_valid = 0, mem_fail_detect = 0; logic [3:0] mem_fail_signs = 0; logic [22:0] mem_fail_lookback = 0; wire [22:0] fail_lookback;
  wire sw_valid, sw_to_tcxo, delta_valid, fail_detect, pps_toggle; wire [47:0] sw_tag; wire [31:0] delta; wire [3:0] fail_signs;
  logic creg_req = 0, creg_we = 0; logic [15:0] creg_addr = 0; logic [31:0] creg_wdata = 0; wire [31:0] creg_rdata;

  capture_top #(.ADC_LATENCY(L)) dut (.*);

  always #6.25 clk_core = ~clk_core;
  always #5 clk_mem = ~clk_mem;

  function automatic [7:0] adc_value(input int n, input int b);
    int h; h = n * 1103515245 + b * 12345 + (n >>> 7) * 2654435;
    h = h ^ (h >>> 13);
    return 8'(128 + ((h & 63) - 32) + (((h >>> 8) & 31) - 16) + ((n % 97 == 0) ? 127 : 0));
  endfunction

  // ADC model: sample at encode rise, output L encode cycles later, 5 ns after the edge
  int enc_index = -1;
  int errors = 0;
  always @(posedge adc_enc[0]) begin
    enc_index <= enc_index + 1;
    if (enc_index + 1 - LM >= 0) begin
      automatic int n = enc_index + 1 - LM;
      #5;
      for (int b = 0; b < 4; b++) begin
        adc_data[8*b +: 8] <= adc_value(n, b);
        adc_otr[b] <= (adc_value(n, b) == 8'hFF);
      end
    end else begin
      #5 adc_data <= 32'hDEADBEEF;
    end
  end

  // sample word check
  function automatic [3:0] code(input [7:0] u, input int q);
    int x, p, c; x = 2 * (int'(u) - 128) + 1; p = x * q;
    c = (p >= 0) ? p / 8192 : -((-p + 8191) / 8192);
    if (c > 7) c = 7; if (c < -8) c = -8;
    return 4'(c);
  endfunction

  int checked = 0; longint last_tag = -1; int resets_done = 0; int fails = 0; int switches = 0;
  always @(posedge clk_core) begin
    if (sample_en) begin
      if (last_tag >= 0 && rec_tag != last_tag + 1) begin errors++; $display("tag break %0d after %0d", rec_tag, last_tag); end
      last_tag = rec_tag;
    end
    if (core_reset_done) begin resets_done++; $display("reset done at %0t tag %0d", $time, rec_tag); end
    if (fail_detect) begin
      fails++;
      if (fail_signs != 4'h5 || fail_lookback != 23'd4260000) begin errors++; $display("fail payload %h %0d", fail_signs, fail_lookback); end
    end
    if (sw_valid) begin
      switches++;
      $display("switch stamp %0d at encode %0d to_tcxo %0d", sw_tag, enc_index, sw_to_tcxo);
      if (sw_to_tcxo != 0 || int'(sw_tag) > enc_index || int'(sw_tag) < enc_index - 4) errors++;
    end
  end
  always @(posedge clk_core) if (sample_en) begin
    for (int b = 0; b < 4; b++)
      if (sample_word[4*b +: 4] !== code(adc_value(int'(rec_tag), b), 512)) begin
        errors++;
        if (errors < 10) $display("word mismatch tag %0d band %0d got %h want %h", rec_tag, b, sample_word[4*b +: 4], code(adc_value(int'(rec_tag), b), 512));
      end
    if (count_now !== rec_tag || sample_tag !== rec_tag[15:0]) errors++;
    checked++;
  end

  // band statistics check
  int gain_model [4] = '{16384, 16384, 16384, 16384};
  always @(posedge clk_core) if (band_stat_valid) begin
    automatic int b = band_stat_band; automatic longint s = 0; automatic int k = 0; automatic int m, e, g;
    for (int n = int'(band_stat_tag); n < int'(band_stat_tag) + 40000; n++) begin
      automatic int x = 2 * (int'(adc_value(n, b)) - 128) + 1;
      s += (x < 0) ? -x : x;
      if (adc_value(n, b) == 8'hFF || adc_value(n, b) == 8'h00) k++;
    end
    m = int'((s * 13422) >>> 22);
    e = 4864 - m; g = gain_model[b] + (e >>> 2);
    if (g < 4096) g = 4096; if (g > 28672) g = 28672;
    gain_model[b] = g;
    $display("band stat tag %0d band %0d mag %0d/%0d clip %0d/%0d gain %0d/%0d", band_stat_tag, b, band_stat_mag, m, band_stat_clip, k, band_stat_gain, g);
    if (band_stat_mag != m || band_stat_clip != k || band_stat_gain != g || band_stat_tag % 40000 != 0) errors++;
  end

  // sigma-delta check of band 0 across the first gain change
  int pin_checks = 0; bit synced = 0; int acc_model; int g_old, g_new;
  int apply_index;
  initial apply_index = 40000 + 512 + L + 5;
  logic enc_prev = 0;
  always @(posedge clk_core) begin
    #0.1;
    if (adc_enc[0] && !enc_prev) begin
      if (enc_index == apply_index - 50) begin
        acc_model = dut.sd_accumulator[0]; synced = 1; g_old = dut.gain_active[0];
      end else if (synced && enc_index <= apply_index + 50) begin
        automatic int geff = (enc_index >= apply_index) ? int'(dut.gain_pending[0]) : g_old;
        automatic int sum17 = acc_model + geff;
        acc_model = sum17 & 16'hFFFF;
        if (vga_sd[0] !== 1'(sum17 >> 16)) begin
          errors++; $display("sigma-delta mismatch at encode %0d", enc_index);
        end
        pin_checks++;
      end
    end
    enc_prev = adc_enc[0];
  end

  // PPS
  int pps_expect;
  task automatic creg_read(input [15:0] a, output [31:0] d);
    @(posedge clk_core); #1 creg_req = 1; creg_we = 0; creg_addr = a;
    @(posedge clk_core); #1 creg_req = 0;
    @(negedge clk_core); d = creg_rdata;
  endtask

  initial begin
    logic [31:0] d;
    #100 por_core_n = 1; por_mem_n = 1; rst_mem_n = 1;
    #50 rst_core_n = 1;
    #20000;
    @(posedge clk_core); #3; pps_in = 1; pps_expect = enc_index;
    #200; creg_read(16'h4004, d);
    $display("PPS tag %0d expect %0d direct %0d edges %0d", d, pps_expect, dut.pps_tag, dut.pps_edges);
    if (d != pps_expect) errors++;
    // crossing from clk_mem
    @(posedge clk_mem); mem_delta <= 32'h1234; mem_delta_valid <= 1;
    #1000; if (delta != 32'h1234 || !delta_valid) begin errors++; $display("delta not crossed"); end
    @(posedge clk_mem); mem_fail_detect <= 1; mem_fail_signs <= 4'h5; mem_fail_lookback <= 23'd4260000;
    @(posedge clk_mem); mem_fail_detect <= 0;
    #1000;
    @(posedge clk_mem); mem_sel_tcxo <= 0;
    #1000;
    // clk_core resets ending on both parities
    @(negedge clk_core) rst_core_n = 0; repeat (8) @(negedge clk_core); rst_core_n = 1;
    #3000;
    @(negedge clk_core) rst_core_n = 0; repeat (9) @(negedge clk_core); rst_core_n = 1;
    #3000;
    if (resets_done != 3 || fails != 1 || switches != 1) begin errors++; $display("resets %0d fails %0d switches %0d", resets_done, fails, switches); end
    wait (enc_index > 80000 + 600);
    $display("checked %0d words, %0d sigma-delta bits, errors %0d", checked, pin_checks, errors);
    if (errors == 0 && pin_checks > 90) $display("PASS"); else $fatal(1, "FAIL");
    $finish;
  end
endmodule
