// Flash updater: writes update images into the slot of the configuration flash
// on the host's commands, and at power-up decides whether the update may start.
// The fallback image (IS_FALLBACK = 1) sits at address 0 and starts the update
// through PROGRAMN once an appended boot record allows it, always writing the
// attempt mark first. The update image (IS_FALLBACK = 0) clears the mark when it
// comes up, and only the update image can confirm itself. The flash is reached
// through USRMCLK and the configuration pins at a quarter of clk_mem.
module flash_updater #(
  parameter bit IS_FALLBACK = 1'b1
) (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        por_n,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        programn_n,

  input  logic        mreg_req,
  input  logic        mreg_we,
  input  logic [15:0] mreg_addr,
  input  logic [31:0] mreg_wdata,
  output logic [31:0] mreg_rdata
);

  // flash layout
  localparam logic [23:0] SLOT_BASE     = 24'h40_0000;
  localparam logic [23:0] BOOT_BASE     = 24'h80_0000;
  localparam logic [6:0]  SLOT_BLOCKS   = 7'd64;
  localparam logic [31:0] BOOT_MAGIC    = 32'h3142_4741;

  // boot record states
  localparam logic [1:0]  STATE_EMPTY     = 2'd0;
  localparam logic [1:0]  STATE_TRIAL     = 2'd1;
  localparam logic [1:0]  STATE_TRIED     = 2'd2;
  localparam logic [1:0]  STATE_CONFIRMED = 2'd3;

  // commands
  localparam logic [3:0]  OP_READ       = 4'd1;
  localparam logic [3:0]  OP_ERASE      = 4'd2;
  localparam logic [3:0]  OP_PROGRAM    = 4'd3;
  localparam logic [3:0]  OP_VERIFY     = 4'd4;
  localparam logic [3:0]  OP_START      = 4'd5;
  localparam logic [3:0]  OP_CONFIRM    = 4'd6;
  localparam logic [3:0]  OP_REVOKE     = 4'd7;
  localparam logic [3:0]  OP_ID         = 4'd8;

  // results
  localparam logic [3:0]  RESULT_OK       = 4'd0;
  localparam logic [3:0]  RESULT_BUSY     = 4'd1;
  localparam logic [3:0]  RESULT_RANGE    = 4'd2;
  localparam logic [3:0]  RESULT_ORDER    = 4'd3;
  localparam logic [3:0]  RESULT_MISMATCH = 4'd4;
  localparam logic [3:0]  RESULT_STATE    = 4'd5;
  localparam logic [3:0]  RESULT_UNKNOWN  = 4'd6;
  localparam logic [3:0]  RESULT_RECORD   = 4'd7;
  localparam logic [3:0]  RESULT_TIMEOUT  = 4'd8;
  localparam logic [3:0]  RESULT_NONE     = 4'd15;

  // SPI opcodes
  localparam logic [7:0]  SPI_READ        = 8'h03;
  localparam logic [7:0]  SPI_PAGE        = 8'h02;
  localparam logic [7:0]  SPI_SECTOR      = 8'h20;
  localparam logic [7:0]  SPI_BLOCK       = 8'hD8;
  localparam logic [7:0]  SPI_ENABLE      = 8'h06;
  localparam logic [7:0]  SPI_STATUS      = 8'h05;
  localparam logic [7:0]  SPI_ID          = 8'h9F;

  localparam int          POLL_LIMIT      = 1 << 28;
  localparam logic [7:0]  PROGRAMN_CYCLES = 8'd100;

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  // ---------------------------------------------------------------- power-on state

  logic [1:0] por_chain;
  logic       por_sync_n;

  always_ff @(posedge clk_mem or negedge por_n)
    if (!por_n) por_chain <= 2'b00;
    else        por_chain <= {por_chain[0], 1'b1};

  assign por_sync_n = por_chain[1];

  // ---------------------------------------------------------------- byte shifter

  // Mode 0 with four clk_mem cycles a bit. MOSI changes with the falling SCK,
  // and MISO is taken in the middle of the high half, about 30 ns after the
  // flash was told to drive it.
  logic       shift_start, shift_active, shift_done;
  logic [1:0] phase;
  logic [2:0] bit_index;
  logic [7:0] shift_out, shift_in, shift_tx;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      shift_active <= 1'b0;
      shift_done   <= 1'b0;
      phase        <= 2'd0;
      bit_index    <= 3'd0;
      shift_out    <= 8'd0;
      shift_in     <= 8'd0;
    end else begin
      shift_done <= 1'b0;
      if (shift_start) begin
        shift_active <= 1'b1;
        shift_out    <= shift_tx;
        bit_index    <= 3'd7;
        phase        <= 2'd0;
      end else if (shift_active) begin
        phase <= phase + 1'b1;
        if (phase == 2'd2) shift_in <= {shift_in[6:0], flash_miso};
        if (phase == 2'd3) begin
          if (bit_index == 3'd0) begin
            shift_active <= 1'b0;
            shift_done   <= 1'b1;
          end else begin
            bit_index <= bit_index - 1'b1;
            shift_out <= {shift_out[6:0], 1'b0};
          end
        end
      end
    end

  assign flash_sck  = phase[1];
  assign flash_mosi = shift_out[7];

`ifdef SYNTHESIS
  USRMCLK configuration_clock (
    .USRMCLKI  (phase[1]),
    .USRMCLKTS (1'b0)
  );
`endif

  // ---------------------------------------------------------------- transactions

  typedef enum logic [2:0] {
    XFER_IDLE, XFER_SELECT, XFER_OPCODE, XFER_ADDRESS, XFER_DATA, XFER_RELEASE, XFER_GAP
  } xfer_state_t;

  typedef enum logic [3:0] {
    DATA_NONE, DATA_BUFFER_OUT, DATA_ENTRY_OUT, DATA_BUFFER_IN, DATA_CRC_IN,
    DATA_SCAN_IN, DATA_COMPARE_IN, DATA_STATUS_IN, DATA_ID_IN
  } data_mode_t;

  // Every transaction is one of a few kinds, and its opcode, address, length
  // and data mode follow from the kind. The address and length sources hold
  // still while a transaction runs.
  typedef enum logic [3:0] {
    KIND_ENABLE, KIND_STATUS, KIND_ID, KIND_READ, KIND_VERIFY, KIND_SCAN,
    KIND_BLOCK, KIND_SECTOR, KIND_PAGE, KIND_RECORD, KIND_READBACK
  } kind_t;

  xfer_state_t xfer_state;
  kind_t       xfer_kind;
  data_mode_t  xfer_mode, kind_mode;
  logic        xfer_start, xfer_done;
  logic [7:0]  xfer_opcode;
  logic        xfer_addressed, xfer_has_data;
  logic [22:0] xfer_length, xfer_remaining;
  logic [7:0]  xfer_count;
  logic [7:0]  address_out;
  logic [1:0]  address_byte;
  logic [3:0]  wait_count;
  logic        rx_strobe, rx_last;
  logic [7:0]  rx_index;
  logic [7:0]  rx_byte;
  logic [7:0]  data_out_byte;
  logic        byte_pending, byte_settle;

  logic [31:0] buffer_mem [64];
  logic [31:0] buffer_q;

  logic [3:0]   entry_index;
  logic [7:0]   entry_byte;
  logic         entry_crc_step;

  always_comb
    case (xfer_mode)
      DATA_BUFFER_OUT: data_out_byte = buffer_q[8*xfer_count[1:0] +: 8];
      DATA_ENTRY_OUT:  data_out_byte = entry_byte;
      default:         data_out_byte = 8'h00;
    endcase

  always_comb begin
    shift_start = 1'b0;
    shift_tx    = 8'h00;
    // The page buffer is read one cycle late, so a byte starts two cycles after
    // the one before it ended.
    if (!shift_active && !shift_done && !byte_settle && !byte_pending)
      case (xfer_state)
        XFER_OPCODE: begin
          shift_start = 1'b1;
          shift_tx    = xfer_opcode;
        end
        XFER_ADDRESS: begin
          shift_start = 1'b1;
          shift_tx    = address_out;
        end
        XFER_DATA: begin
          shift_start = 1'b1;
          shift_tx    = data_out_byte;
        end
        default: ;
      endcase
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      xfer_state   <= XFER_IDLE;
      xfer_done    <= 1'b0;
      flash_cs_n   <= 1'b1;
      address_byte <= 2'd0;
      xfer_count   <= 8'd0;
      xfer_remaining <= 23'd0;
      wait_count   <= 4'd0;
      byte_pending <= 1'b0;
      byte_settle  <= 1'b0;
      rx_strobe    <= 1'b0;
      rx_last      <= 1'b0;
      rx_index     <= 8'd0;
      rx_byte      <= 8'd0;
    end else begin
      xfer_done   <= 1'b0;
      rx_strobe   <= 1'b0;
      byte_settle <= shift_done;
      if (shift_start) byte_pending <= 1'b1;

      case (xfer_state)
        XFER_IDLE:
          if (xfer_start) begin
            xfer_remaining <= xfer_length;
            flash_cs_n <= 1'b0;
            wait_count <= 4'd0;
            xfer_state <= XFER_SELECT;
          end

        XFER_SELECT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd2) xfer_state <= XFER_OPCODE;
        end

        XFER_OPCODE:
          if (shift_done) begin
            byte_pending <= 1'b0;
            address_byte <= 2'd0;
            xfer_count   <= 8'd0;
            if (xfer_addressed)     xfer_state <= XFER_ADDRESS;
            else if (xfer_has_data) xfer_state <= XFER_DATA;
            else                    xfer_state <= XFER_RELEASE;
            wait_count <= 4'd0;
          end

        XFER_ADDRESS:
          if (shift_done) begin
            byte_pending <= 1'b0;
            address_byte <= address_byte + 1'b1;
            if (address_byte == 2'd2) begin
              if (xfer_has_data) xfer_state <= XFER_DATA;
              else               xfer_state <= XFER_RELEASE;
            end
            wait_count <= 4'd0;
          end

        XFER_DATA:
          if (shift_done) begin
            byte_pending <= 1'b0;
            rx_strobe    <= 1'b1;
            rx_index     <= xfer_count;
            rx_last      <= (xfer_remaining == 23'd1);
            rx_byte      <= shift_in;
            xfer_count   <= xfer_count + 1'b1;
            xfer_remaining <= xfer_remaining - 1'b1;
            if (xfer_remaining == 23'd1) xfer_state <= XFER_RELEASE;
            wait_count <= 4'd0;
          end

        XFER_RELEASE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd2) begin
            flash_cs_n <= 1'b1;
            wait_count <= 4'd0;
            xfer_state <= XFER_GAP;
          end
        end

        // chip select stays high for at least 80 ns between commands
        XFER_GAP: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd8) begin
            xfer_done  <= 1'b1;
            xfer_state <= XFER_IDLE;
          end
        end

        default: xfer_state <= XFER_IDLE;
      endcase
    end

  // ---------------------------------------------------------------- commands

  typedef enum logic [4:0] {
    STEP_IDLE, STEP_XFER, STEP_POLL, STEP_POLL_CHECK, STEP_SCAN_DONE, STEP_BOOT_DECIDE,
    STEP_ERASE_START, STEP_ERASE_ENABLE, STEP_ERASE_BLOCK, STEP_ERASE_NEXT,
    STEP_PROGRAM_START, STEP_PROGRAM_ENABLE, STEP_PROGRAM_PAGE, STEP_VERIFY_DONE,
    STEP_START_MARKED, STEP_PROGRAMN, STEP_ID_DONE,
    STEP_APPEND, STEP_APPEND_SECTOR, STEP_APPEND_CRC, STEP_APPEND_ENABLE,
    STEP_APPEND_PAGE, STEP_APPEND_READBACK, STEP_APPEND_DONE, STEP_FINISH
  } step_t;

  step_t       step, xfer_next, poll_return, append_return;
  logic [3:0]  command, result;
  logic [23:0] flash_address;
  logic [31:0] flash_argument;
  logic [31:0] digest, crc_value;
  logic [23:0] flash_id;
  logic        write_in_progress;
  logic [28:0] poll_timer;
  logic [6:0]  erased_blocks, block_index;
  logic        head_started, verified, mismatch;
  logic [3:0]  crc_index;
  logic [7:0]  crc_byte;
  logic [7:0]  programn_count;
  logic        busy;

  // boot record as found and as last written
  logic        record_valid;
  logic [1:0]  record_state;
  logic        record_attempt;
  logic [31:0] record_digest;
  logic [8:0]  next_free;
  logic [1:0]  entry_state;
  logic        entry_attempt;
  logic [31:0] entry_digest;

  // power-on flags
  logic        boot_done, start_issued, scanned;

  // scan of the boot sector
  // Each record is checked byte by byte as it arrives, so only its fields are
  // kept. The CRC register serves the scan, VERIFY and the record writes.
  logic [3:0]  scan_offset;
  logic [7:0]  scan_entry;
  logic        scan_blank, scan_good;
  logic [1:0]  scan_state;
  logic        scan_attempt;
  logic [31:0] scan_digest;
  logic [7:0]  magic_byte;

  always_comb
    case (scan_offset[1:0])
      2'd0:    magic_byte = BOOT_MAGIC[7:0];
      2'd1:    magic_byte = BOOT_MAGIC[15:8];
      2'd2:    magic_byte = BOOT_MAGIC[23:16];
      default: magic_byte = BOOT_MAGIC[31:24];
    endcase

  // one CRC step for every user
  logic [7:0]  crc_in;
  logic [31:0] crc_next;

  // one byte of the boot record for the CRC, the page write and the read-back
  always_comb begin
    if (entry_crc_step)                    entry_index = crc_index + 1'b1;
    else if (xfer_mode == DATA_ENTRY_OUT)  entry_index = xfer_count[3:0];
    else                                   entry_index = rx_index[3:0];
  end

  // The record's CRC stays in crc_value from its calculation until the
  // read-back, because no transaction of an append feeds the CRC.
  always_comb
    case (entry_index)
      4'd0:    entry_byte = BOOT_MAGIC[7:0];
      4'd1:    entry_byte = BOOT_MAGIC[15:8];
      4'd2:    entry_byte = BOOT_MAGIC[23:16];
      4'd3:    entry_byte = BOOT_MAGIC[31:24];
      4'd4:    entry_byte = {6'd0, entry_state};
      4'd5:    entry_byte = {7'd0, entry_attempt};
      4'd8:    entry_byte = entry_digest[7:0];
      4'd9:    entry_byte = entry_digest[15:8];
      4'd10:   entry_byte = entry_digest[23:16];
      4'd11:   entry_byte = entry_digest[31:24];
      4'd12:   entry_byte = ~crc_value[7:0];
      4'd13:   entry_byte = ~crc_value[15:8];
      4'd14:   entry_byte = ~crc_value[23:16];
      4'd15:   entry_byte = ~crc_value[31:24];
      default: entry_byte = 8'h00;
    endcase
  assign entry_crc_step = (step == STEP_APPEND_CRC);
  // The record bytes reach the CRC through a register, one byte ahead, which
  // keeps the byte select out of the CRC path.
  assign crc_in         = entry_crc_step ? crc_byte : rx_byte;
  assign crc_next       = crc32_step(crc_value, crc_in);

  // command checks
  // A PROGRAM of 1 to 256 bytes that stays inside its page also stays inside
  // the page's 4 KB sector and 64 KB block, so the slot, the erased blocks and
  // the first sector are decided from the start address alone.
  logic        host_command;
  logic        program_in_slot, program_erased, program_in_page, program_head;

  assign host_command    = mreg_req && mreg_we && mreg_addr == 16'h0300;
  assign program_in_slot = flash_address[23:22] == SLOT_BASE[23:22];
  assign program_erased  = {1'b0, flash_address[21:16]} < erased_blocks;
  assign program_in_page = {1'b0, flash_address[7:0]} + flash_argument[8:0] <= 9'h100;
  assign program_head    = flash_address[21:12] == 10'd0;

  assign busy = (step != STEP_IDLE) || !scanned;

  // transaction kinds
  always_comb begin
    xfer_opcode    = SPI_READ;
    xfer_addressed = 1'b1;
    xfer_has_data  = 1'b1;
    kind_mode      = DATA_NONE;
    xfer_length    = 23'd16;
    case (xfer_kind)
      KIND_ENABLE:   begin xfer_opcode = SPI_ENABLE; xfer_addressed = 1'b0; xfer_has_data = 1'b0; end
      KIND_STATUS:   begin xfer_opcode = SPI_STATUS; xfer_addressed = 1'b0; kind_mode = DATA_STATUS_IN;
                           xfer_length = 23'd1; end
      KIND_ID:       begin xfer_opcode = SPI_ID; xfer_addressed = 1'b0; kind_mode = DATA_ID_IN;
                           xfer_length = 23'd3; end
      KIND_READ:     begin kind_mode = DATA_BUFFER_IN; xfer_length = flash_argument[22:0]; end
      KIND_VERIFY:   begin kind_mode = DATA_CRC_IN; xfer_length = flash_address[22:0]; end
      KIND_SCAN:     begin kind_mode = DATA_SCAN_IN; xfer_length = 23'd4096; end
      KIND_BLOCK:    begin xfer_opcode = SPI_BLOCK; xfer_has_data = 1'b0; end
      KIND_SECTOR:   begin xfer_opcode = SPI_SECTOR; xfer_has_data = 1'b0; end
      KIND_PAGE:     begin xfer_opcode = SPI_PAGE; kind_mode = DATA_BUFFER_OUT;
                           xfer_length = flash_argument[22:0]; end
      KIND_RECORD:   begin xfer_opcode = SPI_PAGE; kind_mode = DATA_ENTRY_OUT; end
      KIND_READBACK: kind_mode = DATA_COMPARE_IN;
      default:       begin xfer_opcode = SPI_ENABLE; xfer_addressed = 1'b0; xfer_has_data = 1'b0; end
    endcase
  end

  // The data mode is registered, because it steers the CRC and the buffer.
  // It changes only at the start of a transaction, long after the last byte
  // of the one before.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) xfer_mode <= DATA_NONE;
    else            xfer_mode <= kind_mode;

  // address bytes, high byte first
  always_comb
    case ({xfer_kind == KIND_READ || xfer_kind == KIND_PAGE,
           xfer_kind == KIND_RECORD || xfer_kind == KIND_READBACK, address_byte})
      4'b10_00: address_out = flash_address[23:16];
      4'b10_01: address_out = flash_address[15:8];
      4'b10_10: address_out = flash_address[7:0];
      4'b01_00: address_out = BOOT_BASE[23:16];
      4'b01_01: address_out = {4'd0, next_free[7:4]};
      4'b01_10: address_out = {next_free[3:0], 4'd0};
      4'b00_00:
        case (xfer_kind)
          KIND_SCAN, KIND_SECTOR: address_out = BOOT_BASE[23:16];
          // an erase covers at most 64 blocks, so the block index never reaches bit 6
          KIND_BLOCK:             address_out = SLOT_BASE[23:16] | {1'b0, block_index};
          default:                address_out = SLOT_BASE[23:16];
        endcase
      default:  address_out = 8'h00;
    endcase

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      step           <= STEP_IDLE;
      xfer_next      <= STEP_IDLE;
      poll_return    <= STEP_IDLE;
      append_return  <= STEP_IDLE;
      xfer_start     <= 1'b0;
      xfer_kind      <= KIND_ENABLE;
      command        <= 4'd0;
      result         <= RESULT_NONE;
      flash_address  <= 24'd0;
      flash_argument <= 32'd0;
      digest         <= 32'd0;
      flash_id       <= 24'd0;
      write_in_progress <= 1'b0;
      erased_blocks  <= 7'd0;
      block_index    <= 7'd0;
      head_started   <= 1'b0;
      verified       <= 1'b0;
      mismatch       <= 1'b0;
      crc_index      <= 4'd0;
      crc_byte       <= 8'd0;
      programn_n     <= 1'b1;
      record_valid   <= 1'b0;
      record_state   <= STATE_EMPTY;
      record_attempt <= 1'b0;
      record_digest  <= 32'd0;
      next_free      <= 9'd0;
      entry_state    <= STATE_EMPTY;
      entry_attempt  <= 1'b0;
      entry_digest   <= 32'd0;
      scan_offset    <= 4'd0;
      scan_entry     <= 8'd0;
      scan_blank     <= 1'b1;
      scan_good      <= 1'b1;
      scan_state     <= STATE_EMPTY;
      scan_attempt   <= 1'b0;
      scan_digest    <= 32'd0;
    end else begin
      xfer_start <= 1'b0;

      // registers written by the host while idle
      if (mreg_req && mreg_we && !busy) begin
        if (mreg_addr == 16'h0301) flash_address  <= mreg_wdata[23:0];
        if (mreg_addr == 16'h0302) flash_argument <= mreg_wdata;
      end

      // incoming data bytes
      if (rx_strobe)
        case (xfer_mode)
          DATA_COMPARE_IN: if (rx_byte != entry_byte) mismatch <= 1'b1;
          DATA_STATUS_IN:  write_in_progress <= rx_byte[0];
          DATA_ID_IN:      flash_id <= {flash_id[15:0], rx_byte};
          DATA_SCAN_IN: begin
            scan_offset <= scan_offset + 1'b1;
            if (rx_byte != 8'hFF) scan_blank <= 1'b0;

            case (scan_offset)
              4'd0, 4'd1, 4'd2, 4'd3:
                if (rx_byte != magic_byte) scan_good <= 1'b0;
              4'd4: begin
                scan_state <= rx_byte[1:0];
                if (rx_byte[7:2] != 6'd0) scan_good <= 1'b0;
              end
              4'd5: begin
                scan_attempt <= rx_byte[0];
                if (rx_byte[7:1] != 7'd0) scan_good <= 1'b0;
              end
              4'd6, 4'd7:
                if (rx_byte != 8'd0) scan_good <= 1'b0;
              4'd8, 4'd9, 4'd10, 4'd11:
                scan_digest <= {rx_byte, scan_digest[31:8]};
              default:
                if (rx_byte != ~crc_value[7:0]) scan_good <= 1'b0;
            endcase

            if (scan_offset == 4'd15) begin
              scan_entry <= scan_entry + 1'b1;
              scan_blank <= 1'b1;
              scan_good  <= 1'b1;
              if (!(scan_blank && rx_byte == 8'hFF)) next_free <= {1'b0, scan_entry} + 9'd1;
              if (scan_good && rx_byte == ~crc_value[7:0]) begin
                record_valid   <= 1'b1;
                record_state   <= scan_state;
                record_attempt <= scan_attempt;
                record_digest  <= scan_digest;
              end
            end
          end
          default: ;
        endcase

      case (step)
        // ---- idle, start of a host command
        STEP_IDLE:
          if (!scanned) begin
            // scan the boot sector after every clk_mem reset
            scan_offset    <= 4'd0;
            scan_entry     <= 8'd0;
            scan_blank     <= 1'b1;
            scan_good      <= 1'b1;
            record_valid   <= 1'b0;
            next_free      <= 9'd0;
            xfer_kind      <= KIND_SCAN;
            xfer_start     <= 1'b1;
            xfer_next      <= STEP_SCAN_DONE;
            step           <= STEP_XFER;
          end else if (host_command) begin
            command <= mreg_wdata[3:0];
            result  <= RESULT_OK;
            case (mreg_wdata[3:0])
              OP_READ:
                if (flash_argument == 32'd0 || flash_argument > 32'd256) begin
                  result <= RESULT_RANGE;
                end else begin
                  xfer_kind      <= KIND_READ;
                  xfer_start     <= 1'b1;
                  xfer_next      <= STEP_FINISH;
                  step           <= STEP_XFER;
                end
              OP_ERASE:
                if (flash_argument == 32'd0 || flash_argument > {25'd0, SLOT_BLOCKS}) begin
                  result <= RESULT_RANGE;
                end else begin
                  erased_blocks <= 7'd0;
                  head_started  <= 1'b0;
                  verified      <= 1'b0;
                  block_index   <= 7'd0;
                  step          <= STEP_ERASE_START;
                end
              OP_PROGRAM:
                if (flash_argument == 32'd0 || flash_argument > 32'd256 || !program_in_slot ||
                    !program_in_page) begin
                  result <= RESULT_RANGE;
                end else if (!program_erased || (head_started && !program_head)) begin
                  result <= RESULT_ORDER;
                end else begin
                  verified <= 1'b0;
                  if (program_head) head_started <= 1'b1;
                  step <= STEP_PROGRAM_START;
                end
              OP_VERIFY:
                if (flash_address == 24'd0 || flash_address > 24'h40_0000) begin
                  result <= RESULT_RANGE;
                end else if (!head_started) begin
                  result <= RESULT_ORDER;
                end else begin
                  xfer_kind      <= KIND_VERIFY;
                  xfer_start     <= 1'b1;
                  xfer_next      <= STEP_VERIFY_DONE;
                  step           <= STEP_XFER;
                end
              OP_START:
                if (!IS_FALLBACK || !record_valid || record_attempt ||
                    (record_state != STATE_TRIAL && record_state != STATE_CONFIRMED)) begin
                  result <= RESULT_STATE;
                end else begin
                  entry_state   <= record_state;
                  entry_attempt <= 1'b1;
                  entry_digest  <= record_digest;
                  append_return <= STEP_START_MARKED;
                  step          <= STEP_APPEND;
                end
              OP_CONFIRM:
                if (IS_FALLBACK || !record_valid ||
                    (record_state != STATE_TRIED && record_state != STATE_CONFIRMED)) begin
                  result <= RESULT_STATE;
                end else begin
                  entry_state   <= STATE_CONFIRMED;
                  entry_attempt <= 1'b0;
                  entry_digest  <= record_digest;
                  append_return <= STEP_FINISH;
                  step          <= STEP_APPEND;
                end
              OP_REVOKE: begin
                entry_state   <= STATE_EMPTY;
                entry_attempt <= 1'b0;
                entry_digest  <= 32'd0;
                append_return <= STEP_FINISH;
                step          <= STEP_APPEND;
              end
              OP_ID: begin
                xfer_kind      <= KIND_ID;
                xfer_start     <= 1'b1;
                xfer_next      <= STEP_FINISH;
                step           <= STEP_XFER;
              end
              default: result <= RESULT_UNKNOWN;
            endcase
          end

        // ---- wait for one transaction
        STEP_XFER:
          if (xfer_done) step <= xfer_next;

        // ---- wait for the flash to finish an erase or program
        STEP_POLL: begin
          xfer_kind      <= KIND_STATUS;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_POLL_CHECK;
          step           <= STEP_XFER;
        end

        STEP_POLL_CHECK:
          if (!write_in_progress)                    step <= poll_return;
          else if (poll_timer >= 29'(POLL_LIMIT)) begin
            result <= RESULT_TIMEOUT;
            step   <= STEP_FINISH;
          end else                                   step <= STEP_POLL;

        // ---- power-up decision, once per power-on
        STEP_SCAN_DONE:
          if (boot_done) step <= STEP_IDLE;
          else           step <= STEP_BOOT_DECIDE;

        STEP_BOOT_DECIDE:
          if (IS_FALLBACK && record_valid && !record_attempt &&
              (record_state == STATE_TRIAL || record_state == STATE_CONFIRMED)) begin
            command       <= OP_START;
            result        <= RESULT_OK;
            entry_state   <= record_state;
            entry_attempt <= 1'b1;
            entry_digest  <= record_digest;
            append_return <= STEP_START_MARKED;
            step          <= STEP_APPEND;
          end else if (!IS_FALLBACK && record_valid && record_attempt) begin
            entry_state   <= (record_state == STATE_TRIAL) ? STATE_TRIED : record_state;
            entry_attempt <= 1'b0;
            entry_digest  <= record_digest;
            append_return <= STEP_FINISH;
            step          <= STEP_APPEND;
          end else begin
            step <= STEP_IDLE;
          end

        // ---- erase: revoke, then whole blocks from the slot start
        STEP_ERASE_START:
          if (record_valid && record_state != STATE_EMPTY) begin
            entry_state   <= STATE_EMPTY;
            entry_attempt <= 1'b0;
            entry_digest  <= 32'd0;
            append_return <= STEP_ERASE_ENABLE;
            step          <= STEP_APPEND;
          end else begin
            step <= STEP_ERASE_ENABLE;
          end

        STEP_ERASE_ENABLE: begin
          xfer_kind      <= KIND_ENABLE;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_ERASE_BLOCK;
          step           <= STEP_XFER;
        end

        STEP_ERASE_BLOCK: begin
          xfer_kind      <= KIND_BLOCK;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_POLL;
          poll_return    <= STEP_ERASE_NEXT;
          step           <= STEP_XFER;
        end

        STEP_ERASE_NEXT: begin
          block_index   <= block_index + 1'b1;
          erased_blocks <= block_index + 1'b1;
          if (block_index + 7'd1 == flash_argument[6:0]) step <= STEP_FINISH;
          else                                           step <= STEP_ERASE_ENABLE;
        end

        // ---- program one page of the slot
        STEP_PROGRAM_START:
          if (record_valid && record_state != STATE_EMPTY) begin
            entry_state   <= STATE_EMPTY;
            entry_attempt <= 1'b0;
            entry_digest  <= 32'd0;
            append_return <= STEP_PROGRAM_ENABLE;
            step          <= STEP_APPEND;
          end else begin
            step <= STEP_PROGRAM_ENABLE;
          end

        STEP_PROGRAM_ENABLE: begin
          xfer_kind      <= KIND_ENABLE;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_PROGRAM_PAGE;
          step           <= STEP_XFER;
        end

        STEP_PROGRAM_PAGE: begin
          xfer_kind      <= KIND_PAGE;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_POLL;
          poll_return    <= STEP_FINISH;
          step           <= STEP_XFER;
        end

        // ---- verify the slot against the host digest
        STEP_VERIFY_DONE: begin
          digest <= ~crc_value;
          if (~crc_value == flash_argument) begin
            verified      <= 1'b1;
            entry_state   <= STATE_TRIAL;
            entry_attempt <= 1'b0;
            entry_digest  <= flash_argument;
            append_return <= STEP_FINISH;
            step          <= STEP_APPEND;
          end else begin
            result <= RESULT_MISMATCH;
            step   <= STEP_FINISH;
          end
        end

        // ---- start the update once the attempt mark is in flash
        STEP_START_MARKED:
          if (result == RESULT_OK) begin
            programn_n     <= 1'b0;
            step           <= STEP_PROGRAMN;
          end else begin
            step <= STEP_FINISH;
          end

        STEP_PROGRAMN: begin
          if (programn_count == PROGRAMN_CYCLES) begin
            programn_n <= 1'b1;
            step       <= STEP_FINISH;
          end
        end

        // ---- append one boot record
        STEP_APPEND:
          if (next_free == 9'd256) begin
            xfer_kind      <= KIND_ENABLE;
            xfer_start     <= 1'b1;
            xfer_next      <= STEP_APPEND_SECTOR;
            step           <= STEP_XFER;
          end else begin
            crc_index  <= 4'd0;
            crc_byte   <= BOOT_MAGIC[7:0];
            step       <= STEP_APPEND_CRC;
          end

        STEP_APPEND_SECTOR: begin
          next_free      <= 9'd0;
          xfer_kind      <= KIND_SECTOR;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_POLL;
          poll_return    <= STEP_APPEND;
          step           <= STEP_XFER;
        end

        STEP_APPEND_CRC: begin
          crc_index <= crc_index + 1'b1;
          crc_byte  <= entry_byte;
          if (crc_index == 4'd11) step <= STEP_APPEND_ENABLE;
        end

        STEP_APPEND_ENABLE: begin
          xfer_kind      <= KIND_ENABLE;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_APPEND_PAGE;
          step           <= STEP_XFER;
        end

        STEP_APPEND_PAGE: begin
          xfer_kind      <= KIND_RECORD;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_POLL;
          poll_return    <= STEP_APPEND_READBACK;
          step           <= STEP_XFER;
        end

        STEP_APPEND_READBACK: begin
          mismatch       <= 1'b0;
          xfer_kind      <= KIND_READBACK;
          xfer_start     <= 1'b1;
          xfer_next      <= STEP_APPEND_DONE;
          step           <= STEP_XFER;
        end

        STEP_APPEND_DONE: begin
          next_free <= next_free + 1'b1;
          if (mismatch) begin
            result <= RESULT_RECORD;
            step   <= STEP_FINISH;
          end else begin
            record_valid   <= 1'b1;
            record_state   <= entry_state;
            record_attempt <= entry_attempt;
            record_digest  <= entry_digest;
            step           <= append_return;
          end
        end

        STEP_FINISH: step <= STEP_IDLE;

        default: step <= STEP_IDLE;
      endcase


      // a command while busy is refused and leaves the running one alone
      if (host_command && busy) result <= RESULT_BUSY;
    end

  // CRC, poll timer and PROGRAMN count
  // These restart at the start of every use, so they need no reset, and the
  // restart goes into the flip-flops' own reset inputs. The CRC is not needed
  // while idle. In a scan, bytes 0 to 11 of a record go through the CRC and
  // bytes 12 to 15 are compared with it.
  logic scan_strobe;

  assign scan_strobe = rx_strobe && xfer_mode == DATA_SCAN_IN;

  always_ff @(posedge clk_mem) begin
    if (step == STEP_IDLE || step == STEP_APPEND || (scan_strobe && scan_offset == 4'd15))
      crc_value <= 32'hFFFF_FFFF;
    else if ((rx_strobe && xfer_mode == DATA_CRC_IN) || (scan_strobe && scan_offset < 4'd12) ||
             step == STEP_APPEND_CRC)
      crc_value <= crc_next;
    else if (scan_strobe)
      crc_value <= {8'hFF, crc_value[31:8]};

    if (step == STEP_ERASE_BLOCK || step == STEP_PROGRAM_PAGE || step == STEP_APPEND_SECTOR ||
        step == STEP_APPEND_PAGE)
      poll_timer <= 29'd0;
    else if (step == STEP_POLL_CHECK || step == STEP_POLL || (step == STEP_XFER && xfer_next == STEP_POLL_CHECK))
      poll_timer <= poll_timer + 1'b1;

    if (step == STEP_START_MARKED) programn_count <= 8'd0;
    else if (step == STEP_PROGRAMN) programn_count <= programn_count + 1'b1;
  end

  // The boot decision is made once per power-on. The scan after a later clk_mem
  // reset only refreshes the cached record.
  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n)                   scanned <= 1'b0;
    else if (step == STEP_SCAN_DONE)  scanned <= 1'b1;

  always_ff @(posedge clk_mem or negedge por_sync_n)
    if (!por_sync_n) begin
      boot_done    <= 1'b0;
      start_issued <= 1'b0;
    end else begin
      if (step == STEP_BOOT_DECIDE) boot_done <= 1'b1;
      if (step == STEP_PROGRAMN)    start_issued <= 1'b1;
    end

  // ---------------------------------------------------------------- buffer

  // Bytes read from the flash are gathered into whole words, and the lanes
  // past the end of a read are zero.
  logic        buffer_we;
  logic [5:0]  buffer_waddr;
  logic [31:0] buffer_wdata, gather, gather_word;

  always_comb begin
    gather = (rx_index[1:0] == 2'd0) ? 32'd0 : gather_word;
    gather[8*rx_index[1:0] +: 8] = rx_byte;
  end

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n)     gather_word <= 32'd0;
    else if (rx_strobe) gather_word <= gather;

  always_comb begin
    buffer_we    = 1'b0;
    buffer_waddr = mreg_addr[5:0];
    buffer_wdata = mreg_wdata;
    if (rx_strobe && xfer_mode == DATA_BUFFER_IN && (rx_index[1:0] == 2'd3 || rx_last)) begin
      buffer_we    = 1'b1;
      buffer_waddr = rx_index[7:2];
      buffer_wdata = gather;
    end else if (mreg_req && mreg_we && mreg_addr[15:6] == 10'b0000_0100_00 && !busy) begin
      buffer_we = 1'b1;
    end
  end

  // The host reads the buffer while the updater is idle, the updater itself
  // while a page goes out.
  logic [5:0] buffer_raddr;

  assign buffer_raddr = busy ? xfer_count[7:2] : mreg_addr[5:0];

  always_ff @(posedge clk_mem) begin
    if (buffer_we) buffer_mem[buffer_waddr] <= buffer_wdata;
    buffer_q <= buffer_mem[buffer_raddr];
  end

  // ---------------------------------------------------------------- registers

  logic [31:0] status_word, read_value;

  assign status_word = {4'd0, erased_blocks, start_issued, boot_done, verified, head_started,
                        record_valid, record_attempt, record_state, IS_FALLBACK,
                        command, result, 3'd0, busy};

  always_comb
    case (mreg_addr[7:0])
      8'h01:   read_value = {8'd0, flash_address};
      8'h02:   read_value = flash_argument;
      8'h03:   read_value = status_word;
      8'h04:   read_value = digest;
      8'h05:   read_value = {record_digest[15:0], 3'd0, record_attempt, record_state, record_valid, next_free};
      8'h06:   read_value = {8'd0, flash_id};
      default: read_value = 32'd0;
    endcase

  logic [31:0] register_q;
  logic        buffer_hit_q;

  // The read register clears through the flip-flop's own synchronous reset
  // input, which also takes rst_mem_n, so a unit held in reset drives zero
  // from the first clock edge on. rst_mem_n is released in step with clk_mem,
  // so it is an ordinary timed input here.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_mem)
    register_q <= (rst_mem_n && mreg_req && !mreg_we && mreg_addr[15:8] == 8'h03) ? read_value : 32'd0;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) buffer_hit_q <= 1'b0;
    else            buffer_hit_q <= mreg_req && !mreg_we && mreg_addr[15:6] == 10'b0000_0100_00;

  assign mreg_rdata = buffer_hit_q ? buffer_q : register_q;

endmodule
