// Shared parts of the figure programs
#pragma once

#include <chrono>
#include <cstdlib>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "receiver_chain.h"

namespace figure {

using namespace adm;

// a Markdown run record, written when the program ends
class RunRecord {
 public:
  RunRecord(const std::string& path, const std::string& title) : path_(path) {
    text_ << "# " << title << "\n\n";
    if (const char* tree = std::getenv("FIGURE_TREE"))
      text_ << "Model sources of commit " << tree << ".\n\n";
  }
  // The cause of a miss is analysis, not output, so it is kept by hand in
  // model/figures/notes/<record name> and appended when that file exists.
  ~RunRecord() {
    std::ofstream out(path_);
    out << text_.str();
    std::string name = path_.substr(path_.find_last_of('/') + 1);
    std::ifstream notes("model/figures/notes/" + name);
    if (notes)
      out << notes.rdbuf();
  }
  void paragraph(const std::string& p) { text_ << p << "\n\n"; }
  void line(const std::string& l) { text_ << l << "\n"; }
  void blank() { text_ << "\n"; }

 private:
  std::string path_;
  std::ostringstream text_;
};

inline std::string format(const char* f, double a) {
  char buffer[64];
  std::snprintf(buffer, sizeof buffer, f, a);
  return buffer;
}

inline const char* band_name(int band) {
  static const char* names[NUM_BANDS] = {"GPS L1", "GLONASS L1", "GPS L2", "GLONASS L2"};
  return names[band & 3];
}

inline std::string signal_name(const Scenario& s, const ChannelSetup& c) {
  if (c.satellite < 0)
    return "PRN " + std::to_string(c.prn) + " (absent)";
  const Satellite& sat = s.satellites[size_t(c.satellite)];
  if (sat.glonass)
    return "slot " + std::to_string(sat.prn) + ", k = " + std::to_string(sat.k);
  return "PRN " + std::to_string(sat.prn);
}

inline double true_cn0(const Scenario& s, const ChannelSetup& c) {
  const Satellite& sat = s.satellites[size_t(c.satellite)];
  return (c.band == BAND_GPS_L2 || c.band == BAND_GLO_L2) ? sat.cn0_l2 : sat.cn0_l1;
}

class Stopwatch {
 public:
  Stopwatch() : begin_(std::chrono::steady_clock::now()) {}
  double seconds() const {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - begin_).count();
  }

 private:
  std::chrono::steady_clock::time_point begin_;
};

inline std::string scenario_path(const char* name) { return std::string("tests/cases/") + name; }

}  // namespace figure
