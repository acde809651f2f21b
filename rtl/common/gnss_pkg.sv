// Shared widths, counts and codes of the recorder image
package gnss_pkg;

  // bands, in sample-word order
  localparam int NUM_BANDS    = 4;
  localparam int BAND_GPS_L1  = 0;
  localparam int BAND_GLO_L1  = 1;
  localparam int BAND_GPS_L2  = 2;
  localparam int BAND_GLO_L2  = 3;

  // sample path
  localparam int SAMPLE_BITS  = 4;
  localparam int WORD_BITS    = NUM_BANDS * SAMPLE_BITS;
  localparam int TAG_BITS     = 48;
  localparam int TAG16_BITS   = 16;

  // correlator bank
  localparam int NUM_LANES    = 24;
  localparam int NUM_CHANNELS = 2 * NUM_LANES;
  localparam int NUM_SEARCHERS = 4;
  localparam int NUM_REPLICAS = 7;
  localparam int ACC_BITS     = 28;
  localparam int LFSR_BITS    = 27;
  localparam int TAP_BITS     = 4;
  localparam int HISTORY_LEN  = 16;
  localparam int TABLE_ADDR_BITS = 9;
  localparam int EPOCH_BITS   = 8;

  // dump record, 32-bit words
  localparam int DUMP_WORDS   = 21;

  // lane command addresses
  localparam logic [3:0] LC_CARRIER_FREQ = 4'd0;
  localparam logic [3:0] LC_CODE_FREQ    = 4'd1;
  localparam logic [3:0] LC_COMMIT       = 4'd2;
  localparam logic [3:0] LC_CARRIER_PHASE = 4'd3;
  localparam logic [3:0] LC_CODE_PHASE   = 4'd4;
  localparam logic [3:0] LC_LFSR1_INIT   = 4'd5;
  localparam logic [3:0] LC_LFSR1_MASK   = 4'd6;
  localparam logic [3:0] LC_LFSR2_INIT   = 4'd7;
  localparam logic [3:0] LC_LFSR2_MASK   = 4'd8;
  localparam logic [3:0] LC_LFSR1_LEN    = 4'd9;
  localparam logic [3:0] LC_LFSR2_LEN    = 4'd10;
  localparam logic [3:0] LC_CODE_MODE    = 4'd11;
  localparam logic [3:0] LC_TAPS         = 4'd12;
  localparam logic [3:0] LC_NOISE_BAND   = 4'd13;
  localparam logic [3:0] LC_START        = 4'd14;
  localparam logic [3:0] LC_STOP         = 4'd15;

  // record types (byte 6, bits 3:0)
  localparam logic [3:0] REC_CHANNEL = 4'd1;
  localparam logic [3:0] REC_BAND    = 4'd2;
  localparam logic [3:0] REC_EVENT   = 4'd3;

  // frame types
  localparam logic [7:0] FRAME_SAMPLES = 8'd1;
  localparam logic [7:0] FRAME_RECORDS = 8'd2;

  localparam logic [31:0] FRAME_MAGIC = 32'h3146_4741;

endpackage
