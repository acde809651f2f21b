// Figure: lock flags of noise-only channels on fewer than 0.1% of their decisions
#include <cmath>

#include "codes.h"
#include "figure_common.h"

using namespace figure;

namespace {

// P(X <= k) for X binomial(n, p)
double binomial_cdf(int k, int n, double p) {
  double total = 0;
  for (int i = 0; i <= k; i++) {
    double log_term = std::lgamma(n + 1.0) - std::lgamma(i + 1.0) - std::lgamma(n - i + 1.0) +
                      i * std::log(p) + (n - i) * std::log1p(-p);
    total += std::exp(log_term);
  }
  return total;
}

// one-sided upper confidence bound (Clopper-Pearson)
double upper_bound(int k, int n, double confidence) {
  double lo = 0, hi = 1;
  for (int it = 0; it < 200; it++) {
    double mid = 0.5 * (lo + hi);
    if (binomial_cdf(k, n, mid) > 1 - confidence)
      lo = mid;
    else
      hi = mid;
  }
  return hi;
}

}  // namespace

int main(int argc, char** argv) {
  const char* out = argc > 1 ? argv[1] : "runs/figure-noise-only.md";
  RunRecord record(out, "Figure: lock flags on noise-only channels");
  Stopwatch watch;

  Scenario s = load_scenario(scenario_path("scen_noise_only.txt"));
  s.duration = 6.0;
  Receiver rx(s, 8);

  // 48 channels on bands without signal, half with 20-epoch bits and half with
  // the 10-epoch GLONASS meander, all held and synchronized from the start
  for (int c = 0; c < NUM_CHANNELS; c++) {
    ChannelSetup setup;
    setup.band = c % 4;
    setup.prn = c % 32 + 1;
    setup.glonass_k = (c % 14) - 7;
    setup.cm_init = 0742417664;
    setup.hold = true;
    setup.sync_at_start = true;
    write_channel(rx.engine, c, setup);
  }
  rx.run(20000);
  for (int c = 0; c < NUM_CHANNELS; c++) {
    const uint32_t* tw = rx.engine.table[c];
    rx.force_start(c, rx.now() + 1000 + 300 * uint64_t(c), tw[TW_CARRIER_IF], tw[TW_CODE_RATE], 0);
  }

  int decisions = 0, flagged = 0, carrier_flags = 0, code_flags = 0;
  int by_period[2] = {0, 0}, flagged_by_period[2] = {0, 0};
  rx.events.channel = [&](const Dump&, const ChannelStatus& st, const ChannelRecord&) {
    if (!st.bit_sync || st.since_decision != 0)
      return;
    if (rx.engine.channel(st.channel).decisions < 16)
      return;
    int kind = (st.band == BAND_GLO_L1 || st.band == BAND_GLO_L2) ? 1 : 0;
    decisions++;
    by_period[kind]++;
    bool flag = st.carrier_lock || st.code_lock;
    flagged += flag;
    flagged_by_period[kind] += flag;
    carrier_flags += st.carrier_lock;
    code_flags += st.code_lock;
  };
  rx.run(uint64_t(s.duration * SAMPLE_RATE));

  double bound = upper_bound(flagged, decisions, 0.95);
  bool met = decisions >= 10000 && flagged <= 4;
  record.paragraph(
      "The requirement is that noise-only channels raise a lock flag on fewer than 0.1% of their "
      "20 ms decisions. Written by `make figures` (`build/model/figures/fig_noise_only`). The "
      "closed-loop model runs `tests/cases/scen_noise_only.txt` (thermal noise alone in all four "
      "bands) for 6 s. All 48 channels are started 0.5 ms in, with their codes on bands without a "
      "signal, sync-at-start and hold set so that they keep running: 24 with 20-epoch bits "
      "(GPS L1 C/A and GPS L2 CM) and 24 with the 10-epoch GLONASS meander. Every decision after "
      "the first 16 of a channel counts, and a decision is flagged when carrier lock or code "
      "lock is set after it. The loop engine section sets the test: at least 10,000 decisions, "
      "at most 4 flagged. Run time " + format("%.0f", watch.seconds()) + " s.");
  record.line("| Channels | Decisions | Flagged |");
  record.line("|---|---|---|");
  record.line("| 20-epoch bits | " + std::to_string(by_period[0]) + " | " +
              std::to_string(flagged_by_period[0]) + " |");
  record.line("| 10-epoch meander | " + std::to_string(by_period[1]) + " | " +
              std::to_string(flagged_by_period[1]) + " |");
  record.line("| all | " + std::to_string(decisions) + " | " + std::to_string(flagged) + " (carrier " +
              std::to_string(carrier_flags) + ", code " + std::to_string(code_flags) + ") |");
  record.blank();
  record.paragraph("With " + std::to_string(flagged) + " flagged in " + std::to_string(decisions) +
                   " decisions the one-sided 95% upper bound (Clopper-Pearson) on the flag rate "
                   "is " + format("%.4f", 100 * bound) + "%. Consecutive decisions of one channel are "
                   "correlated through the detector filter, so the bound is somewhat optimistic.");
  record.paragraph(met ? "Result: met." : "Result: missed.");
  return met ? 0 : 1;
}
