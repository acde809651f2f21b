// Four-state check of the control outputs after reset, for Icarus
`timescale 1ns/1fs
module tb_icarus;

  wire  [15:0] adc_a_data, adc_b_data;
  wire  [1:0]  adc_a_otr, adc_b_otr, adc_a_enc, adc_b_enc;
  wire         adc_a_mode, adc_b_mode;
  wire  [3:0]  vga_sd;
  wire         vga_en, ref_in, tcxo_in, ref_out;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         emmc0_clk, emmc0_cmd, emmc0_rst_n, emmc1_clk, emmc1_cmd, emmc1_rst_n;
  wire  [7:0]  emmc0_dat, emmc1_dat;
  wire  [7:0]  usb_data;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire         flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, programn_n;
  wire  [3:0]  led;
  logic        usb_clk = 1'b0;
  logic        pps_in = 1'b0;

  // The devices are idle: the bus lines float high, the USB bridge has
  // nothing to send and no room, the flash reads all ones. The ADCs give a
  // pseudo-random pattern so that the sample path moves.
  pullup (emmc0_cmd);
  pullup (emmc1_cmd);
  for (genvar line = 0; line < 8; line++) begin : pullups
    pullup (emmc0_dat[line]);
    pullup (emmc1_dat[line]);
    pullup (usb_data[line]);
  end
  for (genvar line = 0; line < 32; line++) begin : sdram_pullups
    pullup (sdram_dq[line]);
  end

  always #8.333 usb_clk = ~usb_clk;

  logic [31:0] pattern = 32'h1234_5679;
  always @(posedge adc_a_enc[0]) pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
  assign adc_a_data = pattern[15:0];
  assign adc_b_data = pattern[31:16];
  assign adc_a_otr = 2'b00;
  assign adc_b_otr = 2'b00;

  clock_source_model #(.NOMINAL_HZ(10.0e6)) reference (.clk(ref_in));
  clock_source_model #(.NOMINAL_HZ(20.0e6)) tcxo (.clk(tcxo_in));

  adamello_top dut (
    .adc_a_data, .adc_a_otr, .adc_a_enc, .adc_a_mode,
    .adc_b_data, .adc_b_otr, .adc_b_enc, .adc_b_mode,
    .vga_sd, .vga_en, .ref_in, .tcxo_in, .pps_in, .ref_out,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .emmc0_clk, .emmc0_cmd, .emmc0_dat, .emmc0_rst_n,
    .emmc1_clk, .emmc1_cmd, .emmc1_dat, .emmc1_rst_n,
    .usb_clk, .usb_data, .usb_rxf_n(1'b1), .usb_txe_n(1'b1), .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .usb_siwu_n,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .flash_wp_n, .flash_hold_n,
    .programn_n, .led
  );

  // every output pin that steers a device, and the bidirectional ones as
  // driven by the image
  wire [42:0] control = {
    adc_a_enc, adc_b_enc, adc_a_mode, adc_b_mode, vga_sd, vga_en, ref_out,
    sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_dqm,
    emmc0_clk, emmc0_rst_n, emmc1_clk, emmc1_rst_n, emmc0_cmd, emmc1_cmd,
    usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,
    flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, programn_n, led,
    sdram_clk
  };
  wire [12:0] address = sdram_a;

  integer errors = 0;
  integer checks = 0;
  reg     checking = 1'b0;
  real    settle_ns = 2000.0;
  real    window_ns = 20000.0;

  always @(posedge dut.clk_mem)
    if (checking) begin
      checks = checks + 1;
      if ((^control) === 1'bx || (^address) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR at %0.1f ns: unknown control output %b, SDRAM address %b", $realtime,
                   control, address);
      end
    end

  // The wrong run checks from time 0, when the outputs are still unknown.
  initial begin
    if ($value$plusargs("window=%f", window_ns)) ;
    if ($test$plusargs("wrong")) checking = 1'b1;
    wait (dut.rst_core_n === 1'b1 && dut.rst_mem_n === 1'b1 && dut.rst_usb_n === 1'b1);
    $display("tb_icarus: every domain out of reset at %0.1f us", $realtime / 1000.0);
    #(settle_ns);
    checking = 1'b1;
    #(window_ns);
    checking = 1'b0;
    $display("tb_icarus: %0d clk_mem cycles checked", checks);
    if (checks == 0 || errors != 0) begin
      $display("tb_icarus: FAIL, %0d cycles with an unknown control output", errors);
      $finish_and_return(1);
    end
    $display("tb_icarus: PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("tb_icarus: FAIL, time-out before every domain left reset");
    $finish_and_return(1);
  end
endmodule
