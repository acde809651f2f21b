// Figure: blocked-antenna and interference verdicts, and none on a nominal run
#include <cmath>

#include "figure_common.h"

using namespace figure;

namespace {

struct BandTrace {
  double first_set[2] = {-1, -1};       // blocked, interference, after the fault
  int records_with[2] = {0, 0};
  double cn0_ref = 0, gain_before = 0, gain_after = 0;
};

void setup_channels(Receiver& rx, const Scenario& s) {
  auto setups = channels_for(s, false);
  for (size_t c = 0; c < setups.size(); c++)
    write_channel(rx.engine, int(c), setups[c]);
}

}  // namespace

int main(int argc, char** argv) {
  const char* out = argc > 1 ? argv[1] : "runs/figure-verdicts.md";
  RunRecord record(out, "Figure: blocked-antenna and interference verdicts");
  int misses = 0;

  // faults at 8 s
  Stopwatch watch;
  Scenario s = load_scenario(scenario_path("scen_verdicts.txt"));
  Receiver rx(s, 8);
  setup_channels(rx, s);
  const double fault = 8.0;
  BandTrace trace[NUM_BANDS];
  int early_verdicts = 0;
  rx.events.band = [&](const BandStat& st, const BandRecord& r) {
    double t = double(st.tag) / SAMPLE_RATE;
    BandTrace& b = trace[st.band];
    for (int v = 0; v < 2; v++) {
      if (!(r.verdicts >> v & 1))
        continue;
      if (t < fault)
        early_verdicts++;
      else {
        b.records_with[v]++;
        if (b.first_set[v] < 0)
          b.first_set[v] = t - fault;
      }
    }
    if (t < fault && t >= fault - 0.01) {
      b.cn0_ref = rx.quality.reference_cn0(st.band) / 256.0 / 16.0;
      b.gain_before = st.gain;
    }
    if (t >= fault + 0.9 && t < fault + 0.91)
      b.gain_after = st.gain;
  };
  rx.run(uint64_t(s.duration * SAMPLE_RATE));

  record.paragraph(
      "The quality section sets the figures: all satellites of a band 10 dB weaker with the noise "
      "unchanged give a blocked-antenna verdict within 500 ms, a noise floor up by 3 dB or more "
      "gives an interference verdict within 100 ms, and nominal signals at 45 dB-Hz give neither "
      "in 60 s of model time per band. Written by `make figures` "
      "(`build/model/figures/fig_verdicts`) from the closed-loop model with the default "
      "registers. The times are from the fault to the tag of the first band record with the "
      "verdict, so the 1 ms interval of the statistic is included.");
  record.line("## Faults");
  record.blank();
  record.paragraph(
      "`tests/cases/scen_verdicts.txt` locks 45 dB-Hz signals in all four bands and at 8 s "
      "lowers every GPS L1 satellite by 10 dB, raises the GLONASS L1 noise floor by 3 dB "
      "(a wideband jammer of 0 dB JNR over the band) and the GLONASS L2 floor by 4 dB "
      "(1.76 dB JNR). GPS L2 is left alone. Run time " + format("%.0f", watch.seconds()) + " s.");
  record.line("| Band | Fault at 8 s | Reference C/N0 before (dB-Hz) | Gain word before, 0.9 s after | "
              "Blocked after (ms) | Interference after (ms) | Target | Met |");
  record.line("|---|---|---|---|---|---|---|---|");
  const char* fault_text[NUM_BANDS] = {"satellites -10 dB", "noise +3 dB", "none", "noise +4 dB"};
  for (int b = 0; b < NUM_BANDS; b++) {
    const BandTrace& t = trace[b];
    bool met;
    std::string target;
    if (b == BAND_GPS_L1) {
      met = t.first_set[0] >= 0 && t.first_set[0] <= 0.5;
      target = "blocked within 500 ms";
    } else if (b == BAND_GPS_L2) {
      met = t.first_set[0] < 0 && t.first_set[1] < 0;
      target = "no verdict";
    } else {
      met = t.first_set[1] >= 0 && t.first_set[1] <= 0.1;
      target = "interference within 100 ms";
    }
    misses += !met;
    auto ms = [](double v) { return v >= 0 ? format("%.0f", v * 1e3) : std::string("never"); };
    record.line(std::string("| ") + band_name(b) + " | " + fault_text[b] + " | " +
                format("%.1f", t.cn0_ref) + " | " + format("%.0f", t.gain_before) + ", " +
                format("%.0f", t.gain_after) + " | " + ms(t.first_set[0]) + " | " +
                ms(t.first_set[1]) + " | " + target + " | " + (met ? "yes" : "**no**") + " |");
  }
  record.blank();
  record.paragraph("Verdict bits set before the faults: " + std::to_string(early_verdicts) + ".");
  misses += early_verdicts != 0;

  // nominal 60 s
  Stopwatch watch2;
  Scenario n = load_scenario(scenario_path("scen_nominal_60.txt"));
  Receiver nominal(n, 8);
  setup_channels(nominal, n);
  int verdicts[NUM_BANDS][2] = {};
  int band_records = 0;
  nominal.events.band = [&](const BandStat& st, const BandRecord& r) {
    band_records++;
    for (int v = 0; v < 2; v++)
      verdicts[st.band][v] += r.verdicts >> v & 1;
  };
  nominal.run(uint64_t(n.duration * SAMPLE_RATE));
  record.line("## Nominal");
  record.blank();
  record.paragraph("`tests/cases/scen_nominal_60.txt` runs 60 s of two satellites per system at 45 "
                   "dB-Hz on both carriers, " + std::to_string(band_records) +
                   " band records in all. Run time " + format("%.0f", watch2.seconds()) + " s.");
  record.line("| Band | Records with blocked | Records with interference | Reference C/N0 at the end (dB-Hz) | Met |");
  record.line("|---|---|---|---|---|");
  for (int b = 0; b < NUM_BANDS; b++) {
    bool met = verdicts[b][0] == 0 && verdicts[b][1] == 0;
    misses += !met;
    record.line(std::string("| ") + band_name(b) + " | " + std::to_string(verdicts[b][0]) + " | " +
                std::to_string(verdicts[b][1]) + " | " +
                format("%.1f", nominal.quality.reference_cn0(b) / 256.0 / 16.0) + " | " +
                (met ? "yes" : "**no**") + " |");
  }
  record.blank();
  record.paragraph(misses ? "Result: missed (" + std::to_string(misses) + " rows)." : "Result: met.");
  return misses ? 1 : 0;
}
