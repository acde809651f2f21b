`timescale 1ns/1ps
module tb_reset;
  logic clk_mem = 0, clk_core = 0, clk_usb = 0;
  logic pll_t_lock = 0, pll_m_lock = 0, rst_req_core = 0, rst_req_mem = 0, rst_req_usb = 0;
  wire por_core_n, por_mem_n, rst_core_n, rst_mem_n, rst_usb_n;
  reset_ctrl dut (.*);
  always #5 clk_mem = ~clk_mem;
  always #6.25 clk_core = ~clk_core;
  always #8.33 clk_usb = ~clk_usb;
  int errors = 0;
  task automatic check_state(input logic [4:0] want, input string what);
    if ({por_core_n, por_mem_n, rst_core_n, rst_mem_n, rst_usb_n} !== want) begin
      errors++; $display("%s: got %b want %b at %0t", what, {por_core_n, por_mem_n, rst_core_n, rst_mem_n, rst_usb_n}, want, $time);
    end
  endtask
  initial begin
    #100 check_state(5'b00000, "before lock");
    pll_t_lock = 1; #5000 check_state(5'b00000, "PLL_M not locked");
    pll_m_lock = 1; #9000 check_state(5'b00000, "counting");
    #2000 check_state(5'b11111, "released");
    @(posedge clk_mem); rst_req_core <= 1; @(posedge clk_mem); rst_req_core <= 0; #30 check_state(5'b11011, "core request");
    #300 check_state(5'b11111, "core back");
    @(posedge clk_mem); rst_req_mem <= 1; @(posedge clk_mem); rst_req_mem <= 0; #30 check_state(5'b11101, "mem request");
    #300 check_state(5'b11111, "mem back");
    @(posedge clk_mem); rst_req_usb <= 1; @(posedge clk_mem); rst_req_usb <= 0; #30 check_state(5'b11110, "usb request");
    #400 check_state(5'b11111, "usb back");
    pll_m_lock = 0; #1000 check_state(5'b11111, "lost lock keeps power-on state");
    if (errors == 0) $display("PASS"); else $fatal(1, "FAIL");
    $finish;
  end
endmodule
