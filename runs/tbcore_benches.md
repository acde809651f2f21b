# Core-domain unit benches and the top-level testbench

The benches run under Verilator 5.046 (`--binary --timing`) against the bit-exact model,
which they call through DPI (`tb/unit/adm_model_dpi.svh`, and for the loop engine and
quality monitor the C++ shims in `tb/unit/loop/` and `tb/unit/quality/`). The four-state
check runs under Icarus 13 without the model. Each make target runs the bench and then runs
it again on a planted wrong input, where it must fail. The RTL was the working tree on top
of commit baf31ac as it stood between 16:00 and 18:00, not yet committed, so the figures
below come from slightly different RTL states of one afternoon.

## Results

| Target | Bench | Result | Figures |
|---|---|---|---|
| `tb-clock` | oscillator, PLL and clock switch models | pass | ±1 ppm step, 100 ppm/s drift, stop, halving, doubling (VCO limit 88.89 MHz), 3 glitches, no pulse below 6.25 ns over 20 switches |
| `tb-corr` | corr_bank | pass | 421 dumps equal, 16 restarts 2 to 17 samples after an epoch end, 48-dump groups left in 3,029 cycles against 3,876 |
| `tb-search` | search_bank | pass | 9 results equal: strong GPS L1, GLONASS L1 and L2, weak GPS L1 at 42 dB-Hz over 4 dwells, an absent PRN, GPS jobs on searchers that ran GLONASS jobs, a strong job right after a weak one on one searcher, a six-chip code with zero noise |
| `tb-loop` | loop_top with the lanes model | pass | 1,296 status words and 4,613 lane commands equal, 49 starts explained by the start rule, longest 48-dump burst 52,094 cycles against 68,000 |
| `tb-quality` | quality_top, 398 ms with interference on GLONASS L1 and a 10 dB blockage of GPS L1 | pass (31 s) | 3,160 channel, 1,588 band and 4 event records equal, reset and failure-sign events by their rules |
| `tb-top-short` | adamello_top, 26 ms, reference 0.7 ppm fast, TCXO drifting 5 ppm/s | pass (260 s) | 1,039,467 sample words and 84 band statistics equal, 32 dumps equal, PPS tag exact, GPS L1 and GLONASS L1 acquired and started 4.5 and 2.0 wraps of the 16-bit tag after their snapshots, 32 channel and 84 band records at the USB port equal to the status words and statistics, 110 of 111 records written reached the port and 1 was counted as a live drop of the recording unit, 4 clk_core resets ending on both phases |
| `tb-icarus` | adamello_top, four-state | pass | 2,000 clk_mem cycles after reset without an unknown control output |
| `tb-top` (burst) | adamello_top, 115 ms, 48 channels on one GPS satellite | pass (1,299 s) | 48 dumps within 128 samples, longest loop busy 36,760 cycles against 68,000, no late flag, 3,319 dumps and 4,599,499 words equal, 48 starts 4.2 to 4.8 wraps after their snapshots |

## Cases of the second review

| Case | Bench | Result |
|---|---|---|
| S2 search centre on each clock, δ of each sign | `tb-loop` | pass: PLL_R with ±δ gives zero, PLL_T with +δ and −δ gives ±3,938.6 Hz at GPS L1, PLL_T without δ gives zero and 19 pairs |
| S4 clk_core resets ending on both phases | `tb-top-short` | pass: 1 reset ended on phase 0 and 3 on phase 1, every later word and tag equal to the model |
| S5 stamp ten samples before an epoch end | `tb-loop` | pass: every channel excludes exactly two dumps, words and status equal to the model |
| S6 dump tags extended past-only | `tb-corr` | pass: a dump whose first sample has low bits 34,464 (2^33 + 100,000) collected 40,000 samples later carries its own tag, and tags cross 2^32 |

## Found and fixed by their owners

The corr_bank bench found `late_count` counting one where two lanes applied a late commit in
the same cycle (2 for 3). The collector now adds the lanes reporting in a cycle, and the
bench passes.

The quality monitor bench first ran (RTL and model as of 16:24) with 29 band records and one
event record differing in the blocked-antenna bit of GLONASS L1, where only a noise-only channel
was in track. With both as of 17:21 every record is equal.

Verilator 5.046 returned zero from `pop_front()` on an element of an array of queues in the
loop engine bench, which made its first command comparison vacuous (every pair compared as
zero against zero). The bench now keeps its per-channel FIFOs in associative arrays, and a
wrong code rate in the model makes it fail with 28 errors.

## Long top-level run

The long top-level run (`make tb-top`, 450 ms: GPS L1 and GLONASS L1 with sync at start,
GPS L2 linked to the L1 channel) first ran with the GPS L2 channel table given a code rate of
0.511 Mchip/s, a bench fault. Its epochs lasted 2 ms, beyond the 41,000 samples within which
the collector's past-only extension holds, so all 30 of its dumps carried tags 65,536 ahead of
the model's. That run also showed:

    tb_top: 17999498 samples and 1796 band statistics against the model
    tb_top: 1099 dumps against the model, 3 starts, 1099 status words
    dumps per state (idle, search, pull-in, track, lost): channel 0 '{0, 0, 319, 123, 0},
      channel 1 '{0, 0, 211, 0, 0}, channel 2 '{0, 0, 319, 127, 0}
    locked dumps: channel 0 100, channel 1 0, channel 2 0

GPS L1 reached track with carrier and code lock after about 320 ms of pull-in. GLONASS L1
reached track (code lock) but never carrier lock. With sync at start its 10 ms blocks begin
at the start's code period, not at an edge of the 10 ms meander, so the blocks straddle the
meander's sign changes. Without sync at start, bit synchronization and 16 decisions take
about 0.6 s, longer than this run. The run was repeated with the GPS L2 code rate corrected
and the RTL as of 17:37:

    tb_top: 17999518 samples and 1796 band statistics against the model
    tb_top: 1310 dumps against the model, 3 starts, 1310 status words
    dumps per state (idle, search, pull-in, track, lost): channel 0 '{0, 0, 319, 123, 0},
      channel 1 '{0, 0, 422, 0, 0}, channel 2 '{0, 0, 446, 0, 0}
    locked dumps: channel 0 100, channel 1 0, channel 2 0
    ERROR: GLONASS L1 channel 2 never in track

| Check | First run | Second run |
|---|---|---|
| dumps equal to the model | 1,069 of 1,099 (GPS L2 tags, bench fault) | 1,310 of 1,310 |
| GPS L1 lock | track after about 330 ms, 100 locked dumps | the same |
| GPS L2 hand-over | started, epochs of 2 ms | started, 422 dumps in pull-in, no track in 450 ms |
| GLONASS L1 lock | track, no carrier lock | pull-in only |

The run fails on GLONASS L1 and GPS L2 lock, and both stay listed as misses. The GLONASS
cause above (sync at start off the meander edge) is the likely one; for GPS L2 the cause was
not found in the time left. A run long enough for bit synchronization without sync at start
(about 0.7 s, 2 hours of simulation) was not made.

## Not run or not covered

The reference monitor needs 1.78 s to qualify δ, so no top-level run
reaches a valid δ, and the search centre is checked in the loop engine bench only. The
recording scoreboard is not part of tb_top yet, so frames on the eMMC models are checked by
the recording benches alone. The start-window rejection (R2) is checked in the loop engine
bench, where the count can be moved, and not at the top level. The reference failure cases
(stopped, halved, doubled, glitching and stepped reference) are exercised on the clock models
alone (`tb-clock`); no top-level run drives them, because a reference that was never
qualified raises no failure sign within these run lengths.
