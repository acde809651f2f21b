// IF synthesis of the four bands at the VGA inputs
#include <algorithm>
#include <cmath>
#include <stdexcept>

#include "codes.h"
#include "random.h"
#include "scenario.h"
#include "workers.h"

namespace adm {

namespace {

constexpr double SPEED_OF_LIGHT = 299792458.0;
constexpr int BLOCK = 4000;
constexpr int COS_BITS = 12;

struct CosTable {
  float value[1 << COS_BITS];
  CosTable() {
    for (int i = 0; i < (1 << COS_BITS); i++)
      value[i] = float(std::cos(2.0 * 3.14159265358979323846 * (i + 0.5) / (1 << COS_BITS)));
  }
};

const CosTable& cos_table() {
  static const CosTable table;
  return table;
}

uint64_t fraction_to_fixed(long double cycles) {
  long double f = cycles - std::floor(cycles);
  return uint64_t(f * 18446744073709551616.0L);
}

}  // namespace

// One satellite signal in one band
struct Synthesizer::Emitter {
  std::vector<int8_t> chips;  // one code period of chips or L2 slots
  uint64_t symbol_chips = 0;  // chips per data symbol
  bool glonass = false;
  bool pilot_odd = false;     // L2: CL on odd slots carries no data
  DataMode data = DataMode::random;
  uint64_t data_key = 0;
  double carrier = 0, rate = 0, lo = 0;
  double amplitude = 0;       // at the VGA input, before blockage
  double phase0 = 0;
  double range = 0, velocity = 0, accel = 0, jerk = 0;
  int satellite = 0;

  // running state inside a block
  uint64_t code_fixed = 0, code_step = 0, chip = 0;
  uint64_t index = 0, to_symbol = 0, symbol = 0;
  uint64_t carrier_fixed = 0, carrier_step = 0;
  float sign = 1.0f;

  int data_sign(uint64_t s) const {
    if (data == DataMode::none)
      return 1;
    if (data == DataMode::ones)
      return -1;
    if (glonass) {
      int bit = int(mix64(data_key ^ (s >> 1)) & 1);
      return (bit ^ int(s & 1)) ? -1 : 1;
    }
    return (mix64(data_key ^ s) & 1) ? -1 : 1;
  }

  long double transmit_time(double t, double tow) const {
    double r = range + t * (velocity + t * (accel / 2 + t * jerk / 6));
    return (long double)tow + t - r / SPEED_OF_LIGHT;
  }

  void sync_code() {
    chip = code_fixed >> 32;
    index = chip % chips.size();
    symbol = chip / symbol_chips;
    to_symbol = symbol_chips - chip % symbol_chips;
  }

  float value() const {
    float v = chips[index];
    if (pilot_odd && (index & 1))
      return v;
    return v * sign;
  }
};

struct Synthesizer::BandState {
  int band = 0;
  double sigma = 0;
  std::vector<Emitter> emitters;
  std::vector<Jammer> jammers;
  Random noise, jam_noise;
  std::vector<float> buffer;

  // wideband jammers: boxcar of complex noise
  struct Boxcar {
    std::vector<float> re, im;
    double sum_re = 0, sum_im = 0;
    size_t pos = 0;
    uint64_t phase = 0;
  };
  std::vector<Boxcar> boxcars;
};

static std::vector<int8_t> l2c_slots(uint32_t cm_init, uint32_t cl_init) {
  const uint32_t mask = gps_l2c_mask();
  const size_t slots = 2 * 767250;
  std::vector<int8_t> out(slots);
  uint32_t cm = cm_init, cl = cl_init;
  uint32_t cm_count = 0;
  for (size_t s = 0; s < slots; s += 2) {
    out[s] = (cm & 1) ? -1 : 1;
    out[s + 1] = (cl & 1) ? -1 : 1;
    if (++cm_count == 10230) {
      cm = cm_init;
      cm_count = 0;
    } else {
      cm = galois_step(cm, mask);
    }
    cl = galois_step(cl, mask);
  }
  return out;
}

Synthesizer::Synthesizer(const Scenario& scenario, int threads)
    : scenario_(scenario),
      workers_(new Workers(std::min(threads > 0 ? threads : default_threads(), NUM_BANDS))) {
  total_ = uint64_t(std::llround(scenario_.duration * SAMPLE_RATE));

  // clock segments and switch stamps
  const double ppm = 1e-6;
  ClockSegment seg{0, 0.0, (scenario_.start_on_tcxo ? scenario_.tcxo_ppm : scenario_.ref_ppm) * ppm, 0.0};
  segments_.push_back(seg);
  for (const ClockSwitch& sw : scenario_.switches) {
    ClockSegment& last = segments_.back();
    double rate = SAMPLE_RATE * (1.0 + last.offset);
    uint64_t n = last.first_sample + uint64_t(std::max(0.0, std::ceil((sw.time - last.first_time) * rate)));
    ClockSegment next;
    next.first_sample = n;
    next.first_time = last.first_time + double(n - last.first_sample) / rate + sw.time_step_ns * 1e-9;
    next.offset = (sw.to_tcxo ? scenario_.tcxo_ppm : scenario_.ref_ppm) * ppm;
    next.phase_cycles = last.phase_cycles + sw.phase_step_deg / 360.0;
    segments_.push_back(next);
    double delta_ppm = sw.delta_given ? sw.delta_ppm : scenario_.ref_ppm - scenario_.tcxo_ppm;
    stamps_.push_back({n, sw.to_tcxo, int32_t(std::llround(delta_ppm * ppm * 1099511627776.0))});
  }

  // emitters per band
  Random phases(scenario_.seed ^ 0x5eed0001u);
  for (int b = 0; b < NUM_BANDS; b++) {
    auto state = std::make_unique<BandState>();
    state->band = b;
    state->sigma = scenario_.noise_sigma[b];
    state->noise.seed(scenario_.seed * 4 + b);
    state->jam_noise.seed(scenario_.seed * 4 + b + 0x10000);
    bands_.push_back(std::move(state));
  }
  int id = 0;
  for (const Satellite& sat : scenario_.satellites) {
    id++;
    double draw_l1 = phases.uniform(), draw_l2 = phases.uniform();
    for (int l2 = 0; l2 < 2; l2++) {
      if (l2 ? !sat.on_l2 : !sat.on_l1)
        continue;
      int band = (sat.glonass ? BAND_GLO_L1 : BAND_GPS_L1) + 2 * l2;
      Emitter e;
      e.satellite = id - 1;
      e.glonass = sat.glonass;
      e.carrier = carrier_hz(band, sat.glonass ? sat.k : 0);
      e.lo = band_plan(band).lo_hz;
      e.rate = band_plan(band).code_rate;
      double cn0 = std::pow(10.0, (l2 ? sat.cn0_l2 : sat.cn0_l1) / 10.0);
      e.amplitude = 2.0 * scenario_.noise_sigma[band] * std::sqrt(cn0 / SAMPLE_RATE);
      double given = l2 ? sat.phase_l2 : sat.phase_l1;
      e.phase0 = given >= 0 ? given : (l2 ? draw_l2 : draw_l1);
      e.range = sat.range;
      e.velocity = sat.velocity;
      e.accel = sat.accel;
      e.jerk = sat.jerk;
      e.data = sat.data;
      e.data_key = mix64(scenario_.seed * 1000003u + uint64_t(id) * 7919u + uint64_t(l2));
      if (sat.glonass) {
        e.chips = generator_chips(glonass_code(), 511);
        e.symbol_chips = 5110;
      } else if (!l2) {
        e.chips = generator_chips(gps_ca_code(sat.prn), 1023);
        e.symbol_chips = 20460;
      } else {
        e.chips = l2c_slots(sat.cm_init, sat.cl_init);
        e.symbol_chips = 20460;
        e.pilot_odd = true;
      }
      bands_[band]->emitters.push_back(std::move(e));
    }
  }
  for (const Jammer& j : scenario_.jammers) {
    bands_[j.band]->jammers.push_back(j);
    BandState::Boxcar box;
    if (j.wideband) {
      size_t length = size_t(std::max(1.0, std::round(SAMPLE_RATE / j.width_hz)));
      box.re.assign(length, 0.0f);
      box.im.assign(length, 0.0f);
    }
    bands_[j.band]->boxcars.push_back(std::move(box));
  }

  // block ends fall on every clock switch, blockage step and jammer edge
  std::vector<uint64_t>& edges = edges_;
  for (const auto& s : segments_)
    edges.push_back(s.first_sample);
  auto sample_at = [&](double t) {
    // first sample at or after true time t
    uint64_t lo = 0, hi = total_ + 1;
    while (lo < hi) {
      uint64_t mid = (lo + hi) / 2;
      if (sample_time(mid) >= t)
        hi = mid;
      else
        lo = mid + 1;
    }
    return lo;
  };
  for (const auto& b : scenario_.blockages)
    edges.push_back(sample_at(b.time));
  for (const auto& j : scenario_.jammers) {
    edges.push_back(sample_at(j.start));
    if (j.stop < 1e29)
      edges.push_back(sample_at(j.stop));
  }
  std::sort(edges.begin(), edges.end());
}

Synthesizer::~Synthesizer() = default;

double Synthesizer::sample_time(uint64_t n) const {
  size_t k = segments_.size() - 1;
  while (k > 0 && segments_[k].first_sample > n)
    k--;
  const ClockSegment& s = segments_[k];
  return s.first_time + double(n - s.first_sample) / (SAMPLE_RATE * (1.0 + s.offset));
}

static double phase_step_at(const std::vector<ClockSegment>& segments, uint64_t n) {
  size_t k = segments.size() - 1;
  while (k > 0 && segments[k].first_sample > n)
    k--;
  return segments[k].phase_cycles;
}

void Synthesizer::read(int count, int16_t* out) {
  if (count <= 0)
    return;
  uint64_t begin = position_;
  const double tow = scenario_.tow;

  const std::vector<uint64_t>& edges = edges_;
  workers_->parallel_for(NUM_BANDS, [&](int b) {
    BandState& st = *bands_[b];
    st.buffer.assign(count, 0.0f);
    const float* table = cos_table().value;

    uint64_t n0 = begin;
    while (n0 < begin + uint64_t(count)) {
      uint64_t n1 = std::min<uint64_t>(n0 + BLOCK, begin + uint64_t(count));
      auto next = std::upper_bound(edges.begin(), edges.end(), n0);
      if (next != edges.end() && *next < n1)
        n1 = *next;
      int length = int(n1 - n0);
      float* buf = st.buffer.data() + (n0 - begin);
      double t0 = sample_time(n0), t1 = sample_time(n1);
      double step = phase_step_at(segments_, n0);
      double mid = 0.5 * (t0 + t1);

      // blockage in effect over this block
      double loss = 0.0;
      for (const auto& bl : scenario_.blockages)
        if ((bl.bands >> b & 1) && bl.time <= mid)
          loss = bl.loss_db;
      double gain = std::pow(10.0, -loss / 20.0);

      // satellites
      for (Emitter& e : st.emitters) {
        long double tau0 = e.transmit_time(t0, tow), tau1 = e.transmit_time(t1, tow);
        long double chips0 = tau0 * e.rate, chips1 = tau1 * e.rate;
        e.code_fixed = uint64_t(std::llround(chips0 * 4294967296.0L));
        e.code_step = uint64_t(std::llround((chips1 - chips0) * 4294967296.0L / length));
        e.sync_code();
        e.sign = float(e.data_sign(e.symbol));
        long double lo0 = (long double)e.lo * (long double)n0 / SAMPLE_RATE;
        long double lo1 = (long double)e.lo * (long double)n1 / SAMPLE_RATE;
        long double c0 = (long double)e.carrier * tau0 - lo0 + e.phase0 + step;
        long double c1 = (long double)e.carrier * tau1 - lo1 + e.phase0 + step;
        e.carrier_fixed = fraction_to_fixed(c0);
        e.carrier_step = uint64_t(int64_t(std::llround((c1 - c0) / length * 18446744073709551616.0L)));

        float amp = float(e.amplitude * gain);
        float v = amp * e.value();
        for (int i = 0; i < length; i++) {
          buf[i] += v * table[e.carrier_fixed >> (64 - COS_BITS)];
          e.carrier_fixed += e.carrier_step;
          e.code_fixed += e.code_step;
          if ((e.code_fixed >> 32) != e.chip) {
            e.chip++;
            if (++e.index == e.chips.size())
              e.index = 0;
            if (--e.to_symbol == 0) {
              e.to_symbol = e.symbol_chips;
              e.symbol++;
              e.sign = float(e.data_sign(e.symbol));
            }
            v = amp * e.value();
          }
        }
      }

      // jammers
      for (size_t k = 0; k < st.jammers.size(); k++) {
        const Jammer& j = st.jammers[k];
        if (!(j.start <= mid && mid < j.stop))
          continue;
        const BandPlan& plan = band_plan(b);
        double power = st.sigma * st.sigma * std::pow(10.0, j.jnr_db / 10.0);
        if (!j.wideband) {
          double f = plan.carrier_hz + j.offset_hz;
          long double c0 = (long double)f * t0 - (long double)plan.lo_hz * n0 / SAMPLE_RATE;
          long double c1 = (long double)f * t1 - (long double)plan.lo_hz * n1 / SAMPLE_RATE;
          uint64_t ph = fraction_to_fixed(c0);
          uint64_t inc = uint64_t(int64_t(std::llround((c1 - c0) / length * 18446744073709551616.0L)));
          float amp = float(std::sqrt(2.0 * power));
          for (int i = 0; i < length; i++) {
            buf[i] += amp * table[ph >> (64 - COS_BITS)];
            ph += inc;
          }
        } else {
          auto& box = st.boxcars[k];
          size_t m = box.re.size();
          double f = (plan.carrier_hz - plan.lo_hz + j.offset_hz) / SAMPLE_RATE;
          uint64_t inc = uint64_t(int64_t(std::llround(f * 18446744073709551616.0L)));
          double scale = std::sqrt(power / double(m));
          for (int i = 0; i < length; i++) {
            float re = float(st.jam_noise.gauss()), im = float(st.jam_noise.gauss());
            box.sum_re += re - box.re[box.pos];
            box.sum_im += im - box.im[box.pos];
            box.re[box.pos] = re;
            box.im[box.pos] = im;
            if (++box.pos == m)
              box.pos = 0;
            float c = table[box.phase >> (64 - COS_BITS)];
            float s = table[(box.phase - (uint64_t(1) << 62)) >> (64 - COS_BITS)];
            buf[i] += float(scale * (box.sum_re * c - box.sum_im * s));
            box.phase += inc;
          }
        }
      }

      // thermal noise
      float sigma = float(st.sigma);
      for (int i = 0; i < length; i++)
        buf[i] += sigma * float(st.noise.gauss());

      n0 = n1;
    }

    for (int i = 0; i < count; i++) {
      float x = std::nearbyint(st.buffer[i]);
      x = std::min(32767.0f, std::max(-32767.0f, x));
      out[size_t(i) * NUM_BANDS + b] = int16_t(x);
    }
  });
  position_ += uint64_t(count);
}

}  // namespace adm

namespace adm {

bool Synthesizer::truth(int satellite, int band, uint64_t n, Truth* out) const {
  for (const Emitter& e : bands_[band & 3]->emitters) {
    if (e.satellite != satellite)
      continue;
    const double tow = scenario_.tow;
    double t0 = sample_time(n), t1 = sample_time(n + 1);
    long double tau0 = e.transmit_time(t0, tow), tau1 = e.transmit_time(t1, tow);
    out->code_chips = double(tau0 * e.rate);
    out->chips_per_sample = double((tau1 - tau0) * e.rate);
    long double c0 = (long double)e.carrier * tau0 - (long double)e.lo * n / SAMPLE_RATE +
                     e.phase0 + phase_step_at(segments_, n);
    long double c1 = (long double)e.carrier * tau1 - (long double)e.lo * (n + 1) / SAMPLE_RATE +
                     e.phase0 + phase_step_at(segments_, n);
    out->if_cycles_per_sample = double(c1 - c0);
    out->carrier_cycles = double(c0 - std::floor(c0));
    return true;
  }
  return false;
}

}  // namespace adm
