// Tracking lane with two channel contexts served on alternate clk_core cycles.
// Every feedback register is a two-slow pair, so the context in use follows
// from the cycle. Products are summed over runs of samples with an unchanged
// code history (segments) and each segment is added to the fourteen sums in
// distributed RAM, one replica per cycle, into a bank per epoch. An epoch
// closes by switching bank, and the closed bank is copied into the dump
// buffers of the block RAM, which also holds the sine and cosine table.
module lane
  import gnss_pkg::*;
  import carrier_table_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        sample_en,
  input  logic [15:0] sample_word,
  input  logic [15:0] sample_tag,

  input  logic        cmd_valid,
  input  logic        cmd_ctx,
  input  logic [3:0]  cmd_addr,
  input  logic [31:0] cmd_data,

  input  logic        read_valid,
  input  logic        read_ctx,
  input  logic        chain_in_valid,
  input  logic [15:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [15:0] chain_out_data,

  output logic [1:0]  close_mark,
  output logic [1:0]  done_mark,
  output logic        late_pulse,
  output logic        overrun_pulse
);

  localparam int HALF_BITS = 16;

  // dump buffer layout, 16-bit halves within a 64-half region
  localparam logic [5:0] IDX_TAG    = 6'd0;
  localparam logic [5:0] IDX_INFO   = 6'd1;
  localparam logic [5:0] IDX_PERIOD = 6'd10;
  localparam logic [5:0] IDX_SUMS   = 6'd16;
  localparam int HEADER_HALVES  = 10;
  localparam int COLLECT_HALVES = 39;

  // Small sums and compares are built from gates. Yosys would give each its
  // own carry chain, and the packer adds four cells at the ends of every chain.
  function automatic logic [16:0] gate_sum(input logic [15:0] a, input logic [15:0] b,
                                           input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 16; i++) begin
      gate_sum[i] = a[i] ^ b[i] ^ carry;
      carry       = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
    gate_sum[16] = carry;
  endfunction

  function automatic logic [15:0] gate_increment(input logic [15:0] a);
    return 16'(gate_sum(a, 16'd0, 1'b1));
  endfunction

  function automatic logic gate_less(input logic [15:0] a, input logic [15:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = gate_sum(a, ~b, 1'b1);
    return ~difference[16];
  endfunction

  // ---------------------------------------------------------------------------
  // slots

  (* keep *) logic en_d1;
  (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) en_d1 <= 1'b0;
    else             en_d1 <= sample_en;

  // context 0 is served on the sample_en cycle, context 1 one cycle later
  logic ctx;
  logic slot;
  assign ctx  = en_d1;
  assign slot = sample_en | en_d1;

  // The context bit has well over a hundred loads in the slot logic, so the
  // NCO adders, the code generator and the replica reader get copies of
  // their own, kept apart from each other. The adders and the generator work
  // on the context of the previous cycle.
  (* keep *) logic add_ctx;
  (* keep *) logic gen_ctx;
  (* keep *) logic read_ctx_copy;
  (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) add_ctx <= 1'b0;
    else             add_ctx <= en_d1;
  (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) gen_ctx <= 1'b0;
    else             gen_ctx <= en_d1;
  (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) read_ctx_copy <= 1'b0;
    else             read_ctx_copy <= sample_en;

  // ---------------------------------------------------------------------------
  // command register and context settings

  logic        cmd_v;
  logic        cmd_c;
  logic [3:0]  cmd_a;
  logic [31:0] cmd_d;
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) cmd_v <= 1'b0;
    else             cmd_v <= cmd_valid;

  // Loading only on the lane's own command keeps the 24 copies apart. Loaded
  // on every cycle they are equal, and synthesis merged them into one register
  // that drove the settings of every lane.
  always_ff @(posedge clk_core)
    if (cmd_valid) begin
      cmd_c <= cmd_ctx;
      cmd_a <= cmd_addr;
      cmd_d <= cmd_data;
    end

  // Context 1 is served a cycle after context 0, so its stop and frequency
  // words take effect a cycle after the command register. Otherwise a command
  // that reaches the lane in context 0's slot would already act in context
  // 1's slot of the same sample.
  logic        defer_stop;
  logic        defer_carrier;
  logic        defer_code;
  logic        commit_hold1;
  logic        commit_hold0;
  logic [31:0] defer_data;
  logic [1:0]  running;
  logic [1:0]  running_cmd;
  assign running_cmd = running & ~{defer_stop, 1'b0};

  // Two-entry context arrays are kept in flip-flops. As distributed RAM each
  // one also takes a write slice, which costs more area than the registers.
  (* ram_style = "logic" *) logic [31:0] carrier_freq_pend  [2];
  (* ram_style = "logic" *) logic [31:0] code_freq_pend     [2];
  logic [1:0]  init1_lsb, init2_lsb;
  logic [1:0]  mask1_lsb, mask2_lsb;
  (* ram_style = "logic" *) logic [2:0]  code_mode  [2];
  logic [27:0] taps     [2];
  logic [6:0]  alt_sign [2];
  logic [1:0]  band     [2];
  (* ram_style = "logic" *) logic [15:0] start_tag  [2];

  always_ff @(posedge clk_core)
    if (cmd_v)
      case (cmd_a)
        LC_LFSR1_INIT:    init1_lsb[cmd_c] <= cmd_d[0];
        LC_LFSR1_MASK:    mask1_lsb[cmd_c] <= cmd_d[0];
        LC_LFSR2_INIT:    init2_lsb[cmd_c] <= cmd_d[0];
        LC_LFSR2_MASK:    mask2_lsb[cmd_c] <= cmd_d[0];
        LC_CODE_MODE:     code_mode[cmd_c] <= cmd_d[2:0];
        LC_START:         if (!running_cmd[cmd_c]) start_tag[cmd_c] <= cmd_d[15:0];
        default: ;
      endcase

  // pending words, context 1 a cycle late
  always_ff @(posedge clk_core) begin
    if (cmd_v && !cmd_c && cmd_a == LC_CARRIER_FREQ) carrier_freq_pend[0] <= cmd_d;
    if (cmd_v && !cmd_c && cmd_a == LC_CODE_FREQ)    code_freq_pend[0]    <= cmd_d;
    if (defer_carrier) carrier_freq_pend[1] <= defer_data;
    if (defer_code)    code_freq_pend[1]    <= defer_data;
  end

  // replica settings reset to the default taps
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      taps[0]     <= 28'hA243210;
      taps[1]     <= 28'hA243210;
      alt_sign[0] <= 7'h60;
      alt_sign[1] <= 7'h60;
      band[0]     <= 2'd0;
      band[1]     <= 2'd0;
    end else if (cmd_v) begin
      if (cmd_a == LC_TAPS) taps[cmd_c] <= cmd_d[27:0];
      if (cmd_a == LC_NOISE_BAND) begin
        alt_sign[cmd_c] <= cmd_d[6:0];
        band[cmd_c]     <= cmd_d[9:8];
      end
    end

  // Every command is written to a settings RAM addressed {context, register},
  // which the code generator below reads for initial states, masks and lengths.
  // The tests for a length of 1 are made on the way in and stored in bits
  // 33:32. The read is registered once more in the fabric, because the RAM's
  // own output is too slow for the generator's step logic.
  (* ram_style = "block", no_rw_check *) logic [33:0] settings [32];
  logic [4:0]  fetch_addr;
  logic [33:0] fetch_q;
  logic [28:0] fetch_r;

  always_ff @(posedge clk_core) begin
    if (cmd_v) settings[{cmd_c, cmd_a}] <= {cmd_d[31:16] == 16'd1, cmd_d[26:0] == 27'd1, cmd_d};
    fetch_q <= settings[fetch_addr];
  end

  // ---------------------------------------------------------------------------
  // two-slow state: *_b holds the context served in this cycle, *_a the other

  logic [31:0] carrier_phase_a, carrier_phase_b;
  logic [31:0] code_phase_a,    code_phase_b;
  logic        half_a, half_b;
  logic        parity_a, parity_b;
  logic        sign_a, sign_b;
  logic [2:0]  newest_a, newest_b;
  logic [3:0]  write_a, write_b;
  logic [4:0]  age_a, age_b;
  logic        period_a, period_b;

  logic        advance;
  logic        step_q;

  // The frequency words in use are two-entry registers, loaded from the
  // pending words through their enables and cleared by a stop. The NCO
  // increments run in the cycle after the slot, on the *_a copy, and take the
  // word of the context served in the cycle before, whose select goes into
  // the carry cells. They run on every cycle, which is right while sample_en
  // keeps its fixed phase, and a stopped context adds zero and holds its
  // phases.
  logic [31:0] carrier_freq [2];
  logic [31:0] code_freq    [2];
  logic [31:0] carrier_next;
  logic [31:0] code_next;
  logic        code_carry;


  // unused carry outs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  // the NCO adders and the generator share a carry chain
  logic nco_chain;
  logic code_chain;
  lane_adder #(.WIDTH(32), .MODE(0)) carrier_adder (
    .a(carrier_phase_a), .sel(add_ctx), .b0(carrier_freq[0]), .b1(carrier_freq[1]), .cin(1'b0),
    .sum(carrier_next), .cout(), .chain_in(1'b0), .chain_out(nco_chain)
  );
  lane_adder #(.WIDTH(32), .MODE(0)) code_adder (
    .a(code_phase_a), .sel(add_ctx), .b0(code_freq[0]), .b1(code_freq[1]), .cin(1'b0),
    .sum(code_next), .cout(code_carry), .chain_in(nco_chain), .chain_out(code_chain)
  );

  always_ff @(posedge clk_core) begin
    carrier_phase_b <= carrier_next;
    code_phase_b    <= code_next;
    half_b          <= half_a;
    parity_b        <= parity_a;
    sign_b          <= sign_a;
    newest_b        <= newest_a;
    write_b         <= write_a;
    age_b           <= age_a;
    period_b        <= period_a;
  end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) step_q <= 1'b0;
    else             step_q <= advance & code_carry;

  // ---------------------------------------------------------------------------
  // slot: code generator, epoch and start for the served context

  logic [1:0] armed;
  logic [1:0] commit_pending;
  logic [7:0] commit_target [2];
  logic [1:0] commit_late;
  logic [7:0] epoch [2];
  logic [1:0] apply_armed;
  logic [1:0] apply_late;
  logic [1:0] bank;
  logic [1:0] last_bank;

  // Tags are consecutive, so the match for the next sample is taken from
  // this one to keep the compare out of the slot. A third register holds
  // armed and match together, made from their next values, so the start is
  // one LUT after the context bit.
  logic [1:0] start_hit;
  logic [1:0] start_hit_next;
  logic [1:0] armed_next;
  logic [1:0] start_go;
  logic       start_now;
  logic       run_now;

  always_comb begin
    start_hit_next = start_hit;
    if (en_d1) begin
      start_hit_next[0] = gate_increment(sample_tag) == start_tag[0];
      start_hit_next[1] = gate_increment(sample_tag) == start_tag[1];
    end

    // commands after the slot, so a start command in the same cycle arms again
    armed_next = armed;
    if (start_now) armed_next[ctx] = 1'b0;
    if (defer_stop) armed_next[1] = 1'b0;
    if (cmd_v && cmd_a == LC_START && !running_cmd[cmd_c]) armed_next[cmd_c] = 1'b1;
    if (cmd_v && cmd_a == LC_STOP && !cmd_c) armed_next[0] = 1'b0;
  end

  always_ff @(posedge clk_core)
    if (en_d1) start_hit <= start_hit_next;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      armed    <= '0;
      start_go <= '0;
    end else begin
      armed    <= armed_next;
      start_go <= armed_next & start_hit_next;
    end

  assign start_now = slot & start_go[ctx];
  assign run_now   = slot & running[ctx] & ~start_now;

  logic step;
  logic chip_step;
  logic parity_next;
  logic sign_next;
  logic wrap;
  logic idle_chip;
  logic lfsr_step;
  logic reload1, reload2;
  logic lfsr1_out, lfsr2_out;
  logic [1:0] next_bit1, next_bit2;
  logic [1:0] next_reload1, next_reload2;
  logic [1:0] next_last;
  logic chip_bit;
  logic [2:0] entry_new;
  logic close_now;
  logic apply_now;
  logic [7:0] epoch_next;

  assign step        = run_now & step_q;
  assign chip_step   = step & half_b;
  assign parity_next = ~parity_b;
  assign wrap        = next_last[ctx];
  assign idle_chip   = code_mode[ctx][2] & parity_next;
  assign sign_next   = sign_b ^ ~idle_chip;
  assign lfsr_step   = chip_step & ~idle_chip;
  assign close_now   = chip_step & wrap;
  assign epoch_next  = 8'(gate_increment(16'(epoch[ctx])));
  assign apply_now   = chip_step & apply_armed[ctx];

  assign reload1     = next_reload1[ctx];
  assign reload2     = next_reload2[ctx];

  // chip 0 at a start comes from the initial states without a step
  always_comb begin
    lfsr1_out = (start_now | reload1) ? init1_lsb[ctx] : next_bit1[ctx];
    lfsr2_out = (start_now | reload2) ? init2_lsb[ctx] : next_bit2[ctx];
    case (code_mode[ctx][1:0])
      2'd0:    chip_bit = lfsr1_out ^ lfsr2_out;
      2'd1:    chip_bit = lfsr1_out;
      default: chip_bit = 1'b0;
    endcase
  end

  // history entry: bit 2 idle, bit 1 negative, bit 0 sign parity
  assign entry_new = start_now ? {1'b0, chip_bit, 1'b0}
                               : {idle_chip, chip_bit & ~idle_chip, sign_next};

  // A phase write to a stopped context comes out of the settings RAM in the
  // cycle where the context is served and goes into its copy there. The
  // context holds it with a frequency of zero until its start.
  logic phase_write_carrier;
  logic phase_write_code;

  always_ff @(posedge clk_core) begin
    carrier_phase_a <= phase_write_carrier ? fetch_q[31:0] : carrier_phase_b;
    code_phase_a    <= phase_write_code    ? fetch_q[31:0] : code_phase_b;
    half_a          <= half_b;
    parity_a        <= parity_b;
    sign_a          <= sign_b;
    newest_a        <= newest_b;
    write_a         <= write_b;
    age_a           <= age_b;
    period_a        <= period_b;

    if (start_now) begin
      half_a          <= 1'b0;
      parity_a        <= 1'b0;
      sign_a          <= 1'b0;
      newest_a        <= entry_new;
      write_a         <= 4'(gate_increment(16'(write_b)));
      age_a           <= 5'd1;
      period_a        <= 1'b0;
    end else if (step) begin
      half_a    <= ~half_b;
      newest_a  <= chip_step ? entry_new : newest_b;
      write_a   <= 4'(gate_increment(16'(write_b)));
      age_a     <= (age_b == 5'd16) ? age_b : 5'(gate_increment(16'(age_b)));
      if (chip_step) begin
        parity_a     <= parity_next;
        sign_a       <= sign_next;
        if (close_now) begin
          period_a <= lfsr_step & reload1;
        end else begin
          period_a <= period_b | (lfsr_step & reload1);
        end
      end
    end
  end

  // words in use, loaded at a start and at an apply, zero while stopped
  for (genvar c = 0; c < 2; c++) begin : words
    logic stop_word;
    if (c == 0) begin : now
      assign stop_word = !rst_core_n || (cmd_v && cmd_a == LC_STOP && !cmd_c);
    end else begin : late
      assign stop_word = !rst_core_n || defer_stop;
    end
    always_ff @(posedge clk_core)
      if (stop_word) begin
        carrier_freq[c] <= '0;
        code_freq[c]    <= '0;
      end else if ((start_now | apply_now) && ctx == 1'(c)) begin
        carrier_freq[c] <= carrier_freq_pend[c];
        code_freq[c]    <= code_freq_pend[c];
      end
  end

  // ---------------------------------------------------------------------------
  // code generator

  // The LFSR states and counters of both contexts live in distributed RAM. A
  // chip step takes its chip bits, reload flags and epoch end from flags that
  // the generator prepared, and orders the generator to step the state words,
  // one every second cycle. Chip steps of one context are at least 18 samples
  // apart and the generator needs at most six samples, so the flags are ready
  // before the next step reads them.
  localparam logic [2:0] WORD_LFSR1  = 3'd0;
  localparam logic [2:0] WORD_COUNT1 = 3'd1;
  localparam logic [2:0] WORD_LFSR2  = 3'd2;
  localparam logic [2:0] WORD_COUNT2 = 3'd3;
  localparam logic [2:0] WORD_CHIPS  = 3'd4;

  (* ram_style = "distributed" *) logic [26:0] state_ram [16];

  logic [4:0] gen_need [2];
  logic [2:0] gen_load [2];
  logic       gen_any;
  logic [2:0] gen_word;
  logic [3:0] gen_reg;
  logic       gen_valid_q, gen_valid;
  logic       gen_ctx_q,   gen_ctx_r;
  logic [2:0] gen_word_q,  gen_word_r;
  logic       gen_load_q,  gen_load_r;

  // the contexts take turns, one word every second cycle each
  assign gen_any = |gen_need[gen_ctx];

  // Phase fetches use a turn without a generator word. The turn of a context
  // comes in the cycle before it is served, so the RAM output is there in
  // the cycle where the context's copy is written.
  logic [1:0] phase_need [2];
  logic       phase_fetch;
  logic       phase_kind;
  logic       phase_q;
  logic       phase_kind_q;
  assign phase_fetch = ~gen_any & |phase_need[gen_ctx];
  assign phase_kind  = ~phase_need[gen_ctx][0];

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      phase_need[0] <= '0;
      phase_need[1] <= '0;
      phase_q       <= 1'b0;
      phase_kind_q  <= 1'b0;
    end else begin
      phase_q      <= phase_fetch;
      phase_kind_q <= phase_kind;
      if (phase_fetch) phase_need[gen_ctx][phase_kind] <= 1'b0;
      if (cmd_v && !running_cmd[cmd_c]) begin
        if (cmd_a == LC_CARRIER_PHASE) phase_need[cmd_c][0] <= 1'b1;
        if (cmd_a == LC_CODE_PHASE)    phase_need[cmd_c][1] <= 1'b1;
      end
    end

  // a context that has started in the meantime keeps its phases
  assign phase_write_carrier = phase_q & ~phase_kind_q & ~running[ctx];
  assign phase_write_code    = phase_q & phase_kind_q & ~running[ctx];

  // word order: LFSR 1, count 1, LFSR 2, count 2, chips left
  always_comb begin
    if (gen_need[gen_ctx][0])      gen_word = WORD_LFSR1;
    else if (gen_need[gen_ctx][1]) gen_word = WORD_COUNT1;
    else if (gen_need[gen_ctx][2]) gen_word = WORD_LFSR2;
    else if (gen_need[gen_ctx][3]) gen_word = WORD_COUNT2;
    else                           gen_word = WORD_CHIPS;
    case (gen_word)
      WORD_LFSR1:  gen_reg = gen_load[gen_ctx][0] ? LC_LFSR1_INIT : LC_LFSR1_MASK;
      WORD_COUNT1: gen_reg = LC_LFSR1_LEN;
      WORD_LFSR2:  gen_reg = gen_load[gen_ctx][1] ? LC_LFSR2_INIT : LC_LFSR2_MASK;
      WORD_COUNT2: gen_reg = LC_LFSR2_LEN;
      default:     gen_reg = LC_CODE_MODE;
    endcase
  end
  assign fetch_addr = {gen_ctx, phase_fetch ? (phase_kind ? LC_CODE_PHASE : LC_CARRIER_PHASE) : gen_reg};

  always_ff @(posedge clk_core) begin
    gen_ctx_q  <= gen_ctx;
    gen_word_q <= gen_word;
    case (gen_word)
      WORD_LFSR1, WORD_COUNT1: gen_load_q <= gen_load[gen_ctx][0];
      WORD_LFSR2, WORD_COUNT2: gen_load_q <= gen_load[gen_ctx][1];
      default:                 gen_load_q <= gen_load[gen_ctx][2];
    endcase
    gen_ctx_r  <= gen_ctx_q;
    gen_word_r <= gen_word_q;
    gen_load_r <= gen_load_q;
  end

  // the epoch length moves to bits 15:0 on its way to the chips-left counter
  always_ff @(posedge clk_core) begin
    fetch_r <= {fetch_q[33:32], fetch_q[26:0]};
    if (gen_word_q == WORD_CHIPS) fetch_r[15:0] <= fetch_q[31:16];
  end

  // Step of one word: a load takes the setting, an LFSR shifts and adds the
  // mask when its bit 0 was set, a counter counts down. The count goes into
  // the carry cells, which pass the other value through. The chips-left
  // counter uses bits 15:0 only, and its upper bits may hold anything.
  logic [26:0] word_now;
  logic [26:0] word_other;
  logic [26:0] word_new;
  logic        word_lfsr;
  logic        word_count;
  logic        word_last;
  assign word_now   = state_ram[{gen_ctx_r, gen_word_r}];
  assign word_lfsr  = ~gen_word_r[0] & ~gen_word_r[2];
  assign word_count = ~word_lfsr & ~gen_load_r;
  assign word_other = gen_load_r ? fetch_r[26:0]
                                 : {1'b0, word_now[26:1]} ^ (word_now[0] ? fetch_r[26:0] : 27'd0);

  lane_adder #(.WIDTH(27), .MODE(2)) word_adder (
    .a(word_now), .sel(word_count), .b0(word_other), .b1('0), .cin(1'b0), .sum(word_new), .cout(),
    .chain_in(code_chain), .chain_out()
  );

  always_comb
    if (gen_word_r == WORD_CHIPS) word_last = gen_load_r ? fetch_r[28] : word_now[15:0] == 16'd2;
    else if (word_lfsr)           word_last = 1'b0;
    else                          word_last = gen_load_r ? fetch_r[27] : word_now == 27'd2;

  always_ff @(posedge clk_core)
    if (gen_valid) state_ram[{gen_ctx_r, gen_word_r}] <= word_new;

  // flags for the next chip step of the context
  always_ff @(posedge clk_core)
    if (gen_valid)
      case (gen_word_r)
        WORD_LFSR1:  next_bit1[gen_ctx_r]    <= word_new[1] ^ (word_new[0] & mask1_lsb[gen_ctx_r]);
        WORD_COUNT1: next_reload1[gen_ctx_r] <= word_last;
        WORD_LFSR2:  next_bit2[gen_ctx_r]    <= word_new[1] ^ (word_new[0] & mask2_lsb[gen_ctx_r]);
        WORD_COUNT2: next_reload2[gen_ctx_r] <= word_last;
        default:     next_last[gen_ctx_r]    <= word_last;
      endcase

  // A start drops the word in flight for its context and orders every word
  // loaded. Because the contexts alternate, the first stage always holds the
  // word of the context served in this cycle.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      gen_valid_q <= 1'b0;
      gen_valid   <= 1'b0;
      gen_need[0] <= '0;
      gen_need[1] <= '0;
      gen_load[0] <= '0;
      gen_load[1] <= '0;
    end else begin
      gen_valid_q <= gen_any;
      gen_valid   <= gen_valid_q & ~start_now;
      if (gen_any) gen_need[gen_ctx][gen_word] <= 1'b0;
      if (start_now) begin
        gen_need[ctx] <= 5'b11111;
        gen_load[ctx] <= 3'b111;
      end else if (chip_step) begin
        gen_need[ctx] <= {1'b1, {4{lfsr_step}}};
        gen_load[ctx] <= {wrap, reload2, reload1};
      end
    end

  // the simulation checks are idle while the reset is asserted
`ifndef SYNTHESIS
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
    end else if (chip_step && ((|gen_need[ctx]) || gen_valid_q))
      $error("lane: chip step of context %0d before its code generator finished", ctx);
`endif

  // lowest code word the segment sums allow
`ifndef SYNTHESIS
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
    end else if ((start_now | apply_now) && code_freq_pend[ctx] < 32'h0400_0000)
      $error("lane: code frequency word %0d below 2^26, segment sums can wrap", code_freq_pend[ctx]);
`endif

  // The history is a ring of 16 entries per context, one copy per replica so
  // that every replica has its own read port. Entries older than the count of
  // entries written since the start read as idle, which clears the history.
  logic       history_write;
  logic [4:0] history_addr;
  logic [2:0] history_data;
  assign history_write = start_now | step;
  assign history_addr  = {ctx, 4'(gate_increment(16'(write_b)))};
  assign history_data  = (start_now | chip_step) ? entry_new : newest_b;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) advance <= 1'b0;
    else             advance <= start_now | run_now;

  // ---------------------------------------------------------------------------
  // run control, commits and banks

  // A commit is checked against the epoch register of its context. Pending
  // words move at the first epoch start at or after their target, and a move
  // after the target is flagged late, so a commit that meets the start of its
  // own target epoch in the same cycle is applied one epoch later, flagged.
  logic [7:0] commit_diff;
  logic       commit_is_late;
  logic       bank_now;

  assign commit_diff    = 8'(gate_sum(16'(cmd_d[7:0]), 16'(~epoch[cmd_c]), 1'b1));
  assign commit_is_late = (commit_diff == 8'd0) | commit_diff[7];
  assign bank_now       = start_now ? ~last_bank[ctx] : bank[ctx] ^ close_now;

  // context 1 delay flags, and a commit registered in the cycle before its
  // context's slot
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      defer_stop    <= 1'b0;
      defer_carrier <= 1'b0;
      defer_code    <= 1'b0;
      commit_hold1  <= 1'b0;
      commit_hold0  <= 1'b0;
    end else begin
      defer_stop    <= cmd_v & cmd_c & (cmd_a == LC_STOP);
      defer_carrier <= cmd_v & cmd_c & (cmd_a == LC_CARRIER_FREQ);
      defer_code    <= cmd_v & cmd_c & (cmd_a == LC_CODE_FREQ);
      commit_hold1  <= cmd_v & cmd_c & (cmd_a == LC_COMMIT) & sample_en;
      commit_hold0  <= cmd_v & ~cmd_c & (cmd_a == LC_COMMIT) & ~sample_en;
    end

  always_ff @(posedge clk_core)
    if (cmd_v & cmd_c) defer_data <= cmd_d;

  // A late commit waits for the next epoch start whatever its target. The
  // apply register also holds the generator's epoch-end flag, both taken from
  // their next values, which takes a LUT level out of the load of the
  // frequency words.
  for (genvar c = 0; c < 2; c++) begin : commit_check
    logic [7:0] ahead;
    logic       ready_next;
    logic       last_next;
    assign ahead      = 8'(gate_sum(16'(commit_target[c]), 16'(~epoch[c]), 1'b0));
    assign ready_next = commit_pending[c] & (commit_late[c] | (ahead == 8'd0) | ahead[7]);
    assign last_next  = (gen_valid && gen_word_r == WORD_CHIPS && gen_ctx_r == 1'(c)) ? word_last
                                                                                      : next_last[c];
    always_ff @(posedge clk_core) begin
      apply_armed[c] <= ready_next & last_next;
      apply_late[c]  <= commit_late[c] | (ahead != 8'd0);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      running        <= '0;
      commit_pending <= '0;
      commit_late    <= '0;
      bank           <= '0;
      last_bank      <= '0;
      epoch[0]       <= '0;
      epoch[1]       <= '0;
      late_pulse     <= 1'b0;
      commit_target[0] <= '0;
      commit_target[1] <= '0;
    end else begin
      late_pulse <= apply_now & apply_late[ctx];

      if (start_now) begin
        running[ctx]        <= 1'b1;
        commit_pending[ctx] <= 1'b0;
        bank[ctx]           <= bank_now;
        epoch[ctx]          <= 8'd0;
      end
      if (close_now) begin
        bank[ctx]      <= bank_now;
        last_bank[ctx] <= bank[ctx];
        epoch[ctx]     <= epoch_next;
      end

      // A commit is written at once, because its apply is registered anyway.
      // One that arrived in the cycle before this slot was checked against
      // the epoch before this slot's end, which gives the same apply and late
      // flag. An apply here belongs to the commit before it and must not
      // clear the new one.
      if (apply_now && !(ctx ? commit_hold1 : commit_hold0)) commit_pending[ctx] <= 1'b0;

      // commands after the slot, so a stop in the same cycle wins
      if (cmd_v && cmd_a == LC_COMMIT) begin
        commit_pending[cmd_c] <= 1'b1;
        commit_late[cmd_c]    <= commit_is_late;
        commit_target[cmd_c]  <= cmd_d[7:0];
      end
      if (cmd_v && !cmd_c && cmd_a == LC_STOP) running[0] <= 1'b0;
      if (defer_stop) running[1] <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // dump header capture

  logic [1:0]  header_pending;
  logic [1:0]  header_done;
  (* ram_style = "logic" *) logic [15:0] header_tag   [2];
  (* ram_style = "logic" *) logic [31:0] header_phase [2];
  (* ram_style = "logic" *) logic [31:0] header_code  [2];
  (* ram_style = "logic" *) logic [9:0]  header_info  [2];
  logic [1:0]  header_bank;
  logic [1:0]  close_period;
  logic [1:0]  close_band [2];

  always_ff @(posedge clk_core)
    if (start_now | close_now) begin
      header_tag[ctx]   <= sample_tag;
      header_info[ctx]  <= {start_now, apply_now & apply_late[ctx], start_now ? 8'd0 : epoch_next};
      header_bank[ctx]  <= bank_now;
      if (close_now) begin
        close_period[ctx] <= period_b;
        close_band[ctx]   <= band[ctx];
      end
    end

  // the phases of the first sample are taken from the other copy a cycle later,
  // where the start values are already loaded
  logic capture_q;
  logic capture_ctx;
  always_ff @(posedge clk_core) begin
    capture_q   <= start_now | close_now;
    capture_ctx <= ctx;
    if (capture_q) begin
      header_phase[capture_ctx] <= carrier_phase_a;
      header_code[capture_ctx]  <= code_phase_a;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) header_pending <= '0;
    else begin
      header_pending <= header_pending & ~header_done;
      if (start_now | close_now) header_pending[ctx] <= 1'b1;
    end

  // close marks for the collector, both contexts of one sample together
  logic close_first;
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      close_first <= 1'b0;
      close_mark  <= '0;
    end else begin
      if (slot & ~ctx) close_first <= close_now;
      close_mark <= (slot & ctx) ? {close_now, close_first} : 2'b00;
    end

  // ---------------------------------------------------------------------------
  // block RAM: table in 0-511, dump buffers from 512

  (* ram_style = "block" *)
  logic [HALF_BITS-1:0] ram [1024];

  initial begin
    for (int i = 0; i < 512; i++) ram[i] = CARRIER_TABLE[16*i +: 16];
    for (int i = 512; i < 1024; i++) ram[i] = '0;
  end

  logic [8:0]  table_index;
  logic [15:0] table_q;
  assign table_index = carrier_phase_b[31:23];

  always_ff @(posedge clk_core)
    table_q <= ram[{1'b0, table_index}];

  // Port B takes its address and write data from registers. In the bank the
  // lanes are spread wide, and the six LUT levels of the write data
  // multiplexer in front of the RAM missed 90 MHz after routing.
  logic        port_we,    port_we_q;
  logic [9:0]  port_addr,  port_addr_q;
  logic [15:0] port_wdata, port_wdata_q;
  logic [15:0] write_data;
  logic [15:0] port_rdata;

  // The write enables of the table RAM and the sum RAMs start at zero, as
  // the FPGA's flip-flops do. A simulation that starts them at random values
  // would write one random word at the first edge, before the asynchronous
  // reset acts, and a word of the table or a zero word 7 never heals.
  initial port_we_q = 1'b0;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) port_we_q <= 1'b0;
    else             port_we_q <= port_we;

  always_ff @(posedge clk_core) begin
    port_addr_q  <= port_addr;
    port_wdata_q <= port_wdata;
  end

  always_ff @(posedge clk_core) begin
    if (port_we_q) ram[port_addr_q] <= port_wdata_q;
    port_rdata <= ram[port_addr_q];
  end

  // ---------------------------------------------------------------------------
  // mixing pipeline: slot, table, multiply, segment sums

  logic        s1_valid, s2_valid, s3_valid;
  logic        s1_ctx,   s2_ctx,   s3_ctx;
  logic        s1_start, s2_start, s3_start;
  logic        s1_step,  s2_step,  s3_step;
  logic        s1_close, s2_close, s3_close;
  logic        s1_bank,  s2_bank,  s3_bank;
  logic [4:0]  s1_level, s2_level;
  logic [15:0] table_r;
  logic signed [12:0] s3_i, s3_q;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= start_now | run_now;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end

  // sample level x = 2c + 1 of the selected band
  logic [3:0] band_code;
  always_comb
    case (band[ctx])
      2'd0:    band_code = sample_word[3:0];
      2'd1:    band_code = sample_word[7:4];
      2'd2:    band_code = sample_word[11:8];
      default: band_code = sample_word[15:12];
    endcase

  always_ff @(posedge clk_core) begin
    s1_ctx   <= ctx;
    s1_start <= start_now;
    s1_step  <= step;
    s1_close <= close_now;
    s1_bank  <= bank_now;
    s1_level <= (start_now | run_now) ? {band_code, 1'b1} : 5'd0;
  end

  // Replica codes. Within a segment the history does not change, so one
  // ring read per sample is enough: both contexts read the replica whose turn
  // it is, and the seven codes of a segment are complete after seven samples,
  // before its half-chip step (nine samples at least). The step takes them
  // over for its flush. Code bit 1 is nonzero, bit 0 negative.
  (* ram_style = "distributed" *) logic [2:0] ring [32];
  always_ff @(posedge clk_core)
    if (history_write) ring[history_addr] <= history_data;

  logic [2:0] read_turn;
  logic [2:0] read_replica;
  logic [3:0] read_tap;
  logic       read_alt;
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)       read_turn <= 3'd0;
    else if (slot & ctx)   read_turn <= (read_turn == 3'(NUM_REPLICAS - 1)) ? 3'd0
                                                                     : 3'(gate_increment(16'(read_turn)));

  // tap and sign flag of the turn, a 16:1 slice multiplexer tree in synthesis
  logic [4:0] turn_setting;
`ifdef SYNTHESIS
  function automatic logic setting_bit(input int c, input int r, input int k);
    logic [4:0] setting;
    setting = (r < NUM_REPLICAS) ? {alt_sign[c][r], taps[c][4*r +: 4]} : 5'd0;
    return setting[k];
  endfunction

  for (genvar k = 0; k < 5; k++) begin : turn_bit
    wire [7:0] pick;
    wire [3:0] quad;
    wire [1:0] octet;
    for (genvar m = 0; m < 8; m++) begin : pair
      LUT4 #(.INIT(16'hCACA)) lut (
        .A(setting_bit(m / 4, 2 * (m % 4), k)), .B(setting_bit(m / 4, 2 * (m % 4) + 1, k)),
        .C(read_turn[0]), .D(1'b0), .Z(pick[m])
      );
    end
    for (genvar m = 0; m < 4; m++) begin : four
      PFUMX mux (.ALUT(pick[2*m+1]), .BLUT(pick[2*m]), .C0(read_turn[1]), .Z(quad[m]));
    end
    for (genvar m = 0; m < 2; m++) begin : eight
      L6MUX21 mux (.D0(quad[2*m]), .D1(quad[2*m+1]), .SD(read_turn[2]), .Z(octet[m]));
    end
    L6MUX21 sixteen (.D0(octet[0]), .D1(octet[1]), .SD(read_ctx_copy), .Z(turn_setting[k]));
  end
`else
  assign turn_setting = {alt_sign[read_ctx_copy][read_turn], taps[read_ctx_copy][4*read_turn +: 4]};
`endif

  always_ff @(posedge clk_core) begin
    read_replica <= read_turn;
    read_tap     <= turn_setting[3:0];
    read_alt     <= turn_setting[4];
  end

  logic       read_stored;
  logic [2:0] read_entry;
  logic [1:0] read_code;
  assign read_stored = gate_less(16'(read_tap), 16'(age_a));
  assign read_entry  = read_stored ? ring[{s1_ctx, 4'(gate_sum(16'(write_a), 16'(~read_tap), 1'b1))}] : 3'b100;
  assign read_code   = {~read_entry[2], read_entry[1] ^ (read_alt & read_entry[0])};

  logic [13:0] replica_codes [2];
  logic [13:0] segment_codes [2];
  for (genvar c = 0; c < 2; c++) begin : replica_read
    for (genvar r = 0; r < NUM_REPLICAS; r++) begin : code
      always_ff @(posedge clk_core)
        if (s1_ctx == 1'(c) && read_replica == 3'(r)) replica_codes[c][2*r +: 2] <= read_code;
    end

    always_ff @(posedge clk_core)
      if (step && ctx == 1'(c)) segment_codes[c] <= replica_codes[c];
  end

  // The first segment after a start can be as short as one sample, too short
  // for the reads. Its history is chip 0 alone, so a replica is chip 0 when
  // its tap is zero and idle otherwise, which the flush puts in instead.
  logic [1:0] first_open;
  logic [1:0] first_frozen;
  logic [1:0] first_chip;
  logic [6:0] tap_zero [2];
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      first_open  <= '0;
      tap_zero[0] <= 7'b000_0001;
      tap_zero[1] <= 7'b000_0001;
    end else begin
      if (start_now)    first_open[ctx] <= 1'b1;
      else if (step)    first_open[ctx] <= 1'b0;
      if (cmd_v && cmd_a == LC_TAPS)
        for (int r = 0; r < NUM_REPLICAS; r++) tap_zero[cmd_c][r] <= cmd_d[4*r +: 4] == 4'd0;
    end

  always_ff @(posedge clk_core) begin
    if (step) first_frozen[ctx] <= first_open[ctx];
    if (s1_start) first_chip[s1_ctx] <= newest_a[1];
  end

  logic [13:0] first_codes [2];
  always_comb
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < NUM_REPLICAS; r++)
        first_codes[c][2*r +: 2] = {tap_zero[c][r], first_chip[c]};

  // a later segment must last seven samples to read its seven codes
`ifndef SYNTHESIS
  int unsigned segment_samples [2];
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      segment_samples[0] <= 0;
      segment_samples[1] <= 0;
    end else if (slot) begin
      if (step && !first_open[ctx] && segment_samples[ctx] < NUM_REPLICAS)
        $error("lane: half-chip step of context %0d after %0d samples, replica codes incomplete",
               ctx, segment_samples[ctx]);
      segment_samples[ctx] <= (start_now | step) ? 1 : segment_samples[ctx] + 1;
    end
`endif

  always_ff @(posedge clk_core) begin
    s2_ctx   <= s1_ctx;
    s2_start <= s1_start;
    s2_step  <= s1_step;
    s2_close <= s1_close;
    s2_bank  <= s1_bank;
    s2_level <= s1_level;
    table_r  <= table_q;

    s3_ctx   <= s2_ctx;
    s3_start <= s2_start;
    s3_step  <= s2_step;
    s3_close <= s2_close;
    s3_bank  <= s2_bank;
    s3_i     <= $signed(s2_level) * $signed(table_r[15:8]);
    s3_q     <= $signed(s2_level) * $signed(table_r[7:0]);
  end

  // Segment sums. With the code word at least 2^26 a segment has at most 64
  // samples of at most 1,905 each, so 18 bits hold it without wrapping. The
  // engine sign-extends it to the 28 bits of the sums. A slot without a
  // sample of its context has a zero level, so the sums can take every slot.
  localparam int SEG_BITS = 18;
  logic [SEG_BITS-1:0] seg_i_a, seg_i_b;
  logic [SEG_BITS-1:0] seg_q_a, seg_q_b;
  logic [SEG_BITS-1:0] seg_i_next, seg_q_next;
  logic        seg_bank_a,  seg_bank_b;
  logic        seg_new;
  logic        flush;

  assign seg_new = s3_start | s3_step;
  assign flush   = s3_valid & s3_step;

  // so do the segment sums and the engine sums
  logic seg_chain;
  logic seg_end;
  lane_adder #(.WIDTH(SEG_BITS), .MODE(1)) seg_i_adder (
    .a(SEG_BITS'(s3_i)), .sel(seg_new), .b0(seg_i_b), .b1('0), .cin(1'b0), .sum(seg_i_next), .cout(),
    .chain_in(1'b0), .chain_out(seg_chain)
  );
  lane_adder #(.WIDTH(SEG_BITS), .MODE(1)) seg_q_adder (
    .a(SEG_BITS'(s3_q)), .sel(seg_new), .b0(seg_q_b), .b1('0), .cin(1'b0), .sum(seg_q_next), .cout(),
    .chain_in(seg_chain), .chain_out(seg_end)
  );

  always_ff @(posedge clk_core) begin
    seg_i_b     <= seg_i_a;
    seg_q_b     <= seg_q_a;
    seg_bank_b  <= seg_bank_a;

    seg_i_a     <= seg_i_next;
    seg_q_a     <= seg_q_next;
    seg_bank_a  <= s3_bank;
  end


  // a finished segment waits here for the accumulator engine
  logic        engine_busy;
  logic        engine_ctx;
  logic [2:0]  engine_replica;
  logic        engine_last;
  assign engine_last = engine_replica == 3'(NUM_REPLICAS - 1);
  logic [1:0]  hold_valid;
  logic [1:0]  hold_close;
  logic [1:0]  hold_bank;
  (* ram_style = "logic" *) logic [SEG_BITS-1:0] hold_i [2];
  (* ram_style = "logic" *) logic [SEG_BITS-1:0] hold_q [2];
  (* ram_style = "logic" *) logic [13:0] hold_codes [2];

  // A restart drops what the old run still had in flight for the bank the new
  // run takes. The closing segment of the old run goes to the other bank.
  logic        restart;
  logic        drop_hold;
  logic        engine_abort;
  assign restart   = s3_valid & s3_start;
  assign drop_hold = restart & (hold_bank[s3_ctx] == s3_bank);

  // the engine stops at once when it works on a dropped segment, so the hold
  // is free for the new run's first segment
  assign engine_abort = engine_busy & drop_hold & (s3_ctx == engine_ctx);

  always_ff @(posedge clk_core)
    if (flush) begin
      hold_i[s3_ctx]     <= seg_i_b;
      hold_q[s3_ctx]     <= seg_q_b;
    end

  // codes by context, so no context select sits in front of them
  for (genvar c = 0; c < 2; c++) begin : hold_code
    always_ff @(posedge clk_core)
      if (flush && s3_ctx == 1'(c))
        hold_codes[c] <= first_frozen[c] ? first_codes[c] : segment_codes[c];
  end

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      hold_valid    <= '0;
      hold_close    <= '0;
      hold_bank     <= '0;
      overrun_pulse <= 1'b0;
    end else begin
      overrun_pulse <= flush & hold_valid[s3_ctx];
      if (engine_busy & engine_last & ~engine_abort) hold_valid[engine_ctx] <= 1'b0;
      if (drop_hold) hold_valid[s3_ctx] <= 1'b0;
      if (flush) begin
        hold_valid[s3_ctx] <= 1'b1;
        hold_close[s3_ctx] <= s3_close;
        hold_bank[s3_ctx]  <= seg_bank_b;
      end
    end

  // ---------------------------------------------------------------------------
  // accumulator engine: one replica per cycle into distributed RAMs
  // addressed {context, bank, replica}, one RAM per context for I and Q

  // Word 7 of every bank is never written and reads as zero. The first add
  // of an epoch reads it instead of the stale sum, and the context select of
  // the two RAMs goes into the carry cells of the adders.
  (* ram_style = "distributed" *) logic [27:0] sum_i0 [16];
  (* ram_style = "distributed" *) logic [27:0] sum_i1 [16];
  (* ram_style = "distributed" *) logic [27:0] sum_q0 [16];
  (* ram_style = "distributed" *) logic [27:0] sum_q1 [16];

  initial
    for (int k = 0; k < 16; k++) begin
      sum_i0[k] = '0;
      sum_i1[k] = '0;
      sum_q0[k] = '0;
      sum_q1[k] = '0;
    end

  logic        engine_next_ctx;
  logic        engine_start;
  logic        engine_last_ctx;
  logic [4:0]  engine_addr;
  logic [4:0]  read_addr;
  logic [3:0]  fresh;
  logic        engine_fresh;

  logic        drain_read;
  logic [4:0]  drain_addr;

  // Both read addresses are registers, so the sum read starts the cycle. The
  // engine reads the zero word while its bank is fresh.
  logic [4:0] engine_raddr;
  logic       next_fresh;
  always_ff @(posedge clk_core)
    if (!engine_busy) begin
      engine_addr  <= {engine_next_ctx, hold_bank[engine_next_ctx], 3'd0};
      engine_raddr <= {engine_next_ctx, hold_bank[engine_next_ctx], next_fresh ? 3'd7 : 3'd0};
    end else begin
      engine_addr  <= 5'(gate_increment(16'(engine_addr)));
      engine_raddr <= engine_fresh ? engine_raddr : 5'(gate_increment(16'(engine_addr)));
    end

  // alternate between the contexts when both wait
  logic [1:0] hold_ready;
  assign hold_ready   = hold_valid & ~({drop_hold & s3_ctx, drop_hold & ~s3_ctx});
  assign engine_start = ~engine_busy & (|hold_ready);
  always_comb
    if (engine_busy) engine_next_ctx = engine_ctx;
    else if (hold_ready[0] & (engine_last_ctx | ~hold_ready[1])) engine_next_ctx = 1'b0;
    else             engine_next_ctx = hold_ready[1];
  assign engine_fresh = fresh[engine_addr[4:3]];
  assign next_fresh   = fresh[{engine_next_ctx, hold_bank[engine_next_ctx]}];
  assign read_addr    = engine_busy ? engine_raddr : drain_addr;

  logic [27:0] read_i0, read_i1, read_q0, read_q1;
  assign read_i0 = sum_i0[read_addr[3:0]];
  assign read_i1 = sum_i1[read_addr[3:0]];
  assign read_q0 = sum_q0[read_addr[3:0]];
  assign read_q1 = sum_q1[read_addr[3:0]];

  // The operands of the next replica are registered a cycle ahead of the add,
  // with the sign of the replica applied. A negative replica adds the
  // inverted segment sum with a carry in, and an idle one adds zero. Outside
  // a segment the operands are zero, so a bank copy reads its sums through
  // the adders.
  logic [2:0]  term_replica;
  logic [13:0] use_codes;
  logic [1:0]  term_code;
  logic        term_load;
  assign term_replica = engine_busy ? 3'(gate_increment(16'(engine_replica))) : 3'd0;
  assign use_codes    = hold_codes[engine_next_ctx];
  assign term_code    = use_codes[2*term_replica +: 2];
  assign term_load    = engine_start | (engine_busy & ~engine_last & ~engine_abort);

  logic [SEG_BITS-1:0] operand_i, operand_q;
  logic        operand_carry;
  always_ff @(posedge clk_core) begin
    operand_i     <= (term_load & term_code[1]) ? hold_i[engine_next_ctx] ^ {SEG_BITS{term_code[0]}} : '0;
    operand_q     <= (term_load & term_code[1]) ? hold_q[engine_next_ctx] ^ {SEG_BITS{term_code[0]}} : '0;
    operand_carry <= term_load & term_code[1] & term_code[0];
  end

  logic [27:0] sum_i_next, sum_q_next;
  logic sum_chain;
  lane_adder #(.WIDTH(28), .MODE(0)) sum_i_adder (
    .a(28'($signed(operand_i))), .sel(read_addr[4]), .b0(read_i0), .b1(read_i1), .cin(operand_carry),
    .sum(sum_i_next), .cout(), .chain_in(seg_end), .chain_out(sum_chain)
  );
  lane_adder #(.WIDTH(28), .MODE(0)) sum_q_adder (
    .a(28'($signed(operand_q))), .sel(read_addr[4]), .b0(read_q0), .b1(read_q1), .cin(operand_carry),
    .sum(sum_q_next), .cout(), .chain_in(sum_chain), .chain_out()
  );

  always_ff @(posedge clk_core)
    if (engine_busy) begin
      if (engine_addr[4]) begin
        sum_i1[engine_addr[3:0]] <= sum_i_next;
        sum_q1[engine_addr[3:0]] <= sum_q_next;
      end else begin
        sum_i0[engine_addr[3:0]] <= sum_i_next;
        sum_q0[engine_addr[3:0]] <= sum_q_next;
      end
    end

  logic [1:0] drain_request;
  logic [1:0] drain_bank;
  logic       drain_finish;
  logic       drain_ctx;

  // starts at zero for the same reason as port_we_q
  initial engine_busy = 1'b0;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      engine_busy     <= 1'b0;
      engine_ctx      <= 1'b0;
      engine_replica  <= 3'd0;
      engine_last_ctx <= 1'b1;
      drain_request   <= '0;
      drain_bank      <= '0;
      fresh           <= '1;
    end else begin
      if (!engine_busy) begin
        engine_busy    <= engine_start;
        engine_ctx     <= engine_next_ctx;
        engine_replica <= 3'd0;
      end else begin
        engine_replica <= 3'(gate_increment(16'(engine_replica)));
        if (engine_abort) begin
          engine_busy     <= 1'b0;
          engine_last_ctx <= engine_ctx;
        end else if (engine_last) begin
          engine_busy     <= 1'b0;
          engine_last_ctx <= engine_ctx;
          fresh[engine_addr[4:3]] <= 1'b0;
          if (hold_close[engine_ctx]) begin
            drain_request[engine_ctx] <= 1'b1;
            drain_bank[engine_ctx]    <= hold_bank[engine_ctx];
          end
        end
      end

      // A copied bank starts afresh, and so does the first bank after a start.
      // The first segment of a bank writes every replica, so one flag per bank
      // is enough.
      if (drain_finish) begin
        drain_request[drain_ctx] <= 1'b0;
        fresh[{drain_ctx, drain_bank[drain_ctx]}] <= 1'b1;
      end
      if (restart) fresh[{s3_ctx, s3_bank}] <= 1'b1;
    end

  // ---------------------------------------------------------------------------
  // block RAM port B: header writes, bank copies and collector reads

  typedef enum logic [2:0] {
    PORT_IDLE, PORT_HEADER, PORT_DRAIN_READ, PORT_DRAIN_LOW, PORT_DRAIN_HIGH,
    PORT_PERIOD, PORT_COLLECT
  } port_state_t;

  port_state_t port_state;
  logic        job_ctx;
  logic [5:0]  job_count;
  logic [27:0] drain_value;
  logic [1:0]  collect_pending;
  logic [1:0]  ready_bank;
  logic        collect_read;
  logic        collect_valid;

  // drain order follows the record: I0, Q0, I1, Q1 ... I6, Q6
  logic drain_quad;
  assign drain_quad = job_count[0];
  assign drain_read    = (port_state == PORT_DRAIN_READ) & ~engine_busy;
  assign drain_ctx     = job_ctx;
  assign drain_finish  = port_state == PORT_PERIOD;

  logic [27:0] drain_pick;
  assign drain_pick = drain_quad ? sum_q_next : sum_i_next;

  logic [31:0] job_carrier_freq, job_code_freq;
  logic        header_abort;
  assign header_abort = (port_state == PORT_HEADER) & capture_q & (capture_ctx == job_ctx);
  assign job_carrier_freq = carrier_freq[job_ctx];
  assign job_code_freq    = code_freq[job_ctx];

  // a capture in the same cycle keeps its context pending, so the job runs again
  logic header_last;
  assign header_last = (port_state == PORT_HEADER) & ~header_abort
                       & (job_count == 6'(HEADER_HALVES - 1));
  assign header_done = {header_last & job_ctx, header_last & ~job_ctx};

  logic [15:0] header_half;
  always_comb
    case (job_count[3:0])
      4'd0:    header_half = header_tag[job_ctx];
      4'd1:    header_half = {6'd0, header_info[job_ctx]};
      4'd2:    header_half = header_phase[job_ctx][15:0];
      4'd3:    header_half = header_phase[job_ctx][31:16];
      4'd4:    header_half = header_code[job_ctx][15:0];
      4'd5:    header_half = header_code[job_ctx][31:16];
      4'd6:    header_half = job_carrier_freq[15:0];
      4'd7:    header_half = job_carrier_freq[31:16];
      4'd8:    header_half = job_code_freq[15:0];
      default: header_half = job_code_freq[31:16];
    endcase

  // collector order: tag, period and band, info, sums, then phases and words
  logic [5:0] collect_index;
  always_comb
    if (job_count == 6'd0)       collect_index = IDX_TAG;
    else if (job_count == 6'd1)  collect_index = IDX_PERIOD;
    else if (job_count == 6'd2)  collect_index = IDX_INFO;
    else if (gate_less(16'(job_count), 16'd31))
                                 collect_index = 6'(gate_sum(16'(job_count), 16'(IDX_SUMS - 6'd3), 1'b0));
    else                         collect_index = 6'(gate_sum(16'(job_count), 16'(-6'sd29), 1'b0));

  always_comb begin
    port_we    = 1'b0;
    port_addr  = {2'b10, job_ctx, ready_bank[job_ctx], collect_index};
    write_data = header_half;
    case (port_state)
      PORT_HEADER: begin
        port_we   = 1'b1;
        port_addr = {2'b10, job_ctx, header_bank[job_ctx], job_count};
      end
      PORT_DRAIN_LOW: begin
        port_we    = 1'b1;
        port_addr  = {2'b10, job_ctx, drain_bank[job_ctx], 6'(gate_sum(16'(IDX_SUMS), 16'({job_count[4:0], 1'b0}), 1'b0))};
        write_data = drain_value[15:0];
      end
      PORT_DRAIN_HIGH: begin
        port_we    = 1'b1;
        port_addr  = {2'b10, job_ctx, drain_bank[job_ctx], 6'(gate_sum(16'(IDX_SUMS), 16'({job_count[4:0], 1'b1}), 1'b0))};
        write_data = {4'd0, drain_value[27:16]};
      end
      PORT_PERIOD: begin
        port_we    = 1'b1;
        port_addr  = {2'b10, job_ctx, drain_bank[job_ctx], IDX_PERIOD};
        write_data = {13'd0, close_band[job_ctx], close_period[job_ctx]};
      end
      default: ;
    endcase
  end

  // In synthesis each bit of the write data is a tree of 2:1 LUTs and slice
  // multiplexers (PFUMX, L6MUX21), 13 LUTs a bit where Yosys used about 15.
  // Halves 0 to 7 of both contexts form a 16:1 tree, the code frequency
  // word, the bank copy and the period word a second one.
`ifdef SYNTHESIS
  localparam logic [15:0] PICK_INIT = 16'hCACA;  // Z = C ? B : A

  function automatic logic header_bit(input int c, input int half, input int k);
    logic [15:0] word;
    case (half)
      0:       word = header_tag[c];
      1:       word = {6'd0, header_info[c]};
      2:       word = header_phase[c][15:0];
      3:       word = header_phase[c][31:16];
      4:       word = header_code[c][15:0];
      5:       word = header_code[c][31:16];
      6:       word = carrier_freq[c][15:0];
      7:       word = carrier_freq[c][31:16];
      8:       word = code_freq[c][15:0];
      default: word = code_freq[c][31:16];
    endcase
    return word[k];
  endfunction

  function automatic logic period_bit(input int c, input int k);
    logic [15:0] word;
    word = {13'd0, close_band[c], close_period[c]};
    return word[k];
  endfunction

  logic        word_high;
  logic        drain_high;
  logic        period_pick;
  logic        drain_mode;
  logic        use_second;
  logic [15:0] drain_high_half;
  assign word_high       = job_count[2:0] != 3'd0;
  assign drain_high      = port_state == PORT_DRAIN_HIGH;
  assign period_pick     = port_state == PORT_PERIOD;
  assign drain_mode      = drain_high | period_pick | (port_state == PORT_DRAIN_LOW);
  assign use_second      = drain_mode | job_count[3];
  assign drain_high_half = {4'd0, drain_value[27:16]};

  for (genvar k = 0; k < 16; k++) begin : write_bit
    wire [7:0] pick;
    wire [3:0] quad;
    wire [1:0] octet;
    wire       first;
    wire [3:0] second_pick;
    wire [1:0] second_quad;
    wire       second;

    // halves 0 to 7, index {context, count[2:0]}
    for (genvar m = 0; m < 8; m++) begin : pair
      LUT4 #(.INIT(PICK_INIT)) lut (
        .A(header_bit(m / 4, 2 * (m % 4), k)), .B(header_bit(m / 4, 2 * (m % 4) + 1, k)), .C(job_count[0]), .D(1'b0),
        .Z(pick[m])
      );
    end
    for (genvar m = 0; m < 4; m++) begin : four
      PFUMX mux (.ALUT(pick[2*m+1]), .BLUT(pick[2*m]), .C0(job_count[1]), .Z(quad[m]));
    end
    for (genvar m = 0; m < 2; m++) begin : eight
      L6MUX21 mux (.D0(quad[2*m]), .D1(quad[2*m+1]), .SD(job_count[2]), .Z(octet[m]));
    end
    L6MUX21 sixteen (.D0(octet[0]), .D1(octet[1]), .SD(job_ctx), .Z(first));

    // code frequency word, bank copy and period word
    LUT4 #(.INIT(PICK_INIT)) code_word0 (
      .A(header_bit(0, 8, k)), .B(header_bit(0, 9, k)), .C(word_high), .D(1'b0), .Z(second_pick[0])
    );
    LUT4 #(.INIT(PICK_INIT)) code_word1 (
      .A(header_bit(1, 8, k)), .B(header_bit(1, 9, k)), .C(word_high), .D(1'b0), .Z(second_pick[1])
    );
    LUT4 #(.INIT(PICK_INIT)) drain_half (
      .A(drain_value[k]), .B(drain_high_half[k]), .C(drain_high), .D(1'b0), .Z(second_pick[2])
    );
    LUT4 #(.INIT(PICK_INIT)) period (
      .A(period_bit(0, k)), .B(period_bit(1, k)), .C(job_ctx), .D(1'b0), .Z(second_pick[3])
    );
    PFUMX code_word (.ALUT(second_pick[1]), .BLUT(second_pick[0]), .C0(job_ctx), .Z(second_quad[0]));
    PFUMX copy (.ALUT(second_pick[3]), .BLUT(second_pick[2]), .C0(period_pick), .Z(second_quad[1]));
    L6MUX21 merge (.D0(second_quad[0]), .D1(second_quad[1]), .SD(drain_mode), .Z(second));

    LUT4 #(.INIT(PICK_INIT)) last (.A(first), .B(second), .C(use_second), .D(1'b0), .Z(port_wdata[k]));
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] unused_write_data;
  assign unused_write_data = write_data;
  /* verilator lint_on UNUSEDSIGNAL */
`else
  assign port_wdata = write_data;
`endif

  always_ff @(posedge clk_core)
    if (drain_read) drain_value <= drain_pick;

  // The copy's read address is a register as well, set up for the sum the
  // count will point at when the read comes.
  logic [2:0] drain_next;
  assign drain_next = (port_state == PORT_DRAIN_HIGH) ? 3'(gate_increment(16'(job_count[3:0])) >> 1)
                                                      : job_count[3:1];
  always_ff @(posedge clk_core)
    if (port_state == PORT_IDLE)
      drain_addr <= drain_request[0] ? {1'b0, drain_bank[0], 3'd0} : {1'b1, drain_bank[1], 3'd0};
    else
      drain_addr <= {job_ctx, drain_bank[job_ctx], drain_next};


  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      port_state      <= PORT_IDLE;
      job_ctx         <= 1'b0;
      job_count       <= '0;
      collect_pending <= '0;
      ready_bank      <= '0;
      collect_read    <= 1'b0;
      collect_valid   <= 1'b0;
      done_mark       <= '0;
    end else begin
      done_mark     <= '0;
      collect_read  <= port_state == PORT_COLLECT;
      collect_valid <= collect_read;
      if (read_valid) collect_pending[read_ctx] <= 1'b1;

      case (port_state)
        PORT_IDLE: begin
          job_count <= '0;
          if (header_pending[0]) begin
            port_state <= PORT_HEADER;
            job_ctx    <= 1'b0;
          end else if (header_pending[1]) begin
            port_state <= PORT_HEADER;
            job_ctx    <= 1'b1;
          end else if (drain_request[0]) begin
            port_state <= PORT_DRAIN_READ;
            job_ctx    <= 1'b0;
          end else if (drain_request[1]) begin
            port_state <= PORT_DRAIN_READ;
            job_ctx    <= 1'b1;
          end else if (collect_pending[0]) begin
            port_state <= PORT_COLLECT;
            job_ctx    <= 1'b0;
            collect_pending[0] <= 1'b0;
          end else if (collect_pending[1]) begin
            port_state <= PORT_COLLECT;
            job_ctx    <= 1'b1;
            collect_pending[1] <= 1'b0;
          end
        end

        PORT_HEADER: if (header_abort) begin
          port_state <= PORT_IDLE;
        end else begin
          job_count <= 6'(gate_increment(16'(job_count)));
          if (job_count == 6'(HEADER_HALVES - 1)) port_state <= PORT_IDLE;
        end

        PORT_DRAIN_READ: if (drain_read) port_state <= PORT_DRAIN_LOW;

        PORT_DRAIN_LOW: port_state <= PORT_DRAIN_HIGH;

        PORT_DRAIN_HIGH: begin
          job_count <= 6'(gate_increment(16'(job_count)));
          if (job_count == 6'd13) port_state <= PORT_PERIOD;
          else                    port_state <= PORT_DRAIN_READ;
        end

        PORT_PERIOD: begin
          ready_bank[job_ctx] <= drain_bank[job_ctx];
          done_mark[job_ctx]  <= 1'b1;
          port_state <= PORT_IDLE;
        end

        PORT_COLLECT: begin
          job_count <= 6'(gate_increment(16'(job_count)));
          if (job_count == 6'(COLLECT_HALVES - 1)) port_state <= PORT_IDLE;
        end

        default: port_state <= PORT_IDLE;
      endcase
    end

  // ---------------------------------------------------------------------------
  // collection chain

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) chain_out_valid <= 1'b0;
    else             chain_out_valid <= collect_valid | chain_in_valid;

  always_ff @(posedge clk_core)
    chain_out_data <= collect_valid ? port_rdata : chain_in_data;

endmodule
