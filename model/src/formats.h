// Shared widths, counts and codes, the same values as rtl/common/gnss_pkg.sv
#pragma once

#include <cstdint>

namespace adm {

// bands, in sample-word order
constexpr int NUM_BANDS = 4;
constexpr int BAND_GPS_L1 = 0;
constexpr int BAND_GLO_L1 = 1;
constexpr int BAND_GPS_L2 = 2;
constexpr int BAND_GLO_L2 = 3;

// sample path
constexpr int SAMPLE_BITS = 4;
constexpr int WORD_BITS = NUM_BANDS * SAMPLE_BITS;
constexpr int TAG_BITS = 48;
constexpr int TAG16_BITS = 16;
constexpr uint64_t TAG_MASK = (uint64_t(1) << TAG_BITS) - 1;

// correlator bank
constexpr int NUM_LANES = 24;
constexpr int NUM_CHANNELS = 2 * NUM_LANES;
constexpr int NUM_SEARCHERS = 4;
constexpr int NUM_REPLICAS = 7;
constexpr int ACC_BITS = 28;
constexpr int LFSR_BITS = 27;
constexpr int TAP_BITS = 4;
constexpr int HISTORY_LEN = 16;
constexpr int TABLE_ADDR_BITS = 9;
constexpr int EPOCH_BITS = 8;

// dump record, 32-bit words
constexpr int DUMP_WORDS = 21;

// lane command addresses
enum LaneAddr : int {
  LC_CARRIER_FREQ = 0,
  LC_CODE_FREQ = 1,
  LC_COMMIT = 2,
  LC_CARRIER_PHASE = 3,
  LC_CODE_PHASE = 4,
  LC_LFSR1_INIT = 5,
  LC_LFSR1_MASK = 6,
  LC_LFSR2_INIT = 7,
  LC_LFSR2_MASK = 8,
  LC_LFSR1_LEN = 9,
  LC_LFSR2_LEN = 10,
  LC_CODE_MODE = 11,
  LC_TAPS = 12,
  LC_NOISE_BAND = 13,
  LC_START = 14,
  LC_STOP = 15,
};

// record types (byte 6, bits 3:0)
constexpr int REC_CHANNEL = 1;
constexpr int REC_BAND = 2;
constexpr int REC_EVENT = 3;

// frame types
constexpr int FRAME_SAMPLES = 1;
constexpr int FRAME_RECORDS = 2;

constexpr uint32_t FRAME_MAGIC = 0x31464741;
constexpr int FRAME_HEADER_BYTES = 64;
constexpr int RECORD_BYTES = 16;

// sampling
constexpr double SAMPLE_RATE = 40.0e6;

}  // namespace adm
