// Figure: re-lock after a reference switch, and the search centre on each clock
#include <algorithm>
#include <cmath>

#include "figure_common.h"

using namespace figure;

namespace {

const double pi = 3.14159265358979323846;

// folds a Costas error in cycles into half a cycle either side, in degrees
double costas_degrees(double cycles) {
  cycles -= std::floor(cycles * 2.0 + 0.5) / 2.0;
  return cycles * 360.0;
}

// Costas phase error of a dump's prompt, degrees
double prompt_error(const Dump& d) {
  double i = d.i(2), q = d.q(2);
  if (i < 0) {
    i = -i;
    q = -q;
  }
  return std::atan2(q, i) * 180.0 / pi;
}

// The loop's own error: the synthesized carrier against the lane's replica at
// the middle of the epoch, where a linear phase has its mean over the dump.
// The prompt mixes with cos and -sin of the replica, so its phase is the
// signal's minus the replica's, and the model's capture stage adds no delay.
double tracking_error(const Synthesizer& synth, const ChannelSetup& setup, const Dump& d) {
  Synthesizer::Truth truth;
  if (!synth.truth(setup.satellite, setup.band, d.tag, &truth))
    return 180.0;
  double middle = 0.5 * double(d.end_tag - d.tag - 1);
  double signal = truth.carrier_cycles + truth.if_cycles_per_sample * middle;
  double replica = std::fmod(double(d.carrier_phase) + double(d.carrier_freq) * middle,
                             4294967296.0) / 4294967296.0;
  return costas_degrees(signal - replica);
}

// prompt phase noise of 1 ms at the signal's C/N0; CM carries half of GPS L2
double thermal_degrees(const Scenario& s, const ChannelSetup& setup) {
  double cn0 = true_cn0(s, setup) - (setup.band == BAND_GPS_L2 ? 3.01 : 0.0);
  return std::sqrt(1.0 / (2.0 * std::pow(10.0, cn0 / 10.0) * 1e-3)) * 180.0 / pi;
}

// first run of 20 dumps, not excluded, within 15 degrees
struct RelockRun {
  double start_ms = -1;
  double relock_ms = -1;
  int length = 0;

  void add(double t_ms, bool excluded, double error) {
    if (relock_ms >= 0)
      return;
    if (excluded || std::fabs(error) >= 15.0) {
      length = 0;
      return;
    }
    if (length++ == 0)
      start_ms = t_ms;
    if (length == 20)
      relock_ms = std::max(0.0, start_ms);
  }
};

struct SwitchResult {
  RelockRun tracking, prompt;
  double worst_after = 0;      // largest tracking error after re-lock, degrees
  bool track_throughout = true;
  bool locked_at_end = false;
  int excluded = 0;

  // prompt minus tracking error over the last second before the switch
  int compared = 0;
  double difference_sum = 0, difference_squares = 0;
  double mean() const { return compared ? difference_sum / compared : 0.0; }
  double rms() const { return compared ? std::sqrt(difference_squares / compared) : 0.0; }
};

}  // namespace

int main(int argc, char** argv) {
  const char* out = argc > 1 ? argv[1] : "runs/figure-switch.md";
  RunRecord record(out, "Figure: re-lock after a reference switch, and the search centre");
  int misses = 0;

  // part 1: the switch of scen_switch, on its own seed unless one is given
  Stopwatch watch;
  Scenario s = load_scenario(scenario_path("scen_switch.txt"));
  if (argc > 2)
    s.seed = std::strtoull(argv[2], nullptr, 10);
  Receiver rx(s, 8);
  auto setups = channels_for(s, false);
  for (size_t c = 0; c < setups.size(); c++)
    write_channel(rx.engine, int(c), setups[c]);

  // settling set as the registers hold it after reset
  std::string settling;
  const char* names[6] = {"K1", "K2", "K3", "F1", "F2", "C1"};
  for (int k = 0; k < 6; k++)
    settling += std::string(k ? ", " : "") + names[k] + " " +
                std::to_string(rx.engine.coefficients[2][k]);
  uint64_t stamp = rx.synthesizer().stamps().at(0).tag;
  std::vector<SwitchResult> results(setups.size());
  rx.events.channel = [&](const Dump& d, const ChannelStatus& st, const ChannelRecord&) {
    size_t c = size_t(st.channel);
    if (c >= setups.size())
      return;
    SwitchResult& r = results[c];
    double t_ms = (double(d.tag) - double(stamp)) / SAMPLE_RATE * 1e3;
    double tracking = tracking_error(rx.synthesizer(), setups[c], d);
    double prompt = prompt_error(d);

    if (d.end_tag <= stamp) {
      if (t_ms >= -1000 && st.state == STATE_TRACK && !st.excluded) {
        double difference = costas_degrees((prompt - tracking) / 360.0);
        r.compared++;
        r.difference_sum += difference;
        r.difference_squares += difference * difference;
      }
      return;
    }

    r.excluded += st.excluded;
    if (st.state != STATE_TRACK)
      r.track_throughout = false;
    if (t_ms > 2000)
      return;
    bool was_locked = r.tracking.relock_ms >= 0;
    r.tracking.add(t_ms, st.excluded, tracking);
    r.prompt.add(t_ms, st.excluded, prompt);
    if (was_locked)
      r.worst_after = std::max(r.worst_after, std::fabs(tracking));
  };
  rx.run(uint64_t(s.duration * SAMPLE_RATE));
  for (size_t c = 0; c < setups.size(); c++) {
    const ChannelLoop& loop = rx.engine.channel(int(c));
    results[c].locked_at_end = loop.state == STATE_TRACK && loop.carrier_lock && loop.code_lock;
  }

  record.paragraph(
      "The requirement is re-lock within 100 ms after a reference switch with a 90 degree "
      "carrier step and the residual of delta. Written by `make figures` "
      "(`build/model/figures/fig_switch`). The closed-loop model runs "
      "`tests/cases/scen_switch.txt` with seed " + std::to_string(s.seed) + ": the channels "
      "lock on the external reference, and at 4 s "
      "clk_core moves to a TCXO 2.5 ppm low with a time step of 7.5 ns and a 90 degree carrier "
      "step, while the reference monitor reports delta as 2.45 ppm, so 0.05 ppm (79 Hz at GPS L1) "
      "is left for the loops. The settling set is the reset default of the loop engine "
      "section and is not written by the host (set 2: " + settling + "). Run time " +
      format("%.0f", watch.seconds()) + " s.");
  record.paragraph(
      "Re-lock is the start of the first run of 20 dumps, not excluded, whose tracking error "
      "stays within 15 degrees, counted from the stamp. The tracking error is the synthesizer's "
      "carrier phase of the signal less the phase of the lane's replica at the middle of the "
      "dump, folded to 90 degrees either side as a Costas loop sees it, so it is what the loop "
      "gets wrong without the thermal noise of the prompt. The same rule on the prompt's own "
      "Costas phase is listed beside it and decides nothing. The largest error is the tracking "
      "error after re-lock, up to 2 s after the stamp.");
  record.line("| Channel | Band | Signal | Re-lock, tracking error (ms) | Re-lock, prompt phase (ms) | "
              "Largest error after it (deg) | Excluded dumps | Track throughout | "
              "Locked at the end | Met |");
  record.line("|---|---|---|---|---|---|---|---|---|---|");
  auto time_text = [](const RelockRun& run) {
    return run.relock_ms >= 0 ? format("%.0f", run.relock_ms) : std::string("none");
  };
  int part1_misses = 0;
  for (size_t c = 0; c < setups.size(); c++) {
    const SwitchResult& r = results[c];
    bool met = r.tracking.relock_ms >= 0 && r.tracking.relock_ms <= 100 && r.track_throughout &&
               r.locked_at_end;
    part1_misses += !met;
    record.line("| " + std::to_string(c) + " | " + band_name(setups[c].band) + " | " +
                signal_name(s, setups[c]) + " | " + time_text(r.tracking) + " | " +
                time_text(r.prompt) + " | " + format("%.1f", r.worst_after) + " | " +
                std::to_string(r.excluded) + " | " + (r.track_throughout ? "yes" : "no") +
                " | " + (r.locked_at_end ? "yes" : "no") + " | " + (met ? "yes" : "**no**") + " |");
  }
  record.blank();

  // The prompt is the tracking error plus thermal noise, so their difference
  // must have no mean and the rms of the noise. A truth taken at the wrong
  // sample, sign or satellite fails here and counts as a miss.
  record.paragraph(
      "Check of the truth: the prompt phase less the tracking error over the last second "
      "before the switch, on dumps in track and not excluded. It must have a mean within 3 "
      "degrees and an rms below 1.5 times the thermal phase noise of a 1 ms prompt at the "
      "signal's C/N0 (half of it for the CM code of GPS L2).");
  record.line("| Channel | Dumps | Mean (deg) | Rms (deg) | Thermal noise (deg) | Met |");
  record.line("|---|---|---|---|---|---|");
  for (size_t c = 0; c < setups.size(); c++) {
    const SwitchResult& r = results[c];
    double thermal = thermal_degrees(s, setups[c]);
    bool met = r.compared >= 500 && std::fabs(r.mean()) <= 3.0 && r.rms() <= 1.5 * thermal;
    part1_misses += !met;
    record.line("| " + std::to_string(c) + " | " + std::to_string(r.compared) + " | " +
                format("%+.2f", r.mean()) + " | " + format("%.1f", r.rms()) + " | " +
                format("%.1f", thermal) + " | " + (met ? "yes" : "**no**") + " |");
  }
  record.blank();
  misses += part1_misses;

  // part 2: the search centre on each clock with a TCXO offset of each sign
  record.line("## Search centre");
  record.blank();
  record.paragraph(
      "One GPS L1 satellite at 50 dB-Hz sits at +5 kHz or -5 kHz of Doppler, and the TCXO is "
      "2.5 ppm fast or slow. On PLL_R the clock is exact, and on PLL_T it runs at the TCXO with a "
      "valid delta from the start. The first strong search (11 bin pairs) must find the "
      "satellite and start it, which needs the centre of the search section: zero on PLL_R and "
      "+delta times the carrier on PLL_T. Each case runs 0.3 s.");
  record.line("| Clock | TCXO (ppm) | Doppler (Hz) | Seen at (Hz) | Job centre (Hz) | Found by (s) | Met |");
  record.line("|---|---|---|---|---|---|---|");
  for (int clock = 0; clock < 2; clock++) {
    for (double tcxo : {2.5, -2.5}) {
      for (double doppler : {5000.0, -5000.0}) {
        std::string text = "duration seconds=0.3\nseed value=21\nclock ref_ppm=0 tcxo_ppm=" +
                           format("%.1f", tcxo) + (clock ? " start=tcxo" : " start=ref") +
                           "\nsat system=gps prn=7 cn0=50 range=21000000 velocity=" +
                           format("%.3f", -doppler / 1575.42e6 * 299792458.0) + "\n";
        Scenario sc = parse_scenario(text, "centre");
        Receiver r2(sc, 8);
        int32_t delta = int32_t(std::llround(-tcxo * 1e-6 * 1099511627776.0));
        r2.set_clock(clock == 1, delta, true);
        ChannelSetup setup;
        setup.band = BAND_GPS_L1;
        setup.satellite = 0;
        setup.prn = 7;
        write_channel(r2.engine, 0, setup);
        SearchJob job = r2.engine.job_of(0);
        double centre_hz = (int32_t(job.carrier_centre - r2.engine.table[0][TW_CARRIER_IF])) *
                           SAMPLE_RATE / 4294967296.0;
        double found_at = -1;
        r2.events.channel = [&](const Dump& d, const ChannelStatus& st, const ChannelRecord&) {
          if (found_at < 0 && st.first)
            found_at = double(d.tag) / SAMPLE_RATE;
        };
        r2.run(uint64_t(sc.duration * SAMPLE_RATE));
        double seen = doppler - (clock ? tcxo * 1e-6 * 1575.42e6 : 0.0);
        bool met = found_at >= 0;
        misses += !met;
        record.line(std::string("| ") + (clock ? "PLL_T" : "PLL_R") + " | " + format("%+.1f", tcxo) +
                    " | " + format("%+.0f", doppler) + " | " + format("%+.0f", seen) + " | " +
                    format("%+.0f", centre_hz) + " | " +
                    (found_at >= 0 ? format("%.3f", found_at) : std::string("not found")) + " | " +
                    (met ? "yes" : "**no**") + " |");
      }
    }
  }
  record.blank();
  record.paragraph(misses ? "Result: missed (" + std::to_string(misses) + " rows)." : "Result: met.");
  return misses ? 1 : 0;
}
