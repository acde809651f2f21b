// Loop engine and sequencer arithmetic against the examples of their sections
#include <cmath>

#include "check.h"
#include "loop_engine.h"
#include "receiver_chain.h"

using namespace adm;

TEST(loop_atan_entries_and_quadrants) {
  int x = check::pick(256, 200);
  CHECK_EQ(atan2q(0, 256), 0);
  CHECK_EQ(atan2q(1, 256), 41);
  CHECK_EQ(atan2q(128, x), 4836);
  CHECK_EQ(atan2q(255, 256), 8172);
  CHECK_EQ(atan2q(256, 128), 16384 - 4836);
  CHECK_EQ(atan2q(128, -256), 32768 - 4836);
  CHECK_EQ(atan2q(-128, -256), -(32768 - 4836));
  CHECK_EQ(atan2q(0, 0), 0);
  CHECK_EQ(atan2q(0, -5), 32768);
  // operands far beyond 32 bits
  CHECK_EQ(atan2q(int64_t(1) << 55, int64_t(1) << 56), 4836);
}

TEST(loop_envelope_and_control_word) {
  CHECK_EQ(envelope(check::pick(-800, 800) * 1, 400), 800u + 100u + 50u);
  CHECK_EQ(envelope(-800, 400), 950u);
  CHECK_EQ(make_control(true, 0, false, false, 0, false, false, 0, 1, 2, 20, 20), 0x14A48001u);
  CHECK_EQ(envelope(check::pick(3, 4), 0), 3u);
}

// the example of the start from a detection
TEST(sequencer_start_example) {
  Receiver rx(parse_scenario("duration seconds=0.001\n", "test"), 1);
  ChannelSetup s;
  s.band = BAND_GPS_L1;
  s.prn = 1;
  write_channel(rx.engine, 3, s);
  CHECK_EQ(rx.engine.table[3][TW_CODE_RATE], 219687577u);
  CHECK_EQ(rx.engine.table[3][TW_CODE_AID], 1427937179u);
  CHECK_EQ(rx.engine.table[3][TW_RF_CARRIER], 660779041u);

  // a detection at zero Doppler, taken when count_now is 1,500,000
  SearchResult r;
  r.channel = 3;
  r.found = true;
  r.tag = 1000000;
  r.code_phase = check::pick(100u, 101u);
  r.carrier = rx.engine.table[3][TW_CARRIER_IF];
  LoopEngine& e = rx.engine;
  e.test_detection(3, r, 1500000);
  CHECK_EQ(e.channel(3).start_tag, uint64_t(1521956));
  CHECK_EQ(e.channel(3).start_phase, 212072004u);
}
