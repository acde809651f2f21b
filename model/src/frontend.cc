// Front-end devices and the capture stage arithmetic
#include "frontend.h"

#include <algorithm>
#include <cmath>

#include "scenario.h"
#include "workers.h"

namespace adm {

namespace {

struct GainTable {
  uint32_t mult[65536];
  GainTable() {
    for (uint32_t w = 0; w < 65536; w++) {
      double db = (double(w) - double(RESET_GAIN)) / 410.0;
      mult[w] = uint32_t(std::llround(65536.0 * std::pow(10.0, db / 20.0)));
    }
  }
};

const GainTable& gain_table() {
  static const GainTable table;
  return table;
}

}  // namespace

// input x gain in units of 2^-20 of an ADC step, floor to the code below
uint32_t vga_multiplier(uint32_t gain_word) { return gain_table().mult[gain_word & 0xffff]; }

int adc_convert(int input, uint32_t gain_word, bool* over_range) {
  int64_t v = (int64_t(input) * vga_multiplier(gain_word)) >> 20;
  int64_t u = v + 128;
  *over_range = u < 0 || u > 255;
  return int(std::min<int64_t>(255, std::max<int64_t>(0, u)));
}

int CaptureBand::requantize(int u) const {
  int x = 2 * (u - 128) + 1;
  int p = x * int(scale);
  int c = p >> 13;
  return std::min(7, std::max(-8, c));
}

int CaptureBand::sample(uint64_t tag, int band, int u, bool over, std::vector<BandStat>& stats) {
  int x = 2 * (u - 128) + 1;
  int c = requantize(u);

  // interval statistics and the AGC at the end of each interval
  if (tag >= next_start) {
    if (tag % INTERVAL == 0) {
      interval_valid = true;
      sum = 0;
      clipped = 0;
    } else {
      interval_valid = false;
    }
    next_start = tag - tag % INTERVAL + INTERVAL;
  }
  sum += uint64_t(x < 0 ? -x : x);
  clipped += (over || u == 0 || u == 255) ? 1 : 0;
  if (tag + 1 == next_start && interval_valid) {
    uint32_t m = uint32_t((sum * 13422) >> 22);
    int64_t next = gain;
    bool limit = false;
    if (loop_on) {
      int64_t e = int64_t(setpoint) - int64_t(m);
      int64_t d = e >> shift;
      next = int64_t(gain) + d;
      if (gmin > gmax) {
        next = gmax;
      } else {
        next = std::min<int64_t>(std::max<int64_t>(next, gmin), gmax);
      }
      limit = next == gmin || next == gmax;
    }
    pending = true;
    pending_gain = uint32_t(next);
    pending_tag = tag + 1 + 522;
    BandStat s;
    s.tag = tag + 1 - INTERVAL;
    s.band = band;
    s.gain = uint32_t(next);
    s.magnitude = m;
    s.clipped = clipped;
    s.at_limit = limit;
    stats.push_back(s);
  }

  // sigma-delta step of this encode edge
  if (pending && tag == pending_tag) {
    gain = pending_gain;
    pending = false;
  }
  uint32_t total = accumulator + gain;
  accumulator = total & 0xffff;
  pin = int(total >> 16 & 1);
  return c;
}

FrontEnd::FrontEnd() {}

void FrontEnd::begin(uint64_t first_tag) {
  for (auto& b : bands_) {
    b.interval_valid = false;
    b.next_start = first_tag;
  }
}

uint16_t FrontEnd::sample(uint64_t tag, const int u[NUM_BANDS], const bool over[NUM_BANDS]) {
  uint16_t word = 0;
  for (int b = 0; b < NUM_BANDS; b++) {
    int c = bands_[b].sample(tag, b, u[b], over[b], stats_);
    word |= uint16_t((c & 0xf) << (4 * b));
  }
  return word;
}

void FrontEnd::reg_write(uint32_t addr, uint32_t data) {
  if (addr == 0x4000) {
    control_ = data;
    for (int b = 0; b < NUM_BANDS; b++)
      bands_[b].loop_on = data >> (8 + b) & 1;
    return;
  }
  if (addr < 0x4010 || addr > 0x401f)
    return;
  CaptureBand& band = bands_[(addr - 0x4010) / 4];
  switch ((addr - 0x4010) % 4) {
    case 0: band.setpoint = data & 0xffff; break;
    case 1:
      band.gmin = data & 0xffff;
      band.gmax = data >> 16;
      break;
    case 2:
      band.gain = data & 0xffff;
      band.pending = false;
      break;
    case 3:
      band.scale = data & 0xfff;
      band.shift = data >> 16 & 0xf;
      break;
  }
}

uint32_t FrontEnd::reg_read(uint32_t addr) const {
  if (addr == 0x4000)
    return control_;
  if (addr < 0x4010 || addr > 0x401f)
    return 0;
  const CaptureBand& band = bands_[(addr - 0x4010) / 4];
  switch ((addr - 0x4010) % 4) {
    case 0: return band.setpoint;
    case 1: return band.gmin | band.gmax << 16;
    case 2: return band.gain | (band.pending ? 1u << 16 : 0u);
    default: return band.scale | band.shift << 16;
  }
}

CaptureChain::CaptureChain(Synthesizer& synth, uint64_t first_tag, int threads)
    : synth_(synth), tag_(first_tag),
      workers_(new Workers(std::min(threads > 0 ? threads : default_threads(), NUM_BANDS))) {
  front_.begin(first_tag);
}

CaptureChain::~CaptureChain() = default;

// The bands have independent loops, so each runs in its own thread and the
// words are assembled afterwards.
void CaptureChain::read(int count, uint16_t* words, uint8_t* adc) {
  input_.resize(size_t(count) * NUM_BANDS);
  synth_.read(count, input_.data());
  std::vector<int8_t> codes(size_t(count) * NUM_BANDS);
  std::vector<uint8_t> overs(adc ? size_t(count) * NUM_BANDS : 0);
  // each band works on local copies to keep the threads off shared lines
  workers_->parallel_for(NUM_BANDS, [&](int b) {
    CaptureBand band = front_.bands_[b];
    VgaFilter filter = vga_.filter[b];
    std::vector<BandStat> stats;
    for (int i = 0; i < count; i++) {
      uint32_t gain = filter.step(band.pin);
      bool over = false;
      int u = adc_convert(input_[size_t(i) * NUM_BANDS + b], gain, &over);
      if (adc) {
        adc[size_t(i) * 5 + b] = uint8_t(u);
        overs[size_t(i) * NUM_BANDS + b] = over;
      }
      codes[size_t(i) * NUM_BANDS + b] = int8_t(band.sample(tag_ + i, b, u, over, stats));
    }
    front_.bands_[b] = band;
    vga_.filter[b] = filter;
    front_.scratch_[b] = std::move(stats);
  });
  for (int i = 0; i < count; i++) {
    uint16_t w = 0;
    for (int b = 0; b < NUM_BANDS; b++)
      w |= uint16_t((codes[size_t(i) * NUM_BANDS + b] & 0xf) << (4 * b));
    words[i] = w;
    if (adc) {
      uint8_t bits = 0;
      for (int b = 0; b < NUM_BANDS; b++)
        bits |= uint8_t(overs[size_t(i) * NUM_BANDS + b] << b);
      adc[size_t(i) * 5 + 4] = bits;
    }
  }

  // statistics in the order the stage sends them, bands 0 to 3 per interval
  std::vector<BandStat> merged;
  for (int b = 0; b < NUM_BANDS; b++) {
    merged.insert(merged.end(), front_.scratch_[b].begin(), front_.scratch_[b].end());
    front_.scratch_[b].clear();
  }
  std::stable_sort(merged.begin(), merged.end(),
                   [](const BandStat& a, const BandStat& b) { return a.tag < b.tag; });
  front_.stats_.insert(front_.stats_.end(), merged.begin(), merged.end());
  tag_ += uint64_t(count);
}

}  // namespace adm
