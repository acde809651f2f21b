// Quality monitor arithmetic
#include "quality_monitor.h"

#include <algorithm>
#include <cmath>

namespace adm {

namespace {

struct LogTable {
  uint32_t entry[64];
  LogTable() {
    for (int m = 0; m < 64; m++)
      entry[m] = uint32_t(std::floor(64.0 * std::log2(1.0 + m / 64.0) + 0.5));
  }
};

const LogTable& log_table() {
  static const LogTable table;
  return table;
}

int64_t shift_s(int32_t v) { return v >> 10; }

}  // namespace

uint32_t log2_sixty_fourths(uint64_t x) {
  int e = 63 - __builtin_clzll(x);
  uint32_t m = e >= 6 ? uint32_t(x >> (e - 6)) & 63 : uint32_t(x << (6 - e)) & 63;
  return 64 * uint32_t(e) + log_table().entry[m];
}

uint32_t cn0_from_averages(uint64_t ap, uint64_t an, bool interleaved) {
  if (ap <= an || an == 0)
    return 0;
  int64_t d = int64_t(log2_sixty_fourths(ap - an)) - int64_t(log2_sixty_fourths(an));
  int64_t v = ((d * 771) >> 10) + 480 + (interleaved ? 48 : 0);
  return uint32_t(std::min<int64_t>(65535, std::max<int64_t>(0, v)));
}

QualityMonitor::QualityMonitor() {}

void QualityMonitor::dump(const Dump& d) {
  int c = d.channel;
  int64_t i2 = shift_s(d.i(2)), q2 = shift_s(d.q(2));
  int64_t i5 = shift_s(d.i(5)), q5 = shift_s(d.q(5)), i6 = shift_s(d.i(6)), q6 = shift_s(d.q(6));
  power_[c] = uint64_t(i2 * i2 + q2 * q2);
  noise_[c] = uint64_t(i5 * i5 + q5 * q5 + i6 * i6 + q6 * q6) >> 1;
}

ChannelRecord QualityMonitor::status(const ChannelStatus& s) {
  const int c = s.channel;
  const uint64_t mask44 = (uint64_t(1) << 44) - 1;
  uint32_t k = std::min<uint32_t>(12, std::max<uint32_t>(1, cn0_shift));
  if (s.first) {
    average_power_[c] = (power_[c] << 8) & mask44;
    average_noise_[c] = (noise_[c] << 8) & mask44;
  } else if (!s.excluded) {
    int64_t dp = int64_t(power_[c] << 8) - int64_t(average_power_[c]);
    int64_t dn = int64_t(noise_[c] << 8) - int64_t(average_noise_[c]);
    average_power_[c] = uint64_t(int64_t(average_power_[c]) + (dp >> k)) & mask44;
    average_noise_[c] = uint64_t(int64_t(average_noise_[c]) + (dn >> k)) & mask44;
  }
  uint32_t cn0 = cn0_from_averages(average_power_[c], average_noise_[c], s.interleaved);
  last_cn0_[c] = cn0;
  last_state_[c] = s.state | (s.carrier_lock ? 8 : 0);
  last_band_[c] = s.band;

  ChannelRecord r;
  r.tag = s.tag;
  r.band = s.band;
  r.channel = c;
  r.cn0 = uint16_t(cn0);
  r.state = s.state;
  r.carrier_lock = s.carrier_lock;
  r.code_lock = s.code_lock;
  r.bit_sync = s.bit_sync;
  r.excluded = s.excluded;
  r.late = s.late;
  r.since_decision = s.since_decision;
  r.doppler = s.doppler;
  r.code_phase = s.code_phase;
  records_.push_back(encode(r));
  return r;
}

BandRecord QualityMonitor::band_stat(const BandStat& s) {
  const int b = s.band;
  const int64_t g = int64_t(s.gain) << 8;
  if (!band_started_[b]) {
    band_started_[b] = true;
    gf_[b] = gr_[b] = g;
    cf_[b] = cr_[b] = 0;
  }
  bool interference_before = verdict_[b] >> 1 & 1;
  bool blocked_before = verdict_[b] & 1;

  // gains and the interference verdict
  gf_[b] += (g - gf_[b]) >> 3;
  if (!interference_before)
    gr_[b] += (g - gr_[b]) >> 12;
  bool interference = interference_before;
  if (interference && gr_[b] - gf_[b] < int64_t(int_clear))
    interference = false;
  else if (!interference && gr_[b] - gf_[b] >= int64_t(int_set))
    interference = true;

  // C/N0 of the band's channels in track
  int tracking = 0, locked = 0;
  uint64_t sum = 0;
  for (int c = 0; c < NUM_CHANNELS; c++) {
    if (last_band_[c] != b)
      continue;
    if ((last_state_[c] & 7) == STATE_TRACK) {
      tracking++;
      sum += last_cn0_[c];
    }
    if (last_state_[c] & 8)
      locked++;
  }
  int64_t cm = tracking ? int64_t((sum * uint64_t(std::llround(65536.0 / tracking))) >> 16) : 0;

  // the reference starts at the band's C/N0 rather than climbing from zero
  if (cr_[b] == 0 && tracking > 0) {
    cf_[b] = cr_[b] = cm << 8;
  } else {
    cf_[b] += ((cm << 8) - cf_[b]) >> 4;
    if (!interference_before && !blocked_before)
      cr_[b] += (cf_[b] - cr_[b]) >> 12;
  }

  // blockage
  bool blocked = blocked_before;
  if (blocked && cr_[b] - cf_[b] < int64_t(block_clear))
    blocked = false;
  else if (!blocked && cr_[b] >= int64_t(block_min_ref) && !interference &&
           cr_[b] - cf_[b] >= int64_t(block_set))
    blocked = true;

  uint8_t before = verdict_[b];
  uint8_t verdicts = uint8_t(blocked) | uint8_t(interference) << 1 | uint8_t(s.at_limit) << 2 |
                     uint8_t(s.clipped > clip_limit) << 3;
  verdict_[b] = verdicts;

  BandRecord r;
  r.tag = s.tag;
  r.band = b;
  r.verdicts = verdicts;
  r.gain = uint16_t(s.gain);
  r.magnitude = uint16_t(s.magnitude);
  r.clipped = uint16_t(std::min<uint32_t>(65535, s.clipped));
  r.tracking = uint8_t(tracking);
  r.locked = uint8_t(locked);
  records_.push_back(encode(r));

  if ((before ^ verdicts) & 3) {
    EventRecord e;
    e.first_tag = (s.tag - verdict_lookback) & TAG_MASK;
    e.event = 4;
    e.last_tag = s.tag;
    e.detail = uint16_t(b << 8 | (before & 15) << 4 | (verdicts & 15));
    records_.push_back(encode(e));
  }
  return r;
}

void QualityMonitor::switch_event(uint64_t stamp, bool to_tcxo, uint32_t signs) {
  EventRecord e;
  e.first_tag = (stamp - ref_lookback) & TAG_MASK;
  e.event = to_tcxo ? 1 : 2;
  e.last_tag = (stamp + ref_settle) & TAG_MASK;
  e.detail = uint16_t(signs & 15);
  records_.push_back(encode(e));
}

}  // namespace adm
