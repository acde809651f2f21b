// Microcoded loop engine and channel sequencer for all 48 channels.
// A small program in block RAM runs every step of a dump and of the channel
// housekeeping on one 64-bit datapath: a register file in distributed RAM,
// an adder, a shifter, the shared multiplier and divider, and load and store
// ports to the dump buffer, the channel table, the loop state RAM and the
// per-channel flags. Instructions are fetched two ahead through a fabric
// register behind the block RAM, so an instruction takes one cycle, a taken
// branch three, and a load, multiply or divide adds its wait.
module loop_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [47:0]  count_now,

  // input buffer
  input  logic         record_ready,
  output logic [4:0]   read_word,
  input  logic [31:0]  read_data,
  output logic         release_record,

  // channel table and arctangent entries
  output logic [9:0]   table_address,
  input  logic [31:0]  table_data,

  // loop registers
  output logic [5:0]   register_select,
  input  logic [31:0]  register_value,
  input  logic [15:0]  pullin_limit,
  input  logic [7:0]   loss_limit,
  input  logic [7:0]   settle_length,
  input  logic [31:0]  handover_ratio,

  // switch stamp
  input  logic         sw_valid,
  input  logic [47:0]  sw_tag,
  input  logic         sw_to_tcxo,
  input  logic [31:0]  delta,
  input  logic         delta_valid,

  // search results
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [5:0]   res_channel,
  input  logic         res_found,
  input  logic [47:0]  res_tag,
  input  logic [15:0]  res_code_phase,
  input  logic [31:0]  res_carrier,

  // search jobs
  output logic         job_valid,
  input  logic         job_ready,
  output logic [5:0]   job_channel,
  output logic [1:0]   job_band,
  output logic         job_weak,
  output logic [26:0]  job_lfsr1_init,
  output logic [26:0]  job_lfsr1_mask,
  output logic [26:0]  job_lfsr2_init,
  output logic [26:0]  job_lfsr2_mask,
  output logic [26:0]  job_lfsr1_len,
  output logic [26:0]  job_lfsr2_len,
  output logic [2:0]   job_code_mode,
  output logic [15:0]  job_code_len,
  output logic [31:0]  job_code_freq,
  output logic [31:0]  job_carrier_centre,
  output logic [31:0]  job_bin_step,
  output logic [5:0]   job_bin_pairs,
  output logic [15:0]  job_dwells,
  output logic [31:0]  job_threshold,

  // lane commands
  output logic         lc_valid,
  output logic [4:0]   lc_lane,
  output logic         lc_ctx,
  output logic [3:0]   lc_addr,
  output logic [31:0]  lc_data,

  // channel status
  output logic         chs_valid,
  output logic [127:0] chs_data,

  // register file side
  input  logic [5:0]   status_chan,
  output logic [8:0]   status_flags,
  output logic         dump_done,
  output logic         start_rejected,
  output logic [3:0]   stamp_number,
  output logic         stamp_to_tcxo,
  output logic         in_dump
);

  import gnss_pkg::*;
  import loop_code_pkg::*;

  // opcodes
  localparam logic [4:0] OP_ADD   = 5'd0;
  localparam logic [4:0] OP_SUB   = 5'd1;
  localparam logic [4:0] OP_ADDI  = 5'd2;
  localparam logic [4:0] OP_AND   = 5'd3;
  localparam logic [4:0] OP_OR    = 5'd4;
  localparam logic [4:0] OP_ANDI  = 5'd5;
  localparam logic [4:0] OP_LIH   = 5'd6;
  localparam logic [4:0] OP_SHL   = 5'd7;
  localparam logic [4:0] OP_SHR   = 5'd8;
  localparam logic [4:0] OP_SRA   = 5'd9;
  localparam logic [4:0] OP_MUL   = 5'd10;
  localparam logic [4:0] OP_MFP   = 5'd11;
  localparam logic [4:0] OP_DIV   = 5'd12;
  localparam logic [4:0] OP_LDD   = 5'd14;
  localparam logic [4:0] OP_LDT   = 5'd15;
  localparam logic [4:0] OP_LDS   = 5'd16;
  localparam logic [4:0] OP_STS   = 5'd17;
  localparam logic [4:0] OP_STF   = 5'd19;
  localparam logic [4:0] OP_IN    = 5'd20;
  localparam logic [4:0] OP_LC    = 5'd21;
  localparam logic [4:0] OP_LCS   = 5'd22;
  localparam logic [4:0] OP_CHS   = 5'd23;
  localparam logic [4:0] OP_JOBW  = 5'd24;
  localparam logic [4:0] OP_JOBGO = 5'd25;
  localparam logic [4:0] OP_CTL   = 5'd26;
  localparam logic [4:0] OP_BR    = 5'd27;
  localparam logic [4:0] OP_RET   = 5'd28;

  typedef enum logic [3:0] {
    P_REFILL1, P_REFILL2, P_EXEC, P_SHIFT, P_START, P_MEM1, P_MEM2, P_MUL, P_DIV, P_JOB
  } phase_t;

  phase_t      phase;
  logic [9:0]  pc, link, fetch_pc;
  logic [35:0] rom_q, ir;
  logic [1:0]  mul_wait;
  logic        redirect;
  logic [9:0]  redirect_pc;

  // Program ROM in block RAM. Its output is registered again in the fabric
  // (ir), because the block RAM clock-to-output alone takes half a cycle.
  // The fetch runs on in every executed cycle, even behind a taken branch,
  // so that the branch compare only reaches the program counters.
  wire fetch = phase == P_EXEC || phase == P_REFILL1 || phase == P_REFILL2;

  always_ff @(posedge clk)
    if (fetch) rom_q <= program_word(fetch_pc);

  wire [4:0]  ir_op  = ir[35:31];
  wire [4:0]  ir_d   = ir[30:26];
  wire [4:0]  ir_a   = ir[25:21];
  wire [4:0]  ir_b   = ir[20:16];
  wire [15:0] ir_imm = ir[15:0];

  // shifter and multiplier results
  logic signed [65:0] multiply_product;
  logic [65:0] shift_in, shift_coarse, shift_coarse_q, shift_fine;
  logic [5:0]  shift_amount;
  logic [2:0]  shift_rest;
  logic        shift_reverse;
  logic [63:0] ra_reversed, shift_result;

  // start window of the lane command issuer, checked one cycle after the
  // instruction from a registered start tag
  logic [47:0] start_tag;
  wire  [47:0] start_lead = start_tag - count_now;
  wire         window_ok  = (start_lead >= 48'd64) && (start_lead < 48'd32768);

  // register file, two read ports; a result is written at the end of its
  // own cycle, so the next instruction reads it without a bypass
  logic [63:0] registers [0:31];
  logic        exec_writes;
  logic [63:0] exec_result;
  logic [4:0]  load_index;
  logic [63:0] load_value;

  initial
    for (int i = 0; i < 32; i++) registers[i] = 64'd0;


  always_ff @(posedge clk)
    if (phase == P_EXEC && exec_writes) registers[ir_d] <= exec_result;
    else if (phase == P_MEM2)           registers[load_index] <= load_value;
    else if (phase == P_SHIFT)          registers[load_index] <= shift_result;
    else if (phase == P_START)          registers[load_index] <= {63'd0, window_ok};

  wire [63:0] ra = registers[ir_a];
  wire [63:0] rb = registers[ir_b];

  // per-channel flags in distributed RAM
  logic [15:0] flags [0:63];

  always_ff @(posedge clk)
    if (phase == P_EXEC && ir_op == OP_STF) flags[ra[5:0]] <= rb[15:0];

  assign status_flags = flags[status_chan][8:0];

  // adder for add, subtract and compare
  wire        use_imm   = (ir_op == OP_ADDI);
  wire        subtract  = (ir_op == OP_SUB) || (ir_op == OP_BR);
  wire        signed_cmp = (ir_imm[12:10] == 3'd3) || (ir_imm[12:10] == 3'd4);
  wire [63:0] operand_b = use_imm ? 64'(signed'(ir_imm)) : rb;
  wire [63:0] logic_operand = (ir_op == OP_ANDI) ? {48'd0, ir_imm} : rb;
  wire [64:0] sum = {signed_cmp & ra[63], ra}
                  + (subtract ? ~{signed_cmp & operand_b[63], operand_b}
                              : {1'b0, operand_b})
                  + {64'd0, subtract};
  wire        less  = sum[64];
  wire        equal = (ra == rb);

  // One right shifter serves all shifts, and a left shift runs on reversed
  // bits. The shift by whole bytes happens in the instruction's own cycle and
  // the rest in the next one, to keep either half short.

  always @(*) begin
    for (int i = 0; i < 64; i++) ra_reversed[i] = ra[63 - i];
    shift_amount = ir_imm[6] ? rb[5:0] : ir_imm[5:0];
    case (ir_op)
      OP_SHL:  shift_in = {2'b00, ra_reversed};
      OP_SHR:  shift_in = {2'b00, ra};
      OP_MFP:  shift_in = multiply_product;
      default: shift_in = {{2{ra[63]}}, ra};
    endcase
    shift_coarse = 66'(signed'(shift_in) >>> {shift_amount[5:3], 3'd0});
    shift_fine   = 66'(signed'(shift_coarse_q) >>> shift_rest);
    if (shift_reverse)
      for (int i = 0; i < 64; i++) shift_result[i] = shift_fine[63 - i];
    else
      shift_result = shift_fine[63:0];
  end

  // shared multiplier
  logic signed [32:0] mul_a, mul_b;

  loop_multiplier multiplier (.clk(clk), .a(mul_a), .b(mul_b), .product(multiply_product));

  // shared divider
  wire        div_start = (phase == P_EXEC) && (ir_op == OP_DIV);
  logic       div_busy;
  logic [31:0] div_quotient;

  loop_divider divider (
    .clk(clk), .rst_n(rst_n), .start(div_start),
    .remainder_init(ir_imm[0] ? {32'd0, ra[63:32]} : ra),
    .dividend_low(ir_imm[0] ? ra[31:0] : 32'd0),
    .iterations(ir_imm[0] ? 6'd32 : 6'd8),
    .divisor(rb),
    .busy(div_busy), .quotient(div_quotient)
  );

  // loop state RAM, ten words a channel
  logic [63:0] state_memory [0:511];
  logic [8:0]  state_address;
  logic [63:0] state_rdata, state_wdata;
  logic        state_write;

  always_ff @(posedge clk) begin
    if (state_write) state_memory[state_address] <= state_wdata;
    state_rdata <= state_memory[state_address];
  end

  wire [8:0] state_index = 9'({ra[5:0], 3'd0}) + 9'({ra[5:0], 1'b0}) + 9'(ir_imm[3:0]);

  // stamp register
  logic [47:0] stamp_tag;
  logic [31:0] stamp_delta;
  logic        stamp_delta_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stamp_tag         <= '0;
      stamp_to_tcxo     <= 1'b0;
      stamp_delta       <= '0;
      stamp_delta_valid <= 1'b0;
      stamp_number      <= '0;
    end else if (sw_valid) begin
      stamp_tag         <= sw_tag;
      stamp_to_tcxo     <= sw_to_tcxo;
      stamp_delta       <= delta;
      stamp_delta_valid <= delta_valid;
      stamp_number      <= stamp_number + 4'd1;
    end

  // input ports
  logic [63:0] port_value;
  assign register_select = {ir_imm[3:0] == 4'd10, ra[4:0]};

  always @(*)
    case (ir_imm[3:0])
      4'd0:  port_value = {16'd0, count_now};
      4'd1:  port_value = {16'd0, stamp_tag};
      4'd2:  port_value = {58'd0, stamp_delta_valid, stamp_to_tcxo, stamp_number};
      4'd3:  port_value = 64'(signed'(stamp_delta));
      4'd4:  port_value = {16'd0, res_tag};
      4'd5:  port_value = {res_carrier, res_code_phase, 9'd0, res_found, res_channel};
      4'd6:  port_value = {59'd0, delta_valid, sw_to_tcxo, job_ready, res_valid, record_ready};
      4'd7:  port_value = 64'(signed'(delta));
      4'd8:  port_value = {32'd0, register_value};
      4'd9:  port_value = {32'd0, settle_length, loss_limit, pullin_limit};
      4'd10: port_value = {32'd0, register_value};
      4'd11: port_value = {32'd0, handover_ratio};
      4'd12: port_value = {48'd0, flags[ra[5:0]]};
      4'd13: port_value = {32'd0, div_quotient};
      default: port_value = 64'd0;
    endcase

  // branch condition
  logic take_branch;

  always @(*)
    case (ir_imm[12:10])
      3'd0:    take_branch = 1'b1;
      3'd1:    take_branch = equal;
      3'd2:    take_branch = !equal;
      3'd3:    take_branch = less;
      3'd4:    take_branch = !less;
      3'd5:    take_branch = less;
      3'd6:    take_branch = !less;
      default: take_branch = 1'b1;
    endcase

  // result of a one-cycle instruction

  always @(*) begin
    exec_result = 64'd0;
    exec_writes = 1'b1;
    case (ir_op)
      OP_ADD, OP_SUB, OP_ADDI: exec_result = sum[63:0];
      OP_AND, OP_ANDI: exec_result = ra & logic_operand;
      OP_OR:   exec_result = ra | rb;
      OP_LIH:  exec_result = {ra[47:0], ir_imm};
      OP_IN:   exec_result = port_value;
      default: exec_writes = 1'b0;
    endcase
  end

  // load data after the read wait
  logic [1:0] load_source;
  logic       load_extend;

  always @(*)
    case (load_source)
      2'd0:    load_value = load_extend ? 64'(signed'(read_data[27:0])) : {32'd0, read_data};
      2'd1:    load_value = {32'd0, table_data};
      default: load_value = state_rdata;
    endcase

  assign redirect    = (ir_op == OP_BR && take_branch) || ir_op == OP_RET;
  assign redirect_pc = (ir_op == OP_RET) ? link : ir_imm[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= P_REFILL1;
      pc             <= '0;
      fetch_pc       <= '0;
      ir             <= '0;
      link           <= '0;
      mul_wait       <= '0;
      mul_a          <= '0;
      mul_b          <= '0;
      load_index     <= '0;
      shift_coarse_q <= '0;
      shift_rest     <= '0;
      shift_reverse  <= 1'b0;
      start_tag      <= '0;
      read_word      <= '0;
      table_address  <= '0;
      state_address  <= '0;
      state_wdata    <= '0;
      state_write    <= 1'b0;
      load_source    <= '0;
      load_extend    <= 1'b0;
      release_record <= 1'b0;
      res_ready      <= 1'b0;
      job_valid      <= 1'b0;
      job_channel    <= '0;
      job_band       <= '0;
      job_weak       <= 1'b0;
      job_lfsr1_init <= '0;
      job_lfsr1_mask <= '0;
      job_lfsr2_init <= '0;
      job_lfsr2_mask <= '0;
      job_lfsr1_len  <= '0;
      job_lfsr2_len  <= '0;
      job_code_mode  <= '0;
      job_code_len   <= '0;
      job_code_freq  <= '0;
      job_carrier_centre <= '0;
      job_bin_step   <= '0;
      job_bin_pairs  <= '0;
      job_dwells     <= '0;
      job_threshold  <= '0;
      lc_valid       <= 1'b0;
      lc_lane        <= '0;
      lc_ctx         <= 1'b0;
      lc_addr        <= '0;
      lc_data        <= '0;
      chs_valid      <= 1'b0;
      chs_data       <= '0;
      dump_done      <= 1'b0;
      start_rejected <= 1'b0;
      in_dump        <= 1'b0;
    end else begin
      state_write    <= 1'b0;
      release_record <= 1'b0;
      res_ready      <= 1'b0;
      lc_valid       <= 1'b0;
      chs_valid      <= 1'b0;
      dump_done      <= 1'b0;
      start_rejected <= 1'b0;

      case (phase)
        P_REFILL1: begin
          fetch_pc <= fetch_pc + 10'd1;
          phase    <= P_REFILL2;
        end

        P_REFILL2: begin
          ir       <= rom_q;
          fetch_pc <= fetch_pc + 10'd1;
          phase    <= P_EXEC;
        end

        P_EXEC: begin
          load_index <= ir_d;
          ir         <= rom_q;
          if (redirect) begin
            pc       <= redirect_pc;
            fetch_pc <= redirect_pc;
            phase    <= P_REFILL1;
          end else begin
            pc       <= pc + 10'd1;
            fetch_pc <= fetch_pc + 10'd1;
          end

          case (ir_op)
            // second shifter step next cycle
            OP_SHL, OP_SHR, OP_SRA, OP_MFP: begin
              shift_coarse_q <= shift_coarse;
              shift_rest     <= shift_amount[2:0];
              shift_reverse  <= (ir_op == OP_SHL);
              phase          <= P_SHIFT;
            end
            OP_MUL: begin
              mul_a    <= ra[32:0];
              mul_b    <= rb[32:0];
              mul_wait <= 2'd2;
              phase    <= P_MUL;
            end
            OP_DIV: phase <= P_DIV;
            OP_LDD: begin
              read_word   <= ir_imm[4:0];
              load_source <= 2'd0;
              load_extend <= ir_imm[5];
              phase       <= P_MEM1;
            end
            OP_LDT: begin
              table_address <= ir_imm[15] ? 10'd768 + {2'd0, ra[7:0]}
                                          : 10'({ra[5:0], 4'd0}) + 10'(ir_imm[3:0]);
              load_source   <= 2'd1;
              phase         <= P_MEM1;
            end
            OP_LDS: begin
              state_address <= state_index;
              load_source   <= 2'd2;
              phase         <= P_MEM1;
            end
            OP_STS: begin
              state_address <= state_index;
              state_wdata   <= rb;
              state_write   <= 1'b1;
            end
            OP_LC: begin
              lc_valid <= 1'b1;
              lc_lane  <= ra[5:1];
              lc_ctx   <= ra[0];
              lc_addr  <= ir_imm[3:0];
              lc_data  <= rb[31:0];
            end
            OP_LCS: begin
              start_tag <= rb[47:0];
              lc_lane   <= ra[5:1];
              lc_ctx    <= ra[0];
              lc_addr   <= LC_START;
              lc_data   <= {16'd0, rb[15:0]};
              phase     <= P_START;
            end
            OP_CHS: begin
              chs_valid <= 1'b1;
              chs_data  <= {rb, ra};
            end
            OP_JOBW: begin
              case (ir_imm[3:0])
                4'd0: begin
                  job_channel <= ra[5:0];
                  job_band    <= ra[7:6];
                  job_weak    <= ra[8];
                end
                4'd1: job_lfsr1_init <= ra[26:0];
                4'd2: job_lfsr1_mask <= ra[26:0];
                4'd3: job_lfsr2_init <= ra[26:0];
                4'd4: job_lfsr2_mask <= ra[26:0];
                4'd5: job_lfsr1_len  <= ra[26:0];
                4'd6: job_lfsr2_len  <= ra[26:0];
                4'd7: begin
                  job_code_mode <= ra[2:0];
                  job_code_len  <= ra[31:16];
                end
                4'd8:  job_code_freq      <= ra[31:0];
                4'd9:  job_carrier_centre <= ra[31:0];
                4'd10: job_bin_step       <= ra[31:0];
                4'd11: job_bin_pairs      <= ra[5:0];
                4'd12: job_dwells         <= ra[15:0];
                4'd13: job_threshold      <= ra[31:0];
                default: ;
              endcase
            end
            OP_JOBGO: begin
              job_valid <= 1'b1;
              phase     <= P_JOB;
            end
            OP_CTL: begin
              release_record <= ir_imm[0];
              res_ready      <= ir_imm[1];
              dump_done      <= ir_imm[2];
              if (ir_imm[3]) in_dump <= 1'b1;
              if (ir_imm[4]) in_dump <= 1'b0;
            end
            OP_BR:
              if (ir_imm[12:10] == 3'd7) link <= pc + 10'd1;
            default: ;
          endcase
        end

        P_SHIFT: phase <= P_EXEC;

        P_START: begin
          lc_valid       <= window_ok;
          start_rejected <= !window_ok;
          phase          <= P_EXEC;
        end

        P_MEM1: phase <= P_MEM2;

        P_MEM2: phase <= P_EXEC;

        P_MUL: begin
          mul_wait <= mul_wait - 2'd1;
          if (mul_wait == 2'd1) phase <= P_EXEC;
        end

        P_DIV:
          if (!div_busy) phase <= P_EXEC;

        P_JOB:
          if (job_ready) begin
            job_valid <= 1'b0;
            phase     <= P_EXEC;
          end

        default: phase <= P_REFILL1;
      endcase
    end
  end

endmodule
