// VGA and ADC devices, and the capture stage's AGC, sigma-delta and requantizer
#pragma once

#include <cstdint>
#include <deque>
#include <memory>
#include <vector>

#include "formats.h"

namespace adm {

class Synthesizer;
class Workers;

// ADC pipeline latency in encode edges, the same assumed figure as the RTL's
constexpr int ADC_LATENCY = 5;
constexpr int INTERVAL = 40000;
constexpr uint32_t RESET_GAIN = 16384;

// Testbench devices. The VGA filters its sigma-delta pin in two RC stages and
// has a gain of 1/16 at the reset word, rising 1 dB every 410 words.
int adc_convert(int input, uint32_t gain_word, bool* over_range);
uint32_t vga_multiplier(uint32_t gain_word);

struct VgaFilter {
  int32_t stage1 = int32_t(RESET_GAIN << 8);
  int32_t stage2 = int32_t(RESET_GAIN << 8);

  uint32_t step(int pin) {
    int32_t target = pin ? (65536 << 8) : 0;
    stage1 += (target - stage1) >> 8;
    stage2 += (stage1 - stage2) >> 8;
    return gain();
  }
  uint32_t gain() const { return uint32_t(stage2 >> 8); }
};

class Vga {
 public:
  // once per encode edge with the pin level at that edge; returns the gain
  // word for the conversion at that edge
  uint32_t step(int band, int pin) { return filter[band].step(pin); }
  uint32_t gain(int band) const { return filter[band].gain(); }

  VgaFilter filter[NUM_BANDS];
};

struct BandStat {
  uint64_t tag = 0;
  int band = 0;
  uint32_t gain = 0;
  uint32_t magnitude = 0;
  uint32_t clipped = 0;
  bool at_limit = false;
};

// capture stage of one band: requantizer, statistics, AGC and sigma-delta
struct CaptureBand {
  // registers
  uint32_t setpoint = 4864;
  uint32_t gmin = 0x1000, gmax = 0x7000;
  uint32_t scale = 512;
  uint32_t shift = 2;
  bool loop_on = true;

  // state
  uint32_t gain = RESET_GAIN;
  bool pending = false;
  uint32_t pending_gain = 0;
  uint64_t pending_tag = 0;
  uint32_t accumulator = 0;
  int pin = 0;
  uint64_t sum = 0;
  uint32_t clipped = 0;
  bool interval_valid = false;
  uint64_t next_start = 0;    // tag of the next interval start

  int requantize(int u) const;
  // one sample: returns the 4-bit code and sets pin for the next encode edge
  int sample(uint64_t tag, int band, int u, bool over, std::vector<BandStat>& stats);
};

class FrontEnd {
 public:
  FrontEnd();
  // the first tag the stage sees; statistics begin at the next interval start
  void begin(uint64_t first_tag);
  uint16_t sample(uint64_t tag, const int u[NUM_BANDS], const bool over[NUM_BANDS]);
  int pin(int band) const { return bands_[band].pin; }
  void reg_write(uint32_t addr, uint32_t data);
  uint32_t reg_read(uint32_t addr) const;
  CaptureBand& band(int b) { return bands_[b]; }
  std::vector<BandStat>& stats() { return stats_; }

 private:
  CaptureBand bands_[NUM_BANDS];
  uint32_t control_ = 0x0f01;
  std::vector<BandStat> stats_;
  std::vector<BandStat> scratch_[NUM_BANDS];
  friend class CaptureChain;
};

// scenario, VGA, ADC and capture stage in closed loop, band by band
class CaptureChain {
 public:
  CaptureChain(Synthesizer& synth, uint64_t first_tag = 0, int threads = 0);
  ~CaptureChain();
  // next count sample words; band statistics collect in front_end().stats().
  // adc, when given, takes five bytes a sample: the four codes and the
  // over-range bits of bands 0 to 3 in bits 0 to 3.
  void read(int count, uint16_t* words, uint8_t* adc = nullptr);
  uint64_t next_tag() const { return tag_; }
  FrontEnd& front_end() { return front_; }
  const Vga& vga() const { return vga_; }

 private:
  Synthesizer& synth_;
  FrontEnd front_;
  Vga vga_;
  uint64_t tag_;
  std::vector<int16_t> input_;
  std::unique_ptr<Workers> workers_;
};

}  // namespace adm
