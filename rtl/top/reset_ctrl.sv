// Power-on and per-domain resets.
// A counter that starts from its configuration value holds por_n low until
// PLL_T and PLL_M have been locked for 1,024 clk_mem cycles, and nothing brings
// it back. A request from the register hub resets one domain alone for 16
// clk_mem cycles. Every reset is asserted at once and released on the second
// edge of its own clock.
module reset_ctrl (
  input  logic clk_mem,
  input  logic clk_core,
  input  logic clk_usb,
  input  logic pll_t_lock,
  input  logic pll_m_lock,
  input  logic rst_req_core,
  input  logic rst_req_mem,
  input  logic rst_req_usb,
  output logic por_core_n,
  output logic por_mem_n,
  output logic rst_core_n,
  output logic rst_mem_n,
  output logic rst_usb_n
);

  // power-on counter
  // Its only reset is the configuration value, so a lost lock later on never
  // brings back the power-on reset.
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  lock_sync = 2'b00;
  logic [10:0] por_count = 11'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_mem) begin
    lock_sync <= {lock_sync[0], pll_t_lock & pll_m_lock};
    if (!por_count[10] && lock_sync[1]) por_count <= por_count + 11'd1;
  end

  wire por_n = por_count[10];

  // domain requests, stretched in clk_mem
  logic [4:0] core_hold, mem_hold, usb_hold;
  logic       core_held, mem_held, usb_held;

  always_ff @(posedge clk_mem or negedge por_mem_n)
    if (!por_mem_n) begin
      core_hold <= '0;
      mem_hold  <= '0;
      usb_hold  <= '0;
      core_held <= 1'b0;
      mem_held  <= 1'b0;
      usb_held  <= 1'b0;
    end else begin
      core_hold <= rst_req_core ? 5'd16 : core_hold - 5'(core_hold != 5'd0);
      mem_hold  <= rst_req_mem  ? 5'd16 : mem_hold  - 5'(mem_hold  != 5'd0);
      usb_hold  <= rst_req_usb  ? 5'd16 : usb_hold  - 5'(usb_hold  != 5'd0);
      core_held <= rst_req_core || core_hold > 5'd1;
      mem_held  <= rst_req_mem  || mem_hold  > 5'd1;
      usb_held  <= rst_req_usb  || usb_hold  > 5'd1;
    end

  // synchronizers
  // Each held flag is a single register, so the asynchronous reset inputs
  // below cannot glitch.
  wire core_async_n = por_n && !core_held;
  wire mem_async_n  = por_n && !mem_held;
  wire usb_async_n  = por_n && !usb_held;

  reset_sync sync_por_mem  (.clk(clk_mem),  .async_n(por_n),        .sync_n(por_mem_n));
  reset_sync sync_por_core (.clk(clk_core), .async_n(por_n),        .sync_n(por_core_n));
  reset_sync sync_mem      (.clk(clk_mem),  .async_n(mem_async_n),  .sync_n(rst_mem_n));
  reset_sync sync_core     (.clk(clk_core), .async_n(core_async_n), .sync_n(rst_core_n));
  reset_sync sync_usb      (.clk(clk_usb),  .async_n(usb_async_n),  .sync_n(rst_usb_n));

endmodule
