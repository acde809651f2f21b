// Record and frame encoders and decoders
#include "records.h"

#include <algorithm>

#include "formats.h"

namespace adm {

static void put(uint8_t* p, uint64_t v, int bytes) {
  for (int k = 0; k < bytes; k++)
    p[k] = uint8_t(v >> (8 * k));
}

static uint64_t get(const uint8_t* p, int bytes) {
  uint64_t v = 0;
  for (int k = 0; k < bytes; k++)
    v |= uint64_t(p[k]) << (8 * k);
  return v;
}

Record encode(const ChannelRecord& r) {
  Record out{};
  put(&out[0], r.tag, 6);
  out[6] = uint8_t(REC_CHANNEL | (r.band & 3) << 4);
  out[7] = uint8_t(r.channel);
  put(&out[8], r.cn0, 2);
  out[10] = uint8_t((r.state & 7) | r.carrier_lock << 3 | r.code_lock << 4 | r.bit_sync << 5 |
                    r.excluded << 6 | r.late << 7);
  out[11] = uint8_t(r.since_decision);
  put(&out[12], uint16_t(r.doppler), 2);
  put(&out[14], r.code_phase, 2);
  return out;
}

Record encode(const BandRecord& r) {
  Record out{};
  put(&out[0], r.tag, 6);
  out[6] = uint8_t(REC_BAND | (r.band & 3) << 4);
  out[7] = r.verdicts;
  put(&out[8], r.gain, 2);
  put(&out[10], r.magnitude, 2);
  put(&out[12], r.clipped, 2);
  out[14] = r.tracking;
  out[15] = r.locked;
  return out;
}

Record encode(const EventRecord& r) {
  Record out{};
  put(&out[0], r.first_tag, 6);
  out[6] = REC_EVENT;
  out[7] = uint8_t(r.event);
  put(&out[8], r.last_tag, 6);
  put(&out[14], r.detail, 2);
  return out;
}

int record_type(const Record& r) { return r[6] & 0xf; }

bool decode(const Record& in, ChannelRecord& r) {
  if (record_type(in) != REC_CHANNEL)
    return false;
  r.tag = get(&in[0], 6);
  r.band = in[6] >> 4 & 3;
  r.channel = in[7];
  r.cn0 = uint16_t(get(&in[8], 2));
  r.state = in[10] & 7;
  r.carrier_lock = in[10] >> 3 & 1;
  r.code_lock = in[10] >> 4 & 1;
  r.bit_sync = in[10] >> 5 & 1;
  r.excluded = in[10] >> 6 & 1;
  r.late = in[10] >> 7 & 1;
  r.since_decision = in[11];
  r.doppler = int16_t(get(&in[12], 2));
  r.code_phase = uint16_t(get(&in[14], 2));
  return true;
}

bool decode(const Record& in, BandRecord& r) {
  if (record_type(in) != REC_BAND)
    return false;
  r.tag = get(&in[0], 6);
  r.band = in[6] >> 4 & 3;
  r.verdicts = in[7];
  r.gain = uint16_t(get(&in[8], 2));
  r.magnitude = uint16_t(get(&in[10], 2));
  r.clipped = uint16_t(get(&in[12], 2));
  r.tracking = in[14];
  r.locked = in[15];
  return true;
}

bool decode(const Record& in, EventRecord& r) {
  if (record_type(in) != REC_EVENT)
    return false;
  r.first_tag = get(&in[0], 6);
  r.event = in[7];
  r.last_tag = get(&in[8], 6);
  r.detail = uint16_t(get(&in[14], 2));
  return true;
}

uint32_t crc32_ieee(const uint8_t* data, size_t length) {
  uint32_t crc = 0xffffffffu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int k = 0; k < 8; k++)
      crc = (crc & 1) ? (crc >> 1) ^ 0xedb88320u : crc >> 1;
  }
  return ~crc;
}

FrameHeader encode_header(const FrameFields& f) {
  FrameHeader h{};
  put(&h[0], FRAME_MAGIC, 4);
  put(&h[4], f.sequence, 4);
  h[8] = uint8_t(f.type);
  h[9] = f.flags;
  put(&h[10], 1, 2);
  put(&h[12], f.payload_bytes, 4);
  if (f.type == FRAME_SAMPLES)
    put(&h[16], f.first_tag, 6);
  put(&h[24], f.dropped, 4);
  put(&h[28], uint32_t(f.delta), 4);
  put(&h[32], uint32_t(f.device & 1) | uint32_t(f.attempts & 0xff) << 8, 4);
  put(&h[60], crc32_ieee(h.data(), 32), 4);
  return h;
}

bool decode_header(const FrameHeader& h, FrameFields& f) {
  if (get(&h[0], 4) != FRAME_MAGIC || get(&h[10], 2) != 1)
    return false;
  if (get(&h[60], 4) != crc32_ieee(h.data(), 32))
    return false;
  f.sequence = uint32_t(get(&h[4], 4));
  f.type = h[8];
  f.flags = h[9];
  f.payload_bytes = uint32_t(get(&h[12], 4));
  f.first_tag = get(&h[16], 6);
  f.dropped = uint32_t(get(&h[24], 4));
  f.delta = int32_t(uint32_t(get(&h[28], 4)));
  f.device = h[32] & 1;
  f.attempts = h[33];
  return true;
}

std::vector<uint8_t> build_sample_frame(FrameFields f, const std::vector<uint16_t>& words,
                                        size_t frame_bytes) {
  std::vector<uint8_t> frame(frame_bytes, 0);
  f.type = FRAME_SAMPLES;
  f.payload_bytes = uint32_t(2 * words.size());
  if (FRAME_HEADER_BYTES + f.payload_bytes > frame_bytes)
    return {};
  FrameHeader h = encode_header(f);
  std::copy(h.begin(), h.end(), frame.begin());
  for (size_t i = 0; i < words.size(); i++)
    put(&frame[FRAME_HEADER_BYTES + 2 * i], words[i], 2);
  return frame;
}

std::vector<uint8_t> build_record_frame(FrameFields f, const std::vector<Record>& records,
                                        size_t frame_bytes) {
  std::vector<uint8_t> frame(frame_bytes, 0);
  f.type = FRAME_RECORDS;
  f.first_tag = 0;
  f.payload_bytes = uint32_t(RECORD_BYTES * records.size());
  if (FRAME_HEADER_BYTES + f.payload_bytes > frame_bytes)
    return {};
  FrameHeader h = encode_header(f);
  std::copy(h.begin(), h.end(), frame.begin());
  for (size_t i = 0; i < records.size(); i++)
    std::copy(records[i].begin(), records[i].end(), frame.begin() + FRAME_HEADER_BYTES + RECORD_BYTES * i);
  return frame;
}

bool parse_frame(const uint8_t* frame, size_t frame_bytes, FrameFields& f,
                 std::vector<uint16_t>& words, std::vector<Record>& records) {
  words.clear();
  records.clear();
  if (frame_bytes < FRAME_HEADER_BYTES || frame_bytes % 512)
    return false;
  FrameHeader h;
  std::copy(frame, frame + FRAME_HEADER_BYTES, h.begin());
  if (!decode_header(h, f) || FRAME_HEADER_BYTES + size_t(f.payload_bytes) > frame_bytes)
    return false;
  const uint8_t* payload = frame + FRAME_HEADER_BYTES;
  if (f.type == FRAME_SAMPLES && f.payload_bytes % 2 == 0) {
    for (size_t i = 0; i < f.payload_bytes / 2; i++)
      words.push_back(uint16_t(get(payload + 2 * i, 2)));
    return true;
  }
  if (f.type == FRAME_RECORDS && f.payload_bytes % RECORD_BYTES == 0) {
    for (size_t i = 0; i < f.payload_bytes / RECORD_BYTES; i++) {
      Record r;
      std::copy(payload + RECORD_BYTES * i, payload + RECORD_BYTES * (i + 1), r.begin());
      records.push_back(r);
    }
    return true;
  }
  return false;
}

uint64_t extend_past(uint16_t tag16, uint64_t count_now) {
  uint64_t t = (count_now & ~uint64_t(0xffff)) | tag16;
  if (t > count_now)
    t -= 0x10000;
  return t & TAG_MASK;
}

bool start_window_ok(uint64_t start_tag, uint64_t count_now) {
  uint64_t ahead = (start_tag - count_now) & TAG_MASK;
  return ahead >= 64 && ahead < 32768;
}

}  // namespace adm
