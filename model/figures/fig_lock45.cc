// Figure: lock within 10 s and C/N0 within 1 dB at 45 dB-Hz, also from a cold TCXO start
#include <cmath>

#include "figure_common.h"

using namespace figure;

namespace {

struct ChannelResult {
  double lock_time = -1;
  double cn0_sum = 0;
  int cn0_count = 0;
  bool held = false;
};

struct RunResult {
  std::vector<ChannelSetup> setups;
  std::vector<ChannelResult> channels;
  double elapsed = 0;
  double duration = 0;
};

RunResult run(const Scenario& s) {
  Stopwatch watch;
  Receiver rx(s, 8);
  RunResult result;
  result.setups = channels_for(s, false);
  result.channels.resize(result.setups.size());
  result.duration = s.duration;
  for (size_t c = 0; c < result.setups.size(); c++)
    write_channel(rx.engine, int(c), result.setups[c]);

  // C/N0 is averaged over the last 2 s of reports in track
  rx.events.channel = [&](const Dump&, const ChannelStatus& st, const ChannelRecord& r) {
    if (size_t(st.channel) >= result.channels.size())
      return;
    ChannelResult& c = result.channels[size_t(st.channel)];
    double t = double(st.tag) / SAMPLE_RATE;
    bool locked = st.state == STATE_TRACK && st.carrier_lock && st.code_lock;
    if (locked && c.lock_time < 0)
      c.lock_time = t;
    if (st.state == STATE_TRACK && t >= s.duration - 2.0) {
      c.cn0_sum += r.cn0 / 16.0;
      c.cn0_count++;
    }
  };
  rx.run(uint64_t(s.duration * SAMPLE_RATE));
  for (size_t c = 0; c < result.channels.size(); c++) {
    const ChannelLoop& loop = rx.engine.channel(int(c));
    result.channels[c].held = loop.state == STATE_TRACK && loop.carrier_lock && loop.code_lock;
  }
  result.elapsed = watch.seconds();
  return result;
}

// one table row per signal, returns the misses
int report(RunRecord& record, const Scenario& s, const RunResult& r) {
  int misses = 0;
  record.line("| Channel | Band | Signal | Locked at (s) | Held at the end | C/N0 reported (dB-Hz) | "
              "True C/N0 | Error (dB) | Met |");
  record.line("|---|---|---|---|---|---|---|---|---|");
  for (size_t c = 0; c < r.setups.size(); c++) {
    const ChannelSetup& setup = r.setups[c];
    const ChannelResult& ch = r.channels[c];
    double reported = ch.cn0_count ? ch.cn0_sum / ch.cn0_count : 0.0;
    double truth = true_cn0(s, setup);
    double error = reported - truth;
    bool met = ch.lock_time >= 0 && ch.lock_time <= 10.0 && ch.held && ch.cn0_count > 0 &&
               std::fabs(error) <= 1.0;
    misses += !met;
    record.line("| " + std::to_string(c) + " | " + band_name(setup.band) + " | " +
                signal_name(s, setup) + " | " +
                (ch.lock_time >= 0 ? format("%.2f", ch.lock_time) : std::string("never")) + " | " +
                (ch.held ? "yes" : "no") + " | " +
                (ch.cn0_count ? format("%.2f", reported) : std::string("none")) + " | " +
                format("%.1f", truth) + " | " +
                (ch.cn0_count ? format("%+.2f", error) : std::string("-")) + " | " +
                (met ? "yes" : "**no**") + " |");
  }
  record.blank();
  return misses;
}

}  // namespace

int main(int argc, char** argv) {
  const char* out = argc > 1 ? argv[1] : "runs/figure-lock-45.md";
  RunRecord record(out, "Figure: lock and C/N0 at 45 dB-Hz");
  record.paragraph(
      "The requirement is that at 45 dB-Hz every satellite in all four bands is locked within "
      "10 s and its C/N0 is reported within 1 dB, under vehicle acceleration, also from a cold "
      "start on the TCXO at its tolerance limit. Written by `make figures` "
      "(`build/model/figures/fig_lock45`) from the closed-loop model: capture loop, lanes, "
      "searchers, loop engine, sequencer and quality monitor, with the default registers and one "
      "channel per signal of the scenario. Locked means a status in track with carrier and code "
      "lock, and the C/N0 is the mean of the channel records in track over the last 2 s.");

  int misses = 0;
  const char* names[2] = {"scen_four_band_45.txt", "scen_tcxo_cold.txt"};
  const char* what[2] = {
      "Four bands, 14 satellites and 25 signals with line-of-sight accelerations of up to 4 m/s^2 "
      "and jerk, clock on the external reference with a valid delta.",
      "Cold start on a TCXO 2.5 ppm fast with no valid delta, so every search spans the further "
      "bin pairs of the TCXO tolerance."};
  for (int k = 0; k < 2; k++) {
    Scenario s = load_scenario(scenario_path(names[k]));
    RunResult r = run(s);
    record.line(std::string("## ") + names[k]);
    record.blank();
    record.paragraph(std::string(what[k]) + " Run time " + format("%.0f", r.elapsed) +
                     " s for " + format("%.0f", s.duration) + " s of signal.");
    int m = report(record, s, r);
    misses += m;
    record.paragraph(m ? std::to_string(m) + " of " + std::to_string(r.setups.size()) +
                             " signals miss the target."
                       : "Every signal meets the target.");
  }
  record.paragraph(misses ? "Result: missed." : "Result: met.");
  return misses ? 1 : 0;
}
