// Records, frame headers and tag rules
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace adm {

using Record = std::array<uint8_t, 16>;
using FrameHeader = std::array<uint8_t, 64>;

struct ChannelRecord {
  uint64_t tag = 0;
  int band = 0;
  int channel = 0;
  uint16_t cn0 = 0;          // 1/16 dB-Hz
  int state = 0;
  bool carrier_lock = false, code_lock = false, bit_sync = false;
  bool excluded = false, late = false;
  int since_decision = 0;
  int16_t doppler = 0;       // 0.5 Hz
  uint16_t code_phase = 0;   // 1/32 chip
};

struct BandRecord {
  uint64_t tag = 0;
  int band = 0;
  uint8_t verdicts = 0;
  uint16_t gain = 0;
  uint16_t magnitude = 0;
  uint16_t clipped = 0;
  uint8_t tracking = 0;
  uint8_t locked = 0;
};

struct EventRecord {
  uint64_t first_tag = 0;
  int event = 0;
  uint64_t last_tag = 0;
  uint16_t detail = 0;
};

Record encode(const ChannelRecord& r);
Record encode(const BandRecord& r);
Record encode(const EventRecord& r);
int record_type(const Record& r);
bool decode(const Record& in, ChannelRecord& r);
bool decode(const Record& in, BandRecord& r);
bool decode(const Record& in, EventRecord& r);

struct FrameFields {
  uint32_t sequence = 0;
  int type = 0;
  uint8_t flags = 0;
  uint32_t payload_bytes = 0;
  uint64_t first_tag = 0;
  uint32_t dropped = 0;
  int32_t delta = 0;
  int device = 0;
  int attempts = 0;
};

FrameHeader encode_header(const FrameFields& f);
// false on a wrong magic, version or CRC
bool decode_header(const FrameHeader& h, FrameFields& f);
uint32_t crc32_ieee(const uint8_t* data, size_t length);

// whole frames of frame_bytes (a multiple of 512): header, payload, zero fill
std::vector<uint8_t> build_sample_frame(FrameFields f, const std::vector<uint16_t>& words,
                                        size_t frame_bytes);
std::vector<uint8_t> build_record_frame(FrameFields f, const std::vector<Record>& records,
                                        size_t frame_bytes);
// false on a bad header or a payload that does not fit the frame or its type
bool parse_frame(const uint8_t* frame, size_t frame_bytes, FrameFields& f,
                 std::vector<uint16_t>& words, std::vector<Record>& records);

// tag rules of the sample tree
uint64_t extend_past(uint16_t tag16, uint64_t count_now);
bool start_window_ok(uint64_t start_tag, uint64_t count_now);

}  // namespace adm
