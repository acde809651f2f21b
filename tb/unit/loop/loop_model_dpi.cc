// DPI access to the model's loop engine for the loop engine testbench
#include <cstdint>
#include <vector>

#include "loop_engine.h"

using adm::Dump;
using adm::LaneCommand;
using adm::LoopEngine;

namespace {

// commands as two words each: lane << 8 | ctx << 4 | addr, then the data
int pack(const std::vector<LaneCommand>& commands, unsigned int* out, int room) {
  int n = 0;
  for (const LaneCommand& c : commands) {
    if (n >= room) break;
    out[2 * n] = unsigned(c.lane) << 8 | unsigned(c.ctx) << 4 | unsigned(c.addr);
    out[2 * n + 1] = c.data;
    n++;
  }
  return n;
}

}  // namespace

extern "C" {

void* lm_create() { return new LoopEngine(); }

void lm_table(void* handle, int channel, int word, unsigned int value) {
  static_cast<LoopEngine*>(handle)->table[channel % 48][word & 15] = value;
}

void lm_clock(void* handle, int to_tcxo, int delta, int delta_valid) {
  LoopEngine* engine = static_cast<LoopEngine*>(handle);
  engine->to_tcxo = to_tcxo != 0;
  engine->delta = delta;
  engine->delta_valid = delta_valid != 0;
}

void lm_stamp(void* handle, unsigned long long tag, int to_tcxo, int delta, int delta_valid) {
  static_cast<LoopEngine*>(handle)->stamp(tag, to_tcxo != 0, delta, delta_valid != 0);
}

// job fields in the order of the search bank's ports
void lm_job(void* handle, int channel, unsigned int job[17]) {
  adm::SearchJob j = static_cast<LoopEngine*>(handle)->job_of(channel);
  unsigned int fields[17] = {unsigned(j.channel), unsigned(j.band), unsigned(j.weak),
                             j.code.lfsr1_init, j.code.lfsr1_mask, j.code.lfsr2_init,
                             j.code.lfsr2_mask, j.code.lfsr1_len, j.code.lfsr2_len,
                             unsigned(j.code.combine) | unsigned(j.code.interleave) << 2,
                             j.code_len, j.code_freq, j.carrier_centre, j.bin_step, j.bin_pairs,
                             j.dwells, j.threshold};
  for (int k = 0; k < 17; k++) job[k] = fields[k];
}

// the start that a detection gives when its computation begins at count now
int lm_detection_start(void* handle, int channel, unsigned long long snapshot, unsigned int phase,
                       unsigned int carrier, unsigned long long now, unsigned long long* start_tag,
                       unsigned int* code, unsigned int* code_phase) {
  LoopEngine* engine = static_cast<LoopEngine*>(handle);
  adm::SearchResult result;
  result.channel = channel;
  result.found = true;
  result.tag = snapshot;
  result.code_phase = phase;
  result.carrier = carrier;
  LoopEngine probe = *engine;
  probe.test_detection(channel, result, now);
  const adm::ChannelLoop& loop = probe.channel(channel);
  if (!loop.start_computed) return 0;
  *start_tag = loop.start_tag;
  *code = loop.start_code;
  *code_phase = loop.start_phase;
  return 1;
}

int lm_force_start(void* handle, int channel, unsigned long long now, unsigned long long start_tag,
                   unsigned int carrier, unsigned int code, unsigned int phase,
                   unsigned int out[64]) {
  std::vector<LaneCommand> commands;
  static_cast<LoopEngine*>(handle)->force_start(channel, now, start_tag, carrier, code, phase,
                                                commands);
  return pack(commands, out, 32);
}

// returns the command count, plus 256 when a status word was made
int lm_process(void* handle, const unsigned int words[21], unsigned long long now,
               unsigned int out[32], unsigned int status[4]) {
  std::vector<LaneCommand> commands;
  adm::ChannelStatus s;
  Dump dump = Dump::from_words(words);
  bool made = static_cast<LoopEngine*>(handle)->process(dump, now, commands, s);
  int n = pack(commands, out, 16);
  if (made) {
    std::array<uint32_t, 4> w = s.words();
    for (int k = 0; k < 4; k++) status[k] = w[k];
    n += 256;
  }
  return n;
}

int lm_state(void* handle, int channel) {
  return static_cast<LoopEngine*>(handle)->channel(channel % 48).state;
}

}  // extern "C"
