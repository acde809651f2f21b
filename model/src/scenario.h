// Scenario description and the IF synthesizer
#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "formats.h"

namespace adm {

struct BandPlan {
  double carrier_hz;     // k = 0 for GLONASS
  double channel_hz;     // GLONASS channel spacing
  double lo_hz;          // low-side LO of the front end
  double code_rate;      // chips per second (GPS L2: CM and CL slots)
};
const BandPlan& band_plan(int band);
double carrier_hz(int band, int glonass_k);
// carrier word of an IF, cycles x 2^32 per sample
uint32_t carrier_word(double if_hz);

enum class DataMode { random, none, ones };

struct Satellite {
  bool glonass = false;
  int prn = 0;                // GPS PRN or GLONASS slot
  int k = 0;                  // GLONASS frequency channel
  bool on_l1 = true, on_l2 = false;
  double cn0_l1 = 45.0, cn0_l2 = 45.0;
  double range = 21.0e6;      // line-of-sight range at t = 0, metres
  double velocity = 0.0;      // range rate, m/s, positive receding
  double accel = 0.0;         // m/s^2
  double jerk = 0.0;          // m/s^3
  double phase_l1 = -1.0, phase_l2 = -1.0;  // carrier phase at t = 0, cycles; < 0 draws one
  DataMode data = DataMode::random;
  uint32_t cm_init = 0, cl_init = 0;
  bool l2_states_given = false;
  int line = 0;
};

struct Jammer {
  bool wideband = false;
  int band = 0;
  double offset_hz = 0.0;     // from the band carrier (k = 0 for GLONASS)
  double width_hz = 0.0;
  double jnr_db = 0.0;        // power against the thermal noise of the band
  double start = 0.0, stop = 1e30;
};

struct Blockage {
  double time = 0.0;
  double loss_db = 0.0;
  unsigned bands = 0xf;
};

struct ClockSwitch {
  double time = 0.0;
  bool to_tcxo = true;
  double time_step_ns = 0.0;
  double phase_step_deg = 0.0;
  double delta_ppm = 0.0;     // as the reference monitor reports it
  bool delta_given = false;
};

struct Scenario {
  std::string name;
  double duration = 0.01;
  uint64_t seed = 1;
  double tow = 10.0;          // system time at t = 0, seconds
  double noise_sigma[NUM_BANDS] = {256, 256, 256, 256};
  double ref_ppm = 0.0, tcxo_ppm = 0.0;
  bool start_on_tcxo = false;
  std::vector<Satellite> satellites;
  std::vector<Jammer> jammers;
  std::vector<Blockage> blockages;
  std::vector<ClockSwitch> switches;
};

// throws std::runtime_error naming the line on bad input
Scenario parse_scenario(const std::string& text, const std::string& name = "scenario");
Scenario load_scenario(const std::string& path);

// the sample clock: true time of sample n, stamps of the switches
struct ClockSegment {
  uint64_t first_sample;
  double first_time;         // true time, seconds
  double offset;              // fractional frequency error of the sample clock
  double phase_cycles;        // accumulated carrier phase step
};

struct SwitchStamp {
  uint64_t tag;
  bool to_tcxo;
  int32_t delta;              // 2^-40
};

class Synthesizer {
 public:
  explicit Synthesizer(const Scenario& scenario, int threads = 0);
  ~Synthesizer();

  uint64_t total_samples() const { return total_; }
  uint64_t position() const { return position_; }
  // next count samples of IF at the VGA inputs, out[4 n + band]
  void read(int count, int16_t* out);
  const std::vector<SwitchStamp>& stamps() const { return stamps_; }
  double sample_time(uint64_t n) const;

  // Truth of a satellite signal at sample n, for starting channels and for
  // judging results: index counts the scenario's satellites from 0. Returns
  // false when the satellite is not in that band.
  struct Truth {
    double code_chips;     // chips (GPS L2: slots) since the system time origin
    double chips_per_sample;
    double if_cycles_per_sample;
    double carrier_cycles; // IF carrier phase, cycles
  };
  bool truth(int satellite, int band, uint64_t n, Truth* out) const;

  struct Emitter;
  struct BandState;

 private:
  Scenario scenario_;
  uint64_t total_ = 0, position_ = 0;
  std::vector<ClockSegment> segments_;
  std::vector<SwitchStamp> stamps_;
  std::vector<std::unique_ptr<BandState>> bands_;
  std::vector<uint64_t> edges_;
  std::unique_ptr<class Workers> workers_;
};

}  // namespace adm
