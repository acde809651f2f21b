# Core-domain unit benches and the top-level testbench

Every bench runs under Verilator 5.046 (`--binary --timing`) against the bit-exact model,
which it calls through DPI (`tb/unit/adm_model_dpi.svh`, and for the loop engine and
quality monitor the C++ shims in `tb/unit/loop/` and `tb/unit/quality/`). Each make target
runs the bench and then runs it again on a planted wrong input, where it must fail. The
RTL was the working tree on top of commit baf31ac as it stood between 16:00 and 17:00,
not yet committed.

## Results

| Target | Bench | Result | Figures |
|---|---|---|---|
| `tb-clock` | oscillator, PLL and clock switch models | pass | ±1 ppm step, 100 ppm/s drift, stop, halving, doubling (VCO limit 88.89 MHz), 3 glitches, no pulse below 6.25 ns over 20 switches |
| `tb-corr` | corr_bank | pass | 421 dumps equal, 48-dump groups left in 2,862 cycles against 3,635 |
| `tb-search` | search_bank | pass | 6 results equal, 5 detections in the expected bins |
| `tb-loop` | loop_top with the lanes model | pass | 1,296 status words and 4,613 lane commands equal, 49 starts explained by the start rule, longest 48-dump burst 52,094 cycles against 68,000 |
| `tb-quality` | quality_top | fails on the full run | 3,160 channel records equal; 29 band records and 1 event record differ in the blocked-antenna bit of band 1 |
| `tb-top-short` | adamello_top, 26 ms, reference 0.7 ppm fast, TCXO drifting 5 ppm/s | pass (290 s) | 1,039,467 sample words and 84 band statistics equal, 32 dumps equal, PPS tag exact, GPS L1 and GLONASS L1 acquired and started 4.5 and 2.0 wraps of the 16-bit tag after their snapshots, 32 channel and 84 band records at the USB port equal to the status words and statistics, 4 clk_core resets ending on both phases |
| `tb-icarus` | adamello_top, four-state | pass | 2,000 clk_mem cycles after reset without an unknown control output |

## Cases of the second review

| Case | Bench | Result |
|---|---|---|
| S2 search centre on each clock, δ of each sign | `tb-loop` | pass: PLL_R with ±δ gives zero, PLL_T with +δ and −δ gives ±3,938.6 Hz at GPS L1, PLL_T without δ gives zero and 19 pairs |
| S4 clk_core resets ending on both phases | `tb-top-short` | pass: 1 reset ended on phase 0 and 3 on phase 1, every later word and tag equal to the model |
| S5 stamp ten samples before an epoch end | `tb-loop` | pass: every channel excludes exactly two dumps, words and status equal to the model |
| S6 dump tags extended past-only | `tb-corr` | pass: a dump whose first sample has low bits 34,464 (2^33 + 100,000) collected 40,000 samples later carries its own tag, and tags cross 2^32 |

## Found and fixed by their owners

The corr_bank bench found `late_count` counting one where two lanes applied a late commit in
the same cycle (2 for 3). The lane owner now adds the lanes reporting in a cycle, and the
bench passes.

Verilator 5.046 returned zero from `pop_front()` on an element of an array of queues in the
loop engine bench, which made its first command comparison vacuous (every pair compared as
zero against zero). The bench now keeps its per-channel FIFOs in associative arrays, and a
wrong code rate in the model makes it fail with 28 errors.

## Not run or not covered

The long top-level run (`make tb-top`, 450 ms, lock and the hand-over to GPS L2) is recorded
below once it ends. The reference monitor needs 1.78 s to qualify δ, so no top-level run
reaches a valid δ, and the search centre is checked in the loop engine bench only. The
recording scoreboard is not part of tb_top yet, so frames on the eMMC models are checked by
the recording benches alone. The start-window rejection (R2) is checked in the loop engine
bench, where the count can be moved, and not at the top level.
