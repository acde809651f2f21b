// Core register bus decode of the loop engine and its channel table
module loop_registers (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         creg_req,
  input  logic         creg_we,
  input  logic [15:0]  creg_addr,
  input  logic [31:0]  creg_wdata,
  output logic [31:0]  creg_rdata,

  // host port of the channel table
  output logic         host_enable,
  output logic         host_write,
  output logic [9:0]   host_address,
  output logic [31:0]  host_wdata,
  input  logic [31:0]  host_rdata,

  input  logic [5:0]   engine_select,
  output logic [31:0]  engine_value,
  output logic [15:0]  pullin_limit,
  output logic [7:0]   loss_limit,
  output logic [7:0]   settle_length,
  output logic [31:0]  handover_ratio,

  output logic [5:0]   status_chan,
  input  logic [8:0]   status_flags,
  input  logic         dump_done,
  input  logic         start_rejected,
  input  logic [3:0]   stamp_number,
  input  logic         stamp_to_tcxo,
  input  logic         busy
);

  // default loop filter sets, K1 K2 K3 F1 F2 C1 each
  localparam logic [24*24-1:0] DEFAULT_COEFFICIENTS = {
    24'd1513668, 24'd15918,  24'd332, 24'd733354,  24'd9786, 24'd859,  // pull-in
    24'd840927,  24'd4913,   24'd57,  24'd0,       24'd0,    24'd429,  // track
    24'd3666761, 24'd244640, 24'd0,   24'd1466707, 24'd0,    24'd859,  // settling
    24'd840927,  24'd4913,   24'd57,  24'd0,       24'd0,    24'd429   // spare
  };

  localparam logic [31:0] BIN_STEP_500HZ = 32'd53687;

  wire        table_hit   = (creg_addr[15:12] == 4'h5);
  wire [5:0]  table_chan  = creg_addr[11:6];
  wire        table_store = table_hit && table_chan < 6'd48 && creg_addr[5:4] == 2'd0;
  wire        loop_hit    = (creg_addr[15:8] == 8'h61);
  wire [7:0]  offset      = creg_addr[7:0];
  wire        coefficient_hit = loop_hit && offset[7:5] == 3'd0 && offset[2:0] < 3'd6;
  wire [4:0]  coefficient_index = {offset[4:3], 2'd0} + {1'b0, offset[4:3], 1'b0} + {2'd0, offset[2:0]};
  wire        status_hit  = loop_hit && offset >= 8'h40 && offset < 8'h70;
  assign status_chan = 6'(offset - 8'h40);

  assign host_enable  = creg_req && table_store;
  assign host_write   = creg_we;
  assign host_address = 10'({table_chan, 4'd0}) + 10'(creg_addr[3:0]);
  assign host_wdata   = creg_wdata;

  logic [23:0] coefficient [0:23];
  logic [31:0] bin_step [0:3];
  logic [31:0] dumps_processed;
  logic [15:0] starts_rejected;
  logic [19:0] busy_count, busy_longest;

  logic        table_read, busy_clear, busy_q;
  logic [31:0] register_read;

  assign busy_clear = creg_req && creg_we && loop_hit && offset == 8'h32;

  // Coefficients sit in distributed RAM, so they take their defaults at
  // configuration and keep host values through a clk_core reset. Keep the
  // defaults in a constant vector, because with a case function read_slang gave
  // every word the default branch and the netlist came up with 429 throughout.
  initial
    for (int i = 0; i < 24; i++) coefficient[i] = DEFAULT_COEFFICIENTS[24*(23-i) +: 24];

  always_ff @(posedge clk)
    if (creg_req && creg_we && coefficient_hit) coefficient[coefficient_index] <= creg_wdata[23:0];

  // writable registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pullin_limit   <= 16'd5000;
      loss_limit     <= 8'd25;
      settle_length  <= 8'd100;
      for (int b = 0; b < 4; b++) bin_step[b] <= BIN_STEP_500HZ;
      handover_ratio <= 32'd3346727763;
    end else if (creg_req && creg_we && loop_hit) begin
      case (offset)
        8'h20: pullin_limit   <= creg_wdata[15:0];
        8'h21: loss_limit     <= creg_wdata[7:0];
        8'h22: settle_length  <= creg_wdata[7:0];
        8'h24: bin_step[0] <= creg_wdata;
        8'h25: bin_step[1] <= creg_wdata;
        8'h26: bin_step[2] <= creg_wdata;
        8'h27: bin_step[3] <= creg_wdata;
        8'h28: handover_ratio <= creg_wdata;
        default: ;
      endcase
    end

  // counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dumps_processed <= '0;
      starts_rejected <= '0;
      busy_q          <= 1'b0;
      busy_count      <= '0;
      busy_longest    <= '0;
    end else begin
      if (dump_done) dumps_processed <= dumps_processed + 32'd1;
      if (start_rejected && starts_rejected != 16'hFFFF) starts_rejected <= starts_rejected + 16'd1;

      // The busy run is counted two cycles late, to keep the comparison
      // off the engine's paths.
      busy_q <= busy;
      if (!busy_q) busy_count <= '0;
      else if (busy_count != 20'hFFFFF) busy_count <= busy_count + 20'd1;
      if (busy_clear) busy_longest <= '0;
      else if (busy_count > busy_longest) busy_longest <= busy_count;
    end

  // read data, registered one cycle after the request
  always @(*) begin
    register_read = 32'd0;
    if (coefficient_hit)
      register_read = {8'd0, coefficient[coefficient_index]};
    else if (status_hit)
      register_read = {23'd0, status_flags};
    else
      case (offset)
        8'h20: register_read = {16'd0, pullin_limit};
        8'h21: register_read = {24'd0, loss_limit};
        8'h22: register_read = {24'd0, settle_length};
        8'h24: register_read = bin_step[0];
        8'h25: register_read = bin_step[1];
        8'h26: register_read = bin_step[2];
        8'h27: register_read = bin_step[3];
        8'h28: register_read = handover_ratio;
        8'h30: register_read = dumps_processed;
        8'h31: register_read = {16'd0, starts_rejected};
        8'h32: register_read = {12'd0, busy_longest};
        8'h33: register_read = {27'd0, stamp_to_tcxo, stamp_number};
        default: register_read = 32'd0;
      endcase
  end

  logic [31:0] register_read_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_read      <= 1'b0;
      register_read_q <= '0;
    end else begin
      table_read      <= creg_req && !creg_we && table_store;
      register_read_q <= (creg_req && !creg_we && loop_hit) ? register_read : 32'd0;
    end

  assign creg_rdata = table_read ? host_rdata : register_read_q;

  // the engine reads one coefficient or bin step at a time
  assign engine_value = engine_select[5] ? bin_step[engine_select[1:0]]
                      : (engine_select[4:0] < 5'd24) ? {8'd0, coefficient[engine_select[4:0]]}
                      : 32'd0;

endmodule
