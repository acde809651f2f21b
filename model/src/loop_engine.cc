// Per-dump arithmetic of the loop engine
#include "loop_engine.h"

#include <algorithm>
#include <cmath>

namespace adm {

namespace {

struct AtanTable {
  int32_t entry[256];
  AtanTable() {
    const double pi = 3.14159265358979323846;
    for (int r = 0; r < 256; r++)
      entry[r] = int32_t(std::floor(65536.0 * std::atan(r / 256.0) / (2 * pi) + 0.5));
  }
};

const AtanTable& atan_table() {
  static const AtanTable table;
  return table;
}

int64_t sign_extend(uint64_t value, int bits) {
  uint64_t m = (uint64_t(1) << bits) - 1;
  value &= m;
  if (value >> (bits - 1))
    value |= ~m;
  return int64_t(value);
}

int64_t clamp(int64_t v, int64_t lo, int64_t hi) { return std::min(hi, std::max(lo, v)); }

// pull-in dumps before the histogram counts
constexpr uint32_t SYNC_GATE = 1000;

// the default sets of the loop engine section
const uint32_t default_sets[4][6] = {
    {840927, 4913, 57, 146670, 0, 859},
    {840927, 4913, 57, 0, 0, 429},
    {3666761, 244640, 0, 5497558, 0, 859},
    {840927, 4913, 57, 0, 0, 429},
};

}  // namespace

int32_t atan2q(int64_t y, int64_t x) {
  uint64_t ax = uint64_t(x < 0 ? -x : x), ay = uint64_t(y < 0 ? -y : y);
  if (ax == 0 && ay == 0)
    return 0;
  uint64_t mx = std::max(ax, ay), mn = std::min(ax, ay);
  unsigned __int128 ratio = ((unsigned __int128)mn << 8) / mx;
  int r = ratio > 255 ? 255 : int(ratio);
  int32_t a = atan_table().entry[r];
  if (ay > ax)
    a = 16384 - a;
  if (x < 0)
    a = 32768 - a;
  if (y < 0)
    a = -a;
  return a;
}

uint32_t envelope(int32_t i, int32_t q) {
  uint32_t ai = uint32_t(i < 0 ? -int64_t(i) : i), aq = uint32_t(q < 0 ? -int64_t(q) : q);
  uint32_t mx = std::max(ai, aq), mn = std::min(ai, aq);
  return mx + (mn >> 2) + (mn >> 3);
}

uint32_t make_control(bool enable, int band, bool weak, bool linked, int link, bool hold,
                      bool sync_at_start, int pull_in_set, int track_set, int settling_set,
                      uint32_t bit_period, uint32_t decision_length) {
  return uint32_t(enable) | uint32_t(band & 3) << 1 | uint32_t(weak) << 3 | uint32_t(linked) << 4 |
         uint32_t(link & 0x3f) << 5 | uint32_t(hold) << 11 | uint32_t(sync_at_start) << 12 |
         uint32_t(pull_in_set & 3) << 13 | uint32_t(track_set & 3) << 15 |
         uint32_t(settling_set & 3) << 17 | (bit_period & 0x1f) << 19 |
         (decision_length & 0x1f) << 24;
}

std::array<uint32_t, 4> ChannelStatus::words() const {
  std::array<uint32_t, 4> w{};
  w[0] = uint32_t(tag);
  w[1] = uint32_t(tag >> 32 & 0xffff) | uint32_t(channel & 0x3f) << 16 | uint32_t(band & 3) << 22 |
         uint32_t(state & 7) << 24 | uint32_t(carrier_lock) << 27 | uint32_t(code_lock) << 28 |
         uint32_t(bit_sync) << 29 | uint32_t(excluded) << 30 | uint32_t(late) << 31;
  w[2] = uint32_t(uint16_t(doppler)) | uint32_t(code_phase) << 16;
  w[3] = uint32_t(since_decision & 0x1f) | uint32_t(interleaved) << 5 | uint32_t(first) << 6;
  return w;
}

ChannelStatus ChannelStatus::from_words(const uint32_t* w) {
  ChannelStatus s;
  s.tag = uint64_t(w[0]) | uint64_t(w[1] & 0xffff) << 32;
  s.channel = int(w[1] >> 16 & 0x3f);
  s.band = int(w[1] >> 22 & 3);
  s.state = int(w[1] >> 24 & 7);
  s.carrier_lock = w[1] >> 27 & 1;
  s.code_lock = w[1] >> 28 & 1;
  s.bit_sync = w[1] >> 29 & 1;
  s.excluded = w[1] >> 30 & 1;
  s.late = w[1] >> 31 & 1;
  s.doppler = int16_t(w[2] & 0xffff);
  s.code_phase = uint16_t(w[2] >> 16);
  s.since_decision = int(w[3] & 0x1f);
  s.interleaved = w[3] >> 5 & 1;
  s.first = w[3] >> 6 & 1;
  return s;
}

LoopEngine::LoopEngine() {
  for (int s = 0; s < 4; s++)
    for (int k = 0; k < 6; k++)
      coefficients[s][k] = default_sets[s][k];
}

void LoopEngine::stamp(uint64_t tag, bool tcxo, int32_t d, bool valid) {
  stamp_tag_ = tag;
  stamp_to_tcxo_ = tcxo;
  stamp_delta_ = d;
  stamp_delta_valid_ = valid;
  stamp_number_ = (stamp_number_ + 1) & 15;
  to_tcxo = tcxo;
  delta = d;
  delta_valid = valid;
}

bool LoopEngine::process(const Dump& dump, uint64_t now, std::vector<LaneCommand>& commands,
                         ChannelStatus& status) {
  const int c = dump.channel;
  ChannelLoop& ch = loops_[c];
  const uint32_t* tw = table[c];
  Control control{tw[TW_CONTROL]};

  // intake
  if (ch.state != STATE_PULL_IN && ch.state != STATE_TRACK)
    return false;
  if (ch.wait_first) {
    if (!dump.first)
      return false;
    ch.wait_first = false;
  }
  dumps_processed++;
  const int state_before = ch.state;

  // next epoch and the switch dump
  uint32_t n_chips = tw[TW_CODE_MODE] >> 16;
  uint64_t half_chips = n_chips ? 2ull * n_chips : 2ull * 65536;
  uint64_t g_k = dump.code_freq ? dump.code_freq : 1;
  uint64_t span = (half_chips << 32) - dump.code_phase;
  uint64_t t_next = dump.tag + (span + g_k - 1) / g_k;
  bool switch_dump = false;
  int64_t correction = 0;
  if (ch.stamp_applied != stamp_number_ && stamp_tag_ < t_next) {
    switch_dump = true;
    ch.stamp_applied = stamp_number_;
    ch.exclusion = 2;
    ch.settling = int(settle & 0xff);
    if (stamp_delta_valid_) {
      correction = (int64_t(stamp_delta_) * int64_t(tw[TW_RF_CARRIER])) >> 32;
      if (!stamp_to_tcxo_)
        correction = -correction;
    }
  }
  bool excluded = ch.exclusion != 0;
  if (ch.exclusion)
    ch.exclusion--;

  // discriminators
  const int32_t i2 = dump.i(2), q2 = dump.q(2);
  int32_t e_p = 0, e_f = 0, e_c = 0;
  if (!excluded) {
    int64_t q_rot = i2 >= 0 ? q2 : -int64_t(q2);
    e_p = atan2q(q_rot, i2 < 0 ? -int64_t(i2) : i2);
    // the PLL stays open until bit synchronization
    if (ch.state == STATE_PULL_IN && !ch.synced)
      e_p = 0;

    bool bit_start = ch.synced && ch.bit_phase == 0;
    if (ch.synced && ch.state == STATE_PULL_IN) {
      // halves of the bit, once a bit
      uint32_t period = control.bit_period();
      if (period >= 2 && ch.bit_phase == period - 1) {
        int64_t si = int64_t(ch.block_i) + (i2 >> 1) - ch.half_i;
        int64_t sq = int64_t(ch.block_q) + (q2 >> 1) - ch.half_q;
        int64_t cross = ch.half_i * sq - ch.half_q * si;
        int64_t dot = ch.half_i * si + ch.half_q * sq;
        e_f = 2 * atan2q(cross, dot);
      }
    } else if (ch.have_previous && ch.previous_included && !bit_start) {
      int64_t cross = int64_t(ch.previous_i) * q2 - int64_t(ch.previous_q) * i2;
      int64_t dot = int64_t(ch.previous_i) * i2 + int64_t(ch.previous_q) * q2;
      e_f = atan2q(cross, dot);
    }

    uint32_t early = envelope(dump.i(1), dump.q(1)), late = envelope(dump.i(3), dump.q(3));
    uint64_t d = uint64_t(early) + late;
    if (d) {
      uint64_t n = early >= late ? early - late : late - early;
      int32_t r = int32_t(std::min<uint64_t>(255, (n << 8) / d));
      e_c = early >= late ? r : -r;
    }
  }

  // Settling drops its FLL after the first SETTLE_FLL dumps, because once the
  // PLL holds, the FLL stops pulling and only adds noise to F for the track set.
  if (ch.state == STATE_TRACK && ch.settling &&
      uint32_t(ch.settling) + (settle_fll & 0xff) <= (settle & 0xff))
    e_f = 0;

  // loop filter
  int set = ch.state == STATE_PULL_IN ? control.pull_in_set()
            : ch.settling ? control.settling_set()
                          : control.track_set();
  const uint32_t* k = coefficients[set];
  int64_t k1 = k[0] & 0xffffff, k2 = k[1] & 0xffffff, k3 = k[2] & 0xffffff;
  int64_t f1 = k[3] & 0xffffff, f2 = k[4] & 0xffffff, c1 = k[5] & 0xffffff;
  ch.rate = uint32_t(int64_t(ch.rate) + k3 * e_p + f2 * e_f);
  int64_t rate = int32_t(ch.rate);
  ch.freq = uint64_t(sign_extend(ch.freq, 56) + rate + k2 * e_p + f1 * e_f) & ((1ull << 56) - 1);
  if (switch_dump)
    ch.freq = uint64_t(sign_extend(ch.freq, 56) + correction * (int64_t(1) << 24)) & ((1ull << 56) - 1);
  uint32_t f_out = uint32_t((sign_extend(ch.freq, 56) + k1 * e_p) >> 24);
  int32_t doppler_word = int32_t(f_out - tw[TW_CARRIER_IF]);
  uint32_t g_out = tw[TW_CODE_RATE] +
                   uint32_t((int64_t(tw[TW_CODE_AID]) * doppler_word) >> 40) +
                   uint32_t((c1 * e_c) >> 8);

  int lane = c >> 1, ctx = c & 1;
  commands.push_back({now, lane, ctx, LC_CARRIER_FREQ, f_out});
  commands.push_back({now, lane, ctx, LC_CODE_FREQ, g_out});
  commands.push_back({now, lane, ctx, LC_COMMIT, uint32_t(uint8_t(dump.epoch + 2))});

  // bit synchronization
  const uint32_t period = std::max<uint32_t>(1, control.bit_period());
  const uint32_t window_length = std::max<uint32_t>(1, control.decision_length());
  bool declared = false;
  if (!ch.synced) {
    bool change = int64_t(ch.previous_i) * i2 + int64_t(ch.previous_q) * q2 < 0;
    bool counting = ch.pull_in_count >= SYNC_GATE;
    if (!excluded && ch.have_previous && ch.previous_included && change && counting) {
      uint32_t m = ch.sync_index % period;
      ch.histogram[m]++;
      if (ch.histogram[m] == 24) {
        bool clean = true;
        for (uint32_t j = 0; j < period; j++)
          if (j != m && ch.histogram[j] > 12)
            clean = false;
        if (clean) {
          declared = true;
          ch.synced = true;
          ch.bit_phase = 0;
          ch.window = 0;
          ch.block_i = ch.block_q = 0;
          ch.noise_window = ch.dot_window = ch.power_window = 0;
          ch.dot_filter = ch.power_filter = ch.noise_filter = 0;
          ch.decisions = 0;
          ch.carrier_lock = ch.code_lock = false;
        } else {
          std::fill(std::begin(ch.histogram), std::end(ch.histogram), 0);
        }
      }
    }
    ch.sync_index = (ch.sync_index + 1) % period;
  }
  (void)declared;

  // lock detectors
  bool decision = false;
  uint32_t b_now = ch.bit_phase, w_now = ch.window;
  if (ch.synced) {
    if (!excluded) {
      ch.block_i += i2 >> 1;
      ch.block_q += q2 >> 1;
      int64_t i5 = dump.i(5) >> 10, q5 = dump.q(5) >> 10, i6 = dump.i(6) >> 10, q6 = dump.q(6) >> 10;
      int64_t term = (i5 * i5 + q5 * q5 + i6 * i6 + q6 * q6) >> 7;
      ch.noise_window = clamp(ch.noise_window + term, 0, 0x7fffffff);
    }
    if (state_before == STATE_PULL_IN && period >= 2 && b_now == period / 2 - 1) {
      ch.half_i = ch.block_i;
      ch.half_q = ch.block_q;
    }
    if (b_now == period - 1) {
      int64_t u = ch.block_i >> 12, v = ch.block_q >> 12;
      ch.dot_window = clamp(ch.dot_window + u * u - v * v, -0x80000000ll, 0x7fffffff);
      ch.power_window = clamp(ch.power_window + u * u + v * v, 0, 0x7fffffff);
      ch.block_i = ch.block_q = 0;
    }
    if (w_now == window_length - 1) {
      decision = true;
      ch.dot_filter = int32_t(ch.dot_filter + ((ch.dot_window - ch.dot_filter) >> 4));
      ch.power_filter = int32_t(ch.power_filter + ((ch.power_window - ch.power_filter) >> 4));
      ch.noise_filter = int32_t(ch.noise_filter + ((ch.noise_window - ch.noise_filter) >> 4));
      ch.decisions = std::min(31, ch.decisions + 1);
      ch.dot_window = ch.power_window = ch.noise_window = 0;
      if (ch.settling == 0) {
        ch.carrier_lock = ch.decisions >= 16 && 4 * ch.dot_filter > 3 * ch.power_filter;
        ch.code_lock = ch.decisions >= 16 && ch.power_filter > 4 * ch.noise_filter;
      }
    }

    // an L1 channel keeps its latest bit start for the hand-over
    if (b_now == 0) {
      ch.seen_bit_start = true;
      ch.bit_tag = dump.tag;
      ch.bit_code_phase = dump.code_phase;
      ch.bit_code_word = dump.code_freq;
      ch.bit_carrier = dump.carrier_freq;
    }
    ch.bit_phase = (b_now + 1) % period;
    ch.window = (w_now + 1) % window_length;
  }

  // sequencer step
  if (state_before == STATE_PULL_IN) {
    if (decision && ch.synced && ch.carrier_lock && ch.code_lock) {
      ch.state = STATE_TRACK;
    } else {
      ch.pull_in_count = std::min<uint32_t>(65535, ch.pull_in_count + 1);
      if (ch.pull_in_count >= (pull_in_limit & 0xffff) && !control.hold())
        ch.state = STATE_LOST;
    }
  } else if (state_before == STATE_TRACK) {
    if (decision && ch.settling == 0)
      ch.loss_count = ch.code_lock ? 0 : std::min<uint32_t>(255, ch.loss_count + 1);
    if (ch.loss_count >= (loss_limit & 0xff) && !control.hold())
      ch.state = STATE_LOST;
  }
  if (ch.state == STATE_LOST) {
    commands.push_back({now, lane, ctx, LC_STOP, 0});
    ch.seen_bit_start = false;
    ch.synced = false;
    ch.carrier_lock = ch.code_lock = false;
  }
  if (ch.settling)
    ch.settling--;

  ch.have_previous = true;
  ch.previous_included = !excluded;
  ch.previous_i = i2;
  ch.previous_q = q2;

  // channel status
  status = ChannelStatus();
  status.tag = dump.tag;
  status.channel = c;
  status.band = dump.band;
  status.state = ch.state;
  status.carrier_lock = ch.carrier_lock;
  status.code_lock = ch.code_lock;
  status.bit_sync = ch.synced;
  status.excluded = excluded;
  status.late = dump.late;
  int64_t dk = int32_t(dump.carrier_freq - tw[TW_CARRIER_IF]);
  status.doppler = int16_t(clamp((dk * 80000000 + (int64_t(1) << 31)) >> 32, -32768, 32767));
  uint32_t tap = tw[TW_TAPS] >> 8 & 0xf;
  status.code_phase = uint16_t(16 * (half_chips - tap) + (dump.code_phase >> 28));
  status.since_decision = ch.synced ? int((w_now + 1) % window_length) : 0;
  status.interleaved = tw[TW_CODE_MODE] >> 2 & 1;
  status.first = dump.first;
  return true;
}

}  // namespace adm
