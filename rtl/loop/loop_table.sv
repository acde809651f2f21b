// Channel table of the sequencer with the arctangent table above it
module loop_table (
  input  logic        clk,

  input  logic        host_enable,
  input  logic        host_write,
  input  logic [9:0]  host_address,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,

  input  logic [9:0]  engine_address,
  output logic [31:0] engine_rdata
);

  // Words 0 to 767 hold 16 words for each of the 48 channels. The host
  // never reaches words 768 to 1023, which keep the arctangent entries.
  (* no_rw_check *)
  logic [31:0] memory [0:1023];

  // The entries come from a constant vector because read_slang left the whole
  // memory at zero when they came from a case function.
  initial
    for (int i = 0; i < 1024; i++)
      memory[i] = (i >= 768) ? {18'd0, loop_atan_pkg::ATAN_TABLE[14*(1023-i) +: 14]} : 32'd0;

  always_ff @(posedge clk)
    if (host_enable) begin
      if (host_write) memory[host_address] <= host_wdata;
      host_rdata <= memory[host_address];
    end

  always_ff @(posedge clk)
    engine_rdata <= memory[engine_address];

endmodule
