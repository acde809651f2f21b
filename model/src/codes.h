// Code descriptions in the lanes' two-LFSR Galois form
#pragma once

#include <cstdint>
#include <vector>

namespace adm {

// the lane registers that describe one code
struct CodeDesc {
  uint32_t lfsr1_init = 0;
  uint32_t lfsr1_mask = 0;
  uint32_t lfsr2_init = 0;
  uint32_t lfsr2_mask = 0;
  uint32_t lfsr1_len = 0;
  uint32_t lfsr2_len = 0;
  uint32_t combine = 0;     // CODE_MODE bits 1:0
  bool interleave = false;  // CODE_MODE bit 2
  uint32_t epoch_chips = 0; // CODE_MODE bits 31:16

  uint32_t code_mode_word() const {
    return (combine & 3u) | (interleave ? 4u : 0u) | ((epoch_chips & 0xffffu) << 16);
  }
};

// shift register as drawn in the interface specifications
struct FibonacciLfsr {
  int degree = 0;
  std::vector<int> taps;   // stage numbers feeding the XOR into stage 1
  uint32_t state = 0;      // bit k-1 holds stage k
  int output_stage = 0;
};

uint32_t galois_mask_from_taps(const std::vector<int>& taps, int degree);
std::vector<uint8_t> fibonacci_chips(const FibonacciLfsr& lfsr, uint64_t skip, int count);
uint32_t galois_init_for_chips(uint32_t mask, int degree, const std::vector<uint8_t>& chips);
uint32_t galois_step(uint32_t state, uint32_t mask);

// the host's conversion of a shift register and a delay
void galois_from_fibonacci(const FibonacciLfsr& lfsr, uint64_t advance,
                           uint32_t* mask, uint32_t* init);

// codes of the four bands
int gps_ca_g2_delay(int prn);
CodeDesc gps_ca_code(int prn);
CodeDesc glonass_code();
uint32_t gps_l2c_mask();
CodeDesc gps_l2cm_code(uint32_t cm_init);
CodeDesc gps_l2cl_code(uint32_t cl_init);
bool gps_l2c_table_init(int prn, uint32_t* cm_init, uint32_t* cl_init);

// generator shared by the lane model and the signal tests
struct CodeGenerator {
  CodeDesc desc;
  uint32_t s1 = 0, s2 = 0;
  uint32_t count1 = 0, count2 = 0;
  uint32_t chip = 0;        // chip index within the epoch
  uint32_t parity = 0;      // free-running, cleared only at a start
  uint32_t sign_parity = 0; // toggles on every chip that is not idle
  bool reloaded = false;    // LFSR 1 reloaded at the last advance

  void reset(const CodeDesc& d);
  int value() const;        // +1, -1 or 0 for the current chip
  bool advance();           // next chip, true when the epoch wraps
};

std::vector<int8_t> generator_chips(const CodeDesc& desc, int count);

}  // namespace adm
