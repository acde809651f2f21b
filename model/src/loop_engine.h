// Loop engine and channel sequencer, bit for bit
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "formats.h"
#include "lanes.h"
#include "searcher.h"

namespace adm {

enum ChannelState : int { STATE_IDLE = 0, STATE_SEARCH = 1, STATE_PULL_IN = 2, STATE_TRACK = 3, STATE_LOST = 4 };

// channel table words
enum TableWord : int {
  TW_CONTROL = 0,
  TW_LFSR1_INIT = 1,
  TW_LFSR1_MASK = 2,
  TW_LFSR2_INIT = 3,
  TW_LFSR2_MASK = 4,
  TW_LFSR1_LEN = 5,
  TW_LFSR2_LEN = 6,
  TW_CODE_MODE = 7,
  TW_TAPS = 8,
  TW_NOISE = 9,
  TW_CARRIER_IF = 10,
  TW_CODE_RATE = 11,
  TW_CODE_AID = 12,
  TW_RF_CARRIER = 13,
  TW_SEARCH = 14,
  TW_THRESHOLD = 15,
};

// fields of CONTROL
struct Control {
  uint32_t word;
  bool enable() const { return word & 1; }
  int band() const { return int(word >> 1 & 3); }
  bool weak() const { return word >> 3 & 1; }
  bool linked() const { return word >> 4 & 1; }
  int link() const { return int(word >> 5 & 0x3f); }
  bool hold() const { return word >> 11 & 1; }
  bool sync_at_start() const { return (word >> 12 & 1) || linked(); }
  int pull_in_set() const { return int(word >> 13 & 3); }
  int track_set() const { return int(word >> 15 & 3); }
  int settling_set() const { return int(word >> 17 & 3); }
  uint32_t bit_period() const { return word >> 19 & 0x1f; }
  uint32_t decision_length() const { return word >> 24 & 0x1f; }
};

uint32_t make_control(bool enable, int band, bool weak, bool linked, int link, bool hold,
                      bool sync_at_start, int pull_in_set, int track_set, int settling_set,
                      uint32_t bit_period, uint32_t decision_length);

int32_t atan2q(int64_t y, int64_t x);
uint32_t envelope(int32_t i, int32_t q);

struct ChannelStatus {
  uint64_t tag = 0;
  int channel = 0;
  int band = 0;
  int state = 0;
  bool carrier_lock = false, code_lock = false, bit_sync = false;
  bool excluded = false, late = false;
  int16_t doppler = 0;        // 0.5 Hz
  uint16_t code_phase = 0;    // 1/32 chip
  int since_decision = 0;
  bool interleaved = false;
  bool first = false;

  std::array<uint32_t, 4> words() const;   // chs_data[127:0], word 0 = bits 31:0
  static ChannelStatus from_words(const uint32_t* w);
};

// what the engine keeps of one channel
struct ChannelLoop {
  int state = STATE_IDLE;
  bool job_outstanding = false;
  bool start_pending = false;
  bool rejected = false;
  bool wait_first = false;
  bool cleared = false;       // CONTROL written with enable clear since the last visit
  bool stale = false;         // the result of a job from before a stop is still to come

  // pending start
  bool from_detection = false;
  bool start_computed = false;
  uint64_t det_tag = 0;
  uint32_t det_phase = 0;
  uint32_t det_carrier = 0;
  uint64_t start_tag = 0;
  uint32_t start_carrier = 0, start_code = 0, start_phase = 0;

  // loop filter
  uint64_t freq = 0;          // F, 56 bits
  uint32_t rate = 0;          // R
  bool have_previous = false, previous_included = false;
  int32_t previous_i = 0, previous_q = 0;

  // switch handling
  int stamp_applied = 0;
  int exclusion = 0;
  int settling = 0;

  // bit synchronization
  bool synced = false;
  uint8_t histogram[32] = {};
  uint32_t sync_index = 0;
  uint32_t bit_phase = 0, window = 0;

  // lock detectors, and the first half of the bit in pull-in
  int32_t block_i = 0, block_q = 0;
  int32_t half_i = 0, half_q = 0;
  int64_t noise_window = 0, dot_window = 0, power_window = 0;
  int64_t dot_filter = 0, power_filter = 0, noise_filter = 0;
  int decisions = 0;
  bool carrier_lock = false, code_lock = false;

  uint32_t pull_in_count = 0;
  uint32_t loss_count = 0;

  // hand-over memory of an L1 channel
  bool seen_bit_start = false;
  uint64_t bit_tag = 0;
  uint32_t bit_code_phase = 0, bit_code_word = 0, bit_carrier = 0;
};

struct SwitchStamp;

// what the housekeeping needs of the search bank
class SearchPort {
 public:
  virtual ~SearchPort() = default;
  virtual bool ready() const = 0;
  virtual void submit(const SearchJob& job, uint64_t now) = 0;
  // the next result due by sample count now
  virtual bool result(SearchResult& result, uint64_t now) = 0;
};

class LoopEngine {
 public:
  LoopEngine();

  // channel table and registers
  uint32_t table[NUM_CHANNELS][16] = {};
  uint32_t coefficients[4][6];
  uint32_t pull_in_limit = 15000, loss_limit = 25, settle = 100, settle_fll = 14;
  uint32_t bin_step[NUM_BANDS] = {53687, 53687, 53687, 53687};
  uint32_t handover_ratio = 3346727763u;
  uint32_t dumps_processed = 0, starts_rejected = 0;

  // clock and switch stamp inputs
  bool to_tcxo = false;
  int32_t delta = 0;
  bool delta_valid = false;
  void stamp(uint64_t tag, bool to_tcxo, int32_t delta, bool delta_valid);

  // one dump; commands and the status word (when one is made) are appended
  bool process(const Dump& dump, uint64_t now, std::vector<LaneCommand>& commands,
               ChannelStatus& status);

  // a host write of a channel table word
  void write_table(int c, int word, uint32_t value);

  // one round of housekeeping over every channel at sample count now
  void housekeeping(uint64_t now, SearchBank& search, std::vector<LaneCommand>& commands);
  void housekeeping(uint64_t now, SearchPort& search, std::vector<LaneCommand>& commands);

  const ChannelLoop& channel(int c) const { return loops_[c]; }

  // a detection handled as the housekeeping would at sample count now
  void test_detection(int c, const SearchResult& r, uint64_t now);

  // starts a channel at once with the given start, as a detection would
  void force_start(int c, uint64_t now, uint64_t start_tag, uint32_t carrier, uint32_t code,
                   uint32_t phase, std::vector<LaneCommand>& commands);
  SearchJob job_of(int c) const;

 private:
  void start_loop(int c, uint64_t now);
  bool compute_start(int c, uint64_t now);
  bool compute_handover(int c, uint64_t now);
  void send_start(int c, uint64_t now, std::vector<LaneCommand>& commands);
  void take_result(const SearchResult& r);
  void stop(int c, uint64_t now, std::vector<LaneCommand>& commands);
  void visit(int c, uint64_t now, std::vector<LaneCommand>& commands);
  bool wants_search(int c) const;

  ChannelLoop loops_[NUM_CHANNELS];
  int stamp_number_ = 0;
  uint64_t stamp_tag_ = 0;
  bool stamp_to_tcxo_ = false;
  int32_t stamp_delta_ = 0;
  bool stamp_delta_valid_ = false;
  int next_visit_ = 0;
  int next_offer_ = 0;
};

}  // namespace adm
