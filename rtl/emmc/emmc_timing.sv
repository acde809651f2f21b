// Device clock ticks and receive sample selection for one eMMC bus.
// A tick is a clk_mem cycle whose pin cycle holds a device clock edge in its
// middle, so outputs that change with a tick are centred on that edge. The
// receive side follows each tick down a marker line and picks the rising or
// falling input sample a set number of half cycles after the tick's pin cycle.
module emmc_timing #(
  parameter int SLOW_HALF = 125
) (
  input  logic       clk_mem,
  input  logic       rst_mem_n,

  input  logic       run,
  input  logic       fast,
  input  logic [7:0] fast_half,
  input  logic [3:0] sdr_delay,
  input  logic [3:0] ddr_delay,

  output logic       tick,
  output logic       tick_rise,
  output logic       tick_fall,
  output logic       clock_first,
  output logic       clock_second,

  input  logic       cmd_rise,
  input  logic       cmd_fall,
  input  logic [7:0] dat_rise,
  input  logic [7:0] dat_fall,
  input  logic       cmd_driven,
  input  logic       dat_driven,

  output logic       sdr_valid,
  output logic       sdr_cmd,
  output logic       sdr_dat0,
  output logic       sdr_cmd_own,
  output logic       sdr_dat_own,

  output logic       ddr_valid,
  output logic       ddr_rising,
  output logic [7:0] ddr_byte,
  output logic       ddr_own
);

  localparam int LINE = 10;

  // Half period counter. It runs from 1 to the half period, so the wrap needs
  // no subtraction, and a fast half period of zero runs as one.
  logic [7:0] count;
  logic [7:0] half;
  logic       level;
  logic       count_one;

  assign half = fast ? fast_half : 8'(SLOW_HALF);

  // count_one follows count == 1 a cycle ahead, to keep the compare off the
  // tick that every engine waits on
  assign tick      = run && count_one;
  assign tick_rise = tick && !level;
  assign tick_fall = tick && level;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      count     <= 8'd1;
      count_one <= 1'b1;
      level     <= 1'b0;
    end else if (run) begin
      count     <= (count >= half) ? 8'd1 : count + 8'd1;
      count_one <= count >= half;
      if (tick) level <= !level;
    end else begin
      count     <= 8'd1;
      count_one <= 1'b1;
    end
  end

  // registered like the engines' outputs, so clock and data reach the pins
  // in the same cycle
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      clock_first  <= 1'b0;
      clock_second <= 1'b0;
    end else begin
      clock_first  <= level;
      clock_second <= tick ? !level : level;
    end
  end

  // marker line
  logic [LINE-1:0] rise_line;
  logic [LINE-1:0] fall_line;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      rise_line <= '0;
      fall_line <= '0;
    end else begin
      rise_line <= {rise_line[LINE-2:0], tick_rise};
      fall_line <= {fall_line[LINE-2:0], tick_fall};
    end
  end

  // SDR samples, one per device clock
  logic [3:0] sdr_tap;
  logic       sdr_pick;
  logic       sdr_odd;

  assign sdr_tap  = fast ? 4'd2 + {1'b0, sdr_delay[3:1]} : 4'd2;
  assign sdr_pick = fast ? rise_line[sdr_tap] : fall_line[2];
  assign sdr_odd  = fast && sdr_delay[0];

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      sdr_valid   <= 1'b0;
      sdr_cmd     <= 1'b1;
      sdr_dat0    <= 1'b1;
      sdr_cmd_own <= 1'b0;
      sdr_dat_own <= 1'b0;
    end else begin
      sdr_valid   <= sdr_pick;
      sdr_cmd     <= sdr_odd ? cmd_fall : cmd_rise;
      sdr_dat0    <= sdr_odd ? dat_fall[0] : dat_rise[0];
      sdr_cmd_own <= cmd_driven;
      sdr_dat_own <= dat_driven;
    end
  end

  // DDR samples, one per device clock edge
  logic [3:0] ddr_tap;
  logic       ddr_pick_rise;
  logic       ddr_pick_fall;

  assign ddr_tap       = 4'd2 + {1'b0, ddr_delay[3:1]};
  assign ddr_pick_rise = fast && rise_line[ddr_tap];
  assign ddr_pick_fall = fast && fall_line[ddr_tap];

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      ddr_valid  <= 1'b0;
      ddr_rising <= 1'b0;
      ddr_byte   <= 8'hFF;
      ddr_own    <= 1'b0;
    end else begin
      ddr_valid  <= ddr_pick_rise || ddr_pick_fall;
      ddr_rising <= ddr_pick_rise;
      ddr_byte   <= ddr_delay[0] ? dat_fall : dat_rise;
      ddr_own    <= dat_driven;
    end
  end

endmodule
