// Generator and ziggurat tables
#include "random.h"

#include <cmath>

namespace adm {

uint64_t mix64(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

void Random::seed(uint64_t seed) {
  uint64_t x = seed;
  for (auto& s : s_) {
    x = mix64(x);
    s = x;
  }
  have_spare_ = false;
}

static inline uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

uint64_t Random::next() {
  uint64_t result = rotl(s_[1] * 5, 7) * 9;
  uint64_t t = s_[1] << 17;
  s_[2] ^= s_[0];
  s_[3] ^= s_[1];
  s_[1] ^= s_[2];
  s_[0] ^= s_[3];
  s_[2] ^= t;
  s_[3] = rotl(s_[3], 45);
  return result;
}

uint32_t Random::next32() {
  if (have_spare_) {
    have_spare_ = false;
    return spare_;
  }
  uint64_t r = next();
  spare_ = uint32_t(r >> 32);
  have_spare_ = true;
  return uint32_t(r);
}

double Random::uniform() { return (double(next() >> 11) + 0.5) * (1.0 / 9007199254740992.0); }

namespace {

// 128 layers of equal area under the normal density
struct Ziggurat {
  uint32_t k[128];
  double w[128];
  double f[128];
  static constexpr double R = 3.442619855899;

  Ziggurat() {
    const double m = 2147483648.0;
    const double area = 9.91256303526217e-3;
    double d = R, t = R;
    double q = area / std::exp(-0.5 * d * d);
    k[0] = uint32_t(d / q * m);
    k[1] = 0;
    w[0] = q / m;
    w[127] = d / m;
    f[0] = 1.0;
    f[127] = std::exp(-0.5 * d * d);
    for (int i = 126; i >= 1; i--) {
      d = std::sqrt(-2.0 * std::log(area / d + std::exp(-0.5 * d * d)));
      k[i + 1] = uint32_t(d / t * m);
      t = d;
      f[i] = std::exp(-0.5 * d * d);
      w[i] = d / m;
    }
  }
};

const Ziggurat& ziggurat() {
  static const Ziggurat z;
  return z;
}

}  // namespace

double Random::gauss() {
  const Ziggurat& z = ziggurat();
  for (;;) {
    int32_t h = int32_t(next32());
    int i = h & 127;
    uint32_t magnitude = h < 0 ? uint32_t(-int64_t(h)) : uint32_t(h);
    double x = h * z.w[i];
    if (magnitude < z.k[i])
      return x;

    // tail beyond R
    if (i == 0) {
      double a, b;
      do {
        a = -std::log(uniform()) / Ziggurat::R;
        b = -std::log(uniform());
      } while (b + b < a * a);
      return h > 0 ? Ziggurat::R + a : -Ziggurat::R - a;
    }

    // wedge between layers
    if (z.f[i] + uniform() * (z.f[i - 1] - z.f[i]) < std::exp(-0.5 * x * x))
      return x;
  }
}

}  // namespace adm
