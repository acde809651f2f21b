// Capture stage arithmetic, VGA and ADC devices, and the closed AGC loop
#include <cmath>

#include "check.h"
#include "frontend.h"
#include "scenario.h"

using namespace adm;

// the examples of the requantizer and its symmetry
TEST(requantizer_examples) {
  CaptureBand band;
  band.scale = check::pick(512u, 1024u);
  CHECK_EQ(band.requantize(146), 2);
  CHECK_EQ(band.requantize(109), -3);
  CHECK_EQ(band.requantize(255), 7);
  CHECK_EQ(band.requantize(0), -8);
  for (uint32_t q : {1u, 300u, 512u, 4095u}) {
    band.scale = q;
    for (int u = 0; u < 256; u++)
      CHECK_EQ(band.requantize(u), -1 - band.requantize(255 - u));
  }
}

// one interval of x = 37 gives M = 4,736 and a step of 32 words, in use
// from tag 40,522
TEST(agc_step_and_timing) {
  FrontEnd front;
  front.begin(0);
  int level = check::pick(146, 147);
  int u[NUM_BANDS] = {level, 128, 128, 128};
  bool over[NUM_BANDS] = {};
  uint64_t tag = 0;
  for (; tag < 40522; tag++)
    front.sample(tag, u, over);
  CHECK_EQ(front.reg_read(0x4012), 16384u | 1u << 16);
  front.sample(tag++, u, over);
  CHECK_EQ(front.reg_read(0x4012), 16416u);
  const BandStat& s = front.stats().at(0);
  CHECK_EQ(s.tag, uint64_t(0));
  CHECK_EQ(s.magnitude, 4736u);
  CHECK_EQ(s.gain, 16416u);
  CHECK_EQ(s.clipped, 0u);
  CHECK(!s.at_limit);
}

// the sigma-delta puts out exactly G ones in 65,536 steps
TEST(sigma_delta_density) {
  CaptureBand band;
  band.loop_on = false;
  band.gain = check::pick(20000u, 20001u);
  std::vector<BandStat> stats;
  int ones = 0;
  for (uint64_t tag = 1; tag <= 65536; tag++) {
    band.sample(tag, 0, 128, false, stats);
    ones += band.pin;
  }
  CHECK_EQ(ones, 20000);
}

TEST(vga_and_adc_devices) {
  bool over = false;
  CHECK_EQ(adc_convert(300, 16384, &over), 146);
  CHECK(!over);
  CHECK_EQ(adc_convert(2100, 16384, &over), 255);
  CHECK(over);
  CHECK_EQ(adc_convert(-2100, 16384, &over), 0);
  CHECK(over);
  double ratio = double(vga_multiplier(16384 + 410)) / vga_multiplier(16384);
  CHECK(std::fabs(20 * std::log10(ratio) - 1.0) < 0.001);

  // the filtered pin settles on the density of its bit stream
  VgaFilter filter;
  uint32_t g = check::pick(30000u, 20000u), acc = 0;
  for (int n = 0; n < 20000; n++) {
    uint32_t sum = acc + 30000;
    acc = sum & 0xffff;
    filter.step(int(sum >> 16));
  }
  CHECK(std::abs(int(filter.gain()) - int(g)) < 60);
}

// noise alone at sigma 256 settles at the setpoint, 3.5 dB above the reset gain
TEST(capture_loop_settles) {
  Scenario s = parse_scenario("duration seconds=0.04\nseed value=2\n", "test");
  s.noise_sigma[1] = check::pick(256.0, 512.0);
  Synthesizer synth(s, 4);
  CaptureChain chain(synth, 0, 4);
  std::vector<uint16_t> words(1600000);
  chain.read(int(words.size()), words.data());
  const auto& stats = chain.front_end().stats();
  CHECK_EQ(stats.size(), size_t(160));
  for (size_t k = stats.size() - 8; k < stats.size(); k++) {
    CHECK(std::abs(int(stats[k].magnitude) - 4864) < 150);
    CHECK(std::abs(int(stats[k].gain) - 17827) < 100);
  }
}
