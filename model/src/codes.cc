// Code generators and the host's conversion to lane registers
#include "codes.h"

#include <stdexcept>
#include <string>

namespace adm {

// G2 delays of PRN 1 to 32, in chips
static const int ca_g2_delay[32] = {
    5,   6,   7,   8,   17,  18,  139, 140, 141, 251, 252,
    254, 255, 256, 257, 258, 469, 470, 471, 472, 473, 474,
    509, 512, 513, 514, 515, 516, 859, 860, 861, 862};

uint32_t galois_mask_from_taps(const std::vector<int>& taps, int degree) {
  uint32_t mask = 0;
  for (int stage : taps) {
    if (stage < 1 || stage > degree)
      throw std::invalid_argument("tap outside the register");
    mask |= 1u << (stage - 1);
  }
  if (!(mask >> (degree - 1) & 1))
    throw std::invalid_argument("last stage must be a tap");
  return mask;
}

std::vector<uint8_t> fibonacci_chips(const FibonacciLfsr& lfsr, uint64_t skip, int count) {
  uint32_t state = lfsr.state;
  std::vector<uint8_t> chips;
  chips.reserve(count);
  for (uint64_t n = 0; n < skip + uint64_t(count); n++) {
    if (n >= skip)
      chips.push_back(state >> (lfsr.output_stage - 1) & 1);
    uint32_t feedback = 0;
    for (int stage : lfsr.taps)
      feedback ^= state >> (stage - 1) & 1;
    state = ((state << 1) | feedback) & ((1u << lfsr.degree) - 1);
  }
  return chips;
}

uint32_t galois_step(uint32_t state, uint32_t mask) {
  return (state & 1) ? (state >> 1) ^ mask : state >> 1;
}

// Chip j of a Galois register depends on state bit j and earlier bits only,
// so the state is solved one bit at a time.
uint32_t galois_init_for_chips(uint32_t mask, int degree, const std::vector<uint8_t>& chips) {
  uint32_t init = 0;
  for (int j = 0; j < degree; j++) {
    uint32_t state = init;
    for (int k = 0; k < j; k++)
      state = galois_step(state, mask);
    if ((state & 1) != chips[j])
      init ^= 1u << j;
  }
  return init;
}

void galois_from_fibonacci(const FibonacciLfsr& lfsr, uint64_t advance,
                           uint32_t* mask, uint32_t* init) {
  *mask = galois_mask_from_taps(lfsr.taps, lfsr.degree);
  *init = galois_init_for_chips(*mask, lfsr.degree,
                                fibonacci_chips(lfsr, advance, lfsr.degree));
}

int gps_ca_g2_delay(int prn) {
  if (prn < 1 || prn > 32)
    throw std::invalid_argument("GPS PRN " + std::to_string(prn) + " outside 1..32");
  return ca_g2_delay[prn - 1];
}

// G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, all ones at
// the epoch, and the PRN's G2 delayed by its table delay.
CodeDesc gps_ca_code(int prn) {
  FibonacciLfsr g1{10, {3, 10}, 0x3ff, 10};
  FibonacciLfsr g2{10, {2, 3, 6, 8, 9, 10}, 0x3ff, 10};
  CodeDesc d;
  galois_from_fibonacci(g1, 0, &d.lfsr1_mask, &d.lfsr1_init);
  galois_from_fibonacci(g2, 1023 - gps_ca_g2_delay(prn), &d.lfsr2_mask, &d.lfsr2_init);
  d.lfsr1_len = 1023;
  d.lfsr2_len = 1023;
  d.combine = 0;
  d.epoch_chips = 1023;
  return d;
}

// 1 + x^5 + x^9 with all ones at the epoch, taken from stage 7
CodeDesc glonass_code() {
  FibonacciLfsr reg{9, {5, 9}, 0x1ff, 7};
  CodeDesc d;
  galois_from_fibonacci(reg, 0, &d.lfsr1_mask, &d.lfsr1_init);
  d.lfsr1_len = 511;
  d.lfsr2_mask = d.lfsr1_mask;
  d.lfsr2_len = 511;
  d.combine = 1;
  d.epoch_chips = 511;
  return d;
}

// The L2 civil register is drawn in Galois form already, with the output at
// the low end, so its taps and states map onto the lane bits unchanged.
uint32_t gps_l2c_mask() {
  return galois_mask_from_taps({3, 4, 5, 6, 9, 11, 13, 16, 19, 21, 24, 27}, 27);
}

CodeDesc gps_l2cm_code(uint32_t cm_init) {
  CodeDesc d;
  d.lfsr1_init = cm_init & 0x7ffffff;
  d.lfsr1_mask = gps_l2c_mask();
  d.lfsr1_len = 10230;
  d.lfsr2_mask = d.lfsr1_mask;
  d.lfsr2_len = 10230;
  d.combine = 1;
  d.interleave = true;
  d.epoch_chips = 1023;
  return d;
}

CodeDesc gps_l2cl_code(uint32_t cl_init) {
  CodeDesc d = gps_l2cm_code(cl_init);
  d.lfsr1_len = 767250;
  d.lfsr2_len = 767250;
  return d;
}

// Only PRN 1 is typed in. Other satellites take their states from the scenario.
bool gps_l2c_table_init(int prn, uint32_t* cm_init, uint32_t* cl_init) {
  if (prn != 1)
    return false;
  *cm_init = 0742417664;
  *cl_init = 0624145772;
  return true;
}

void CodeGenerator::reset(const CodeDesc& d) {
  desc = d;
  s1 = d.lfsr1_init & 0x7ffffff;
  s2 = d.lfsr2_init & 0x7ffffff;
  count1 = 0;
  count2 = 0;
  chip = 0;
  parity = 0;
  sign_parity = 0;
  reloaded = false;
}

static inline void lfsr_advance(uint32_t& state, uint32_t& count, uint32_t init,
                                uint32_t mask, uint32_t len, bool& reloaded) {
  count++;
  if (count == len) {
    state = init & 0x7ffffff;
    count = 0;
    reloaded = true;
  } else {
    state = galois_step(state, mask & 0x7ffffff);
  }
}

int CodeGenerator::value() const {
  if (desc.interleave && parity)
    return 0;
  uint32_t bit;
  switch (desc.combine & 3) {
    case 0: bit = (s1 ^ s2) & 1; break;
    case 1: bit = s1 & 1; break;
    default: bit = 0; break;
  }
  return bit ? -1 : 1;
}

// Idle chips follow the free-running parity, not the index within the epoch,
// so an odd epoch length keeps the interleave of the signal.
bool CodeGenerator::advance() {
  bool wrapped = false;
  uint32_t epoch_len = desc.epoch_chips & 0xffff;
  if (epoch_len == 0)
    epoch_len = 0x10000;
  chip++;
  parity ^= 1;
  if (chip == epoch_len) {
    chip = 0;
    wrapped = true;
  }
  reloaded = false;
  if (!desc.interleave || !parity) {
    sign_parity ^= 1;
    bool second_reloaded = false;
    lfsr_advance(s1, count1, desc.lfsr1_init, desc.lfsr1_mask, desc.lfsr1_len, reloaded);
    lfsr_advance(s2, count2, desc.lfsr2_init, desc.lfsr2_mask, desc.lfsr2_len, second_reloaded);
  }
  return wrapped;
}

std::vector<int8_t> generator_chips(const CodeDesc& desc, int count) {
  CodeGenerator gen;
  gen.reset(desc);
  std::vector<int8_t> chips(count);
  for (int n = 0; n < count; n++) {
    chips[n] = gen.value();
    gen.advance();
  }
  return chips;
}

}  // namespace adm
