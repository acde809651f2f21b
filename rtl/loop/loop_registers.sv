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
  output logic         control_cleared,
  output logic [5:0]   cleared_channel,

  input  logic [5:0]   engine_select,
  output logic [31:0]  engine_value,
  output logic [15:0]  pullin_limit,
  output logic [7:0]   loss_limit,
  output logic [7:0]   settle_length,
  output logic [7:0]   settle_fll,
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
    24'd840927,  24'd4913,   24'd57,  24'd146670,  24'd0,    24'd859,  // pull-in
    24'd840927,  24'd4913,   24'd57,  24'd0,       24'd0,    24'd429,  // track
    24'd3666761, 24'd244640, 24'd0,   24'd5497558, 24'd0,    24'd859,  // settling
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
  wire        bin_hit     = loop_hit && offset[7:2] == 6'h09;
  wire        status_hit  = loop_hit && offset >= 8'h40 && offset < 8'h70;
  assign status_chan = offset[5:0];

  assign host_enable  = creg_req && table_store;
  assign host_write   = creg_we;
  assign host_address = 10'({table_chan, 4'd0}) + 10'(creg_addr[3:0]);
  assign host_wdata   = creg_wdata;

  // CONTROL written with the enable bit clear
  assign control_cleared = creg_req && creg_we && table_store && creg_addr[3:0] == 4'd0
                         && !creg_wdata[0];
  assign cleared_channel = table_chan;

  wire write  = creg_req && creg_we && loop_hit;

  // Coefficients (words 0 to 23) and bin steps (words 24 to 27) share
  // distributed RAM with a read port each for the engine and the host. Words
  // 0 to 15 hold only coefficients, so they need no top byte, and the
  // program asks only for coefficients 0 to 23, so the engine port masks
  // nothing. Coefficients take their defaults at configuration and keep host
  // values through a clk_core reset. A bin step reads as its default until
  // it is written after a reset, which makes it behave as a register with a
  // reset. Keep the defaults in a constant vector, because with a case
  // function read_slang gave every word the default branch and the netlist
  // came up with 429 throughout.
  logic [23:0] parameters_low [0:15];
  logic [31:0] parameters_high [0:15];
  logic [3:0]  bin_written;

  initial
    for (int i = 0; i < 16; i++) begin
      parameters_low[i]  = DEFAULT_COEFFICIENTS[24*(23-i) +: 24];
      parameters_high[i] = (i < 8) ? {8'd0, DEFAULT_COEFFICIENTS[24*(7-i) +: 24]} : 32'd0;
    end

  wire [4:0] host_word = bin_hit ? {3'b110, offset[1:0]} : coefficient_index;
  wire       parameter_write = write && (coefficient_hit || bin_hit);

  always_ff @(posedge clk) begin
    if (parameter_write && !host_word[4]) parameters_low[host_word[3:0]] <= creg_wdata[23:0];
    if (parameter_write && host_word[4])
      parameters_high[host_word[3:0]] <= {bin_hit ? creg_wdata[31:24] : 8'd0, creg_wdata[23:0]};
  end

  wire [4:0]  engine_word  = engine_select[5] ? {3'b110, engine_select[1:0]} : engine_select[4:0];
  wire        engine_reset = engine_select[5] && !bin_written[engine_select[1:0]];
  wire        host_reset   = bin_hit && !bin_written[offset[1:0]];
  wire [31:0] engine_word_value = engine_word[4] ? parameters_high[engine_word[3:0]]
                                                 : {8'd0, parameters_low[engine_word[3:0]]};
  wire [31:0] host_word_value   = host_word[4] ? parameters_high[host_word[3:0]]
                                               : {8'd0, parameters_low[host_word[3:0]]};
  assign engine_value = engine_reset ? BIN_STEP_500HZ : engine_word_value;
  wire [31:0] host_value = host_reset ? BIN_STEP_500HZ : host_word_value;

  logic [31:0] dumps_processed;
  logic [15:0] starts_rejected;
  logic [19:0] busy_count, busy_longest;
  logic        table_read, busy_q, busy_ahead;

  wire busy_full = &busy_count;

  wire busy_clear = write && offset == 8'h32;

  // writable registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pullin_limit   <= 16'd15000;
      loss_limit     <= 8'd25;
      settle_length  <= 8'd100;
      settle_fll     <= 8'd14;
      bin_written    <= '0;
      handover_ratio <= 32'd3346727763;
    end else if (write) begin
      case (offset)
        8'h20: pullin_limit   <= creg_wdata[15:0];
        8'h21: loss_limit     <= creg_wdata[7:0];
        8'h22: settle_length  <= creg_wdata[7:0];
        8'h23: settle_fll     <= creg_wdata[7:0];
        8'h24: bin_written[0] <= 1'b1;
        8'h25: bin_written[1] <= 1'b1;
        8'h26: bin_written[2] <= 1'b1;
        8'h27: bin_written[3] <= 1'b1;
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
      busy_ahead      <= 1'b0;
    end else begin
      if (dump_done) dumps_processed <= dumps_processed + 32'd1;
      if (start_rejected && starts_rejected != 16'hFFFF) starts_rejected <= starts_rejected + 16'd1;

      // The busy run is counted two cycles late, to keep the comparison
      // off the engine's paths. The longest run follows the count once the
      // count has passed it, which needs only an equality test.
      busy_q <= busy;
      if (!busy_q) busy_count <= '0;
      else if (!busy_full) busy_count <= busy_count + 20'd1;
      if (busy_clear) busy_longest <= '0;
      else if (busy_ahead) busy_longest <= busy_count;
      busy_ahead <= busy_q && (busy_clear || (!busy_full && (busy_ahead || busy_count == busy_longest)));
    end

  // read data, registered one cycle after the request
  wire read = creg_req && !creg_we && loop_hit;
  wire [31:0] register_read =
      ({32{coefficient_hit || bin_hit}} & host_value)
    | ({32{status_hit}} & {23'd0, status_flags})
    | ({32{offset == 8'h20}} & {16'd0, pullin_limit})
    | ({32{offset == 8'h21}} & {24'd0, loss_limit})
    | ({32{offset == 8'h22}} & {24'd0, settle_length})
    | ({32{offset == 8'h23}} & {24'd0, settle_fll})
    | ({32{offset == 8'h28}} & handover_ratio)
    | ({32{offset == 8'h30}} & dumps_processed)
    | ({32{offset == 8'h31}} & {16'd0, starts_rejected})
    | ({32{offset == 8'h32}} & {12'd0, busy_longest})
    | ({32{offset == 8'h33}} & {27'd0, stamp_to_tcxo, stamp_number});

  logic [31:0] register_read_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_read      <= 1'b0;
      register_read_q <= '0;
    end else begin
      table_read      <= creg_req && !creg_we && table_store;
      register_read_q <= read ? register_read : 32'd0;
    end

  assign creg_rdata = table_read ? host_rdata : register_read_q;

endmodule
