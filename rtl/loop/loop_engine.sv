// Microcoded loop engine and channel sequencer for all 48 channels.
// A small program in block RAM runs every step of a dump and of the channel
// housekeeping on one 64-bit datapath with the shared multiplier, divider and
// load and store ports. Instructions pass fetch, register read into operand
// registers and execute, which writes the register file at its end, one per
// cycle. A load or shift result is forwarded into the operands of the next
// instruction, an adder or logic result only reaches the one after, and a
// taken branch costs four cycles, a jump three.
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
  input  logic [7:0]   settle_fll,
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
  input  logic         control_cleared,
  input  logic [5:0]   cleared_channel,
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
  localparam logic [4:0] OP_NOP   = 5'd13;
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
    P_REFILL1, P_REFILL2, P_REFILL3, P_EXEC, P_SHIFT, P_START, P_MEM1, P_MEM2, P_MUL, P_DIV, P_JOB
  } phase_t;

  phase_t      phase;
  logic [10:0] pc, link, fetch_pc;
  logic [35:0] rom_q, ir;
  logic [1:0]  mul_wait;
  logic [10:0] jump_pc;

  // read stage
  wire [4:0]  ir_op  = ir[35:31];
  wire [4:0]  ir_a   = ir[25:21];
  wire [4:0]  ir_b   = ir[20:16];
  wire [15:0] ir_imm = ir[15:0];

  // execute stage
  logic [4:0]  x_op, x_d, x_a, x_b;
  logic [15:0] x_imm;
  logic        x_reads_b;
  logic [1:0]  x_mode;
  logic        x_equal, x_less, x_if_equal, x_if_not_equal, x_if_less, x_if_not_less;
  logic [63:0] opa, opb;
  logic [31:0] x_register;
  logic [15:0] x_flags;

  // An instruction that reads the destination of a one-cycle instruction just
  // ahead of it is held for a cycle while a bubble goes on, so that its read
  // follows the write. Load and shift results are forwarded instead, except
  // to a branch, which compares its operands while it reads them, and to a
  // port read. Only the opcode takes the bubble, which keeps the hold off the
  // enables of the operand registers.
  logic x_valid, x_writes, x_writes_late;
  wire  hazard  = ((x_writes || (x_writes_late && (ir_op == OP_BR || ir_op == OP_IN)))
                   && (ir_a == x_d || ir_b == x_d))
                || (x_op == OP_STF && ir_op == OP_IN);
  wire  load_x  = phase == P_EXEC || phase == P_REFILL3;
  wire  advance = (phase == P_EXEC && !hazard) || phase == P_REFILL3;

  // Program ROM in block RAM. Its output is registered again in the fabric
  // (ir), because the block RAM clock-to-output alone takes half a cycle.
  // The fetch runs on behind a taken branch, whose refill overwrites it, so
  // that the branch compare only reaches the program counters. A jump, call
  // or return already turns the fetch to its target while it is read, which
  // saves it a refill cycle.
  wire fetch = advance || phase == P_REFILL1 || phase == P_REFILL2;

  wire        ir_jump   = (ir_op == OP_BR && (ir_imm[13:11] == 3'd0 || ir_imm[13:11] == 3'd7))
                        || ir_op == OP_RET;
  wire [10:0] ir_target = (ir_op == OP_RET) ? link : ir_imm[10:0];
  logic       x_jump;

  always_ff @(posedge clk)
    if (fetch) rom_q <= program_word(fetch_pc);

  // register file, two read ports, written at the end of the execute stage
  logic [63:0] registers [0:31];
  logic        write_enable;
  logic [4:0]  write_index;
  logic [63:0] write_value;

  initial
    for (int i = 0; i < 32; i++) registers[i] = 64'd0;

  always_ff @(posedge clk)
    if (write_enable) registers[write_index] <= write_value;

  wire [63:0] read_a = registers[ir_a];
  wire [63:0] read_b = registers[ir_b];

  function automatic logic one_cycle_write(input logic [4:0] op);
    case (op)
      OP_ADD, OP_SUB, OP_ADDI, OP_AND, OP_OR, OP_ANDI, OP_LIH, OP_IN:
        one_cycle_write = 1'b1;
      default:
        one_cycle_write = 1'b0;
    endcase
  endfunction

  function automatic logic late_write(input logic [4:0] op);
    case (op)
      OP_SHL, OP_SHR, OP_SRA, OP_MFP, OP_LDD, OP_LDT, OP_LDS, OP_LCS:
        late_write = 1'b1;
      default:
        late_write = 1'b0;
    endcase
  endfunction

  // execute stage opcode, a bubble on a hold
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x_op          <= OP_NOP;
      x_valid       <= 1'b0;
      x_jump        <= 1'b0;
      x_writes      <= 1'b0;
      x_writes_late <= 1'b0;
    end else if (load_x) begin
      x_op          <= advance ? ir_op : OP_NOP;
      x_valid       <= advance;
      x_jump        <= advance && ir_jump;
      x_writes      <= advance && one_cycle_write(ir_op);
      x_writes_late <= advance && late_write(ir_op);
    end

  // result of a shift, load or start check, in its last cycle
  logic [63:0] late_result;
  logic [4:0]  load_index;
  wire         late_valid = phase == P_SHIFT || phase == P_START || phase == P_MEM2;
  wire         forward_a  = late_valid && x_a == load_index;
  wire         forward_b  = late_valid && x_b == load_index && x_reads_b;

  // A branch compares its operands here, both for equality and for order,
  // so that the execute stage only picks the outcome.
  wire        ir_logic_and = ir_op == OP_AND || ir_op == OP_ANDI;
  wire        ir_signed    = ir_imm[13:11] == 3'd3 || ir_imm[13:11] == 3'd4;
  wire        ir_less     = $signed({ir_signed & read_a[63], read_a})
                          < $signed({ir_signed & read_b[63], read_b});
  wire [63:0] ir_b_value  = ir_op == OP_ADDI ? 64'(signed'(ir_imm))
                          : ir_op == OP_ANDI ? {48'd0, ir_imm}
                          : read_b;

  // Per-channel flags in distributed RAM. The program reads and writes only
  // channels 0 to 47, so the words above are left out.
  logic [15:0] flags [0:47];

  always_ff @(posedge clk)
    if (phase == P_EXEC && x_op == OP_STF) flags[opa[5:0]] <= opb[15:0];

  assign status_flags = flags[status_chan][8:0];

  // A CONTROL write with the enable bit clear marks its channel until a visit
  // has stopped it (STF with immediate bit 0), so a clear is acted on even
  // when the host sets the bit again before the visit. The mark reads as bit
  // 13 of the flags word. The marks share one write port, and a host write
  // wins over a visit's clear in the same cycle, which leaves that mark for
  // the channel's next visit to clear. The reset loop of the program clears
  // them all.
  logic disable_mark [0:47];
  wire  mark_clear = phase == P_EXEC && x_op == OP_STF && x_imm[0];

  always_ff @(posedge clk)
    if (control_cleared || mark_clear)
      disable_mark[control_cleared ? cleared_channel : opa[5:0]] <= control_cleared;

  // operand registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x_d        <= '0;
      x_a        <= '0;
      x_b        <= '0;
      x_imm      <= '0;
      x_equal    <= 1'b0;
      x_if_equal <= 1'b0;
      x_if_not_equal <= 1'b0;
      x_if_less  <= 1'b0;
      x_if_not_less <= 1'b0;
      x_reads_b  <= 1'b0;
      x_mode     <= '0;
      x_less     <= 1'b0;
      opa        <= '0;
      opb        <= '0;
      x_register <= '0;
      x_flags    <= '0;
    end else if (load_x) begin
      x_d        <= ir[30:26];
      x_a        <= ir_a;
      x_b        <= ir_b;
      x_imm      <= ir_imm;
      x_equal    <= read_a == read_b;
      x_if_equal <= ir_op == OP_BR && ir_imm[13:11] == 3'd1;
      x_if_not_equal <= ir_op == OP_BR && ir_imm[13:11] == 3'd2;
      x_if_less  <= ir_op == OP_BR && (ir_imm[13:11] == 3'd3 || ir_imm[13:11] == 3'd5);
      x_if_not_less <= ir_op == OP_BR && (ir_imm[13:11] == 3'd4 || ir_imm[13:11] == 3'd6);
      x_reads_b  <= ir_op != OP_ADDI && ir_op != OP_ANDI;
      x_mode     <= {ir_op == OP_OR || ir_logic_and, ir_op == OP_SUB || ir_logic_and};
      x_less     <= ir_less;
      opa        <= read_a;
      opb        <= ir_b_value;
      x_register <= register_value;
      x_flags    <= {flags[read_a[5:0]][15:14], disable_mark[read_a[5:0]],
                     flags[read_a[5:0]][12:0]};
    end else begin
      if (forward_a) opa <= late_result;
      if (forward_b) opb <= late_result;
    end

  // adder and logic unit
  logic [63:0] sum;

  loop_adder adder (.a(opa), .b(opb), .mode(x_mode), .result(sum));

  // One right shifter serves all shifts, and a left shift runs on reversed
  // bits. The shift by whole bytes happens in the instruction's own cycle and
  // the rest in the next one, to keep either half short.
  logic signed [65:0] multiply_product;
  logic [65:0] shift_in, shift_coarse, shift_coarse_q, shift_fine;
  logic [5:0]  shift_amount;
  logic [2:0]  shift_rest;
  logic        shift_reverse;
  logic [63:0] opa_reversed, shift_result;

  always @(*) begin
    for (int i = 0; i < 64; i++) opa_reversed[i] = opa[63 - i];
    shift_amount = x_imm[6] ? opb[5:0] : x_imm[5:0];
    case (x_op)
      OP_SHL:  shift_in = {2'b00, opa_reversed};
      OP_SHR:  shift_in = {2'b00, opa};
      OP_MFP:  shift_in = multiply_product;
      default: shift_in = {{2{opa[63]}}, opa};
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
  wire         div_start = (phase == P_EXEC) && (x_op == OP_DIV);
  logic        div_busy;
  logic [31:0] div_quotient;

  loop_divider divider (
    .clk(clk), .rst_n(rst_n), .start(div_start),
    .remainder_init(x_imm[0] ? {32'd0, opa[63:32]} : opa),
    .dividend_low(x_imm[0] ? opa[31:0] : 32'd0),
    .iterations(x_imm[0] ? 6'd32 : 6'd8),
    .divisor(opb),
    .busy(div_busy), .quotient(div_quotient)
  );

  // Start window of the lane command issuer. The lead is taken against the
  // count of the instruction's cycle and compared in the next one, when the
  // command leaves, and the count moves by at most one sample in between.
  logic [47:0] start_lead;
  wire         window_ok = start_lead[47:15] == '0 && start_lead[14:0] >= 15'd64;

  // Every block RAM takes its address straight from the execute stage, so the
  // read happens at the end of the instruction's own cycle and the data can
  // be registered in the fabric before it is used.
  assign read_word     = x_imm[4:0];
  assign table_address = x_imm[15] ? 10'd768 + {2'd0, opa[7:0]} : {opa[5:0], x_imm[3:0]};

  // loop state RAM, ten words a channel
  logic [63:0] state_memory [0:511];
  logic [63:0] state_rdata;
  wire  [8:0]  state_address = 9'({opa[5:0], 3'd0}) + 9'({opa[5:0], 1'b0}) + 9'(x_imm[3:0]);
  wire         state_write   = phase == P_EXEC && x_op == OP_STS;

  always_ff @(posedge clk) begin
    if (state_write) state_memory[state_address] <= opb;
    state_rdata <= state_memory[state_address];
  end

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

  // Input ports. A coefficient, bin step or flags word is read while its
  // instruction reads its index, so an index from a load or shift, or a
  // flags read right behind a flags write, costs a cycle.
  logic [63:0] port_value;
  assign register_select = {ir_imm[3:0] == 4'd10, read_a[4:0]};

  always @(*)
    case (x_imm[3:0])
      4'd0:  port_value = {16'd0, count_now};
      4'd1:  port_value = {16'd0, stamp_tag};
      4'd2:  port_value = {58'd0, stamp_delta_valid, stamp_to_tcxo, stamp_number};
      4'd3:  port_value = 64'(signed'(stamp_delta));
      4'd4:  port_value = {16'd0, res_tag};
      4'd5:  port_value = {res_carrier, res_code_phase, 9'd0, res_found, res_channel};
      4'd6:  port_value = {59'd0, delta_valid, sw_to_tcxo, job_ready, res_valid, record_ready};
      4'd7:  port_value = 64'(signed'(delta));
      4'd8:  port_value = {32'd0, x_register};
      4'd9:  port_value = {24'd0, settle_fll, settle_length, loss_limit, pullin_limit};
      4'd10: port_value = {32'd0, x_register};
      4'd11: port_value = {32'd0, handover_ratio};
      4'd12: port_value = {48'd0, x_flags};
      4'd13: port_value = {32'd0, div_quotient};
      default: port_value = 64'd0;
    endcase

  // taken conditional branch
  wire taken_on_equal    = x_equal ? x_if_equal : x_if_not_equal;
  wire taken_if_less     = phase == P_EXEC && x_valid && (taken_on_equal || x_if_less);
  wire taken_if_not_less = phase == P_EXEC && x_valid && (taken_on_equal || x_if_not_less);
  wire branch_taken      = x_less ? taken_if_less : taken_if_not_less;

  // result of a one-cycle instruction
  logic [63:0] exec_result;
  logic        exec_writes;

  always @(*) begin
    exec_result = 64'd0;
    exec_writes = 1'b1;
    case (x_op)
      OP_ADD, OP_SUB, OP_ADDI, OP_AND, OP_ANDI, OP_OR: exec_result = sum;
      OP_LIH:  exec_result = {opa[47:0], x_imm};
      OP_IN:   exec_result = port_value;
      default: exec_writes = 1'b0;
    endcase
  end

  // Load data is registered as it leaves the block RAMs and used in the next
  // cycle, because their clock-to-output takes half a cycle. Only the word of
  // the RAM being read is kept, and only for the last cycle of its load, so
  // the three words and the start check can be ORed.
  logic [63:0] load_value, state_word;
  logic [31:0] dump_word, table_word;
  logic [1:0]  load_source;
  logic        load_extend;

  always_ff @(posedge clk) begin
    dump_word  <= phase == P_MEM1 && load_source == 2'd0 ? read_data : 32'd0;
    table_word <= phase == P_MEM1 && load_source == 2'd1 ? table_data : 32'd0;
    state_word <= phase == P_MEM1 && load_source == 2'd2 ? state_rdata : 64'd0;
  end

  assign load_value = (load_extend ? 64'(signed'(dump_word[27:0])) : {32'd0, dump_word})
                    | {32'd0, table_word} | state_word;

  assign late_result = phase == P_SHIFT ? shift_result
                     : load_value | {63'd0, phase == P_START && window_ok};

  assign write_enable = phase == P_EXEC ? exec_writes : late_valid;
  assign write_index  = phase == P_EXEC ? x_d : load_index;
  assign write_value  = phase == P_EXEC ? exec_result : late_result;

  assign jump_pc = (x_op == OP_RET) ? link : x_imm[10:0];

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
      start_lead     <= '0;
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
      release_record <= 1'b0;
      res_ready      <= 1'b0;
      lc_valid       <= 1'b0;
      chs_valid      <= 1'b0;
      dump_done      <= 1'b0;
      start_rejected <= 1'b0;

      // fetch and read stages
      if (advance && ir_jump && !(phase == P_EXEC && x_jump))
        fetch_pc <= ir_target;
      else if (fetch)
        fetch_pc <= fetch_pc + 11'd1;
      if (advance) begin
        ir <= rom_q;
        pc <= pc + 11'd1;
      end

      case (phase)
        P_REFILL1: begin
          pc    <= fetch_pc;
          phase <= P_REFILL2;
        end

        P_REFILL2: begin
          ir    <= rom_q;
          phase <= P_REFILL3;
        end

        P_REFILL3: phase <= P_EXEC;

        P_EXEC: begin
          load_index <= x_d;
          if (x_jump) begin
            pc    <= jump_pc;
            phase <= P_REFILL2;
          end

          case (x_op)
            // second shifter step next cycle
            OP_SHL, OP_SHR, OP_SRA, OP_MFP: begin
              shift_coarse_q <= shift_coarse;
              shift_rest     <= shift_amount[2:0];
              shift_reverse  <= (x_op == OP_SHL);
              phase          <= P_SHIFT;
            end
            OP_MUL: begin
              mul_a    <= opa[32:0];
              mul_b    <= opb[32:0];
              mul_wait <= 2'd2;
              phase    <= P_MUL;
            end
            OP_DIV: phase <= P_DIV;
            OP_LDD: begin
              load_source <= 2'd0;
              load_extend <= x_imm[5];
              phase       <= P_MEM1;
            end
            OP_LDT: begin
              load_source <= 2'd1;
              phase       <= P_MEM1;
            end
            OP_LDS: begin
              load_source <= 2'd2;
              phase       <= P_MEM1;
            end
            OP_LC: begin
              lc_valid <= 1'b1;
              lc_lane  <= opa[5:1];
              lc_ctx   <= opa[0];
              lc_addr  <= x_imm[3:0];
              lc_data  <= opb[31:0];
            end
            OP_LCS: begin
              start_lead <= opb[47:0] - count_now;
              lc_lane   <= opa[5:1];
              lc_ctx    <= opa[0];
              lc_addr   <= LC_START;
              lc_data   <= {16'd0, opb[15:0]};
              phase     <= P_START;
            end
            OP_CHS: begin
              chs_valid <= 1'b1;
              chs_data  <= {opb, opa};
            end
            OP_JOBW: begin
              case (x_imm[3:0])
                4'd0: begin
                  job_channel <= opa[5:0];
                  job_band    <= opa[7:6];
                  job_weak    <= opa[8];
                end
                4'd1: job_lfsr1_init <= opa[26:0];
                4'd2: job_lfsr1_mask <= opa[26:0];
                4'd3: job_lfsr2_init <= opa[26:0];
                4'd4: job_lfsr2_mask <= opa[26:0];
                4'd5: job_lfsr1_len  <= opa[26:0];
                4'd6: job_lfsr2_len  <= opa[26:0];
                4'd7: begin
                  job_code_mode <= opa[2:0];
                  job_code_len  <= opa[31:16];
                end
                4'd8:  job_code_freq      <= opa[31:0];
                4'd9:  job_carrier_centre <= opa[31:0];
                4'd10: job_bin_step       <= opa[31:0];
                4'd11: job_bin_pairs      <= opa[5:0];
                4'd12: job_dwells         <= opa[15:0];
                4'd13: job_threshold      <= opa[31:0];
                default: ;
              endcase
            end
            OP_JOBGO: begin
              job_valid <= 1'b1;
              phase     <= P_JOB;
            end
            OP_CTL: begin
              release_record <= x_imm[0];
              res_ready      <= x_imm[1];
              dump_done      <= x_imm[2];
              if (x_imm[3]) in_dump <= 1'b1;
              if (x_imm[4]) in_dump <= 1'b0;
            end
            OP_BR:
              if (x_imm[13:11] == 3'd7) link <= pc;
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

      if (branch_taken) begin
        fetch_pc <= x_imm[10:0];
        phase    <= P_REFILL1;
      end
    end
  end

endmodule
