// Searcher arithmetic and detections on synthesized signals
#include <cmath>
#include <string>

#include "check.h"
#include "codes.h"
#include "scenario.h"
#include "searcher.h"

using namespace adm;

namespace {

const double chip_metres = 299792458.0 / 1.023e6;
const uint32_t ca_code_word = uint32_t(std::llround(2.046e6 / 40e6 * 4294967296.0));

// rough 4-bit words at an rms level near 6, enough for a searcher test
std::vector<uint16_t> words_of(const std::string& text, int count) {
  Scenario s = parse_scenario(text, "test");
  Synthesizer synth(s, 4);
  std::vector<int16_t> x(size_t(count) * NUM_BANDS);
  synth.read(count, x.data());
  std::vector<uint16_t> words(count);
  for (int i = 0; i < count; i++) {
    uint16_t w = 0;
    for (int b = 0; b < NUM_BANDS; b++) {
      int c = int(std::floor(x[size_t(i) * NUM_BANDS + b] * 3.0 / 256.0));
      c = c < -8 ? -8 : (c > 7 ? 7 : c);
      w |= uint16_t((c & 0xf) << (4 * b));
    }
    words[i] = w;
  }
  return words;
}

// half-chips from sample `tag` to the next C/A period start of a satellite
// with a fixed range, on an exact reference
int expected_phase(double range, uint64_t tag, double tow = 10.0) {
  double t = double(tag) / 40e6;
  double chips = std::fmod(1.023e6 * (tow + t - range / 299792458.0), 1023.0);
  long k = std::lround(2.0 * (1023.0 - chips));
  return int(k % 2046);
}

SearchJob ca_job(int prn, bool weak) {
  SearchJob j;
  j.channel = 12;
  j.band = BAND_GPS_L1;
  j.weak = weak;
  j.code = gps_ca_code(prn);
  j.code_len = 1023;
  j.code_freq = ca_code_word;
  j.carrier_centre = carrier_word(9.42e6);
  j.bin_step = carrier_word(500.0);
  return j;
}

}  // namespace

TEST(search_constants) {
  CHECK_EQ(search_spacing(check::pick(1023u, 1022u)), 234514u);
  CHECK_EQ(search_spacing(511), 75288u);
  CHECK_EQ(carrier_word(500.0), 53687u);
  CHECK_EQ(ca_code_word, 219687577u);
  CHECK_EQ(search_k_band(0), 21789u);
  CHECK_EQ(search_k_band(3), 13761u);
}

// replica of one period: two half-chips per chip, idle chips by index in it
TEST(search_replica_periods) {
  auto r = search_replica(gps_ca_code(1), 1023);
  auto chips = generator_chips(gps_ca_code(check::pick(1, 2)), 1023);
  CHECK_EQ(r.size(), size_t(2046));
  for (int m = 0; m < 1023; m++) {
    CHECK_EQ(int(r[2 * m]), int(chips[m]));
    CHECK_EQ(int(r[2 * m + 1]), int(chips[m]));
  }
  auto cm = search_replica(gps_l2cm_code(0742417664), 1023);
  CHECK_EQ(int(cm[2]), 0);
  CHECK(cm[0] != 0 && cm[4] != 0);
}

// a 50 dB-Hz satellite at +1,200 Hz is found in one strong search
TEST(search_strong_detection) {
  const double range = 2.1e7 + 0.37 * chip_metres;
  std::string text = "duration seconds=0.004\nseed value=11\nsat system=gps prn=5 cn0=50 "
                     "data=none velocity=" + std::to_string(-1200.0 / 1575.42e6 * 299792458.0) +
                     " range=" + std::to_string(range) + "\n";
  auto words = words_of(text, 120000);
  SearchBank bank(4);
  SearchJob job = ca_job(check::pick(5, 6), false);
  job.bin_pairs = 4;
  job.threshold = 1190789;
  bank.submit_to(2, job, 1000);
  bank.feed(words.data(), 0, int(words.size()));
  SearchResult r;
  CHECK(bank.pop(r));
  CHECK(r.found);
  CHECK_EQ(r.searcher, 2);
  CHECK_EQ(r.channel, 12);
  CHECK_EQ(r.tag, uint64_t(1000));
  CHECK_EQ(r.bin, 2);
  CHECK_EQ(r.carrier, carrier_word(9.42e6) + 53687u / 2 + 2 * 53687u);
  int expect = expected_phase(range, 1000);
  int diff = (int(r.code_phase) - expect + 2046) % 2046;
  CHECK(diff <= 1 || diff >= 2045);
}

// weak mode keeps a drifting 42 dB-Hz peak in one cell over its dwells, and
// the pair next to the signal stays below the threshold
TEST(search_weak_detection) {
  const double range = 2.2e7 + 0.61 * chip_metres;
  const double doppler = 1230.0;
  std::string text = "duration seconds=0.08\nseed value=12\nsat system=gps prn=17 cn0=42 "
                     "data=none velocity=" + std::to_string(-doppler / 1575.42e6 * 299792458.0) +
                     " range=" + std::to_string(range) + "\n";
  auto words = words_of(text, 3200000);
  SearchBank bank(4);
  SearchJob job = ca_job(17, true);
  job.bin_pairs = 3;
  job.dwells = 4;
  job.threshold = check::pick(10u << 16, 60u << 16);
  bank.submit_to(0, job, 500);
  for (size_t at = 0; at < words.size(); at += 100000)
    bank.feed(words.data() + at, at, int(std::min<size_t>(100000, words.size() - at)));
  SearchResult r;
  CHECK(bank.pop(r));
  CHECK(r.found);
  CHECK_EQ(r.bin, 2);
  uint64_t pair_tag = 500 + 2ull * 4 * search_spacing(1023);
  CHECK_EQ(r.tag, pair_tag);
  double velocity = -doppler / 1575.42e6 * 299792458.0;
  double t = double(pair_tag) / 40e6;
  double chips = std::fmod(1.023e6 * (10.0 + t - (range + velocity * t) / 299792458.0), 1023.0);
  int expect = int(std::lround(2.0 * (1023.0 - chips)) % 2046);
  int diff = (int(r.code_phase) - expect + 2046) % 2046;
  CHECK(diff <= 1 || diff >= 2045);
}

// the transform form of the correlation gives the direct sums exactly, also
// on presums at both limits
TEST(search_fast_correlation_exact) {
  for (int prn : {1, 17}) {
    SearchCorrelator c(search_replica(gps_ca_code(prn), 1023));
    std::vector<int16_t> pi(2046), pq(2046);
    uint32_t seed = 99u + uint32_t(prn);
    for (size_t h = 0; h < pi.size(); h++) {
      seed = seed * 1664525u + 1013904223u;
      pi[h] = int16_t(int(seed >> 23) - 256);
      pq[h] = int16_t((seed >> 7 & 1) ? 255 : -256);
    }
    std::vector<int32_t> di(2046), dq(2046), fi(2046), fq(2046);
    c.direct(pi.data(), pq.data(), di.data(), dq.data());
    c.fast(pi.data(), pq.data(), fi.data(), fq.data());
    fq[check::pick(5, 6)] += check::pick(0, 1);
    CHECK(di == fi);
    CHECK(dq == fq);
  }
  SearchCorrelator g(search_replica(glonass_code(), 511));
  CHECK_EQ(g.size, 2048u);
}
