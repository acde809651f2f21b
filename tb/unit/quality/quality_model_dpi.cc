// DPI access to the model's quality monitor for the quality monitor testbench
#include <cstdint>

#include "quality_monitor.h"

using adm::QualityMonitor;

extern "C" {

void* qm_create() { return new QualityMonitor(); }

void qm_destroy(void* handle) { delete static_cast<QualityMonitor*>(handle); }

// registers by their word offset from 0x7000
void qm_register(void* handle, int offset, unsigned int value) {
  QualityMonitor* qm = static_cast<QualityMonitor*>(handle);
  switch (offset) {
    case 0x00: qm->cn0_shift = value; break;
    case 0x01: qm->int_set = value; break;
    case 0x02: qm->int_clear = value; break;
    case 0x03: qm->block_set = value; break;
    case 0x04: qm->block_clear = value; break;
    case 0x05: qm->block_min_ref = value; break;
    case 0x06: qm->ref_lookback = value; break;
    case 0x07: qm->ref_settle = value; break;
    case 0x08: qm->verdict_lookback = value; break;
    case 0x0C: qm->clip_limit = value; break;
    default: break;
  }
}

void qm_dump(void* handle, const unsigned int words[21]) {
  static_cast<QualityMonitor*>(handle)->dump(adm::Dump::from_words(words));
}

void qm_status(void* handle, const unsigned int words[4]) {
  static_cast<QualityMonitor*>(handle)->status(adm::ChannelStatus::from_words(words));
}

void qm_band(void* handle, unsigned long long tag, int band, unsigned int gain,
             unsigned int magnitude, unsigned int clipped, int at_limit) {
  adm::BandStat s;
  s.tag = tag;
  s.band = band;
  s.gain = gain;
  s.magnitude = magnitude;
  s.clipped = clipped;
  s.at_limit = at_limit != 0;
  static_cast<QualityMonitor*>(handle)->band_stat(s);
}

void qm_switch(void* handle, unsigned long long stamp, int to_tcxo, unsigned int signs) {
  static_cast<QualityMonitor*>(handle)->switch_event(stamp, to_tcxo != 0, signs);
}

// oldest record not yet taken, as four words with byte 0 in bits 7:0 of the
// first; 0 when none is left
int qm_pop(void* handle, unsigned int out[4]) {
  auto& records = static_cast<QualityMonitor*>(handle)->records();
  if (records.empty()) return 0;
  const adm::Record& r = records.front();
  for (int k = 0; k < 4; k++)
    out[k] = unsigned(r[4 * k]) | unsigned(r[4 * k + 1]) << 8 | unsigned(r[4 * k + 2]) << 16 |
             unsigned(r[4 * k + 3]) << 24;
  records.erase(records.begin());
  return 1;
}

}  // extern "C"
