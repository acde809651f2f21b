// eMMC bus constants, status bits and CRCs
package emmc_bus_pkg;

  // response kinds
  localparam logic [1:0] RESP_NONE = 2'd0;
  localparam logic [1:0] RESP_R1   = 2'd1;
  localparam logic [1:0] RESP_R2   = 2'd2;
  localparam logic [1:0] RESP_R3   = 2'd3;

  // bus limits in device clocks
  localparam logic [6:0] NCR_LIMIT    = 7'd64;
  localparam logic [4:0] NCRC_LIMIT   = 5'd16;
  localparam logic [1:0] BUSY_IGNORE  = 2'd2;
  localparam logic [1:0] NWR_CLOCKS   = 2'd2;

  // command arguments
  localparam logic [31:0] OCR_REQUEST = 32'h40FF_8080;
  localparam logic [15:0] RCA         = 16'h0001;
  localparam logic [31:0] SWITCH_HS_TIMING = 32'h03B9_0100;
  localparam logic [31:0] SWITCH_BUS_DDR8  = 32'h03B7_0600;

  // card status
  localparam logic [31:0] STATUS_ERRORS = 32'hFDF9_0080;
  localparam logic [3:0]  STATE_TRAN    = 4'd4;
  localparam logic [3:0]  STATE_DATA    = 4'd5;
  localparam logic [3:0]  STATE_RCV     = 4'd6;
  localparam logic [3:0]  STATE_PRG     = 4'd7;

  // EXT_CSD bytes read at start-up
  localparam logic [8:0] EXT_CSD_REV      = 9'd192;
  localparam logic [8:0] EXT_DEVICE_TYPE  = 9'd196;
  localparam logic [8:0] EXT_SEC_COUNT    = 9'd212;
  localparam int         DEVICE_TYPE_DDR52 = 2;

  // error codes, also in the status register
  localparam logic [3:0] ERR_NONE         = 4'd0;
  localparam logic [3:0] ERR_RESP_TIMEOUT = 4'd1;
  localparam logic [3:0] ERR_RESP_BAD     = 4'd2;
  localparam logic [3:0] ERR_STATUS       = 4'd3;
  localparam logic [3:0] ERR_CRC_TOKEN    = 4'd4;
  localparam logic [3:0] ERR_TOKEN_LOST   = 4'd5;
  localparam logic [3:0] ERR_BUSY_TIMEOUT = 4'd6;
  localparam logic [3:0] ERR_READ_TIMEOUT = 4'd7;
  localparam logic [3:0] ERR_READ_CRC     = 4'd8;
  localparam logic [3:0] ERR_OCR_TIMEOUT  = 4'd9;
  localparam logic [3:0] ERR_NO_DDR52     = 4'd10;
  localparam logic [3:0] ERR_STATE        = 4'd11;
  localparam logic [3:0] ERR_NO_BLOCKS    = 4'd12;

  // one step of CRC7, x^7 + x^3 + 1
  function automatic logic [6:0] crc7_step(input logic [6:0] crc, input logic bit_in);
    logic feedback;
    feedback = bit_in ^ crc[6];
    return {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
  endfunction

  // one step of CRC16, x^16 + x^12 + x^5 + 1
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = bit_in ^ crc[15];
    return {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

endpackage
