// IF synthesis: power, Doppler, clock offset, L2 interleave through a lane
#include <cmath>
#include <complex>
#include <string>

#include "check.h"
#include "codes.h"
#include "lanes.h"
#include "scenario.h"

using namespace adm;

namespace {

const double pi = 3.14159265358979323846;
const double chip_metres = 299792458.0 / 1.023e6;

std::vector<int16_t> synthesize(const std::string& text, int count, int band_of_interest,
                                Synthesizer** keep = nullptr) {
  Scenario s = parse_scenario(text, "test");
  Synthesizer synth(s, 4);
  std::vector<int16_t> all(size_t(count) * NUM_BANDS);
  synth.read(count, all.data());
  std::vector<int16_t> band(count);
  for (int i = 0; i < count; i++)
    band[i] = all[size_t(i) * NUM_BANDS + band_of_interest];
  (void)keep;
  return band;
}

// coherent 1 ms sums against an ideal C/A replica starting at sample 0
std::vector<std::complex<double>> correlate(const std::vector<int16_t>& x, int prn, double if_hz,
                                            double chip_rate, double delay_chips) {
  auto chips = generator_chips(gps_ca_code(prn), 1023);
  std::vector<std::complex<double>> sums;
  const int per_ms = 40000;
  for (size_t start = 0; start + per_ms <= x.size(); start += per_ms) {
    std::complex<double> s = 0;
    for (int i = 0; i < per_ms; i++) {
      double n = double(start + i);
      double c = n * chip_rate / 40e6 - delay_chips;
      int chip = int(std::floor(c));
      int v = chips[((chip % 1023) + 1023) % 1023];
      double ph = 2 * pi * if_hz * n / 40e6;
      s += double(x[start + i]) * v * std::complex<double>(std::cos(ph), -std::sin(ph));
    }
    sums.push_back(s);
  }
  return sums;
}

double mean_power(const std::vector<std::complex<double>>& v) {
  double p = 0;
  for (auto& s : v)
    p += std::norm(s);
  return p / double(v.size());
}

}  // namespace

// C/N0 from the coherent sums against the noise of other codes
TEST(synth_cn0) {
  double cn0 = check::pick(45.0, 42.0);
  std::string text = "duration seconds=0.2\nseed value=3\nsat system=gps prn=1 cn0=" +
                     std::to_string(cn0) + " velocity=0 data=none range=" +
                     std::to_string(chip_metres) + "\n";
  auto x = synthesize(text, 8000000, BAND_GPS_L1);
  auto signal = correlate(x, 1, 9.42e6, 1.023e6, 1.0);
  double noise = 0;
  for (int prn = 2; prn <= 5; prn++)
    noise += mean_power(correlate(x, prn, 9.42e6, 1.023e6, 1.0)) / 4;
  double snr = (mean_power(signal) - noise) / noise;
  double measured = 10 * std::log10(snr / 1e-3);
  CHECK(std::fabs(measured - 45.0) < 0.5);
}

// a satellite closing at 300 m/s appears 1,576.5 Hz above the IF
TEST(synth_doppler) {
  double velocity = check::pick(-300.0, 300.0);
  std::string text = "duration seconds=0.03\nsat system=gps prn=4 cn0=60 data=none velocity=" +
                     std::to_string(velocity) + " range=" + std::to_string(chip_metres) + "\n";
  auto x = synthesize(text, 1200000, BAND_GPS_L1);
  double doppler = 300.0 / 299792458.0 * 1575.42e6;
  auto sums = correlate(x, 4, 9.42e6 + doppler, 1.023e6 * (1 + 300.0 / 299792458.0), 1.0);
  double turn = 0;
  for (size_t k = 1; k < sums.size(); k++)
    turn += std::arg(sums[k] * std::conj(sums[k - 1]));
  double residual_hz = turn / (2 * pi) / 1e-3 / double(sums.size() - 1);
  CHECK(std::fabs(residual_hz) < 5.0);
  CHECK(std::abs(sums[0]) > 1e6);
}

// a sample clock 2 ppm fast moves every signal by -2 ppm of its carrier
TEST(synth_clock_offset) {
  double ppm = check::pick(2.0, -2.0);
  std::string text = "duration seconds=0.03\nclock ref_ppm=" + std::to_string(ppm) +
                     "\nsat system=gps prn=9 cn0=60 data=none velocity=0 range=" +
                     std::to_string(chip_metres) + "\n";
  auto x = synthesize(text, 1200000, BAND_GPS_L1);
  double shift = -2e-6 * 1575.42e6;
  auto sums = correlate(x, 9, 9.42e6 + shift, 1.023e6 * (1 - 2e-6), 1.0);
  double turn = 0;
  for (size_t k = 1; k < sums.size(); k++)
    turn += std::arg(sums[k] * std::conj(sums[k - 1]));
  CHECK(std::fabs(turn / (2 * pi) / 1e-3 / double(sums.size() - 1)) < 5.0);
}

// CM chips stay on the signal's CM slots in odd and even 1023-chip epochs
TEST(l2cm_lane_every_epoch) {
  uint32_t cm = 0, cl = 0;
  gps_l2c_table_init(1, &cm, &cl);
  std::string text = "duration seconds=0.042\nseed value=5\nnoise sigma=16\n"
                     "sat system=gps prn=1 bands=l2 cn0=60 data=none velocity=0 phase_l2=0 range=" +
                     std::to_string(chip_metres) + "\n";
  auto x = synthesize(text, 1680000, BAND_GPS_L2);
  std::vector<uint16_t> words(x.size());
  for (size_t i = 0; i < x.size(); i++) {
    int c = int(std::lround(double(x[i]) / 8.0 - 0.5));
    c = c < -8 ? -8 : (c > 7 ? 7 : c);
    words[i] = uint16_t((c & 0xf) << 8);
  }

  LaneBank bank(1);
  CodeDesc d = gps_l2cm_code(check::pick(cm, cm ^ 0x40));
  const uint32_t regs[7] = {d.lfsr1_init, d.lfsr1_mask, d.lfsr2_init, d.lfsr2_mask,
                            d.lfsr1_len,  d.lfsr2_len,  d.code_mode_word()};
  for (int k = 0; k < 7; k++)
    bank.command({0, 4, 0, LC_LFSR1_INIT + k, regs[k]});
  bank.command({0, 4, 0, LC_CARRIER_FREQ, carrier_word(9.6e6)});
  bank.command({0, 4, 0, LC_CODE_FREQ, uint32_t(std::llround(2.046e6 / 40e6 * 4294967296.0))});
  bank.command({0, 4, 0, LC_NOISE_BAND, 0x60u | 2u << 8});
  bank.command({0, 4, 0, LC_START, 10});
  std::vector<Dump> dumps;
  bank.run(words.data(), 0, int(words.size()), dumps);
  CHECK(dumps.size() >= 40);
  double total = 0;
  for (auto& dump : dumps)
    total += std::hypot(double(dump.i(2)), double(dump.q(2)));
  double mean = total / double(dumps.size());
  for (auto& dump : dumps)
    CHECK(std::hypot(double(dump.i(2)), double(dump.q(2))) > 0.8 * mean);
  CHECK(mean > 20.0 * std::hypot(double(dumps[3].i(5)), double(dumps[3].q(5))));
}

// a switch to a TCXO 2.5 ppm low: stamp, delta, carrier step and new rate
TEST(synth_switch_stamp) {
  double step = check::pick(90.0, 45.0);
  std::string text = "duration seconds=0.002\nclock ref_ppm=0 tcxo_ppm=-2.5\n"
                     "switch time=0.0005 to=tcxo phase_step_deg=" + std::to_string(step) +
                     "\nsat system=gps prn=2 cn0=45 velocity=0 range=21000000\n";
  Synthesizer synth(parse_scenario(text, "test"), 1);
  CHECK_EQ(synth.stamps().size(), size_t(1));
  CHECK_EQ(synth.stamps()[0].tag, uint64_t(20000));
  CHECK_EQ(synth.stamps()[0].delta, 2748779);
  CHECK(synth.stamps()[0].to_tcxo);

  // carrier phase across the stamp: the old rate predicts sample 20000 to
  // within a microcycle, and the step adds a quarter cycle
  Synthesizer::Truth a, b;
  synth.truth(0, BAND_GPS_L1, 19999, &a);
  synth.truth(0, BAND_GPS_L1, 20000, &b);
  double jump = std::remainder(b.carrier_cycles - a.carrier_cycles - a.if_cycles_per_sample, 1.0);
  CHECK(std::fabs(jump - 0.25) < 1e-4);

  // after it, every L1 signal sits 3.94 kHz higher
  Synthesizer::Truth c;
  synth.truth(0, BAND_GPS_L1, 30000, &c);
  double shift_hz = (c.if_cycles_per_sample - a.if_cycles_per_sample) * 40e6;
  CHECK(std::fabs(shift_hz - 3938.55) < 1.0);
}
