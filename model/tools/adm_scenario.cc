// Synthesizes a scenario and writes the testbench's input streams
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <string>
#include <vector>

#include "frontend.h"
#include "scenario.h"

using namespace adm;

static void usage() {
  std::fprintf(stderr,
               "usage: adm_scenario SCENARIO [--samples N] [--first-tag T]\n"
               "                    [--if FILE] [--adc FILE] [--words FILE] [--stats FILE]\n"
               "  --if     VGA inputs, int16 little-endian, bands 0 to 3 per sample\n"
               "  --adc    closed-loop ADC codes, 5 bytes a sample (4 codes, over-range bits)\n"
               "  --words  closed-loop sample words, uint16 little-endian\n"
               "  --stats  band statistics of the closed loop, one line each\n");
  std::exit(2);
}

static FILE* open_out(const std::string& path) {
  FILE* f = std::fopen(path.c_str(), "wb");
  if (!f) {
    std::fprintf(stderr, "adm_scenario: cannot write %s\n", path.c_str());
    std::exit(1);
  }
  return f;
}

int main(int argc, char** argv) {
  std::string scenario_path, if_path, adc_path, words_path, stats_path;
  long long limit = -1;
  unsigned long long first_tag = 0;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc)
        usage();
      return argv[++i];
    };
    if (a == "--samples")
      limit = std::atoll(value().c_str());
    else if (a == "--first-tag")
      first_tag = std::strtoull(value().c_str(), nullptr, 0);
    else if (a == "--if")
      if_path = value();
    else if (a == "--adc")
      adc_path = value();
    else if (a == "--words")
      words_path = value();
    else if (a == "--stats")
      stats_path = value();
    else if (a.size() > 1 && a[0] == '-')
      usage();
    else if (scenario_path.empty())
      scenario_path = a;
    else
      usage();
  }
  if (scenario_path.empty())
    usage();

  try {
    Scenario s = load_scenario(scenario_path);

    // the closed loop runs on its own synthesizer, so both streams start at
    // the scenario's first sample
    Synthesizer open_loop(s), closed_loop(s);
    CaptureChain chain(closed_loop, first_tag);
    uint64_t total = open_loop.total_samples();
    if (limit >= 0 && uint64_t(limit) < total)
      total = uint64_t(limit);

    std::printf("scenario %s: %llu samples from tag %llu, %zu satellites, %zu jammers\n",
                scenario_path.c_str(), (unsigned long long)total, first_tag,
                s.satellites.size(), s.jammers.size());
    for (const auto& st : open_loop.stamps())
      std::printf("switch to %s at tag %llu, delta %d x 2^-40\n", st.to_tcxo ? "tcxo" : "ref",
                  (unsigned long long)(st.tag + first_tag), st.delta);

    FILE* f_if = if_path.empty() ? nullptr : open_out(if_path);
    FILE* f_adc = adc_path.empty() ? nullptr : open_out(adc_path);
    FILE* f_words = words_path.empty() ? nullptr : open_out(words_path);
    FILE* f_stats = stats_path.empty() ? nullptr : open_out(stats_path);
    bool closed = f_adc || f_words || f_stats;

    const int chunk = 400000;
    std::vector<int16_t> input(size_t(chunk) * NUM_BANDS);
    std::vector<uint16_t> words(chunk);
    std::vector<uint8_t> adc(size_t(chunk) * 5);
    for (uint64_t done = 0; done < total;) {
      int n = int(std::min<uint64_t>(chunk, total - done));
      if (f_if) {
        open_loop.read(n, input.data());
        std::fwrite(input.data(), sizeof(int16_t), size_t(n) * NUM_BANDS, f_if);
      }
      if (closed) {
        chain.read(n, words.data(), f_adc ? adc.data() : nullptr);
        if (f_words)
          std::fwrite(words.data(), sizeof(uint16_t), size_t(n), f_words);
        if (f_adc)
          std::fwrite(adc.data(), 1, size_t(n) * 5, f_adc);
        if (f_stats) {
          for (const BandStat& b : chain.front_end().stats())
            std::fprintf(f_stats, "tag %llu band %d gain %u magnitude %u clipped %u limit %d\n",
                         (unsigned long long)b.tag, b.band, b.gain, b.magnitude, b.clipped,
                         b.at_limit ? 1 : 0);
        }
        chain.front_end().stats().clear();
      }
      done += uint64_t(n);
    }
    for (FILE* f : {f_if, f_adc, f_words, f_stats})
      if (f && std::fclose(f) != 0) {
        std::fprintf(stderr, "adm_scenario: write failed\n");
        return 1;
      }
  } catch (const std::exception& e) {
    std::fprintf(stderr, "adm_scenario: %s\n", e.what());
    return 1;
  }
  return 0;
}
