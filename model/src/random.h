// Pseudo-random numbers for the synthesizer
#pragma once

#include <cstdint>

namespace adm {

uint64_t mix64(uint64_t x);

// xoshiro256** with a ziggurat for normal deviates
class Random {
 public:
  explicit Random(uint64_t seed = 1) { this->seed(seed); }
  void seed(uint64_t seed);
  uint64_t next();
  double uniform();   // (0, 1)
  double gauss();

 private:
  uint64_t s_[4];
  uint32_t spare_ = 0;
  bool have_spare_ = false;
  uint32_t next32();
};

}  // namespace adm
