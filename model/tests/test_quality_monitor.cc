// Quality monitor: logarithm, C/N0 and the band verdicts
#include "check.h"
#include "quality_monitor.h"

using namespace adm;

TEST(quality_log_and_cn0) {
  CHECK_EQ(log2_sixty_fourths(1), 0u);
  CHECK_EQ(log2_sixty_fourths(64), 384u);
  CHECK_EQ(log2_sixty_fourths(96), 384u + 37u);
  CHECK_EQ(log2_sixty_fourths(3), 64u + 37u);
  // a dump SNR of 1 is 30 dB-Hz, 3.01 dB more for an interleaved code
  uint64_t an = check::pick(1000000ull, 900000ull);
  CHECK_EQ(cn0_from_averages(2000000, an, false), 480u);
  CHECK_EQ(cn0_from_averages(2000000, an, true), 528u);
  CHECK_EQ(cn0_from_averages(1000000, 1000000, false), 0u);
  // 1000 is 60 dB-Hz to within a quarter dB
  uint32_t high = cn0_from_averages(1001ull << 20, 1ull << 20, false);
  CHECK(high >= 956 && high <= 964);
}

// a gain drop of 4 dB sets interference on the eighth statistic, and the
// return clears it
TEST(quality_interference_hysteresis) {
  QualityMonitor q;
  BandStat s;
  s.band = 2;
  s.gain = 17800;
  int set_at = -1, clear_at = -1;
  uint32_t drop = check::pick(4u * 410u, 2u * 410u);
  for (int k = 0; k < 400; k++) {
    s.tag = uint64_t(k) * 40000;
    s.gain = (k >= 100 && k < 300) ? 17800 - drop : 17800;
    BandRecord r = q.band_stat(s);
    if (set_at < 0 && (r.verdicts & 2))
      set_at = k;
    if (set_at >= 0 && clear_at < 0 && !(r.verdicts & 2))
      clear_at = k;
  }
  CHECK_EQ(set_at, 107);
  CHECK(clear_at > 300 && clear_at < 320);
}

// the reference C/N0 starts at the band's C/N0 with the first channel in track
TEST(quality_reference_start) {
  QualityMonitor q;
  BandStat s;
  s.band = 0;
  s.gain = 17800;
  q.band_stat(s);
  CHECK_EQ(q.reference_cn0(0), 0);
  Dump d;
  d.channel = 4;
  d.sums[4] = 40000 << 10;
  d.sums[10] = 2000 << 10;
  d.sums[12] = 2000 << 10;
  q.dump(d);
  ChannelStatus st;
  st.channel = 4;
  st.band = 0;
  st.state = check::pick(int(STATE_TRACK), int(STATE_PULL_IN));
  st.first = true;
  ChannelRecord r = q.status(st);
  s.tag = 40000;
  q.band_stat(s);
  CHECK(r.cn0 > 0);
  CHECK_EQ(q.reference_cn0(0), int64_t(r.cn0) << 8);
  CHECK_EQ(q.fast_cn0(0), int64_t(r.cn0) << 8);
}
