// Loop engine and sequencer arithmetic against the examples of their sections
#include <algorithm>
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

// After a switch the settling set runs with its FLL for the first SETTLE_FLL
// dumps and as a PLL alone for the rest. Pull-in and track sets are cleared,
// so the carrier word moves only by the settling set, which has its reset
// values. The prompt turns 0.01 cycle an epoch from the switch dump on.
TEST(loop_settling_drops_fll) {
  LoopBench bench(true, 0, 0);
  LoopEngine& e = bench.rx.engine;
  for (int k = 0; k < 6; k++)
    e.coefficients[1][k] = 0;
  int k = 0;
  while (e.channel(0).state != STATE_TRACK && k < 400)
    bench.dump(k++, 0.0, 300000);
  CHECK_EQ(e.channel(0).state, int(STATE_TRACK));

  const int64_t k1 = 3666761, k2 = 244640, f1 = 5497558;
  const int switch_dump = k;
  const int fll_dumps = check::pick(14, 13);
  e.stamp(1000 + 40000 * uint64_t(switch_dump) + 100, true, 0, false);
  int64_t sum = 0;
  int32_t previous_i = 0, previous_q = 0;
  for (int j = 0; j < 110; j++, k++) {
    double angle = 0.01 * j;
    ChannelStatus s = bench.dump(k, angle, 300000);
    int32_t i = int32_t(std::lround(300000 * std::cos(2 * M_PI * angle)));
    int32_t q = int32_t(std::lround(300000 * std::sin(2 * M_PI * angle)));
    int32_t e_p = 0, e_f = 0;
    if (j >= 2) {
      e_p = atan2q(i >= 0 ? q : -int64_t(q), std::abs(i));
      if (j >= 3 && j < fll_dumps && k % 20 != 0)
        e_f = atan2q(int64_t(previous_i) * q - int64_t(previous_q) * i,
                     int64_t(previous_i) * i + int64_t(previous_q) * q);
    }
    previous_i = i;
    previous_q = q;
    bool settling = j < 100;
    CHECK_EQ(s.excluded, j < 2);
    if (settling)
      sum += k2 * e_p + f1 * e_f;
    int64_t proportional = settling ? k1 * e_p : 0;
    CHECK_EQ(bench.carrier_word(), bench.carrier_if + uint32_t((sum + proportional) >> 24));
  }
}

namespace {

// Four searchers that take a job at once and answer it a fixed time later,
// in the order the jobs were taken. A job of code B (LFSR1_INIT 0xAA) finds
// its satellite in the lower bin of pair 0, any other in the upper bin.
struct BenchSearch : SearchPort {
  struct Running {
    SearchJob job;
    uint64_t due;
  };
  std::vector<Running> running;
  std::vector<SearchJob> taken;
  uint64_t duration = 100000;
  bool finds = true;
  int most_of_one_channel = 0;

  bool ready() const override { return running.size() < NUM_SEARCHERS; }

  void submit(const SearchJob& job, uint64_t now) override {
    running.push_back({job, now + duration});
    taken.push_back(job);
    int same = 0;
    for (const Running& r : running)
      same += r.job.channel == job.channel;
    most_of_one_channel = std::max(most_of_one_channel, same);
  }

  bool result(SearchResult& r, uint64_t now) override {
    if (running.empty() || running.front().due > now)
      return false;
    const SearchJob& job = running.front().job;
    r = SearchResult();
    r.channel = job.channel;
    r.found = finds;
    r.tag = now - 1000;
    r.code_phase = 100;
    int32_t half_bin = int32_t(job.bin_step / 2);
    r.carrier = job.carrier_centre + uint32_t(job.code.lfsr1_init == 0xAA ? -half_bin : half_bin);
    running.erase(running.begin());
    return true;
  }

  int jobs_of(int channel, uint32_t lfsr1_init) const {
    int n = 0;
    for (const SearchJob& j : taken)
      n += j.channel == channel && j.code.lfsr1_init == lfsr1_init;
    return n;
  }
};

struct SequencerBench {
  LoopEngine engine;
  BenchSearch search;
  std::vector<LaneCommand> commands;
  uint64_t now = 1000000;

  void run(uint64_t samples) {
    for (uint64_t end = now + samples; now < end; now += 1000)
      engine.housekeeping(now, search, commands);
  }

  int commands_of(int channel, int addr) const {
    int n = 0;
    for (const LaneCommand& c : commands)
      n += c.lane == channel >> 1 && c.ctx == (channel & 1) && c.addr == addr;
    return n;
  }
};

// Code A of a GPS L1 channel, then code B written while it is disabled.
constexpr uint32_t CODE_A = 0x155, CODE_B = 0xAA;

void write_code(SequencerBench& b, int channel, uint32_t code) {
  ChannelSetup s;
  s.band = BAND_GPS_L1;
  s.prn = 1;
  LoopEngine scratch;
  write_channel(scratch, 0, s);
  for (int w = 1; w < 16; w++)
    b.engine.write_table(channel, w, scratch.table[0][w]);
  b.engine.write_table(channel, TW_LFSR1_INIT, code);
  b.engine.write_table(channel, TW_SEARCH, 1 | 1 << 16);
}

void check_start_from_code_b(const SequencerBench& b, int channel) {
  uint32_t centre = b.engine.table[channel][TW_CARRIER_IF];
  CHECK_EQ(b.engine.channel(channel).state, int(STATE_PULL_IN));
  CHECK_EQ(b.commands_of(channel, LC_START), 1);
  CHECK_EQ(b.engine.channel(channel).start_carrier, centre - b.engine.bin_step[0] / 2);
  CHECK_EQ(b.search.jobs_of(channel, CODE_A), 1);
  CHECK_EQ(b.search.jobs_of(channel, CODE_B), 1);
  CHECK_EQ(b.search.most_of_one_channel, 1);
}

}  // namespace

// A clear of the enable bit that is set again before the channel's next
// visit still stops the channel, and the result of the search running then
// starts nothing.
TEST(sequencer_short_clear_drops_old_result) {
  SequencerBench b;
  const int c = 7;
  uint32_t control = make_control(true, 0, false, false, 0, false, false, 0, 1, 2, 20, 20);
  write_code(b, c, CODE_A);
  b.engine.write_table(c, TW_CONTROL, control);
  b.run(20000);
  CHECK_EQ(b.search.jobs_of(c, CODE_A), 1);

  // three writes between two housekeeping rounds; the wrong input bypasses
  // the register path, as a clear that nobody saw
  if (check::pick(true, false))
    b.engine.write_table(c, TW_CONTROL, control & ~1u);
  else
    b.engine.table[c][TW_CONTROL] = control & ~1u;
  write_code(b, c, CODE_B);
  b.engine.write_table(c, TW_CONTROL, control);
  b.run(400000);
  check_start_from_code_b(b, c);
}

// A channel stopped with a job out gets no new job until the old result has
// come back, so two jobs of one channel are never out.
TEST(sequencer_stop_waits_for_old_result) {
  SequencerBench b;
  const int c = 30;
  uint32_t control = make_control(true, 0, false, false, 0, false, false, 0, 1, 2, 20, 20);
  write_code(b, c, CODE_A);
  b.engine.write_table(c, TW_CONTROL, control);
  b.run(20000);
  b.engine.write_table(c, TW_CONTROL, control & ~check::pick(1u, 0u));
  b.run(20000);
  write_code(b, c, CODE_B);
  b.engine.write_table(c, TW_CONTROL, control);
  b.run(40000);
  CHECK_EQ(b.search.jobs_of(c, CODE_B), 0);
  CHECK_EQ(b.commands_of(c, LC_STOP), 1);
  b.run(400000);
  check_start_from_code_b(b, c);
}

// Six channels that never find their satellite share four searchers, and
// each gets a search within two rounds of searches. Nine channels (the wrong
// input) need three rounds.
TEST(sequencer_offers_in_turn) {
  SequencerBench b;
  b.search.finds = false;
  std::vector<int> channels = {5, 23, 24, 28, 30, 37};
  if (check::wrong)
    channels = {5, 9, 17, 23, 24, 28, 30, 37, 41};
  uint32_t control = make_control(true, 0, false, false, 0, false, false, 0, 1, 2, 20, 20);
  for (int c : channels)
    write_code(b, c, CODE_A + uint32_t(c));
  for (int c : channels)
    b.engine.write_table(c, TW_CONTROL, control);
  b.run(8 * b.search.duration);

  // first job and longest wait between jobs of each channel
  for (int c : channels) {
    std::vector<size_t> order;
    for (size_t k = 0; k < b.search.taken.size(); k++)
      if (b.search.taken[k].channel == c)
        order.push_back(k);
    CHECK(order.size() >= 5);
    if (order.empty())
      continue;
    // jobs are taken a round at a time, four to a round
    CHECK(order[0] < 2 * NUM_SEARCHERS);
    for (size_t k = 1; k < order.size(); k++)
      CHECK(order[k] - order[k - 1] <= 2 * NUM_SEARCHERS);
  }
}
