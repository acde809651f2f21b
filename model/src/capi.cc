// C interface over the model classes
#include <algorithm>
#include <cstring>
#include <deque>
#include <exception>
#include <memory>
#include <string>
#include <vector>

#include "adamello_model.h"
#include "codes.h"
#include "frontend.h"
#include "lanes.h"
#include "loop_engine.h"
#include "quality_monitor.h"
#include "records.h"
#include "scenario.h"
#include "searcher.h"

using namespace adm;

namespace {

thread_local std::string last_error;

int fail(const std::exception& e) {
  last_error = e.what();
  return -1;
}

void code_regs(const CodeDesc& d, unsigned int regs[7]) {
  regs[0] = d.lfsr1_init;
  regs[1] = d.lfsr1_mask;
  regs[2] = d.lfsr2_init;
  regs[3] = d.lfsr2_mask;
  regs[4] = d.lfsr1_len;
  regs[5] = d.lfsr2_len;
  regs[6] = d.code_mode_word();
}

// The testbench reads a sample at a time, so the scenario is synthesized in
// chunks and served from a buffer.
struct ScenarioHandle {
  Scenario scenario;
  std::unique_ptr<Synthesizer> synth;
  std::vector<int16_t> buffer;
  size_t used = 0;
};

constexpr int CHUNK = 40000;

struct LanesHandle {
  std::unique_ptr<LaneBank> bank;
  std::deque<Dump> dumps;
  std::vector<uint16_t> words;
  std::vector<uint16_t> pending;
  uint64_t pending_tag = 0;
};

constexpr size_t SAMPLE_BLOCK = 4000;

void run_pending(LanesHandle* h) {
  if (h->pending.empty())
    return;
  std::vector<Dump> out;
  h->bank->run(h->pending.data(), h->pending_tag, int(h->pending.size()), out);
  h->dumps.insert(h->dumps.end(), out.begin(), out.end());
  h->pending_tag += h->pending.size();
  h->pending.clear();
}

}  // namespace

extern "C" {

const char* adm_last_error(void) { return last_error.c_str(); }

int adm_code_gps_ca(int prn, unsigned int regs[7]) {
  try {
    code_regs(gps_ca_code(prn), regs);
    return 0;
  } catch (const std::exception& e) {
    return fail(e);
  }
}

int adm_code_glonass(unsigned int regs[7]) {
  code_regs(glonass_code(), regs);
  return 0;
}

int adm_code_gps_l2cm(unsigned int cm_init, unsigned int regs[7]) {
  code_regs(gps_l2cm_code(cm_init), regs);
  return 0;
}

int adm_code_gps_l2cl(unsigned int cl_init, unsigned int regs[7]) {
  code_regs(gps_l2cl_code(cl_init), regs);
  return 0;
}

int adm_carrier_cos(int index) { return carrier_table().cos_entry[index & 511]; }
int adm_carrier_sin(int index) { return carrier_table().sin_entry[index & 511]; }

unsigned long long adm_tag_extend_past(unsigned int tag16, unsigned long long count_now) {
  return extend_past(uint16_t(tag16), count_now);
}

int adm_tag_start_ok(unsigned long long start_tag, unsigned long long count_now) {
  return start_window_ok(start_tag, count_now) ? 1 : 0;
}

static void* open_scenario(const Scenario& s) {
  auto* h = new ScenarioHandle;
  h->scenario = s;
  h->synth.reset(new Synthesizer(h->scenario));
  return h;
}

void* adm_scenario_open(const char* path) {
  try {
    return open_scenario(load_scenario(path));
  } catch (const std::exception& e) {
    fail(e);
    return nullptr;
  }
}

void* adm_scenario_parse(const char* text) {
  try {
    return open_scenario(parse_scenario(text));
  } catch (const std::exception& e) {
    fail(e);
    return nullptr;
  }
}

long long adm_scenario_samples(void* scenario) {
  return (long long)static_cast<ScenarioHandle*>(scenario)->synth->total_samples();
}

int adm_scenario_read(void* scenario, int count, short* out) {
  auto* h = static_cast<ScenarioHandle*>(scenario);
  int done = 0;
  while (done < count) {
    if (h->used >= h->buffer.size()) {
      uint64_t left = h->synth->total_samples() - h->synth->position();
      if (left == 0)
        break;
      int chunk = int(std::min<uint64_t>(left, CHUNK));
      h->buffer.resize(size_t(chunk) * NUM_BANDS);
      h->synth->read(chunk, h->buffer.data());
      h->used = 0;
    }
    size_t avail = (h->buffer.size() - h->used) / NUM_BANDS;
    size_t take = std::min<size_t>(avail, size_t(count - done));
    std::memcpy(out + size_t(done) * NUM_BANDS, h->buffer.data() + h->used,
                take * NUM_BANDS * sizeof(short));
    h->used += take * NUM_BANDS;
    done += int(take);
  }
  return done;
}

int adm_scenario_switches(void* scenario) {
  return int(static_cast<ScenarioHandle*>(scenario)->synth->stamps().size());
}

int adm_scenario_switch(void* scenario, int i, unsigned long long* stamp, int* to_tcxo, int* delta) {
  const auto& stamps = static_cast<ScenarioHandle*>(scenario)->synth->stamps();
  if (i < 0 || size_t(i) >= stamps.size())
    return -1;
  *stamp = stamps[i].tag;
  *to_tcxo = stamps[i].to_tcxo;
  *delta = stamps[i].delta;
  return 0;
}

int adm_scenario_next(void* scenario, short out[4]) {
  return adm_scenario_read(scenario, 1, out);
}

void adm_scenario_close(void* scenario) { delete static_cast<ScenarioHandle*>(scenario); }

void* adm_lanes_create(int threads) {
  auto* h = new LanesHandle;
  h->bank.reset(new LaneBank(threads));
  return h;
}

void adm_lanes_command(void* lanes, unsigned long long tag, int lane, int ctx, int addr,
                       unsigned int data) {
  LaneCommand c;
  c.tag = tag;
  c.lane = lane;
  c.ctx = ctx;
  c.addr = addr;
  c.data = data;
  static_cast<LanesHandle*>(lanes)->bank->command(c);
}

void adm_lanes_sample(void* lanes, unsigned long long tag, unsigned int word) {
  auto* h = static_cast<LanesHandle*>(lanes);
  if (!h->pending.empty() && tag != h->pending_tag + h->pending.size())
    run_pending(h);
  if (h->pending.empty())
    h->pending_tag = tag;
  h->pending.push_back(uint16_t(word));
  if (h->pending.size() >= SAMPLE_BLOCK)
    run_pending(h);
}

int adm_lanes_run(void* lanes, unsigned long long first_tag, int count, const unsigned int* words) {
  auto* h = static_cast<LanesHandle*>(lanes);
  run_pending(h);
  h->words.resize(size_t(count));
  for (int i = 0; i < count; i++)
    h->words[size_t(i)] = uint16_t(words[i]);
  std::vector<Dump> out;
  h->bank->run(h->words.data(), first_tag, count, out);
  h->dumps.insert(h->dumps.end(), out.begin(), out.end());
  return int(out.size());
}

int adm_lanes_dumps(void* lanes) {
  auto* h = static_cast<LanesHandle*>(lanes);
  run_pending(h);
  return int(h->dumps.size());
}

int adm_lanes_pop_dump(void* lanes, unsigned int words[21]) {
  auto* h = static_cast<LanesHandle*>(lanes);
  run_pending(h);
  if (h->dumps.empty())
    return 0;
  auto w = h->dumps.front().words();
  for (int k = 0; k < DUMP_WORDS; k++)
    words[k] = w[k];
  h->dumps.pop_front();
  return 1;
}

void adm_lanes_destroy(void* lanes) { delete static_cast<LanesHandle*>(lanes); }

void adm_record_channel(unsigned long long tag, int band, int channel, int cn0, int state_flags,
                        int since_decision, int doppler, int code_phase, unsigned char out[16]) {
  ChannelRecord r;
  r.tag = tag;
  r.band = band;
  r.channel = channel;
  r.cn0 = uint16_t(cn0);
  r.state = state_flags & 7;
  r.carrier_lock = state_flags >> 3 & 1;
  r.code_lock = state_flags >> 4 & 1;
  r.bit_sync = state_flags >> 5 & 1;
  r.excluded = state_flags >> 6 & 1;
  r.late = state_flags >> 7 & 1;
  r.since_decision = since_decision;
  r.doppler = int16_t(doppler);
  r.code_phase = uint16_t(code_phase);
  Record rec = encode(r);
  std::memcpy(out, rec.data(), rec.size());
}

int adm_record_type(const unsigned char record[16]) { return record[6] & 0xf; }

unsigned int adm_crc32(const unsigned char* data, int length) {
  return crc32_ieee(data, size_t(length));
}

void adm_frame_header(unsigned int sequence, int type, int flags, unsigned int payload_bytes,
                      unsigned long long first_tag, unsigned int dropped, int delta,
                      unsigned char out[64]) {
  FrameFields f;
  f.sequence = sequence;
  f.type = type;
  f.flags = uint8_t(flags);
  f.payload_bytes = payload_bytes;
  f.first_tag = first_tag;
  f.dropped = dropped;
  f.delta = delta;
  FrameHeader h = encode_header(f);
  std::memcpy(out, h.data(), h.size());
}

int adm_frame_header_check(const unsigned char header[64], unsigned int* sequence, int* type,
                           int* flags, unsigned int* payload_bytes,
                           unsigned long long* first_tag) {
  FrameHeader h;
  std::memcpy(h.data(), header, h.size());
  FrameFields f;
  if (!decode_header(h, f)) {
    last_error = "frame header: bad magic, version or CRC";
    return -1;
  }
  *sequence = f.sequence;
  *type = f.type;
  *flags = f.flags;
  *payload_bytes = f.payload_bytes;
  *first_tag = f.first_tag;
  return 0;
}

}  // extern "C"

// front end, capture chain and searchers
namespace {

struct CaptureHandle {
  ScenarioHandle* scenario;
  std::unique_ptr<CaptureChain> chain;
  std::vector<uint16_t> words;
  size_t stat_next = 0;
  std::vector<unsigned int> buffer;
  size_t used = 0;
};

int pop_stat(std::vector<BandStat>& stats, size_t& next, unsigned long long* tag, int* band,
             unsigned int* gain, unsigned int* magnitude, unsigned int* clipped, int* at_limit) {
  if (next >= stats.size()) {
    stats.clear();
    next = 0;
    return 0;
  }
  const BandStat& s = stats[next++];
  *tag = s.tag;
  *band = s.band;
  *gain = s.gain;
  *magnitude = s.magnitude;
  *clipped = s.clipped;
  *at_limit = s.at_limit;
  return 1;
}

struct FrontEndHandle {
  FrontEnd front;
  size_t stat_next = 0;
};

struct SearchHandle {
  std::unique_ptr<SearchBank> bank;
  std::vector<uint16_t> words;
  std::vector<uint16_t> pending;
  uint64_t pending_tag = 0;

  void run_pending() {
    if (pending.empty())
      return;
    bank->feed(pending.data(), pending_tag, int(pending.size()));
    pending_tag += pending.size();
    pending.clear();
  }
};

}  // namespace

extern "C" {

void* adm_vga_create(void) { return new Vga; }
unsigned int adm_vga_step(void* vga, int band, int pin) {
  return static_cast<Vga*>(vga)->step(band & 3, pin & 1);
}
unsigned int adm_vga_gain(void* vga, int band) { return static_cast<Vga*>(vga)->gain(band & 3); }
void adm_vga_destroy(void* vga) { delete static_cast<Vga*>(vga); }

int adm_adc_convert(int input, unsigned int gain_word, int* over_range) {
  bool over = false;
  int u = adc_convert(input, gain_word, &over);
  *over_range = over;
  return u;
}

void* adm_frontend_create(unsigned long long first_tag) {
  auto* h = new FrontEndHandle;
  h->front.begin(first_tag);
  return h;
}

unsigned int adm_frontend_sample(void* frontend, unsigned long long tag, const unsigned int codes[4],
                                 const unsigned int over_range[4]) {
  auto* h = static_cast<FrontEndHandle*>(frontend);
  int u[NUM_BANDS];
  bool over[NUM_BANDS];
  for (int b = 0; b < NUM_BANDS; b++) {
    u[b] = int(codes[b] & 0xff);
    over[b] = over_range[b] & 1;
  }
  return h->front.sample(tag, u, over);
}

int adm_frontend_pin(void* frontend, int band) {
  return static_cast<FrontEndHandle*>(frontend)->front.pin(band & 3);
}

void adm_frontend_reg_write(void* frontend, unsigned int addr, unsigned int data) {
  static_cast<FrontEndHandle*>(frontend)->front.reg_write(addr, data);
}

unsigned int adm_frontend_reg_read(void* frontend, unsigned int addr) {
  return static_cast<FrontEndHandle*>(frontend)->front.reg_read(addr);
}

int adm_frontend_band_stat(void* frontend, unsigned long long* tag, int* band, unsigned int* gain,
                           unsigned int* magnitude, unsigned int* clipped, int* at_limit) {
  auto* h = static_cast<FrontEndHandle*>(frontend);
  return pop_stat(h->front.stats(), h->stat_next, tag, band, gain, magnitude, clipped, at_limit);
}

void adm_frontend_destroy(void* frontend) { delete static_cast<FrontEndHandle*>(frontend); }

void* adm_capture_open(void* scenario, unsigned long long first_tag) {
  auto* h = new CaptureHandle;
  h->scenario = static_cast<ScenarioHandle*>(scenario);
  h->chain.reset(new CaptureChain(*h->scenario->synth, first_tag));
  return h;
}

int adm_capture_read(void* capture, int count, unsigned int* words) {
  auto* h = static_cast<CaptureHandle*>(capture);
  uint64_t left = h->scenario->synth->total_samples() - h->scenario->synth->position();
  int n = int(std::min<uint64_t>(left, uint64_t(count > 0 ? count : 0)));
  h->words.resize(size_t(n));
  h->chain->read(n, h->words.data());
  for (int i = 0; i < n; i++)
    words[i] = h->words[size_t(i)];
  return n;
}

int adm_capture_next(void* capture) {
  auto* h = static_cast<CaptureHandle*>(capture);
  if (h->used >= h->buffer.size()) {
    h->buffer.resize(4000);
    int n = adm_capture_read(capture, 4000, h->buffer.data());
    h->buffer.resize(size_t(n));
    h->used = 0;
    if (n == 0)
      return -1;
  }
  return int(h->buffer[h->used++]);
}

int adm_capture_band_stat(void* capture, unsigned long long* tag, int* band, unsigned int* gain,
                          unsigned int* magnitude, unsigned int* clipped, int* at_limit) {
  auto* h = static_cast<CaptureHandle*>(capture);
  return pop_stat(h->chain->front_end().stats(), h->stat_next, tag, band, gain, magnitude, clipped,
                  at_limit);
}

void adm_capture_close(void* capture) { delete static_cast<CaptureHandle*>(capture); }

void* adm_search_create(void) {
  auto* h = new SearchHandle;
  h->bank.reset(new SearchBank);
  return h;
}

int adm_search_job(void* search, int searcher, unsigned long long first_tag,
                   const unsigned int job[17]) {
  if (searcher < 0 || searcher >= NUM_SEARCHERS) {
    last_error = "searcher index outside 0..3";
    return -1;
  }
  SearchJob j;
  j.channel = int(job[0] & 0x3f);
  j.band = int(job[1] & 3);
  j.weak = job[2] & 1;
  j.code.lfsr1_init = job[3] & 0x7ffffff;
  j.code.lfsr1_mask = job[4] & 0x7ffffff;
  j.code.lfsr2_init = job[5] & 0x7ffffff;
  j.code.lfsr2_mask = job[6] & 0x7ffffff;
  j.code.lfsr1_len = job[7] & 0x7ffffff;
  j.code.lfsr2_len = job[8] & 0x7ffffff;
  j.code.combine = job[9] & 3;
  j.code.interleave = job[9] >> 2 & 1;
  j.code_len = job[10] & 0xffff;
  j.code_freq = job[11];
  j.carrier_centre = job[12];
  j.bin_step = job[13];
  j.bin_pairs = job[14] & 0x3f;
  j.dwells = job[15] & 0xffff;
  j.threshold = job[16];
  static_cast<SearchHandle*>(search)->run_pending();
  static_cast<SearchHandle*>(search)->bank->submit_to(searcher, j, first_tag);
  return 0;
}

void adm_search_sample(void* search, unsigned long long tag, unsigned int word) {
  auto* h = static_cast<SearchHandle*>(search);
  if (!h->pending.empty() && tag != h->pending_tag + h->pending.size())
    h->run_pending();
  if (h->pending.empty())
    h->pending_tag = tag;
  h->pending.push_back(uint16_t(word));
  if (h->pending.size() >= SAMPLE_BLOCK)
    h->run_pending();
}

int adm_search_run(void* search, unsigned long long first_tag, int count, const unsigned int* words) {
  auto* h = static_cast<SearchHandle*>(search);
  h->run_pending();
  h->words.resize(size_t(count));
  for (int i = 0; i < count; i++)
    h->words[size_t(i)] = uint16_t(words[i]);
  h->bank->feed(h->words.data(), first_tag, count);
  return 0;
}

int adm_search_pop_result(void* search, unsigned int result[10]) {
  SearchResult r;
  static_cast<SearchHandle*>(search)->run_pending();
  if (!static_cast<SearchHandle*>(search)->bank->pop(r))
    return 0;
  result[0] = uint32_t(r.channel);
  result[1] = r.found;
  result[2] = uint32_t(r.searcher);
  result[3] = uint32_t(r.tag);
  result[4] = uint32_t(r.tag >> 32 & 0xffff);
  result[5] = r.code_phase;
  result[6] = r.carrier;
  result[7] = uint32_t(r.bin) & 0xff;
  result[8] = r.peak;
  result[9] = r.noise;
  return 1;
}

void adm_search_destroy(void* search) { delete static_cast<SearchHandle*>(search); }

}  // extern "C"

// loop engine and quality monitor
namespace {

struct LoopHandle {
  LoopEngine engine;
  std::deque<LaneCommand> commands;
};

struct QualityHandle {
  QualityMonitor monitor;
  size_t next = 0;
};

}  // namespace

extern "C" {

void* adm_loop_create(void) { return new LoopHandle; }

void adm_loop_table_write(void* loop, int channel, int word, unsigned int value) {
  if (channel >= 0 && channel < NUM_CHANNELS && word >= 0 && word < 16)
    static_cast<LoopHandle*>(loop)->engine.table[channel][word] = value;
}

void adm_loop_reg_write(void* loop, unsigned int addr, unsigned int data) {
  LoopEngine& e = static_cast<LoopHandle*>(loop)->engine;
  if (addr >= 0x6100 && addr < 0x6120 && (addr - 0x6100) % 8 < 6)
    e.coefficients[(addr - 0x6100) / 8][(addr - 0x6100) % 8] = data & 0xffffff;
  else if (addr == 0x6120)
    e.pull_in_limit = data & 0xffff;
  else if (addr == 0x6121)
    e.loss_limit = data & 0xff;
  else if (addr == 0x6122)
    e.settle = data & 0xff;
  else if (addr == 0x6123)
    e.settle_fll = data & 0xff;
  else if (addr >= 0x6124 && addr < 0x6128)
    e.bin_step[addr - 0x6124] = data;
  else if (addr == 0x6128)
    e.handover_ratio = data;
}

void adm_loop_clock(void* loop, int to_tcxo, int delta, int delta_valid) {
  LoopEngine& e = static_cast<LoopHandle*>(loop)->engine;
  e.to_tcxo = to_tcxo;
  e.delta = delta;
  e.delta_valid = delta_valid;
}

void adm_loop_stamp(void* loop, unsigned long long tag, int to_tcxo, int delta, int delta_valid) {
  static_cast<LoopHandle*>(loop)->engine.stamp(tag, to_tcxo, delta, delta_valid);
}

int adm_loop_start(void* loop, int channel, unsigned long long now, unsigned long long start_tag,
                   unsigned int carrier, unsigned int code, unsigned int phase) {
  auto* h = static_cast<LoopHandle*>(loop);
  if (channel < 0 || channel >= NUM_CHANNELS)
    return -1;
  std::vector<LaneCommand> commands;
  h->engine.force_start(channel, now, start_tag, carrier, code, phase, commands);
  h->commands.insert(h->commands.end(), commands.begin(), commands.end());
  return h->engine.channel(channel).state == STATE_PULL_IN ? 0 : -1;
}

int adm_loop_dump(void* loop, const unsigned int words[21], unsigned long long now,
                  unsigned int status[4]) {
  auto* h = static_cast<LoopHandle*>(loop);
  std::vector<LaneCommand> commands;
  ChannelStatus s;
  Dump d = Dump::from_words(words);
  if (!h->engine.process(d, now, commands, s))
    return 0;
  h->commands.insert(h->commands.end(), commands.begin(), commands.end());
  auto w = s.words();
  for (int k = 0; k < 4; k++)
    status[k] = w[k];
  return 1;
}

int adm_loop_pop_command(void* loop, int* lane, int* ctx, int* addr, unsigned int* data) {
  auto* h = static_cast<LoopHandle*>(loop);
  if (h->commands.empty())
    return 0;
  const LaneCommand& c = h->commands.front();
  *lane = c.lane;
  *ctx = c.ctx;
  *addr = c.addr;
  *data = c.data;
  h->commands.pop_front();
  return 1;
}

void adm_loop_destroy(void* loop) { delete static_cast<LoopHandle*>(loop); }

void* adm_quality_create(void) { return new QualityHandle; }

void adm_quality_reg_write(void* quality, unsigned int addr, unsigned int data) {
  QualityMonitor& q = static_cast<QualityHandle*>(quality)->monitor;
  switch (addr) {
    case 0x7000: q.cn0_shift = data; break;
    case 0x7001: q.int_set = data; break;
    case 0x7002: q.int_clear = data; break;
    case 0x7003: q.block_set = data; break;
    case 0x7004: q.block_clear = data; break;
    case 0x7005: q.block_min_ref = data; break;
    case 0x7006: q.ref_lookback = data; break;
    case 0x7007: q.ref_settle = data; break;
    case 0x7008: q.verdict_lookback = data; break;
    case 0x700c: q.clip_limit = data; break;
    default: break;
  }
}

void adm_quality_dump(void* quality, const unsigned int words[21]) {
  static_cast<QualityHandle*>(quality)->monitor.dump(Dump::from_words(words));
}

void adm_quality_status(void* quality, const unsigned int status[4]) {
  static_cast<QualityHandle*>(quality)->monitor.status(ChannelStatus::from_words(status));
}

void adm_quality_band_stat(void* quality, unsigned long long tag, int band, unsigned int gain,
                           unsigned int magnitude, unsigned int clipped, int at_limit) {
  BandStat s;
  s.tag = tag;
  s.band = band & 3;
  s.gain = gain;
  s.magnitude = magnitude;
  s.clipped = clipped;
  s.at_limit = at_limit;
  static_cast<QualityHandle*>(quality)->monitor.band_stat(s);
}

int adm_quality_pop_record(void* quality, unsigned char record[16]) {
  auto* h = static_cast<QualityHandle*>(quality);
  auto& list = h->monitor.records();
  if (h->next >= list.size()) {
    list.clear();
    h->next = 0;
    return 0;
  }
  std::memcpy(record, list[h->next++].data(), 16);
  return 1;
}

void adm_quality_destroy(void* quality) { delete static_cast<QualityHandle*>(quality); }

}  // extern "C"
