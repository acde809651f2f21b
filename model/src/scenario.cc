// Scenario text parser
#include "scenario.h"

#include <cmath>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

#include "codes.h"

namespace adm {

// Low-side LOs from the 10 MHz reference put every IF between 6 and 14 MHz,
// inside the first Nyquist zone of the 40 Msps real sampling.
static const BandPlan plans[NUM_BANDS] = {
    {1575.42e6, 0.0, 1566.0e6, 1.023e6},
    {1602.0e6, 0.5625e6, 1592.0e6, 0.511e6},
    {1227.60e6, 0.0, 1218.0e6, 1.023e6},
    {1246.0e6, 0.4375e6, 1236.0e6, 0.511e6},
};

const BandPlan& band_plan(int band) { return plans[band & 3]; }

double carrier_hz(int band, int glonass_k) {
  const BandPlan& p = band_plan(band);
  return p.carrier_hz + glonass_k * p.channel_hz;
}

uint32_t carrier_word(double if_hz) {
  double cycles = if_hz / SAMPLE_RATE;
  return uint32_t(int64_t(std::llround(cycles * 4294967296.0)));
}

namespace {

struct Line {
  int number;
  std::string keyword;
  std::map<std::string, std::string> values;
  std::vector<std::string> words;
};

[[noreturn]] void bad(const std::string& name, int line, const std::string& what) {
  throw std::runtime_error(name + ":" + std::to_string(line) + ": " + what);
}

double number(const std::string& name, const Line& l, const std::string& key) {
  const std::string& text = l.values.at(key);
  char* end = nullptr;
  double v = std::strtod(text.c_str(), &end);
  if (end == text.c_str() || *end != 0 || !std::isfinite(v))
    bad(name, l.number, "value of " + key + " is not a number: " + text);
  return v;
}

uint32_t octal(const std::string& name, const Line& l, const std::string& key) {
  const std::string& text = l.values.at(key);
  char* end = nullptr;
  unsigned long v = std::strtoul(text.c_str(), &end, 8);
  if (end == text.c_str() || *end != 0 || v >> 27)
    bad(name, l.number, "value of " + key + " is not a 27-bit octal state: " + text);
  return uint32_t(v);
}

int band_index(const std::string& name, int line, const std::string& text) {
  static const char* names[NUM_BANDS] = {"gps_l1", "glo_l1", "gps_l2", "glo_l2"};
  for (int b = 0; b < NUM_BANDS; b++)
    if (text == names[b])
      return b;
  bad(name, line, "unknown band " + text);
}

unsigned band_set(const std::string& name, int line, const std::string& text) {
  if (text == "all")
    return 0xf;
  unsigned mask = 0;
  std::stringstream list(text);
  std::string item;
  while (std::getline(list, item, ','))
    mask |= 1u << band_index(name, line, item);
  return mask;
}

void allow(const std::string& name, const Line& l, std::initializer_list<const char*> keys) {
  for (auto& kv : l.values) {
    bool known = false;
    for (const char* k : keys)
      known |= kv.first == k;
    if (!known)
      bad(name, l.number, "unknown parameter " + kv.first + " for " + l.keyword);
  }
}

}  // namespace

Scenario parse_scenario(const std::string& text, const std::string& name) {
  Scenario s;
  s.name = name;
  std::istringstream in(text);
  std::string raw;
  int number_of_line = 0;
  bool have_duration = false;

  while (std::getline(in, raw)) {
    number_of_line++;
    auto hash = raw.find('#');
    if (hash != std::string::npos)
      raw.erase(hash);
    std::istringstream words(raw);
    Line l;
    l.number = number_of_line;
    if (!(words >> l.keyword))
      continue;
    std::string w;
    while (words >> w) {
      auto eq = w.find('=');
      if (eq == std::string::npos || eq == 0 || eq + 1 == w.size())
        bad(name, l.number, "expected key=value, got " + w);
      std::string key = w.substr(0, eq);
      if (l.values.count(key))
        bad(name, l.number, "parameter " + key + " given twice");
      l.values[key] = w.substr(eq + 1);
    }
    auto has = [&](const char* key) { return l.values.count(key) > 0; };

    if (l.keyword == "duration") {
      allow(name, l, {"seconds"});
      if (!has("seconds"))
        bad(name, l.number, "duration needs seconds=");
      s.duration = number(name, l, "seconds");
      if (s.duration <= 0 || s.duration > 3600)
        bad(name, l.number, "duration outside 0 to 3600 s");
      have_duration = true;
    } else if (l.keyword == "seed") {
      allow(name, l, {"value"});
      if (!has("value"))
        bad(name, l.number, "seed needs value=");
      s.seed = uint64_t(number(name, l, "value"));
    } else if (l.keyword == "time") {
      allow(name, l, {"tow"});
      if (has("tow"))
        s.tow = number(name, l, "tow");
      if (s.tow < 1.0 || s.tow > 1800.0)
        bad(name, l.number, "tow outside 1 to 1800 s");
    } else if (l.keyword == "noise") {
      allow(name, l, {"sigma", "bands"});
      unsigned bands = has("bands") ? band_set(name, l.number, l.values["bands"]) : 0xf;
      double sigma = has("sigma") ? number(name, l, "sigma") : 256.0;
      if (sigma < 0 || sigma > 8192)
        bad(name, l.number, "sigma outside 0 to 8192");
      for (int b = 0; b < NUM_BANDS; b++)
        if (bands >> b & 1)
          s.noise_sigma[b] = sigma;
    } else if (l.keyword == "clock") {
      allow(name, l, {"ref_ppm", "tcxo_ppm", "start"});
      if (has("ref_ppm"))
        s.ref_ppm = number(name, l, "ref_ppm");
      if (has("tcxo_ppm"))
        s.tcxo_ppm = number(name, l, "tcxo_ppm");
      if (has("start")) {
        const std::string& v = l.values["start"];
        if (v != "ref" && v != "tcxo")
          bad(name, l.number, "start must be ref or tcxo");
        s.start_on_tcxo = v == "tcxo";
      }
      if (std::fabs(s.ref_ppm) > 100 || std::fabs(s.tcxo_ppm) > 100)
        bad(name, l.number, "clock offset beyond 100 ppm");
    } else if (l.keyword == "switch") {
      allow(name, l, {"time", "to", "time_step_ns", "phase_step_deg", "delta_ppm"});
      ClockSwitch c;
      if (!has("time") || !has("to"))
        bad(name, l.number, "switch needs time= and to=");
      c.time = number(name, l, "time");
      const std::string& to = l.values["to"];
      if (to != "ref" && to != "tcxo")
        bad(name, l.number, "to must be ref or tcxo");
      c.to_tcxo = to == "tcxo";
      if (has("time_step_ns"))
        c.time_step_ns = number(name, l, "time_step_ns");
      if (std::fabs(c.time_step_ns) >= 12.5)
        bad(name, l.number, "time step must stay inside one clk_core period, 12.5 ns");
      if (has("phase_step_deg"))
        c.phase_step_deg = number(name, l, "phase_step_deg");
      if (has("delta_ppm")) {
        c.delta_ppm = number(name, l, "delta_ppm");
        c.delta_given = true;
      }
      if (!s.switches.empty() && c.time <= s.switches.back().time)
        bad(name, l.number, "switches must be in time order");
      s.switches.push_back(c);
    } else if (l.keyword == "sat") {
      allow(name, l, {"system", "prn", "k", "bands", "cn0", "cn0_l2", "range", "velocity",
                      "accel", "jerk", "phase", "phase_l2", "data", "cm_init", "cl_init"});
      Satellite sat;
      sat.line = l.number;
      if (!has("system"))
        bad(name, l.number, "sat needs system=gps or system=glonass");
      const std::string& sys = l.values["system"];
      if (sys != "gps" && sys != "glonass")
        bad(name, l.number, "system must be gps or glonass");
      sat.glonass = sys == "glonass";
      if (sat.glonass) {
        if (!has("k"))
          bad(name, l.number, "a GLONASS satellite needs k=");
        sat.k = int(number(name, l, "k"));
        if (sat.k < -7 || sat.k > 6)
          bad(name, l.number, "GLONASS k outside -7 to +6");
        sat.prn = has("prn") ? int(number(name, l, "prn")) : 0;
      } else {
        if (!has("prn"))
          bad(name, l.number, "a GPS satellite needs prn=");
        sat.prn = int(number(name, l, "prn"));
        if (sat.prn < 1 || sat.prn > 32)
          bad(name, l.number, "GPS PRN outside 1 to 32");
      }
      if (has("bands")) {
        const std::string& b = l.values["bands"];
        sat.on_l1 = b == "l1" || b == "l1,l2" || b == "l2,l1";
        sat.on_l2 = b == "l2" || b == "l1,l2" || b == "l2,l1";
        if (!sat.on_l1 && !sat.on_l2)
          bad(name, l.number, "bands must be l1, l2 or l1,l2");
      }
      if (has("cn0"))
        sat.cn0_l1 = sat.cn0_l2 = number(name, l, "cn0");
      if (has("cn0_l2"))
        sat.cn0_l2 = number(name, l, "cn0_l2");
      if (sat.cn0_l1 > 70 || sat.cn0_l2 > 70)
        bad(name, l.number, "C/N0 above 70 dB-Hz");
      if (has("range"))
        sat.range = number(name, l, "range");
      if (sat.range < 0 || sat.range > 1.0e8)
        bad(name, l.number, "range outside 0 to 1e8 m");
      if (has("velocity"))
        sat.velocity = number(name, l, "velocity");
      if (has("accel"))
        sat.accel = number(name, l, "accel");
      if (has("jerk"))
        sat.jerk = number(name, l, "jerk");
      if (has("phase"))
        sat.phase_l1 = number(name, l, "phase");
      if (has("phase_l2"))
        sat.phase_l2 = number(name, l, "phase_l2");
      if (has("data")) {
        const std::string& d = l.values["data"];
        if (d == "random")
          sat.data = DataMode::random;
        else if (d == "none")
          sat.data = DataMode::none;
        else if (d == "ones")
          sat.data = DataMode::ones;
        else
          bad(name, l.number, "data must be random, none or ones");
      }
      if (has("cm_init") != has("cl_init"))
        bad(name, l.number, "cm_init and cl_init go together");
      if (has("cm_init")) {
        sat.cm_init = octal(name, l, "cm_init");
        sat.cl_init = octal(name, l, "cl_init");
        sat.l2_states_given = true;
      }
      if (sat.on_l2 && !sat.glonass && !sat.l2_states_given) {
        if (!gps_l2c_table_init(sat.prn, &sat.cm_init, &sat.cl_init))
          bad(name, l.number, "no CM and CL states for this PRN in the model, give cm_init= and cl_init= (octal)");
        sat.l2_states_given = true;
      }
      s.satellites.push_back(sat);
    } else if (l.keyword == "cw" || l.keyword == "wideband") {
      allow(name, l, {"band", "offset", "width", "jnr", "start", "stop"});
      Jammer j;
      j.wideband = l.keyword == "wideband";
      if (!has("band") || !has("jnr"))
        bad(name, l.number, l.keyword + " needs band= and jnr=");
      j.band = band_index(name, l.number, l.values["band"]);
      j.jnr_db = number(name, l, "jnr");
      if (has("offset"))
        j.offset_hz = number(name, l, "offset");
      if (j.wideband) {
        if (!has("width"))
          bad(name, l.number, "wideband needs width=");
        j.width_hz = number(name, l, "width");
        if (j.width_hz < 10e3 || j.width_hz > 20e6)
          bad(name, l.number, "width outside 10 kHz to 20 MHz");
      }
      if (has("start"))
        j.start = number(name, l, "start");
      if (has("stop"))
        j.stop = number(name, l, "stop");
      double f = band_plan(j.band).carrier_hz - band_plan(j.band).lo_hz + j.offset_hz;
      if (f <= 0 || f >= SAMPLE_RATE / 2)
        bad(name, l.number, "jammer outside the first Nyquist zone");
      s.jammers.push_back(j);
    } else if (l.keyword == "block") {
      allow(name, l, {"time", "loss", "bands"});
      Blockage b;
      if (!has("time") || !has("loss"))
        bad(name, l.number, "block needs time= and loss=");
      b.time = number(name, l, "time");
      b.loss_db = number(name, l, "loss");
      if (b.loss_db < 0 || b.loss_db > 100)
        bad(name, l.number, "loss outside 0 to 100 dB");
      if (has("bands"))
        b.bands = band_set(name, l.number, l.values["bands"]);
      s.blockages.push_back(b);
    } else {
      bad(name, l.number, "unknown keyword " + l.keyword);
    }
  }

  if (!have_duration)
    bad(name, number_of_line, "no duration line");
  return s;
}

Scenario load_scenario(const std::string& path) {
  std::ifstream f(path);
  if (!f)
    throw std::runtime_error(path + ": cannot open");
  std::stringstream text;
  text << f.rdbuf();
  return parse_scenario(text.str(), path);
}

}  // namespace adm
