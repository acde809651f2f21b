// The whole receiver in closed loop: capture, lanes, searchers, loop engine, quality monitor
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <vector>

#include "frontend.h"
#include "lanes.h"
#include "loop_engine.h"
#include "quality_monitor.h"
#include "scenario.h"
#include "searcher.h"

namespace adm {

// what a host writes into the channel table for one signal
struct ChannelSetup {
  int band = 0;
  int satellite = -1;        // scenario index, -1 for a code that is absent
  int prn = 0;
  int glonass_k = 0;
  bool weak = false;
  uint32_t dwells = 1;
  uint32_t threshold = 1190789;
  bool hold = false;
  bool sync_at_start = false;
  int link = -1;             // L1 channel of a linked GPS L2 channel
  uint32_t cm_init = 0;
};

void write_channel(LoopEngine& engine, int channel, const ChannelSetup& setup);
// one channel per signal of the scenario, GPS L2 linked to its L1 channel
std::vector<ChannelSetup> channels_for(const Scenario& scenario, bool weak);

struct ReceiverEvents {
  std::function<void(const Dump&, const ChannelStatus&, const ChannelRecord&)> channel;
  std::function<void(const BandStat&, const BandRecord&)> band;
  std::function<void(const LaneCommand&)> command;
};

class Receiver {
 public:
  // threads at most 8; block is the housekeeping interval in samples
  Receiver(const Scenario& scenario, int threads = 6, int block = 4000);
  ~Receiver();

  LoopEngine engine;
  QualityMonitor quality;
  ReceiverEvents events;

  // The reference monitor's view at the start: delta valid while on the
  // reference, not valid on a TCXO start.
  void set_clock(bool on_tcxo, int32_t delta, bool delta_valid);

  // runs until the scenario ends or count samples have passed
  void run(uint64_t count);
  uint64_t now() const { return now_; }
  Synthesizer& synthesizer() { return synth_; }
  LaneBank& lanes() { return lanes_; }

  // starts a channel directly at a tag, as a detection would
  void force_start(int channel, uint64_t start_tag, uint32_t carrier, uint32_t code,
                   uint32_t phase);

 private:
  Scenario scenario_;
  Synthesizer synth_;
  CaptureChain chain_;
  LaneBank lanes_;
  SearchBank search_;
  int block_;
  uint64_t now_ = 0;
  size_t next_stamp_ = 0;
  std::vector<uint16_t> words_;
};

}  // namespace adm
