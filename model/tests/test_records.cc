// Records, frame headers and the two tag rules
#include <cstring>
#include <stdexcept>

#include "check.h"
#include "records.h"
#include "scenario.h"

using namespace adm;

TEST(crc32_check_value) {
  const char* text = check::pick("123456789", "123456780");
  CHECK_EQ(crc32_ieee(reinterpret_cast<const uint8_t*>(text), 9), 0xcbf43926u);
}

TEST(channel_record_round_trip) {
  ChannelRecord r;
  r.tag = 0xfedcba987654ull;
  r.band = 2;
  r.channel = 45;
  r.cn0 = 45 * 16 + 3;
  r.state = 3;
  r.carrier_lock = true;
  r.bit_sync = true;
  r.late = true;
  r.since_decision = 19;
  r.doppler = -3150 * 2;
  r.code_phase = 1022 * 32 + 31;
  Record out = encode(r);
  CHECK_EQ(int(out[0]), 0x54);
  CHECK_EQ(int(out[5]), 0xfe);
  CHECK_EQ(int(out[6]), 0x21);
  CHECK_EQ(int(out[10]), 0xab);
  out[12] ^= check::pick(0, 1);
  ChannelRecord back;
  CHECK(decode(out, back));
  CHECK_EQ(back.tag, r.tag);
  CHECK_EQ(back.doppler, r.doppler);
  CHECK_EQ(back.code_phase, r.code_phase);
  CHECK_EQ(back.cn0, r.cn0);
  CHECK(back.carrier_lock && !back.code_lock && back.bit_sync && !back.excluded && back.late);
  BandRecord wrong_type;
  CHECK(!decode(out, wrong_type));
}

TEST(band_and_event_records) {
  BandRecord b;
  b.tag = 40000ull * 1234;
  b.band = 1;
  b.verdicts = 0x5;
  b.gain = 0x8123;
  b.magnitude = 6 * 256;
  b.clipped = 17;
  b.tracking = 9;
  b.locked = check::pick(8, 9);
  Record rb = encode(b);
  CHECK_EQ(int(rb[6]), 0x12);
  CHECK_EQ(int(rb[15]), 8);
  EventRecord e;
  e.first_tag = 1000;
  e.event = 1;
  e.last_tag = 1200;
  e.detail = 0x0102;
  Record re = encode(e);
  EventRecord back;
  CHECK(decode(re, back));
  CHECK_EQ(back.last_tag, uint64_t(1200));
  CHECK_EQ(int(re[14]), 2);
  CHECK_EQ(record_type(re), 3);
}

TEST(frame_header_crc) {
  FrameFields f;
  f.sequence = 77;
  f.type = 1;
  f.flags = 0x11;
  f.payload_bytes = 65472;
  f.first_tag = 0x0000123456789aull;
  f.dropped = 3;
  f.delta = -2748779;
  FrameHeader h = encode_header(f);
  CHECK_EQ(uint32_t(h[0] | h[1] << 8 | h[2] << 16 | uint32_t(h[3]) << 24), 0x31464741u);

  // the eMMC controller writes bytes 32 to 35 after the CRC
  h[32] = 1;
  h[33] = 2;
  FrameFields back;
  CHECK(decode_header(h, back));
  CHECK_EQ(back.first_tag, f.first_tag);
  CHECK_EQ(back.delta, f.delta);
  CHECK_EQ(back.device, 1);
  CHECK_EQ(back.attempts, 2);
  h[check::pick(40, 20)] ^= 0x10;
  CHECK(decode_header(h, back));
}

// the review's examples: a dump collected 40,010 samples after its first
// sample, and snapshots far apart
TEST(past_only_extension) {
  uint64_t now = check::pick(140010ull, 140010ull + 65536);
  CHECK_EQ(extend_past(uint16_t(100000 & 0xffff), now), uint64_t(100000));
  CHECK_EQ(extend_past(uint16_t(4600000 & 0xffff), 4600000 + 64999), uint64_t(4600000));
  CHECK_EQ(extend_past(uint16_t(0xffff), 0x10000), uint64_t(0xffff));
  CHECK_EQ(extend_past(uint16_t(5), 5), uint64_t(5));
}

TEST(start_window) {
  uint64_t n = check::pick(1000000ull, 999999ull);
  CHECK(!start_window_ok(1000000 + 63, n));
  CHECK(start_window_ok(1000000 + 64, 1000000));
  CHECK(start_window_ok(1000000 + 32767, 1000000));
  CHECK(!start_window_ok(1000000 + 32768, 1000000));
  CHECK(!start_window_ok(999999, 1000000));
}

TEST(scenario_rejects_bad_lines) {
  const char* bad_lines[] = {
      "duration seconds=1\nsat system=gps prn=33\n",
      "duration seconds=1\nsat system=glonass k=7\n",
      "duration seconds=1\nsat system=gps prn=2 bands=l2\n",
      "duration seconds=1\ncw band=gps_l1 jnr=10 offset=12e6\n",
      "duration seconds=1\nswitch time=0.5 to=tcxo time_step_ns=13\n",
      "duration seconds=1\nsat system=gps prn=3 cn0=45 colour=red\n",
      "sat system=gps prn=3\n",
  };
  int rejected = 0;
  for (const char* text : bad_lines) {
    try {
      parse_scenario(text, "bad");
    } catch (const std::runtime_error&) {
      rejected++;
    }
  }
  CHECK_EQ(rejected, 7);
  bool accepted = true;
  try {
    parse_scenario(check::pick("duration seconds=1\nsat system=gps prn=1 bands=l1,l2\n",
                               "duration seconds=1\nsat system=gps prn=1 bands=l3\n"),
                   "good");
  } catch (const std::runtime_error&) {
    accepted = false;
  }
  CHECK(accepted);
}

// a sample frame and a record frame through build and parse
TEST(frame_build_and_parse) {
  std::vector<uint16_t> words(32000);
  for (size_t i = 0; i < words.size(); i++)
    words[i] = uint16_t(i * 2654435761u >> 7);
  FrameFields f;
  f.sequence = 9;
  f.first_tag = 123456789;
  auto frame = build_sample_frame(f, words, 65536);
  CHECK_EQ(frame.size(), size_t(65536));
  CHECK_EQ(int(frame[64]), words[0] & 0xff);
  frame[check::pick(65535, 100)] ^= 1;
  FrameFields back;
  std::vector<uint16_t> got;
  std::vector<Record> records;
  CHECK(parse_frame(frame.data(), frame.size(), back, got, records));
  CHECK(got == words);
  CHECK_EQ(back.first_tag, uint64_t(123456789));
  CHECK_EQ(back.payload_bytes, uint32_t(64000));

  std::vector<Record> list(3);
  list[1][6] = 2;
  auto rf = build_record_frame(f, list, 512);
  CHECK(parse_frame(rf.data(), rf.size(), back, got, records));
  CHECK_EQ(back.type, 2);
  CHECK(records == list);
  CHECK(build_sample_frame(f, std::vector<uint16_t>(32737), 65536).empty());
}
