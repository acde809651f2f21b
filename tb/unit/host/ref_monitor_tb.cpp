// Reference monitor testbench: clk_mem from a TCXO with an offset and a drift,
// REF_IN from an external reference with steps and faults, PLL_R lock, all
// timed in picoseconds. Each fault is checked against its detection time.
#include "Vref_monitor.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>

namespace {

struct Bench {
  Vref_monitor top;
  double now_ps = 0.0;
  double next_clock_ps = 0.0;
  double next_ref_ps = 0.0;
  double clock_carry = 0.0;
  double ref_carry = 0.0;
  bool clock_high = false;
  bool ref_high = false;

  // reference and TCXO state
  double tcxo_ppm = -1.5;       // TCXO offset, so delta is near +1.5 ppm
  double tcxo_drift_ppm_s = 0.0;
  double drift_start_ps = 0.0;
  double ref_ppm = 0.0;
  double ref_period_ps = 100000.0;
  bool ref_running = true;
  double glitch_every_ps = 0.0;  // extra short pulse inside each period when nonzero

  uint64_t mem_cycles = 0;
  int errors = 0;
  int fail_pulses = 0;
  double last_fail_ps = -1.0;
  unsigned last_fail_signs = 0;

  void fail(const std::string& message) {
    ++errors;
    std::printf("%.6f s FAIL %s\n", now_ps * 1e-12, message.c_str());
  }

  double tcxo_now_ppm() const { return tcxo_ppm + tcxo_drift_ppm_s * (now_ps - drift_start_ps) * 1e-12; }

  double clock_half_ps() const { return 5000.0 / (1.0 + tcxo_now_ppm() * 1e-6); }

  // drift as a ramp from the present value, and back to a constant without a step
  void set_drift(double ppm_per_s) {
    tcxo_ppm = tcxo_now_ppm();
    drift_start_ps = now_ps;
    tcxo_drift_ppm_s = ppm_per_s;
  }

  double ref_half_ps() const { return ref_period_ps / 2.0 / (1.0 + ref_ppm * 1e-6); }

  // Edge times near 10^12 ps lose a part in 10^8 per addition, which looks like
  // a few hundredths of a ppm, so each sum carries its rounding along.
  static void advance(double& time, double& carry, double step) {
    double corrected = step - carry;
    double sum = time + corrected;
    carry = (sum - time) - corrected;
    time = sum;
  }

  // one event: the earlier of the next clk_mem edge and the next REF_IN edge
  void step() {
    if (!ref_running || next_clock_ps <= next_ref_ps) {
      now_ps = next_clock_ps;
      clock_high = !clock_high;
      top.clk_mem = clock_high;
      advance(next_clock_ps, clock_carry, clock_half_ps());
      top.eval();
      if (clock_high) {
        ++mem_cycles;
        if (top.fail_detect) {
          ++fail_pulses;
          last_fail_ps = now_ps;
          last_fail_signs = top.fail_signs;
        }
      }
    } else {
      now_ps = next_ref_ps;
      ref_high = !ref_high;
      top.ref_in = ref_high;
      advance(next_ref_ps, ref_carry, ref_half_ps());
      top.eval();
    }
    if (!ref_running && next_ref_ps < now_ps) {
      next_ref_ps = now_ps;
      ref_carry = 0.0;
    }
  }

  void run_for(double seconds) {
    double end = now_ps + seconds * 1e12;
    while (now_ps < end) step();
  }

  bool run_until(double seconds, const std::function<bool()>& done) {
    double end = now_ps + seconds * 1e12;
    while (now_ps < end) {
      step();
      if (done()) return true;
    }
    return false;
  }

  // register access on the clk_mem bus, one request cycle
  void wait_rising() {
    bool was = clock_high;
    while (!(clock_high && !was)) {
      was = clock_high;
      step();
    }
  }

  // The read data is registered on the edge that takes the request.
  uint32_t reg(uint16_t address, bool write = false, uint32_t value = 0) {
    top.mreg_req = 1;
    top.mreg_we = write;
    top.mreg_addr = address;
    top.mreg_wdata = value;
    wait_rising();
    uint32_t data = top.mreg_rdata;
    top.mreg_req = 0;
    top.mreg_we = 0;
    top.eval();
    return data;
  }

  double delta_ppm(uint32_t raw) const { return static_cast<int32_t>(raw) * std::ldexp(1.0, -40) * 1e6; }

  double true_delta_ppm() const {
    return ((1.0 + ref_ppm * 1e-6) / (1.0 + tcxo_now_ppm() * 1e-6) - 1.0) * 1e6;
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  auto& top = bench.top;
  bool quick = argc > 1 && std::string(argv[1]) == "--quick";

  // power-up: both resets held, then PLL_R locks
  top.rst_mem_n = 0;
  top.por_n = 0;
  top.pll_r_lock = 0;
  top.mreg_req = 0;
  bench.next_ref_ps = 1234.0;
  bench.run_for(2e-6);
  top.por_n = 1;
  top.rst_mem_n = 1;
  bench.run_for(1e-3);
  top.pll_r_lock = 1;
  if (!top.dcsc_sel_tcxo || top.delta_valid || top.ref_qualified) bench.fail("power-on state");

  // qualification, then the switch once the host enables it
  auto qualify = [&](const char* label) {
    double start = bench.now_ps;
    if (!bench.run_until(2.5, [&] { return top.ref_qualified == 1; })) {
      bench.fail(std::string("no qualification ") + label);
      return;
    }
    double error = bench.delta_ppm(top.delta) - bench.true_delta_ppm();
    std::printf("  long window %u, short window %u, clean %08x\n", bench.reg(0x0209), bench.reg(0x0208), bench.reg(0x0207));
    std::printf("%.6f s qualified %s after %.3f s, delta %.5f ppm, error %.5f ppm\n", bench.now_ps * 1e-12, label,
                (bench.now_ps - start) * 1e-12, bench.delta_ppm(top.delta), error);
    if (std::fabs(error) > 0.01) bench.fail("delta error above 0.01 ppm");
  };

  qualify("at power-up");
  if (!top.dcsc_sel_tcxo) bench.fail("switched without the host");
  bench.run_for(0.2);
  if (!top.dcsc_sel_tcxo) bench.fail("switched without the host");
  bench.reg(0x0200, true, 1);
  if (!bench.run_until(0.2, [&] { return top.dcsc_sel_tcxo == 0; })) bench.fail("no switch to the reference");
  if (bench.fail_pulses != 0) bench.fail("failure while qualifying");

  // quiet running with TCXO drift: no failure for a while
  bench.set_drift(0.1);
  bench.run_for(quick ? 0.2 : 4.0);
  if (bench.fail_pulses != 0) bench.fail("false failure under TCXO drift");
  std::printf("%.6f s quiet run done, delta %.5f ppm, now %.5f, true %.5f\n", bench.now_ps * 1e-12,
              bench.delta_ppm(top.delta), bench.delta_ppm(bench.reg(0x0203)), bench.true_delta_ppm());
  bench.set_drift(0.0);

  // clk_mem reset alone: the select, delta and the enable stay
  {
    uint32_t delta_before = top.delta;
    top.rst_mem_n = 0;
    bench.run_for(1e-6);
    top.rst_mem_n = 1;
    bench.run_for(0.01);
    if (top.dcsc_sel_tcxo || top.delta != delta_before || !top.switch_back_en || bench.fail_pulses != 0)
      bench.fail("clk_mem reset changed the reference state");
    bench.run_for(0.15);
  }

  struct Fault {
    const char* name;
    std::function<void()> apply;
    std::function<void()> undo;
    double limit_s;
    unsigned sign;
  };

  Fault faults[] = {
      {"halved", [&] { bench.ref_period_ps = 200000.0; }, [&] { bench.ref_period_ps = 100000.0; }, 10.3e-6, 2},
      {"doubled", [&] { bench.ref_period_ps = 50000.0; }, [&] { bench.ref_period_ps = 100000.0; }, 10.3e-6, 2},
      {"stopped", [&] { bench.ref_running = false; }, [&] { bench.ref_running = true; }, 0.35e-6, 1},
      {"unlocked", [&] { top.pll_r_lock = 0; }, [&] { top.pll_r_lock = 1; }, 0.08e-6, 4},
      {"stepped 1 ppm", [&] { bench.ref_ppm += 1.0; }, [&] { bench.ref_ppm -= 1.0; }, 47.8e-3, 8},
      {"off by 3%", [&] { bench.ref_ppm += 30000.0; }, [&] { bench.ref_ppm -= 30000.0; }, 3.3e-3, 8},
  };

  int count = quick ? 2 : 6;
  for (int i = 0; i < count; ++i) {
    Fault& fault = faults[i];
    uint32_t delta_before = top.delta;
    int pulses = bench.fail_pulses;
    double start = bench.now_ps;
    fault.apply();
    bool seen = bench.run_until(0.2, [&] { return bench.fail_pulses > pulses; });
    double taken = (bench.last_fail_ps - start) * 1e-12;
    std::printf("%.6f s %s: detected %s after %.3f us, signs %x\n", bench.now_ps * 1e-12, fault.name,
                seen ? "yes" : "no", taken * 1e6, bench.last_fail_signs);
    if (!seen) bench.fail(std::string(fault.name) + " not detected");
    else if (taken > fault.limit_s) bench.fail(std::string(fault.name) + " detected too late");
    if (seen && !(bench.last_fail_signs & fault.sign)) bench.fail(std::string(fault.name) + " wrong sign");
    if (!top.dcsc_sel_tcxo || top.switch_back_en || top.ref_qualified) bench.fail("state after the failure");
    if (std::fabs(bench.delta_ppm(top.delta) - bench.delta_ppm(delta_before)) > 0.01)
      bench.fail("last good delta moved by the fault");
    bench.run_for(1e-3);
    fault.undo();
    qualify(fault.name);
    bench.reg(0x0200, true, 1);
    if (!bench.run_until(0.2, [&] { return top.dcsc_sel_tcxo == 0; })) bench.fail("no switch back");
    bench.run_for(0.12);
  }

  uint32_t status = bench.reg(0x0201);
  std::printf("REF_STATUS %08x, failures %u, cycles %llu\n", status, status >> 16,
              static_cast<unsigned long long>(bench.mem_cycles));
  if ((status >> 16) != static_cast<uint32_t>(count)) bench.fail("failure count");

  std::printf("ref_monitor_tb %s\n", bench.errors == 0 ? "PASS" : "FAIL");
#if VM_COVERAGE
  Verilated::threadContextp()->coveragep()->write("ref_monitor_tb.dat");
#endif
  return bench.errors == 0 ? 0 : 1;
}
