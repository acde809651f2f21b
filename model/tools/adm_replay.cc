// Runs one unit of the model on inputs recorded by a testbench
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "frontend.h"
#include "lanes.h"
#include "searcher.h"

using namespace adm;

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: adm_replay capture --adc FILE --first-tag T [--words FILE] [--stats FILE]\n"
               "       adm_replay lanes --words FILE --first-tag T --commands FILE --dumps FILE\n"
               "       adm_replay search --words FILE --first-tag T --jobs FILE --results FILE\n"
               "  --adc       5 bytes a sample: four ADC codes, over-range bits of bands 0 to 3\n"
               "  --words     sample words, uint16 little-endian, from tag T on\n"
               "  --commands  text, one command a line: tag lane ctx addr data\n"
               "  --dumps     dump records out, 21 uint32 little-endian words each\n"
               "  --jobs      text, one job a line: searcher first_tag and the 17 job fields\n"
               "  --results   text out, one result a line: channel found searcher tag\n"
               "              code_phase carrier bin peak noise\n"
               "Numbers in the text files may be decimal or 0x hexadecimal.\n");
  std::exit(2);
}

std::vector<uint8_t> read_file(const std::string& path) {
  std::ifstream f(path, std::ios::binary);
  if (!f)
    throw std::runtime_error(path + ": cannot open");
  return std::vector<uint8_t>(std::istreambuf_iterator<char>(f), {});
}

std::vector<uint16_t> read_words(const std::string& path) {
  auto bytes = read_file(path);
  if (bytes.size() % 2)
    throw std::runtime_error(path + ": odd length for 16-bit words");
  std::vector<uint16_t> words(bytes.size() / 2);
  for (size_t i = 0; i < words.size(); i++)
    words[i] = uint16_t(bytes[2 * i] | bytes[2 * i + 1] << 8);
  return words;
}

// whitespace-separated numbers per line, # comments
std::vector<std::vector<uint64_t>> read_lines(const std::string& path, size_t fields) {
  std::ifstream f(path);
  if (!f)
    throw std::runtime_error(path + ": cannot open");
  std::vector<std::vector<uint64_t>> lines;
  std::string text;
  int number = 0;
  while (std::getline(f, text)) {
    number++;
    auto hash = text.find('#');
    if (hash != std::string::npos)
      text.erase(hash);
    std::istringstream in(text);
    std::vector<uint64_t> values;
    std::string word;
    while (in >> word) {
      char* end = nullptr;
      uint64_t v = std::strtoull(word.c_str(), &end, 0);
      if (*end)
        throw std::runtime_error(path + ":" + std::to_string(number) + ": not a number: " + word);
      values.push_back(v);
    }
    if (values.empty())
      continue;
    if (values.size() != fields)
      throw std::runtime_error(path + ":" + std::to_string(number) + ": expected " +
                               std::to_string(fields) + " numbers");
    lines.push_back(values);
  }
  return lines;
}

FILE* open_out(const std::string& path) {
  FILE* f = std::fopen(path.c_str(), "wb");
  if (!f)
    throw std::runtime_error(path + ": cannot write");
  return f;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2)
    usage();
  std::string unit = argv[1], adc_path, words_path, stats_path, commands_path, dumps_path,
              jobs_path, results_path;
  uint64_t first_tag = 0;
  bool have_tag = false;
  for (int i = 2; i < argc; i++) {
    std::string a = argv[i];
    if (i + 1 >= argc)
      usage();
    std::string v = argv[++i];
    if (a == "--adc")
      adc_path = v;
    else if (a == "--words")
      words_path = v;
    else if (a == "--stats")
      stats_path = v;
    else if (a == "--commands")
      commands_path = v;
    else if (a == "--dumps")
      dumps_path = v;
    else if (a == "--jobs")
      jobs_path = v;
    else if (a == "--results")
      results_path = v;
    else if (a == "--first-tag") {
      first_tag = std::strtoull(v.c_str(), nullptr, 0);
      have_tag = true;
    } else
      usage();
  }
  if (!have_tag)
    usage();

  try {
    if (unit == "capture") {
      if (adc_path.empty())
        usage();
      auto adc = read_file(adc_path);
      if (adc.size() % 5)
        throw std::runtime_error(adc_path + ": length is not a multiple of 5");
      FrontEnd front;
      front.begin(first_tag);
      FILE* out = words_path.empty() ? nullptr : open_out(words_path);
      for (size_t n = 0; n < adc.size() / 5; n++) {
        int u[NUM_BANDS];
        bool over[NUM_BANDS];
        for (int b = 0; b < NUM_BANDS; b++) {
          u[b] = adc[5 * n + b];
          over[b] = adc[5 * n + 4] >> b & 1;
        }
        uint16_t w = front.sample(first_tag + n, u, over);
        if (out) {
          uint8_t bytes[2] = {uint8_t(w), uint8_t(w >> 8)};
          std::fwrite(bytes, 1, 2, out);
        }
      }
      if (out)
        std::fclose(out);
      if (!stats_path.empty()) {
        FILE* s = open_out(stats_path);
        for (const BandStat& b : front.stats())
          std::fprintf(s, "tag %llu band %d gain %u magnitude %u clipped %u limit %d\n",
                       (unsigned long long)b.tag, b.band, b.gain, b.magnitude, b.clipped,
                       b.at_limit ? 1 : 0);
        std::fclose(s);
      }
    } else if (unit == "lanes") {
      if (words_path.empty() || commands_path.empty() || dumps_path.empty())
        usage();
      auto words = read_words(words_path);
      LaneBank bank;
      for (auto& c : read_lines(commands_path, 5))
        bank.command({c[0], int(c[1]), int(c[2]), int(c[3]), uint32_t(c[4])});
      std::vector<Dump> dumps;
      bank.run(words.data(), first_tag, int(words.size()), dumps);
      FILE* out = open_out(dumps_path);
      for (const Dump& d : dumps) {
        auto w = d.words();
        for (uint32_t v : w) {
          uint8_t bytes[4] = {uint8_t(v), uint8_t(v >> 8), uint8_t(v >> 16), uint8_t(v >> 24)};
          std::fwrite(bytes, 1, 4, out);
        }
      }
      std::fclose(out);
      std::printf("%zu dumps\n", dumps.size());
    } else if (unit == "search") {
      if (words_path.empty() || jobs_path.empty() || results_path.empty())
        usage();
      auto words = read_words(words_path);
      SearchBank bank;
      auto lines = read_lines(jobs_path, 19);
      std::stable_sort(lines.begin(), lines.end(),
                       [](const std::vector<uint64_t>& a, const std::vector<uint64_t>& b) {
                         return a[1] < b[1];
                       });
      FILE* out = open_out(results_path);
      size_t next = 0;
      const size_t chunk = 4000;
      for (size_t at = 0; at < words.size(); at += chunk) {
        size_t count = std::min(chunk, words.size() - at);

        // a job starts in the chunk of its first snapshot
        while (next < lines.size() && lines[next][1] < first_tag + at + count) {
          const auto& j = lines[next++];
          SearchJob job;
          job.channel = int(j[2] & 0x3f);
          job.band = int(j[3] & 3);
          job.weak = j[4] & 1;
          job.code.lfsr1_init = uint32_t(j[5]);
          job.code.lfsr1_mask = uint32_t(j[6]);
          job.code.lfsr2_init = uint32_t(j[7]);
          job.code.lfsr2_mask = uint32_t(j[8]);
          job.code.lfsr1_len = uint32_t(j[9]);
          job.code.lfsr2_len = uint32_t(j[10]);
          job.code.combine = uint32_t(j[11] & 3);
          job.code.interleave = j[11] >> 2 & 1;
          job.code_len = uint32_t(j[12] & 0xffff);
          job.code_freq = uint32_t(j[13]);
          job.carrier_centre = uint32_t(j[14]);
          job.bin_step = uint32_t(j[15]);
          job.bin_pairs = uint32_t(j[16] & 0x3f);
          job.dwells = uint32_t(j[17] & 0xffff);
          job.threshold = uint32_t(j[18]);
          if (j[1] < first_tag + at)
            throw std::runtime_error("job for searcher " + std::to_string(j[0] & 3) +
                                     " starts before the samples reach it");
          bank.submit_to(int(j[0] & 3), job, j[1]);
        }
        bank.feed(words.data() + at, first_tag + at, int(count));
        SearchResult r;
        while (bank.pop(r))
          std::fprintf(out, "%d %d %d %llu %u %u %d %u %u\n", r.channel, r.found ? 1 : 0,
                       r.searcher, (unsigned long long)r.tag, r.code_phase, r.carrier, r.bin,
                       r.peak, r.noise);
      }
      std::fclose(out);
    } else {
      usage();
    }
  } catch (const std::exception& e) {
    std::fprintf(stderr, "adm_replay: %s\n", e.what());
    return 1;
  }
  return 0;
}
