// Code generators against chips from the interface specifications
#include "check.h"
#include "codes.h"

using namespace adm;

// first ten chips of C/A PRN 1 to 32, octal, leading chip in the top bit
static const int ca_first_ten[32] = {
    01440, 01620, 01710, 01744, 01133, 01455, 01131, 01454, 01626, 01504, 01642,
    01750, 01764, 01772, 01775, 01776, 01156, 01467, 01633, 01715, 01746, 01763,
    01063, 01706, 01743, 01761, 01770, 01774, 01127, 01453, 01625, 01712};

static int first_ten_octal(const std::vector<int8_t>& chips) {
  int word = 0;
  for (int k = 0; k < 10; k++)
    word = word << 1 | (chips[k] < 0 ? 1 : 0);
  return word;
}

TEST(ca_first_ten_chips) {
  for (int prn = 1; prn <= 32; prn++) {
    int used = check::pick(prn, prn % 32 + 1);
    CHECK_EQ(first_ten_octal(generator_chips(gps_ca_code(used), 10)), ca_first_ten[prn - 1]);
  }
}

// the Galois pair must give G1 xor G2 delayed over the whole period
TEST(ca_full_period_against_shift_registers) {
  FibonacciLfsr g1{10, {3, 10}, 0x3ff, 10};
  FibonacciLfsr g2{10, {2, 3, 6, 8, 9, 10}, 0x3ff, 10};
  auto c1 = fibonacci_chips(g1, 0, 1023);
  auto c2 = fibonacci_chips(g2, 0, 2046);
  for (int prn = 1; prn <= 32; prn++) {
    int delay = gps_ca_g2_delay(prn) + check::pick(0, 1);
    auto chips = generator_chips(gps_ca_code(prn), 2046);
    int mismatches = 0;
    for (int n = 0; n < 2046; n++) {
      int bit = c1[n % 1023] ^ c2[(n + 1023 - delay) % 1023];
      mismatches += chips[n] != (bit ? -1 : 1);
    }
    CHECK_EQ(mismatches, 0);
  }
}

// the code starts with the group 111111100
TEST(glonass_code_start) {
  CodeDesc d = glonass_code();
  if (check::wrong) {
    FibonacciLfsr reg{9, {5, 9}, 0x1ff, 9};
    galois_from_fibonacci(reg, 0, &d.lfsr1_mask, &d.lfsr1_init);
  }
  auto chips = generator_chips(d, 1022);
  const int start[9] = {1, 1, 1, 1, 1, 1, 1, 0, 0};
  for (int k = 0; k < 9; k++)
    CHECK_EQ(int(chips[k] < 0), start[k]);
  for (int k = 0; k < 511; k++)
    CHECK_EQ(chips[k], chips[k + 511]);
}

// PRN 1 initial and end states of the CM and CL codes
TEST(l2c_prn1_end_states) {
  uint32_t cm = 0, cl = 0;
  CHECK(gps_l2c_table_init(1, &cm, &cl));
  uint32_t mask = check::pick(gps_l2c_mask(), gps_l2c_mask() ^ (1u << 10));
  uint32_t s = cm;
  for (int n = 0; n < 10229; n++)
    s = galois_step(s, mask);
  CHECK_EQ(s, 0552566002u);
  s = cl;
  for (int n = 0; n < 767249; n++)
    s = galois_step(s, mask);
  CHECK_EQ(s, 0267724236u);
}

// CM reloads after 10,230 of its own chips, idle chips between them
TEST(l2cm_short_cycle_and_idle_chips) {
  CodeDesc d = gps_l2cm_code(0742417664);
  d.interleave = check::pick(true, false);
  CodeGenerator gen;
  gen.reset(d);
  uint32_t own_chips = 1, reload_at = 0;
  int idle_in_first_epoch = 0;
  for (uint32_t n = 1; n < 25000 && !reload_at; n++) {
    if (n < 1023)
      idle_in_first_epoch += gen.value() == 0;
    gen.advance();
    if (gen.value() != 0)
      own_chips++;
    if (gen.reloaded)
      reload_at = own_chips;
  }
  CHECK_EQ(idle_in_first_epoch, 511);
  CHECK_EQ(reload_at, 10231u);
}
