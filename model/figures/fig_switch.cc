// Figure: re-lock after a reference switch, and the search centre on each clock
#include <cmath>

#include "figure_common.h"

using namespace figure;

namespace {

const double pi = 3.14159265358979323846;

// Costas phase error of a dump's prompt, degrees
double phase_error(const Dump& d) {
  double i = d.i(2), q = d.q(2);
  if (i < 0) {
    i = -i;
    q = -q;
  }
  return std::atan2(q, i) * 180.0 / pi;
}

struct SwitchResult {
  double relock_ms = -1;       // stamp to the first of 20 dumps within 15 degrees
  double worst_after_ms = 0;   // largest error after re-lock, degrees
  bool track_throughout = true;
  bool locked_at_end = false;
  int excluded = 0;
};

}  // namespace

int main(int argc, char** argv) {
  const char* out = argc > 1 ? argv[1] : "runs/figure-switch.md";
  RunRecord record(out, "Figure: re-lock after a reference switch, and the search centre");
  int misses = 0;

  // part 1: the switch of scen_switch
  Stopwatch watch;
  Scenario s = load_scenario(scenario_path("scen_switch.txt"));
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
  std::vector<int> run_of_good(setups.size(), 0);
  std::vector<double> first_good(setups.size(), -1);
  rx.events.channel = [&](const Dump& d, const ChannelStatus& st, const ChannelRecord&) {
    SwitchResult& r = results[size_t(st.channel)];
    if (d.end_tag <= stamp)
      return;
    double t_ms = (double(d.tag) - double(stamp)) / SAMPLE_RATE * 1e3;
    r.excluded += st.excluded;
    if (st.state != STATE_TRACK)
      r.track_throughout = false;
    if (t_ms > 2000)
      return;
    double e = std::fabs(phase_error(d));
    size_t c = size_t(st.channel);
    if (r.relock_ms < 0) {
      if (!st.excluded && e < 15.0) {
        if (run_of_good[c]++ == 0)
          first_good[c] = t_ms;
        if (run_of_good[c] == 20)
          r.relock_ms = std::max(0.0, first_good[c]);
      } else {
        run_of_good[c] = 0;
      }
    } else {
      r.worst_after_ms = std::max(r.worst_after_ms, e);
    }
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
      "`tests/cases/scen_switch.txt`: the channels lock on the external reference, and at 4 s "
      "clk_core moves to a TCXO 2.5 ppm low with a time step of 7.5 ns and a 90 degree carrier "
      "step, while the reference monitor reports delta as 2.45 ppm, so 0.05 ppm (79 Hz at GPS L1) "
      "is left for the loops. The settling set is the reset default of the loop engine "
      "section and is not written by the host (set 2: " + settling + "). Re-lock is taken "
      "as the start of the first run of 20 dumps, not excluded, whose Costas phase error stays within 15 degrees, counted from the stamp. Run "
      "time " + format("%.0f", watch.seconds()) + " s.");
  record.line("| Channel | Band | Signal | Re-lock (ms) | Largest error after it (deg) | "
              "Excluded dumps | Track throughout | Locked at the end | Met |");
  record.line("|---|---|---|---|---|---|---|---|---|");
  int part1_misses = 0;
  for (size_t c = 0; c < setups.size(); c++) {
    const SwitchResult& r = results[c];
    bool met = r.relock_ms >= 0 && r.relock_ms <= 100 && r.track_throughout && r.locked_at_end;
    part1_misses += !met;
    record.line("| " + std::to_string(c) + " | " + band_name(setups[c].band) + " | " +
                signal_name(s, setups[c]) + " | " +
                (r.relock_ms >= 0 ? format("%.0f", r.relock_ms) : std::string("none")) + " | " +
                format("%.1f", r.worst_after_ms) + " | " + std::to_string(r.excluded) + " | " +
                (r.track_throughout ? "yes" : "no") + " | " + (r.locked_at_end ? "yes" : "no") +
                " | " + (met ? "yes" : "**no**") + " |");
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
