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
  CHECK_EQ(e.channel(3).start_tag, uint64_t(1521916));
  CHECK_EQ(e.channel(3).start_phase, 14503516u);
}

namespace {

// A GPS L1 channel started at tag 1,000 with the gains of one set cleared
// except F1, fed dumps whose prompt sits at a given angle in cycles.
struct LoopBench {
  Receiver rx{parse_scenario("duration seconds=0.001\n", "test"), 1};
  std::vector<LaneCommand> commands;
  uint32_t carrier_if = 0, code_rate = 0;

  LoopBench(bool sync_at_start, int set, uint32_t f1) {
    ChannelSetup s;
    s.band = BAND_GPS_L1;
    s.prn = 1;
    s.hold = true;
    s.sync_at_start = sync_at_start;
    write_channel(rx.engine, 0, s);
    for (int k = 0; k < 6; k++)
      rx.engine.coefficients[set][k] = 0;
    rx.engine.coefficients[set][3] = f1;
    carrier_if = rx.engine.table[0][TW_CARRIER_IF];
    code_rate = rx.engine.table[0][TW_CODE_RATE];
    rx.engine.force_start(0, 0, 1000, carrier_if, code_rate, 0, commands);
  }

  ChannelStatus dump(int k, double angle, int32_t amplitude) {
    Dump d;
    d.channel = 0;
    d.tag = 1000 + 40000 * uint64_t(k);
    d.epoch = uint8_t(k);
    d.first = k == 0;
    d.carrier_freq = carrier_if;
    d.code_freq = code_rate;
    d.code_phase = 0;
    d.sums[4] = int32_t(std::lround(amplitude * std::cos(2 * M_PI * angle)));
    d.sums[5] = int32_t(std::lround(amplitude * std::sin(2 * M_PI * angle)));
    commands.clear();
    ChannelStatus status;
    rx.engine.process(d, d.tag + 40000, commands, status);
    return status;
  }

  uint32_t carrier_word() const {
    for (const LaneCommand& c : commands)
      if (c.addr == LC_CARRIER_FREQ)
        return c.data;
    return 0;
  }
};

}  // namespace

// With bit synchronization in pull-in the FLL compares the halves of a bit
// once a bit, with twice the angle.
TEST(loop_half_bit_fll) {
  const uint32_t f1 = 146670;
  LoopBench bench(true, 0, f1);
  const double step = 0.01;
  int64_t half_i = 0, half_q = 0, bit_i = 0, bit_q = 0;
  for (int k = 0; k < 20; k++) {
    bench.dump(k, step * k, 300000);
    int32_t i = int32_t(std::lround(300000 * std::cos(2 * M_PI * step * k)));
    int32_t q = int32_t(std::lround(300000 * std::sin(2 * M_PI * step * k)));
    bit_i += i >> 1;
    bit_q += q >> 1;
    if (k == 9) {
      half_i = bit_i;
      half_q = bit_q;
    }
    if (k < 19)
      CHECK_EQ(bench.carrier_word(), bench.carrier_if);
  }
  int64_t si = bit_i - half_i, sq = bit_q - half_q;
  int64_t cross = half_i * sq - half_q * si, dot = half_i * si + half_q * sq;
  int64_t e_f = check::pick(2, 1) * int64_t(atan2q(cross, dot));
  CHECK(e_f > 12000 && e_f < 14000 * check::pick(1, 2));
  CHECK_EQ(bench.carrier_word(), bench.carrier_if + uint32_t((int64_t(f1) * e_f) >> 24));
}

// The histogram counts a transition on a negative dot product of consecutive
// prompts, from the 1,000th pull-in dump on. A carrier that turns 54 degrees
// an epoch flips the sign of I every few epochs and would spoil a sign rule.
TEST(loop_bit_sync_on_dot_product) {
  LoopBench bench(false, 0, 0);
  const int bit_edge = 7;
  int synced_at = -1;
  for (int k = 0; k < 2000 && synced_at < 0; k++) {
    int bit = (k - bit_edge + 20000) / 20;
    double angle = 0.15 * k + ((bit & 1) ? 0.5 : 0.0);
    ChannelStatus s = bench.dump(k, angle, 300000);
    if (s.bit_sync)
      synced_at = k;
  }
  // 24 transitions after the gate, the first at the first edge at or after 1,000
  int first_edge = 1000 + ((bit_edge - 1000) % 20 + 20) % 20;
  CHECK_EQ(synced_at, first_edge + 20 * check::pick(23, 24));
  CHECK_EQ(synced_at % 20, bit_edge);
}
