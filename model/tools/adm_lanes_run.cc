// Runs a scenario through the capture stage and 48 open-loop lane channels
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <stdexcept>
#include <string>
#include <vector>

#include "codes.h"
#include "frontend.h"
#include "lanes.h"
#include "scenario.h"

using namespace adm;

namespace {

struct Channel {
  int satellite = -1;   // -1: a code that is not in the scenario
  int band = 0;
  int prn = 0;
  uint64_t start = 0;
  double prompt = 0, noise = 0;
  int dumps = 0;
};

void usage() {
  std::fprintf(stderr,
               "usage: adm_lanes_run SCENARIO [--seconds S] [--dumps FILE] [--threads N]\n"
               "Channels start on every satellite signal at its true code phase and\n"
               "Doppler and run open loop; unused channels take absent GPS codes.\n");
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  std::string path, dumps_path;
  double seconds = -1;
  int threads = 0;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if ((a == "--seconds" || a == "--dumps" || a == "--threads") && i + 1 >= argc)
      usage();
    if (a == "--seconds")
      seconds = std::atof(argv[++i]);
    else if (a == "--dumps")
      dumps_path = argv[++i];
    else if (a == "--threads")
      threads = std::atoi(argv[++i]);
    else if (a[0] == '-' || !path.empty())
      usage();
    else
      path = a;
  }
  if (path.empty())
    usage();

  try {
    Scenario s = load_scenario(path);
    Synthesizer synth(s, threads);
    Synthesizer reference(s, 1);
    CaptureChain chain(synth, 0, threads);
    LaneBank bank(threads);

    // channel plan: every signal of the scenario, then absent GPS codes
    std::vector<Channel> channels;
    bool used_prn[33] = {};
    for (size_t k = 0; k < s.satellites.size(); k++) {
      const Satellite& sat = s.satellites[k];
      if (!sat.glonass)
        used_prn[sat.prn] = true;
      for (int l2 = 0; l2 < 2; l2++) {
        if (l2 ? !sat.on_l2 : !sat.on_l1)
          continue;
        Channel c;
        c.satellite = int(k);
        c.band = (sat.glonass ? BAND_GLO_L1 : BAND_GPS_L1) + 2 * l2;
        c.prn = sat.prn;
        channels.push_back(c);
      }
    }
    for (int prn = 1; prn <= 32 && channels.size() < size_t(NUM_CHANNELS); prn++) {
      if (used_prn[prn])
        continue;
      Channel c;
      c.prn = prn;
      channels.push_back(c);
    }
    if (channels.size() > size_t(NUM_CHANNELS))
      channels.resize(NUM_CHANNELS);

    // start commands from the truth, half a millisecond in
    for (size_t ch = 0; ch < channels.size(); ch++) {
      Channel& c = channels[ch];
      int lane = int(ch) / 2, ctx = int(ch) % 2;
      CodeDesc code;
      double align = 1023;
      uint32_t carrier = carrier_word(band_plan(c.band).carrier_hz - band_plan(c.band).lo_hz);
      uint32_t code_word = uint32_t(std::llround(2.046e6 / SAMPLE_RATE * 4294967296.0));
      uint32_t code_phase = 0;
      uint64_t start = 20000 + 100 * ch;
      if (c.satellite < 0) {
        code = gps_ca_code(c.prn);
      } else {
        const Satellite& sat = s.satellites[size_t(c.satellite)];
        if (sat.glonass) {
          code = glonass_code();
          align = 511;
        } else if (c.band == BAND_GPS_L2) {
          code = gps_l2cm_code(sat.cm_init);
          align = 20460;
        } else {
          code = gps_ca_code(sat.prn);
        }
        Synthesizer::Truth t;
        reference.truth(c.satellite, c.band, start, &t);
        double phase = std::fmod(t.code_chips, align);
        double ahead = std::fmod(align - 1.0 - phase + 2 * align, align);
        start += uint64_t(std::ceil(ahead / t.chips_per_sample));
        reference.truth(c.satellite, c.band, start, &t);
        phase = std::fmod(t.code_chips, align);
        code_phase = uint32_t(std::llround((phase + 1.0 - align) * 8589934592.0));
        code_word = uint32_t(std::llround(t.chips_per_sample * 2.0 * 4294967296.0));
        carrier = uint32_t(int64_t(std::llround(t.if_cycles_per_sample * 4294967296.0)));
      }
      c.start = start;
      uint64_t at = start - 1000;
      const uint32_t regs[7] = {code.lfsr1_init, code.lfsr1_mask, code.lfsr2_init, code.lfsr2_mask,
                                code.lfsr1_len,  code.lfsr2_len,  code.code_mode_word()};
      for (int k = 0; k < 7; k++)
        bank.command({at, lane, ctx, LC_LFSR1_INIT + k, regs[k]});
      bank.command({at, lane, ctx, LC_CARRIER_FREQ, carrier});
      bank.command({at, lane, ctx, LC_CODE_FREQ, code_word});
      bank.command({at, lane, ctx, LC_CARRIER_PHASE, 0});
      bank.command({at, lane, ctx, LC_CODE_PHASE, code_phase});
      bank.command({at, lane, ctx, LC_TAPS, 0xa243210});
      bank.command({at, lane, ctx, LC_NOISE_BAND, 0x60u | uint32_t(c.band) << 8});
      bank.command({at, lane, ctx, LC_START, uint32_t(start & 0xffff)});
    }

    uint64_t total = synth.total_samples();
    if (seconds > 0)
      total = std::min<uint64_t>(total, uint64_t(seconds * SAMPLE_RATE));
    FILE* out = dumps_path.empty() ? nullptr : std::fopen(dumps_path.c_str(), "wb");
    if (!dumps_path.empty() && !out)
      throw std::runtime_error("cannot write " + dumps_path);

    auto begin = std::chrono::steady_clock::now();
    const int chunk = 40000;
    std::vector<uint16_t> words(chunk);
    std::vector<Dump> dumps;
    size_t dump_count = 0;
    for (uint64_t done = 0; done < total;) {
      int n = int(std::min<uint64_t>(chunk, total - done));
      chain.read(n, words.data());
      chain.front_end().stats().clear();
      dumps.clear();
      bank.run(words.data(), done, n, dumps);
      for (const Dump& d : dumps) {
        Channel& c = channels[size_t(d.channel)];
        c.prompt += double(d.i(2)) * d.i(2) + double(d.q(2)) * d.q(2);
        c.noise += (double(d.i(5)) * d.i(5) + double(d.q(5)) * d.q(5) +
                    double(d.i(6)) * d.i(6) + double(d.q(6)) * d.q(6)) / 2;
        c.dumps++;
        if (out) {
          auto w = d.words();
          std::fwrite(w.data(), 4, w.size(), out);
        }
      }
      dump_count += dumps.size();
      done += uint64_t(n);
    }
    double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    if (out && std::fclose(out) != 0)
      throw std::runtime_error("write failed");

    std::printf("%s: %.3f s of signal, %zu channels, %zu dumps, %.1f s elapsed\n", path.c_str(),
                double(total) / SAMPLE_RATE, channels.size(), dump_count, elapsed);
    std::printf("channel band satellite prn dumps  C/N0 (prompt against noise replicas)\n");
    for (size_t ch = 0; ch < channels.size(); ch++) {
      const Channel& c = channels[ch];
      double snr = c.noise > 0 ? (c.prompt - c.noise) / c.noise : 0;
      if (c.dumps)
        std::printf("%7zu %4d %9d %3d %6d  %s\n", ch, c.band, c.satellite, c.prn, c.dumps,
                    snr > 0 ? std::to_string(10 * std::log10(snr * 1000.0)).substr(0, 5).c_str()
                            : "-");
    }
  } catch (const std::exception& e) {
    std::fprintf(stderr, "adm_lanes_run: %s\n", e.what());
    return 1;
  }
  return 0;
}
