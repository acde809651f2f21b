// Tracking lanes, bit for bit, and the dump order of the collector
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <vector>

#include "codes.h"
#include "formats.h"

namespace adm {

class Workers;

struct LaneCommand {
  uint64_t tag = 0;   // applied before the context processes this sample
  int lane = 0;
  int ctx = 0;
  int addr = 0;
  uint32_t data = 0;
};

struct Dump {
  uint64_t tag = 0;       // first sample of the epoch
  uint64_t end_tag = 0;   // first sample of the next epoch
  int channel = 0;
  int band = 0;
  uint8_t epoch = 0;
  bool late = false;
  bool first = false;
  bool period = false;
  std::array<int32_t, 14> sums{};  // I0, Q0, I1, Q1 ... I6, Q6
  uint32_t carrier_phase = 0;
  uint32_t code_phase = 0;
  uint32_t carrier_freq = 0;
  uint32_t code_freq = 0;

  int32_t i(int r) const { return sums[2 * r]; }
  int32_t q(int r) const { return sums[2 * r + 1]; }
  std::array<uint32_t, DUMP_WORDS> words() const;
  static Dump from_words(const uint32_t* w);
};

// order of the dump collector
bool dump_before(const Dump& a, const Dump& b);

struct CarrierTable {
  int8_t cos_entry[512];
  int8_t sin_entry[512];   // D[i], already negated
  CarrierTable();
};
const CarrierTable& carrier_table();

int32_t wrap_signed(int64_t value, int bits);

class LaneContext {
 public:
  explicit LaneContext(int channel = 0) : channel_(channel) {}

  void command(int addr, uint32_t data);
  // levels[b][i] is the level x = 2c + 1 of band b at sample first_tag + i
  void process(const int8_t* const levels[NUM_BANDS], uint64_t first_tag, int count,
               std::deque<LaneCommand>& commands, std::vector<Dump>& dumps);
  void sample(int x, uint64_t tag, std::vector<Dump>& dumps);

  bool running() const { return running_; }
  bool armed() const { return armed_; }
  uint8_t epoch() const { return epoch_; }
  int band() const { return band_; }

 private:
  void start(uint64_t tag);
  void code_step(uint64_t tag, std::vector<Dump>& dumps);
  void open_epoch(uint64_t tag);
  void update_replicas();

  int channel_;

  // registers written by commands
  uint32_t carrier_freq_reg_ = 0, code_freq_reg_ = 0;
  uint32_t carrier_phase_reg_ = 0, code_phase_reg_ = 0;
  uint32_t taps_reg_ = 0xa243210;
  uint32_t noise_band_reg_ = 0x60;
  CodeDesc code_;
  bool commit_pending_ = false, commit_late_ = false;
  uint8_t commit_target_ = 0;
  bool armed_ = false;
  uint16_t start_tag_ = 0;

  // running state
  bool running_ = false;
  int band_ = 0;
  uint32_t phi_ = 0, f_ = 0, psi_ = 0, g_ = 0;
  CodeGenerator gen_;
  int half_ = 0;
  int8_t hist_v_[HISTORY_LEN] = {};
  uint8_t hist_par_[HISTORY_LEN] = {};
  int32_t replica_[NUM_REPLICAS] = {};
  uint8_t epoch_ = 0;
  Dump cur_;
  uint32_t acc_[14] = {};
  // products since the last code step, while the replicas stay the same
  uint32_t segment_a_ = 0, segment_b_ = 0;
  void flush();
};

// 24 lanes of two contexts, driven by a tagged command stream
class LaneBank {
 public:
  explicit LaneBank(int threads = 0);
  ~LaneBank();

  void command(const LaneCommand& cmd);
  // processes sample words first_tag .. first_tag + count - 1 and appends the
  // dumps that end inside them, in collector order
  void run(const uint16_t* words, uint64_t first_tag, int count, std::vector<Dump>& dumps);
  LaneContext& context(int channel) { return contexts_[channel]; }

 private:
  std::vector<LaneContext> contexts_;
  std::vector<std::deque<LaneCommand>> queues_;
  std::unique_ptr<Workers> workers_;
  std::vector<int8_t> levels_;
};

int level_of(uint16_t word, int band);

}  // namespace adm
