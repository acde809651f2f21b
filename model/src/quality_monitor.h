// Quality monitor: C/N0, channel and band records, verdicts and events
#pragma once

#include <cstdint>
#include <vector>

#include "formats.h"
#include "frontend.h"
#include "lanes.h"
#include "loop_engine.h"
#include "records.h"

namespace adm {

uint32_t log2_sixty_fourths(uint64_t x);
uint32_t cn0_from_averages(uint64_t ap, uint64_t an, bool interleaved);

class QualityMonitor {
 public:
  QualityMonitor();

  // registers
  uint32_t cn0_shift = 7;
  uint32_t int_set = 262400, int_clear = 157440;
  uint32_t block_set = 24576, block_clear = 16384, block_min_ref = 122880;
  uint32_t ref_lookback = 400, ref_settle = 4000000, verdict_lookback = 4000000;
  uint32_t clip_limit = 400;

  // the dump as the monitor observes it, then the loop engine's status for it
  void dump(const Dump& d);
  ChannelRecord status(const ChannelStatus& s);
  BandRecord band_stat(const BandStat& s);
  void switch_event(uint64_t stamp, bool to_tcxo, uint32_t signs);

  std::vector<Record>& records() { return records_; }
  uint8_t verdicts(int band) const { return verdict_[band]; }
  uint32_t channel_cn0(int c) const { return last_cn0_[c]; }

  // averages of a band, for the figures
  int64_t fast_cn0(int band) const { return cf_[band]; }
  int64_t reference_cn0(int band) const { return cr_[band]; }

 private:
  uint64_t power_[NUM_CHANNELS] = {}, noise_[NUM_CHANNELS] = {};
  uint64_t average_power_[NUM_CHANNELS] = {}, average_noise_[NUM_CHANNELS] = {};
  uint32_t last_cn0_[NUM_CHANNELS] = {};
  int last_state_[NUM_CHANNELS] = {};
  int last_band_[NUM_CHANNELS] = {};
  bool band_started_[NUM_BANDS] = {};
  int64_t gf_[NUM_BANDS] = {}, gr_[NUM_BANDS] = {}, cf_[NUM_BANDS] = {}, cr_[NUM_BANDS] = {};
  uint8_t verdict_[NUM_BANDS] = {};
  std::vector<Record> records_;
};

}  // namespace adm
