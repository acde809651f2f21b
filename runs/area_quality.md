# Quality monitor area and timing, bit for bit

The quality monitor was about 4,600 LUT-equivalents (LUT4 plus two per CCU2C in
Yosys) and 5,200 TRELLIS_COMB after packing, and alone it reached only 62.9 MHz
against the 120 MHz that core-domain units are timed at. We rewrote the datapath
of `quality_top` around the same ports, queues and records and ran it out of
context after each step with `flow/ooc/run_ooc.sh quality_top <dir> 120 8
"1 2 3"` on the working tree (the same Yosys and nextpnr-ecp5 settings as the
searcher). The first 12 hex digits of the SHA-256 of `quality_top.sv` name
each run. The last row is `make quality-ooc` on the file as it stands.

| Run | quality_top.sv | Change | LUT4 + 2 CCU2C | COMB | FF | RAMW | DP16KD | MULT18X18D | clk seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| before | 0fe7fd030ba8 | | 4,593 | 5,197 | 2,512 | 71 | 9 | 4 | 62.9 (seed 1 only) |
| a | 6ebcad7b68df | serial shift and logarithm, band state in distributed RAM | 3,139 | 3,831 | 2,371 | 85 | 9 | 4 | 87.9 / 90.7 / 93.5 |
| b | cbceea43a40c | band averages and counts split, mean operands registered | 2,997 | 3,727 | 2,289 | 86 | 9 | 4 | 88.7 / 85.1 / 88.0 |
| c | 6e7e02fb19e2 | block RAM outputs registered before arithmetic | 3,035 | 3,725 | 2,389 | 86 | 9 | 4 | 114.3 / 123.9 / 111.0 |
| d | e258e7d9891f | blockage decided a cycle before the write | 3,028 | 3,718 | 2,394 | 86 | 9 | 4 | 129.3 / 125.6 / 125.8 |
| e | 88eb7ab52b7a | new INT_SET and INT_CLEAR defaults, CR and CF loaded at the first tracked statistic | 3,090 | 3,780 | 2,393 | 86 | 9 | 4 | 130.2 / 128.0 / 126.2 |
| e' | same as e | `make quality-ooc` | 3,090 | 3,780 | 2,393 | 86 | 9 | 4 | 130.2 / 128.0 / 126.2 |
| final | 7dddffa59a9f | larger lookback registered, `make quality-ooc` | 3,106 | 3,796 | 2,425 | 86 | 9 | 4 | 143.8 / 147.0 / 135.4 |

## Cause and fix

The old datapath did its arithmetic in wide single-cycle blocks: the average
step with a barrel shift by K behind the block RAM read, a 44-bit leading-one
encoder and a 44-bit normalizing shifter for each logarithm, and the per-band
arrays read and written through three different indices (the status band, the
band of the channel's last status and the statistic's band). Its critical path
ran from the hold RAM through the average step:

    clk-to-q  4.10  4.10 Source hold_mem.0.1.DOA1
    ...
    (62.87 MHz, seed 1)

The monitor has about 1,600 cycles per dump, so the shifts now run one bit per
cycle. The difference of the average step is shifted K times in its register,
and a logarithm shifts its operand up until the leading one reaches bit 43
while the exponent counts down. The per-band state went into distributed RAM
behind one band index, the averages written only with a band statistic and the
channel sum and counts read and written back in one cycle. The channel averages
and the membership of the channel's last status share one block RAM word, and
the six reduced sums of a dump pass through one shift chain into the squarer,
whose prompt and noise sums share one adder. Runs c and d then registered the
block RAM outputs, the mean operands, the C/N0 product and the blockage verdict
before they feed further arithmetic. Run e was limited (7.68 ns on seed 1, and
106.8 MHz on grade 7) by the compare of the two lookbacks followed by the event
tag subtraction into the record register, so the larger lookback is now
registered. The slowest path of the final run (seed 3, 7.39 ns) is the band
mean, from its registered operands through the multiplier:

    clk-to-q  0.40  0.40 Source mean_scale_TRELLIS_FF_Q.Q
    ...
    setup     0.00  7.39 Source mean_product_TRELLIS_FF_Q_15.DI

A channel status now takes at most 131 cycles and a band statistic 11.

## Faults of the previous RTL

The previous `quality_top` did not match the model. Its average step took the
prompt or noise operands one state late, so every non-first dump folded the
noise power into AP and the prompt power into AN. It cleared a blockage whenever
interference was set, while the section clears it only when `CR - CF` falls
below `BLOCK_CLEAR`. A status or statistic arriving at a full queue overwrote
the oldest entry instead of being dropped. With `AN = 0` it reported a C/N0,
where the model reports 0. All four follow the section and the model now.

## Checks

| Check | Result |
|---|---|
| `make tb-quality` on step 13 (model, 3,160 channel, 1,588 band, 4 event records) | PASS, wrong input FAIL (36 errors) |
| `make lint-quality` | clean |
| lockstep bench against the 2f81ef4 copy, cycle by cycle, step 12, 3M cycles each on seeds 1 to 5 and 10M on seed 6 | 0 differences (about 4,700 channel, 2,300 band and 2,000 event records for 3M cycles) |
| lockstep bench, record streams per type, step 13, 3M cycles each on seeds 1 to 6 | 0 differences (about 3,000 channel, 1,000 band and 750 event records a seed) |
| planted fault: verdict event lookback from REF_LOOKBACK | FAIL, 685 differences on step 12, 333 on step 13 (seed 1) |
| planted fault: CR updated while one verdict is set | step 12: FAIL on seeds 2 and 4 (4,937 and 725 differences), passes on 1, 3 and 5, because CR reaches a record only when it flips a verdict; step 13: FAIL on seeds 1 to 4 |
| `make tb-top-short` with step 12 in the tree | PASS (20 channel, 60 band and 4 event live records, scoreboard 165 frames without error) |
| `make tb-top-short` with step 13 in the tree | PASS (20 channel, 60 band and 4 event live records, scoreboard 165 frames without error) |
| `make quality-ooc`, grade 8, 120 MHz, seeds 1 / 2 / 3 | step 13: 145.7 / 140.8 / 154.8 MHz (step 8: 134.8 / 133.8 / 132.7, step 12: 145.7 / 141.6 / 153.5) |

The lockstep bench drives the new and the committed monitor side by side with
random dumps, statuses, band statistics, events, register traffic, record back
pressure that fills the output queue, and domain resets. Up to step 12 it
compares every record and every read cycle by cycle. It keeps a dump of a
channel out while a status of that channel is queued or in process (the case
above). Step 13 starts each item a cycle later, so the bench then compares the
records of each type in order and leaves out what depends on the exact cycle:
status and statistic bursts that overflow a queue, dense event bursts, setting
writes while either unit works on an item, output queue overflow, and reads of
the counters and verdicts. It is in the build tree and is not committed.

## Not met or not checked

The target of 2,900 COMB is met at step 13, which takes six more block RAMs
than before. Without them the unit ends at step 12, 3,097 COMB. What is left is mostly the band filters and verdict compares (about 600
LUT-equivalents), the event tag arithmetic (about 300) and the channel path
(about 550). There is no gate-level simulation.

On grade 7 (`flow/ooc/run_ooc.sh` with speed 7) step 13 reaches 134.6 and 120.6
MHz on seeds 1 and 2, and step 12 reached 130.5, 117.2 and 128.8 MHz on seeds 1
to 3. The slowest step 13 path runs from the statistic queue's block RAM output
(4.85 ns clock to output on grade 7) into `band_index` (8.29 ns), and the
slowest step 12 path was the band count update of a channel status (8.54 ns, of
which 6.49 ns routing). Grade 7 is not a target of this pass.
