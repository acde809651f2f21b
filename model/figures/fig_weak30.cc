// Figure: acquisition and hold at 30 dB-Hz, with the acquisition time
#include <cmath>

#include "figure_common.h"

using namespace figure;

namespace {

struct WeakResult {
  double first_start = -1;   // first dump after a start
  double first_track = -1;
  double last_lost = -1;
  int starts = 0;
  double cn0_sum = 0;
  int cn0_count = 0;
};

}  // namespace

int main(int argc, char** argv) {
  const char* out = argc > 1 ? argv[1] : "runs/figure-weak-30.md";
  RunRecord record(out, "Figure: acquisition and hold at 30 dB-Hz");
  Stopwatch watch;

  Scenario s = load_scenario(scenario_path("scen_weak_30.txt"));
  Receiver rx(s, 8);
  auto setups = channels_for(s, true);
  for (size_t c = 0; c < setups.size(); c++)
    write_channel(rx.engine, int(c), setups[c]);
  std::vector<WeakResult> results(setups.size());
  std::vector<int> last_state(setups.size(), 0);
  rx.events.channel = [&](const Dump& d, const ChannelStatus& st, const ChannelRecord& r) {
    size_t c = size_t(st.channel);
    if (c >= results.size())
      return;
    WeakResult& w = results[c];
    double t = double(d.tag) / SAMPLE_RATE;
    if (st.first) {
      w.starts++;
      if (w.first_start < 0)
        w.first_start = t;
    }
    if (st.state == STATE_TRACK && w.first_track < 0)
      w.first_track = t;
    if (st.state == STATE_LOST)
      w.last_lost = t;
    if (st.state == STATE_TRACK && t >= s.duration - 5.0) {
      w.cn0_sum += r.cn0 / 16.0;
      w.cn0_count++;
    }
    last_state[c] = st.state;
  };
  rx.run(uint64_t(s.duration * SAMPLE_RATE));

  record.paragraph(
      "The requirement is that satellites at 30 dB-Hz are acquired and held, and the figure gives "
      "the acquisition time. Written by `make figures` (`build/model/figures/fig_weak30`). The "
      "closed-loop model runs `tests/cases/scen_weak_30.txt`, four GPS L1 and two GLONASS L1 "
      "satellites at 30 dB-Hz for 40 s, on the external reference with a valid delta. Each has one "
      "channel with weak-signal searches of 200 dwells and the threshold of the searcher section "
      "(94,700), and the default loop registers. Acquired means the first dump after a start "
      "from a detection, and held means in track from its first track status to the end without "
      "a loss. Run time " + format("%.0f", watch.seconds()) + " s.");
  record.line("| Channel | Band | Signal | Starts | Acquired at (s) | In track from (s) | Last lost at (s) | "
              "C/N0 over the last 5 s (dB-Hz) | Met |");
  record.line("|---|---|---|---|---|---|---|---|---|");
  int misses = 0;
  double sum_acquire = 0, worst_acquire = 0;
  int acquired = 0;
  for (size_t c = 0; c < setups.size(); c++) {
    const WeakResult& w = results[c];
    const ChannelLoop& loop = rx.engine.channel(int(c));
    bool held = w.first_track >= 0 && loop.state == STATE_TRACK && w.last_lost < w.first_track;
    bool met = w.first_start >= 0 && held;
    misses += !met;
    if (w.first_start >= 0) {
      acquired++;
      sum_acquire += w.first_start;
      worst_acquire = std::max(worst_acquire, w.first_start);
    }
    auto t = [](double v) { return v >= 0 ? format("%.2f", v) : std::string("never"); };
    record.line("| " + std::to_string(c) + " | " + band_name(setups[c].band) + " | " +
                signal_name(s, setups[c]) + " | " + std::to_string(w.starts) + " | " +
                t(w.first_start) + " | " + t(w.first_track) + " | " + t(w.last_lost) + " | " +
                (w.cn0_count ? format("%.2f", w.cn0_sum / w.cn0_count) : std::string("none")) +
                " | " + (met ? "yes" : "**no**") + " |");
  }
  record.blank();
  if (acquired)
    record.paragraph("Acquisition time over the acquired satellites: mean " +
                     format("%.2f", sum_acquire / acquired) + " s, longest " +
                     format("%.2f", worst_acquire) + " s. The searcher section gives 12.9 s (GPS "
                     "L1) and 4.5 s (GLONASS L1) as the worst case with delta, and about half on "
                     "average.");
  record.paragraph(misses ? "Result: missed (" + std::to_string(misses) + " of " +
                                std::to_string(setups.size()) + " satellites)."
                          : "Result: met.");
  return misses ? 1 : 0;
}
