// Tracking lane contexts and the lane bank
#include "lanes.h"

#include <algorithm>
#include <cmath>

#include "workers.h"

namespace adm {

int32_t wrap_signed(int64_t value, int bits) {
  uint64_t m = (uint64_t(1) << bits) - 1;
  uint64_t u = uint64_t(value) & m;
  if (u >> (bits - 1))
    u |= ~m;
  return int32_t(int64_t(u));
}

CarrierTable::CarrierTable() {
  const double pi = 3.14159265358979323846;
  for (int i = 0; i < 512; i++) {
    double angle = 2.0 * pi * (i + 0.5) / 512.0;
    cos_entry[i] = int8_t(std::round(127.0 * std::cos(angle)));
    sin_entry[i] = int8_t(-std::round(127.0 * std::sin(angle)));
  }
}

const CarrierTable& carrier_table() {
  static const CarrierTable table;
  return table;
}

int level_of(uint16_t word, int band) {
  int c = (word >> (4 * band)) & 0xf;
  if (c & 8)
    c -= 16;
  return 2 * c + 1;
}

std::array<uint32_t, DUMP_WORDS> Dump::words() const {
  std::array<uint32_t, DUMP_WORDS> w{};
  w[0] = uint32_t(tag);
  w[1] = uint32_t(tag >> 32 & 0xffff) | uint32_t(channel & 0x3f) << 16 |
         uint32_t(band & 3) << 22 | uint32_t(epoch) << 24;
  w[2] = (late ? 1u : 0u) | (first ? 2u : 0u) | (period ? 4u : 0u);
  for (int k = 0; k < 14; k++)
    w[3 + k] = uint32_t(wrap_signed(sums[k], ACC_BITS));
  w[17] = carrier_phase;
  w[18] = code_phase;
  w[19] = carrier_freq;
  w[20] = code_freq;
  return w;
}

Dump Dump::from_words(const uint32_t* w) {
  Dump d;
  d.tag = uint64_t(w[0]) | uint64_t(w[1] & 0xffff) << 32;
  d.channel = w[1] >> 16 & 0x3f;
  d.band = w[1] >> 22 & 3;
  d.epoch = uint8_t(w[1] >> 24);
  d.late = w[2] & 1;
  d.first = w[2] >> 1 & 1;
  d.period = w[2] >> 2 & 1;
  for (int k = 0; k < 14; k++)
    d.sums[k] = wrap_signed(int32_t(w[3 + k]), ACC_BITS);
  d.carrier_phase = w[17];
  d.code_phase = w[18];
  d.carrier_freq = w[19];
  d.code_freq = w[20];
  return d;
}

bool dump_before(const Dump& a, const Dump& b) {
  if (a.end_tag != b.end_tag)
    return a.end_tag < b.end_tag;
  return a.channel < b.channel;
}

void LaneContext::command(int addr, uint32_t data) {
  if (running_)
    flush();
  switch (addr) {
    case LC_CARRIER_FREQ: carrier_freq_reg_ = data; break;
    case LC_CODE_FREQ: code_freq_reg_ = data; break;
    case LC_COMMIT: {
      uint8_t target = uint8_t(data);
      uint8_t ahead = uint8_t(target - epoch_);
      commit_pending_ = true;
      commit_late_ = running_ && (ahead == 0 || ahead >= 128);
      commit_target_ = commit_late_ ? uint8_t(epoch_ + 1) : target;
      break;
    }
    case LC_CARRIER_PHASE:
      if (!running_)
        carrier_phase_reg_ = data;
      break;
    case LC_CODE_PHASE:
      if (!running_)
        code_phase_reg_ = data;
      break;
    case LC_LFSR1_INIT: code_.lfsr1_init = data & 0x7ffffff; break;
    case LC_LFSR1_MASK: code_.lfsr1_mask = data & 0x7ffffff; break;
    case LC_LFSR2_INIT: code_.lfsr2_init = data & 0x7ffffff; break;
    case LC_LFSR2_MASK: code_.lfsr2_mask = data & 0x7ffffff; break;
    case LC_LFSR1_LEN: code_.lfsr1_len = data & 0x7ffffff; break;
    case LC_LFSR2_LEN: code_.lfsr2_len = data & 0x7ffffff; break;
    case LC_CODE_MODE:
      code_.combine = data & 3;
      code_.interleave = data >> 2 & 1;
      code_.epoch_chips = data >> 16;
      break;
    case LC_TAPS: taps_reg_ = data; break;
    case LC_NOISE_BAND: noise_band_reg_ = data; break;
    // phases and starts reach a running context only through a stop
    case LC_START:
      if (!running_) {
        armed_ = true;
        start_tag_ = uint16_t(data);
      }
      break;
    case LC_STOP:
      armed_ = false;
      running_ = false;
      commit_pending_ = false;
      commit_late_ = false;
      break;
    default: break;
  }

  // the generator reads its registers live, also while running
  gen_.desc = code_;
  band_ = noise_band_reg_ >> 8 & 3;
  if (running_)
    update_replicas();
}

// The replicas change only at a code step or a command, so the products of
// the samples between are summed first and weighted once. The sums wrap
// modulo 2^32, which keeps the low 28 bits exact.
void LaneContext::flush() {
  for (int r = 0; r < NUM_REPLICAS; r++) {
    acc_[2 * r] += segment_a_ * uint32_t(replica_[r]);
    acc_[2 * r + 1] += segment_b_ * uint32_t(replica_[r]);
  }
  segment_a_ = segment_b_ = 0;
}

void LaneContext::update_replicas() {
  for (int r = 0; r < NUM_REPLICAS; r++) {
    int tap = taps_reg_ >> (4 * r) & 0xf;
    int v = hist_v_[tap];
    if ((noise_band_reg_ >> r & 1) && hist_par_[tap])
      v = -v;
    replica_[r] = v;
  }
}

void LaneContext::open_epoch(uint64_t tag) {
  cur_ = Dump();
  cur_.tag = tag;
  cur_.channel = channel_;
  cur_.epoch = epoch_;
  cur_.carrier_phase = phi_;
  cur_.code_phase = psi_;
  for (auto& a : acc_)
    a = 0;
  segment_a_ = segment_b_ = 0;

  if (commit_pending_ && commit_target_ == epoch_) {
    f_ = carrier_freq_reg_;
    g_ = code_freq_reg_;
    cur_.late = commit_late_;
    commit_pending_ = false;
    commit_late_ = false;
  }
  cur_.carrier_freq = f_;
  cur_.code_freq = g_;
}

void LaneContext::start(uint64_t tag) {
  armed_ = false;
  running_ = true;
  phi_ = carrier_phase_reg_;
  psi_ = code_phase_reg_;
  f_ = carrier_freq_reg_;
  g_ = code_freq_reg_;
  gen_.reset(code_);
  half_ = 0;
  for (int k = 0; k < HISTORY_LEN; k++) {
    hist_v_[k] = 0;
    hist_par_[k] = 0;
  }
  hist_v_[0] = int8_t(gen_.value());
  hist_par_[0] = 0;
  epoch_ = 0;

  // the start loads both words itself and clears pending commits
  commit_pending_ = false;
  commit_late_ = false;
  open_epoch(tag);
  cur_.first = true;
  update_replicas();
}

void LaneContext::code_step(uint64_t tag, std::vector<Dump>& dumps) {
  flush();
  for (int k = HISTORY_LEN - 1; k > 0; k--) {
    hist_v_[k] = hist_v_[k - 1];
    hist_par_[k] = hist_par_[k - 1];
  }

  if (half_ == 0) {
    half_ = 1;
  } else {
    half_ = 0;
    bool wrapped = gen_.advance();
    hist_v_[0] = int8_t(gen_.value());
    hist_par_[0] = uint8_t(gen_.sign_parity);
    if (wrapped) {
      cur_.end_tag = tag;
      cur_.band = band_;
      for (int k = 0; k < 14; k++)
        cur_.sums[k] = wrap_signed(int32_t(acc_[k]), ACC_BITS);
      dumps.push_back(cur_);
      epoch_++;
      open_epoch(tag);
    }
    if (gen_.reloaded)
      cur_.period = true;
  }
  update_replicas();
}

void LaneContext::sample(int x, uint64_t tag, std::vector<Dump>& dumps) {
  if (armed_ && uint16_t(tag) == start_tag_) {
    start(tag);
  } else {
    if (!running_)
      return;
    uint64_t sum = uint64_t(psi_) + g_;
    psi_ = uint32_t(sum);
    if (sum >> 32)
      code_step(tag, dumps);
  }

  const CarrierTable& table = carrier_table();
  int index = phi_ >> 23;
  segment_a_ += uint32_t(x * table.cos_entry[index]);
  segment_b_ += uint32_t(x * table.sin_entry[index]);
  phi_ += f_;
}

void LaneContext::process(const int8_t* const levels[NUM_BANDS], uint64_t first_tag, int count,
                          std::deque<LaneCommand>& commands, std::vector<Dump>& dumps) {
  const CarrierTable& table = carrier_table();
  int i = 0;
  while (i < count) {
    uint64_t tag = first_tag + i;
    while (!commands.empty() && commands.front().tag <= tag) {
      command(commands.front().addr, commands.front().data);
      commands.pop_front();
    }
    int stop = count;
    if (!commands.empty() && commands.front().tag < first_tag + uint64_t(count))
      stop = int(commands.front().tag - first_tag);

    // idle or armed: step sample by sample until the start
    if (!running_) {
      if (!armed_) {
        i = stop;
        continue;
      }
      for (; i < stop && !running_; i++)
        sample(levels[band_][i], first_tag + i, dumps);
      continue;
    }

    // running: spans between code steps run on local copies, because the
    // int8_t levels may alias the members and would keep them in memory
    const int8_t* level = levels[band_];
    const int8_t* cos_entry = table.cos_entry;
    const int8_t* sin_entry = table.sin_entry;
    int limit = stop;
    if (armed_) {
      uint64_t ahead = uint16_t(start_tag_ - uint16_t(first_tag + i));
      if (ahead < uint64_t(stop - i))
        limit = i + int(ahead);
    }
    while (i < limit) {
      uint32_t psi = psi_, phi = phi_, f = f_, g = g_;
      uint32_t sum_a = segment_a_, sum_b = segment_b_;
      bool stepped = false;
      for (; i < limit; i++) {
        uint64_t next = uint64_t(psi) + g;
        psi = uint32_t(next);
        if (next >> 32) {
          stepped = true;
          break;
        }
        int x = level[i];
        int index = phi >> 23;
        sum_a += uint32_t(x * cos_entry[index]);
        sum_b += uint32_t(x * sin_entry[index]);
        phi += f;
      }
      psi_ = psi;
      phi_ = phi;
      segment_a_ = sum_a;
      segment_b_ = sum_b;
      if (!stepped)
        break;

      // the code step comes before this sample's products
      code_step(first_tag + i, dumps);
      int x = level[i];
      int index = phi_ >> 23;
      segment_a_ += uint32_t(x * cos_entry[index]);
      segment_b_ += uint32_t(x * sin_entry[index]);
      phi_ += f_;
      i++;
    }
    if (i < stop && armed_ && uint16_t(first_tag + i) == start_tag_) {
      sample(level[i], first_tag + i, dumps);
      i++;
    }
  }
}

LaneBank::LaneBank(int threads)
    : queues_(NUM_CHANNELS),
      workers_(new Workers(threads > 0 ? threads : default_threads())) {
  for (int ch = 0; ch < NUM_CHANNELS; ch++)
    contexts_.emplace_back(ch);
}

LaneBank::~LaneBank() = default;

void LaneBank::command(const LaneCommand& cmd) {
  int ch = (cmd.lane & 31) * 2 + (cmd.ctx & 1);
  if (ch >= NUM_CHANNELS)
    return;
  auto& q = queues_[ch];
  auto pos = q.end();
  while (pos != q.begin() && std::prev(pos)->tag > cmd.tag)
    --pos;
  q.insert(pos, cmd);
}

void LaneBank::run(const uint16_t* words, uint64_t first_tag, int count, std::vector<Dump>& dumps) {
  levels_.resize(size_t(NUM_BANDS) * count);
  const int8_t* levels[NUM_BANDS];
  for (int b = 0; b < NUM_BANDS; b++) {
    int8_t* dst = &levels_[size_t(b) * count];
    for (int i = 0; i < count; i++)
      dst[i] = int8_t(level_of(words[i], b));
    levels[b] = dst;
  }

  std::vector<std::vector<Dump>> per_channel(NUM_CHANNELS);
  workers_->parallel_for(NUM_CHANNELS, [&](int ch) {
    contexts_[ch].process(levels, first_tag, count, queues_[ch], per_channel[ch]);
  });

  size_t first_new = dumps.size();
  for (auto& list : per_channel)
    dumps.insert(dumps.end(), list.begin(), list.end());
  std::sort(dumps.begin() + first_new, dumps.end(), dump_before);
}

}  // namespace adm
