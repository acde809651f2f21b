// Closed-loop receiver and the host's channel setup
#include "receiver_chain.h"

#include <algorithm>
#include <cmath>

#include "codes.h"
#include "workers.h"

namespace adm {

namespace {

uint32_t round_word(double v) { return uint32_t(int64_t(std::llround(v))); }

}  // namespace

void write_channel(LoopEngine& engine, int channel, const ChannelSetup& s) {
  uint32_t* tw = engine.table[channel];
  const BandPlan& plan = band_plan(s.band);
  bool glonass = s.band == BAND_GLO_L1 || s.band == BAND_GLO_L2;
  bool l2c = s.band == BAND_GPS_L2;
  double carrier = carrier_hz(s.band, glonass ? s.glonass_k : 0);
  double chip_rate = plan.code_rate;

  CodeDesc code = glonass ? glonass_code() : l2c ? gps_l2cm_code(s.cm_init) : gps_ca_code(s.prn);
  uint32_t period = glonass ? 10 : 20;
  bool linked = l2c && s.link >= 0;
  tw[TW_CONTROL] = make_control(true, s.band, s.weak, linked, linked ? s.link : 0, s.hold,
                                s.sync_at_start || linked, 0, 1, 2, period, 20);
  tw[TW_LFSR1_INIT] = code.lfsr1_init;
  tw[TW_LFSR1_MASK] = code.lfsr1_mask;
  tw[TW_LFSR2_INIT] = code.lfsr2_init;
  tw[TW_LFSR2_MASK] = code.lfsr2_mask;
  tw[TW_LFSR1_LEN] = code.lfsr1_len;
  tw[TW_LFSR2_LEN] = code.lfsr2_len;
  tw[TW_CODE_MODE] = code.code_mode_word();
  tw[TW_TAPS] = 0xa243210;
  tw[TW_NOISE] = 0x60;
  tw[TW_CARRIER_IF] = carrier_word(carrier - plan.lo_hz);
  tw[TW_CODE_RATE] = round_word(2.0 * chip_rate / SAMPLE_RATE * 4294967296.0);
  tw[TW_CODE_AID] = round_word(2.0 * chip_rate / carrier * 1099511627776.0);
  tw[TW_RF_CARRIER] = round_word(carrier / SAMPLE_RATE * 16777216.0);

  // pairs for the satellite and vehicle Doppler, further pairs for the TCXO
  double half_width = 5500.0 * carrier / 1575.42e6;
  double tcxo = 2.5e-6 * carrier;
  uint32_t pairs = uint32_t(std::ceil(half_width / 500.0));
  uint32_t further = uint32_t(std::ceil((half_width + tcxo) / 500.0)) - pairs;
  tw[TW_SEARCH] = pairs | further << 6 | (s.dwells & 0xffff) << 16;
  tw[TW_THRESHOLD] = s.threshold;
}

std::vector<ChannelSetup> channels_for(const Scenario& scenario, bool weak) {
  std::vector<ChannelSetup> list;
  for (size_t k = 0; k < scenario.satellites.size(); k++) {
    const Satellite& sat = scenario.satellites[k];
    ChannelSetup s;
    s.satellite = int(k);
    s.prn = sat.prn;
    s.glonass_k = sat.k;
    s.weak = weak;
    s.dwells = weak ? 200 : 1;
    s.threshold = weak ? 94700 : 1190789;
    if (sat.on_l1) {
      s.band = sat.glonass ? BAND_GLO_L1 : BAND_GPS_L1;
      list.push_back(s);
    }
    if (sat.on_l2) {
      ChannelSetup l2 = s;
      l2.band = sat.glonass ? BAND_GLO_L2 : BAND_GPS_L2;
      if (!sat.glonass) {
        l2.cm_init = sat.cm_init;
        l2.link = sat.on_l1 ? int(list.size()) - 1 : -1;
      }
      list.push_back(l2);
    }
  }
  return list;
}

Receiver::Receiver(const Scenario& scenario, int threads, int block)
    : scenario_(scenario),
      synth_(scenario_, std::min(threads, 8)),
      chain_(synth_, 0, std::min(threads, 8)),
      lanes_(std::min(threads, 8)),
      search_(std::min(threads, 8)),
      block_(block) {
  double delta_ppm = scenario_.ref_ppm - scenario_.tcxo_ppm;
  set_clock(scenario_.start_on_tcxo, int32_t(std::llround(delta_ppm * 1e-6 * 1099511627776.0)),
            !scenario_.start_on_tcxo);
}

Receiver::~Receiver() = default;

void Receiver::set_clock(bool on_tcxo, int32_t delta, bool delta_valid) {
  engine.to_tcxo = on_tcxo;
  engine.delta = delta;
  engine.delta_valid = delta_valid;
}

void Receiver::force_start(int channel, uint64_t start_tag, uint32_t carrier, uint32_t code,
                           uint32_t phase) {
  std::vector<LaneCommand> commands;
  engine.force_start(channel, now_, start_tag, carrier, code, phase, commands);
  for (LaneCommand c : commands) {
    c.tag = now_;
    lanes_.command(c);
  }
}

void Receiver::run(uint64_t count) {
  uint64_t end = std::min<uint64_t>(synth_.total_samples(), now_ + count);
  std::vector<Dump> dumps;
  std::vector<LaneCommand> commands;
  const auto& stamps = synth_.stamps();
  while (now_ < end) {
    int n = int(std::min<uint64_t>(uint64_t(block_), end - now_));
    words_.resize(size_t(n));
    chain_.read(n, words_.data());
    uint64_t next = now_ + uint64_t(n);

    // band statistics of the capture stage
    for (const BandStat& s : chain_.front_end().stats()) {
      BandRecord r = quality.band_stat(s);
      if (events.band)
        events.band(s, r);
    }
    chain_.front_end().stats().clear();

    // switch stamps that fall in this block
    while (next_stamp_ < stamps.size() && stamps[next_stamp_].tag < next) {
      const SwitchStamp& st = stamps[next_stamp_++];
      engine.stamp(st.tag, st.to_tcxo, st.delta, true);
      quality.switch_event(st.tag, st.to_tcxo, 0);
    }

    // correlators, then the loop engine on every dump, then housekeeping
    dumps.clear();
    lanes_.run(words_.data(), now_, n, dumps);
    search_.feed(words_.data(), now_, n);
    commands.clear();
    for (const Dump& d : dumps) {
      quality.dump(d);
      ChannelStatus status;
      size_t first_command = commands.size();
      if (engine.process(d, next, commands, status)) {
        if (events.command)
          for (size_t k = first_command; k < commands.size(); k++)
            events.command(commands[k]);
        ChannelRecord r = quality.status(status);
        if (events.channel)
          events.channel(d, status, r);
      }
    }
    engine.housekeeping(next, search_, commands);
    for (LaneCommand c : commands) {
      c.tag = next;
      lanes_.command(c);
    }
    now_ = next;
  }
}

}  // namespace adm
