// eMMC pin cells: forwarded clock, I/O registers and DDR input capture
module emmc_io (
  input  logic       clk_mem,
  input  logic       rst_mem_n,

  input  logic       clock_first,
  input  logic       clock_second,
  input  logic       cmd_out,
  input  logic       cmd_oe,
  input  logic [7:0] dat_out,
  input  logic       dat_oe,
  input  logic       device_reset_n,

  output logic       cmd_rise,
  output logic       cmd_fall,
  output logic [7:0] dat_rise,
  output logic [7:0] dat_fall,
  output logic       cmd_driven,
  output logic       dat_driven,

  output logic       emmc_clk,
  inout  wire        emmc_cmd,
  inout  wire  [7:0] emmc_dat,
  output logic       emmc_rst_n
);

  // Output registers. nextpnr puts the data flip-flops into the I/O cells but
  // not the enables, so an enable reaches its pin later than the data.
  (* syn_useioff *) logic       cmd_q;
  (* syn_useioff *) logic [7:0] dat_q;
  logic                         cmd_oe_q;
  logic                         dat_oe_q;

  always_ff @(posedge clk_mem) begin
    cmd_q    <= cmd_out;
    cmd_oe_q <= cmd_oe;
    dat_q    <= dat_out;
    dat_oe_q <= dat_oe;
  end

  assign emmc_cmd = cmd_oe_q ? cmd_q : 1'bz;
  assign emmc_dat = dat_oe_q ? dat_q : 8'bz;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) emmc_rst_n <= 1'b0;
    else            emmc_rst_n <= device_reset_n;
  end

  // Mark a sample pair as our own if we drove the pin in its cycle or the
  // cycle before, because the rising sample is taken on the switching edge.
  logic cmd_oe_seen;
  logic dat_oe_seen;
  logic cmd_oe_before;
  logic dat_oe_before;

  always_ff @(posedge clk_mem) begin
    cmd_oe_seen   <= cmd_oe_q;
    dat_oe_seen   <= dat_oe_q;
    cmd_oe_before <= cmd_oe_seen;
    dat_oe_before <= dat_oe_seen;
  end

  assign cmd_driven = cmd_oe_seen | cmd_oe_before;
  assign dat_driven = dat_oe_seen | dat_oe_before;

`ifdef SYNTHESIS
  ODDRX1F clock_ddr (
    .SCLK (clk_mem),
    .RST  (1'b0),
    .D0   (clock_first),
    .D1   (clock_second),
    .Q    (emmc_clk)
  );

  IDDRX1F cmd_ddr (
    .D    (emmc_cmd),
    .SCLK (clk_mem),
    .RST  (1'b0),
    .Q0   (cmd_rise),
    .Q1   (cmd_fall)
  );

  for (genvar i = 0; i < 8; i++) begin : g_dat_ddr
    IDDRX1F dat_ddr (
      .D    (emmc_dat[i]),
      .SCLK (clk_mem),
      .RST  (1'b0),
      .Q0   (dat_rise[i]),
      .Q1   (dat_fall[i])
    );
  end
`else
  // Behavioural stand-ins for ODDRX1F and IDDRX1F with the latency the timing
  // budget assumes. The pair seen in cycle n was sampled during pin cycle n-1.
  logic       clock_second_q;
  logic       clock_pin;
  logic       cmd_pos;
  logic       cmd_neg;
  logic [7:0] dat_pos;
  logic [7:0] dat_neg;

  always_ff @(posedge clk_mem) clock_second_q <= clock_second;

  always @(clk_mem) begin
    if (clk_mem) clock_pin <= clock_first;
    else         clock_pin <= clock_second_q;
  end

  assign emmc_clk = clock_pin;

  always_ff @(posedge clk_mem) begin
    cmd_pos <= emmc_cmd;
    dat_pos <= emmc_dat;
  end

  always_ff @(negedge clk_mem) begin
    cmd_neg <= emmc_cmd;
    dat_neg <= emmc_dat;
  end

  always_ff @(posedge clk_mem) begin
    cmd_rise <= cmd_pos;
    cmd_fall <= cmd_neg;
    dat_rise <= dat_pos;
    dat_fall <= dat_neg;
  end
`endif

endmodule
